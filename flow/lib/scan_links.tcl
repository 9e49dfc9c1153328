# The source of a register's scan input: the SI net traced back through buffers (hold buffers
# counted) to the register, lane pin, logic or port that drives it. Returns {source buffers},
# the source "port" for a top-level port, else the driving instance.
namespace eval ins {}

proc ins::scan_source {inst} {
  set net [[$inst findITerm SI] getNet]
  set buffers 0
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [list port $buffers]
    }
    set driver_inst [$driver getInst]
    set name [[$driver_inst getMaster] getName]
    if {![string match BUF* $name] && ![string match HB* $name]} {
      return [list $driver_inst $buffers]
    }
    if {[string match hold* [$driver_inst getName]]} {
      incr buffers
    }
    set net [[$driver_inst findITerm A] getNet]
  }
  return [list port $buffers]
}

# A scan link across leaves: launched by a register whose clock pin hangs on another leaf net
# of the tree than the capturing register's. The skew of such a link follows two branches of
# the tree, which the estimates misjudge more than one leaf's.
proc ins::scan_across_leaves {inst} {
  set source [lindex [ins::scan_source $inst] 0]
  if {$source eq "port" || [[$source getMaster] isBlock] || [$source findITerm CLK] eq "NULL"} {
    return 0
  }
  return [expr {[[$source findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]}]
}
