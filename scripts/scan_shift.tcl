# Scan chains of a placed database: netlist for simulation and the chains traced through it
# Reads SCAN_DB, writes SCAN_OUT/netlist.v and SCAN_OUT/chains.txt, and never writes the database.

read_db $::env(SCAN_DB)
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set out $::env(SCAN_OUT)

# netlist without physical-only cells
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  if {[regexp {^(FILLER|FILLERxp5|TAPCELL|DECAP)} $master]} {
    lappend physical $master
  }
}
write_verilog -remove_cells $physical $out/netlist.v

# Follows a net through buffers and inverters to the scan inputs and output ports that it
# reaches. Returns a list of {kind name inversions}.
proc reach {net inversions depth} {
  if {$depth > 16} {
    error "buffer path deeper than 16 cells on [$net getName]"
  }
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName] $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend found [list flop [$inst getName] $inversions]
    } elseif {[regexp {^(BUF|HB|CKINV|INV)} $master]} {
      set step [expr {[regexp {INV} $master] ? 1 : 0}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[reach [$output getNet] [expr {$inversions + $step}] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}

set file [open $out/chains.txt w]
set flop_total 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set term [$block findBTerm "scan_in\[$chain\]"]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    error "scan_in\[$chain\] missing or open"
  }
  set net [$term getNet]
  set length 0
  set inverters 0
  set end ""
  while {$end eq ""} {
    set targets [reach $net 0 0]
    if {[llength $targets] != 1} {
      error "chain $chain after $length flops: [llength $targets] scan loads ($targets)"
    }
    lassign [lindex $targets 0] kind name step
    incr inverters $step
    if {$kind eq "port"} {
      set end $name
    } else {
      incr length
      set net [[[$block findInst $name] findITerm QN] getNet]
      if {$net eq "NULL"} {
        error "chain $chain: $name has no QN net"
      }
    }
  }
  if {$end ne "scan_out\[$chain\]"} {
    error "chain $chain ends on $end"
  }
  set parity [expr {($length + $inverters) % 2}]
  puts $file "chain $chain length $length inverters $inverters parity $parity"
  puts "chain $chain: $length flops, $inverters inverters, inverted [expr {$parity ? "yes" : "no"}]"
  incr flop_total $length
}
close $file

# every scan flop on a chain
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
puts "scan flops $scan_flops, on chains $flop_total"
if {$scan_flops != $flop_total} {
  error "[expr {$scan_flops - $flop_total}] scan flops on no chain"
}
