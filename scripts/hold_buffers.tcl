# Hold buffers of the top by the endpoint they protect, the session that placed them and the
# slack that endpoint had before repair, and the scan links by clock relation and skew.
# HOLD_STEP names the step (names, slacks, table); scripts/hold_buffers.sh runs them in order.
namespace eval ins {}
source $::env(FLOW_LIB)/scan_links.tcl
set step $::env(HOLD_STEP)
set out $::env(HOLD_OUT)

proc ins::is_buffer {master_name} {
  return [expr {[string match BUF* $master_name] || [string match HB* $master_name]}]
}

proc ins::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc ins::clock_root {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [ins::driver $net]
    if {$driver eq ""} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {![ins::is_buffer [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [$net getName]
}

# Inputs of the registers and macros: {iterm pin_name class}, the class "clock" for clock pins;
# with_links splits off the scan inputs of links across leaves (flow/lib/scan_links.tcl)
proc ins::register_inputs {block {with_links 0}} {
  set inputs {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![$master isSequential]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" || $pin eq "CLK"} {
        set class clock
      } elseif {[$master isBlock]} {
        set class [expr {[$master getName] eq "ins_lane" ? "lane pin" : "SRAM pin"}]
      } else {
        set class [expr {$pin eq "SI" ? "scan input" : ($pin eq "SE" ? "scan enable" : "register data")}]
        if {$class eq "register data" && [string match *u_mux_p* [ins::clock_root [[$inst findITerm CLK] getNet]]]} {
          set class "pclk register data"
        } elseif {$class eq "scan input" && $with_links && [ins::scan_across_leaves $inst]} {
          set class "scan across leaves"
        }
      }
      lappend inputs [list $iterm "[$inst getName]/$pin" $class]
    }
  }
  return $inputs
}

# names: the hold buffers of each database of the chain
if {$step eq "names"} {
  foreach name $::env(HOLD_CHAIN) {
    set db [odb::dbDatabase_create]
    odb::read_db $db $::env(RESULTS_DIR)/$name.odb
    set file [open $out/names_$name.txt w]
    foreach inst [[[$db getChip] getBlock] getInsts] {
      if {[string match hold* [$inst getName]]} {
        puts $file [$inst getName]
      }
    }
    close $file
    odb::dbDatabase_destroy $db
  }
  exit
}

# slacks: hold slack of every endpoint and the early clock arrival at every register
if {$step eq "slacks"} {
  source $::env(FLOW_LIB)/session.tcl
  set corner $::env(CORNERS)
  if {$::env(HOLD_PARASITICS) eq "spef"} {
    ins::open_session $::env(HOLD_SOURCE) {}
    read_spef -corner $corner $::env(RESULTS_DIR)/$::env(HOLD_SPEF)
    foreach sdc $::env(HOLD_SDC) {
      source $sdc
    }
  } else {
    ins::open_session $::env(HOLD_SOURCE) $::env(HOLD_SDC)
    if {$::env(HOLD_PARASITICS) eq "global_routing"} {
      source $::env(FASTROUTE_TCL)
    }
    estimate_parasitics -$::env(HOLD_PARASITICS)
  }
  report_worst_slack -min -digits 1
  set file [open $out/slacks_$::env(HOLD_CONTEXT).txt w]
  set block [ord::get_db_block]
  foreach input [ins::register_inputs $block] {
    lassign $input iterm name class
    set pin [sta::find_pin $name]
    if {$pin eq "" || $pin eq "NULL"} {
      continue
    }
    if {$class eq "clock"} {
      puts $file "clock $name [get_property $pin arrival_min_rise]"
    } else {
      puts $file "slack $name [get_property $pin slack_min]"
    }
  }
  foreach term [$block getBTerms] {
    if {[$term getIoType] eq "OUTPUT"} {
      puts $file "slack [$term getName] [get_property [sta::find_pin [$term getName]] slack_min]"
    }
  }
  close $file
  exit
}

# table
if {$step ne "table"} {
  error "unknown step $step"
}
read_db $::env(RESULTS_DIR)/$::env(HOLD_FINAL).odb
set block [ord::get_db_block]

proc ins::read_values {file_name kind} {
  set values [dict create]
  set file [open $file_name]
  while {[gets $file line] >= 0} {
    lassign [split $line " "] entry name value
    if {$entry eq $kind && [string is double -strict $value] && abs($value) < 1e6} {
      dict set values $name $value
    }
  }
  close $file
  return $values
}

# endpoints below a net, through buffers and logic: {pin class} pairs
proc ins::endpoints {net} {
  set found {}
  set visited [dict create]
  set pending [list $net]
  while {[llength $pending] && [llength $found] < 500} {
    set pending [lassign $pending net]
    if {[dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    foreach bterm [$net getBTerms] {
      lappend found [list [$bterm getName] "output port"]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        set class [expr {[$master getName] eq "ins_lane" ? "lane pin" : "SRAM pin"}]
        lappend found [list "[$inst getName]/$pin" $class]
      } elseif {[$master isSequential]} {
        set class [expr {$pin eq "SI" ? "scan input" : ($pin eq "SE" ? "scan enable" : "register data")}]
        lappend found [list "[$inst getName]/$pin" $class]
      } else {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# session of each buffer: the first database of the chain that holds it
set chain $::env(HOLD_CHAIN)
set sessions $::env(HOLD_SESSIONS)
set session_of [dict create]
set previous [dict create]
foreach name $chain {
  set file [open $out/names_$name.txt]
  set current [dict create]
  while {[gets $file buffer] >= 0} {
    dict set current $buffer 1
    if {![dict exists $previous $buffer] && [dict exists $sessions $name]} {
      dict set session_of $buffer [dict get $sessions $name]
    }
  }
  close $file
  set previous $current
}

# buffers by class, session and slack before repair
# A buffer counts once, for the worst endpoint below it before its session's repair.
set rows [dict create]
set total 0
set unplaced 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match hold* $name]} {
    continue
  }
  incr total
  if {![dict exists $session_of $name]} {
    incr unplaced
    continue
  }
  lassign [dict get $session_of $name] session mode margins context
  if {![info exists before($context)]} {
    set before($context) [ins::read_values $out/slacks_$context.txt slack]
  }
  set worst ""
  set worst_class ""
  foreach endpoint [ins::endpoints [[$inst findITerm Y] getNet]] {
    lassign $endpoint pin class
    if {[dict exists $before($context) $pin]} {
      set slack [dict get $before($context) $pin]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_class $class
      }
    }
  }
  set margin [expr {[dict exists $margins $worst_class] ? [dict get $margins $worst_class] :
    [dict get $margins default]}]
  if {$worst eq ""} {
    set worst_class "no endpoint"
    set bin "unknown"
  } elseif {$worst < 0} {
    set bin "below 0"
  } elseif {$worst < 8} {
    set bin "0 to 8"
  } elseif {$worst < $margin} {
    set bin "8 to margin"
  } else {
    set bin "above margin"
  }
  if {$worst_class eq "scan input"} {
    set worst_class "scan input, $mode"
  }
  dict update rows "$worst_class|$session" entry {
    if {![info exists entry]} {
      set entry [dict create]
    }
    dict incr entry $bin
  }
}
set bins {"below 0" "0 to 8" "8 to margin" "above margin" "unknown"}
puts "Hold buffers at the top: $total"
puts ""
puts [format "%-22s %-26s %8s %8s %12s %13s %8s %7s" class session "below 0" "0 to 8" \
  "8 to margin" "above margin" unknown total]
foreach key [lsort [dict keys $rows]] {
  lassign [split $key |] class session
  set entry [dict get $rows $key]
  set counts [lmap bin $bins {expr {[dict exists $entry $bin] ? [dict get $entry $bin] : 0}}]
  puts [format "%-22s %-26s %8d %8d %12d %13d %8d %7d" $class $session {*}$counts \
    [tcl::mathop::+ {*}$counts]]
}
if {$unplaced} {
  puts "FAIL $unplaced hold buffers appear in no session of the chain"
}

# scan links
# Each SI is traced back through buffers to the register, lane pin or port that drives it.
# Relation of the two clock pins: the same leaf net, leaves of one root (the clock gate, root
# mux or port above the tree's buffers), or different roots.

set link_contexts $::env(HOLD_LINK_CONTEXTS)
foreach context $link_contexts {
  set arrival($context) [ins::read_values $out/slacks_$context.txt clock]
  set link_slack($context) [ins::read_values $out/slacks_$context.txt slack]
}
set links [dict create]
foreach relation {"same leaf" "leaves of one root" "different roots" "from a lane pin" "from a port"
    "from logic"} {
  dict set links $relation {}
}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [ins::scan_source $inst] source buffers
  set capture_clock [[$inst findITerm CLK] getNet]
  if {$source eq "port"} {
    set relation "from a port"
  } elseif {[[$source getMaster] isBlock]} {
    set relation "from a lane pin"
  } elseif {[$source findITerm CLK] eq "NULL"} {
    set relation "from logic"
  } else {
    set launch_clock [[$source findITerm CLK] getNet]
    if {$launch_clock eq $capture_clock} {
      set relation "same leaf"
    } elseif {[ins::clock_root $launch_clock] eq [ins::clock_root $capture_clock]} {
      set relation "leaves of one root"
    } else {
      set relation "different roots"
    }
  }
  set skews {}
  set slacks {}
  foreach context $link_contexts {
    set capture "[$inst getName]/CLK"
    set skew ""
    if {$relation in {"same leaf" "leaves of one root" "different roots"}} {
      set launch "[$source getName]/CLK"
      if {[dict exists $arrival($context) $capture] && [dict exists $arrival($context) $launch]} {
        set skew [expr {[dict get $arrival($context) $capture] - [dict get $arrival($context) $launch]}]
      }
    }
    lappend skews $skew
    set slack ""
    if {[dict exists $link_slack($context) "[$inst getName]/SI"]} {
      set slack [dict get $link_slack($context) "[$inst getName]/SI"]
    }
    lappend slacks $slack
  }
  dict lappend links $relation [list $buffers $skews $slacks]
}

puts ""
puts "Scan links by the relation of their clock pins; skew is capture minus launch early clock"
puts "arrival, slack the routed hold slack, each at $link_contexts"
puts [format "%-20s %7s %8s %10s  %s" relation links buffered buffers \
  [join [lmap context $link_contexts {format "%-30s" "$context skew min/mean/max, worst slack"}]]]
dict for {relation entries} $links {
  set buffered 0
  set buffer_count 0
  foreach entry $entries {
    if {[lindex $entry 0]} {
      incr buffered
      incr buffer_count [lindex $entry 0]
    }
  }
  set columns {}
  for {set index 0} {$index < [llength $link_contexts]} {incr index} {
    set skews {}
    set slacks {}
    foreach entry $entries {
      set skew [lindex $entry 1 $index]
      set slack [lindex $entry 2 $index]
      if {$skew ne ""} {
        lappend skews $skew
      }
      if {$slack ne ""} {
        lappend slacks $slack
      }
    }
    if {[llength $skews]} {
      set column [format "%6.1f/%6.1f/%6.1f" [tcl::mathfunc::min {*}$skews] \
        [expr {[tcl::mathop::+ {*}$skews] / [llength $skews]}] [tcl::mathfunc::max {*}$skews]]
    } else {
      set column [format "%20s" "-"]
    }
    if {[llength $slacks]} {
      append column [format ", %6.1f" [tcl::mathfunc::min {*}$slacks]]
    } else {
      append column [format ", %6s" "-"]
    }
    lappend columns [format "%-30s" $column]
  }
  puts [format "%-20s %7d %8d %10d  %s" $relation [llength $entries] $buffered $buffer_count \
    [join $columns]]
}

# hold lost between an estimate and the routed layout, by endpoint class
# Each pair names an estimate, the routed parasitics of the same netlist and, where the netlist
# changed in between, the sessions whose buffers' endpoints are left out.
set classes [dict create]
foreach input [ins::register_inputs $block 1] {
  lassign $input iterm name class
  if {$class ne "clock"} {
    dict set classes $name $class
  }
}
foreach term [$block getBTerms] {
  if {[$term getIoType] eq "OUTPUT"} {
    dict set classes [$term getName] "output port"
  }
}

puts ""
puts "Hold lost from estimate to routed layout (estimate minus routed slack, ps), endpoints whose"
puts "estimated slack is below 60 ps"
puts [format "%-34s %-14s %7s %7s %7s %7s %7s" pair class count mean p95 max "min est"]
foreach {label estimate routed left_out} $::env(HOLD_MARGIN_PAIRS) {
  set estimated [ins::read_values $out/slacks_$estimate.txt slack]
  set final [ins::read_values $out/slacks_$routed.txt slack]
  set skip [dict create]
  foreach buffer [dict keys $session_of] {
    if {[lindex [dict get $session_of $buffer] 0] ni $left_out} {
      continue
    }
    set inst [$block findInst $buffer]
    foreach endpoint [ins::endpoints [[$inst findITerm Y] getNet]] {
      dict set skip [lindex $endpoint 0] 1
    }
  }
  set losses [dict create]
  dict for {pin slack} $estimated {
    if {$slack >= 60.0 || [dict exists $skip $pin] || ![dict exists $final $pin] ||
        ![dict exists $classes $pin]} {
      continue
    }
    dict lappend losses [dict get $classes $pin] [list [expr {$slack - [dict get $final $pin]}] $slack]
  }
  foreach class [lsort [dict keys $losses]] {
    set values [lsort -real [lmap entry [dict get $losses $class] {lindex $entry 0}]]
    set count [llength $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
    set p95 [lindex $values [expr {min($count - 1, int(ceil(0.95 * $count)) - 1)}]]
    set lowest [tcl::mathfunc::min {*}[lmap entry [dict get $losses $class] {lindex $entry 1}]]
    puts [format "%-34s %-14s %7d %7.1f %7.1f %7.1f %7.1f" $label $class $count $mean $p95 \
      [lindex $values end] $lowest]
  }
}
