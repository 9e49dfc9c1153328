# Top scan chains put in the order of the built tree
# The chains were stitched after global placement by stripe, so 1,874 of top-11's 4,819 shift
# links joined flops on different leaf buffers, with up to 78 ps of skew between them, and 394
# of those links took 526 hold buffers; no link inside one leaf took any. Each chain keeps its
# flops, its first and its last flop, and the rest go leaf by leaf, each leaf and each flop in
# it the nearest to the one before.
set block [ord::get_db_block]

proc chain_source {net} {
  for {set depth 0} {$depth < 20} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc nearest {items x y} {
  set best ""
  foreach item $items {
    lassign $item - ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $item
      set best_distance $distance
    }
  }
  return $best
}

# links: each flop's successor on its chain
set next [dict create]
set heads {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set source [chain_source [[$inst findITerm SI] getNet]]
  if {$source eq ""} {
    error "[$inst getName]/SI has no driver"
  }
  if {[string match SDFH* [[$source getMaster] getName]]} {
    dict set next [$source getName] $inst
  } else {
    lappend heads $inst
  }
}
if {[llength $heads] != $::env(INS_SCAN_CHAINS)} {
  error "[llength $heads] chain heads for $::env(INS_SCAN_CHAINS) chains"
}

set links_before 0
set links_after 0
foreach head $heads {
  set chain [list $head]
  while {[dict exists $next [[lindex $chain end] getName]]} {
    lappend chain [dict get $next [[lindex $chain end] getName]]
    if {[llength $chain] > 100000} {
      error "chain from [$head getName] does not end"
    }
  }
  set last [lindex $chain end]
  set input [[$head findITerm SI] getNet]
  foreach inst [lrange $chain 0 end-1] successor [lrange $chain 1 end] {
    if {[[$inst findITerm CLK] getNet] ne [[$successor findITerm CLK] getNet]} {
      incr links_before
    }
  }

  # flops by leaf net
  set leaves [dict create]
  foreach inst [lrange $chain 1 end-1] {
    lassign [$inst getLocation] x y
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] [list $inst $x $y]
  }
  set order [list $head]
  lassign [$head getLocation] x y
  set head_leaf [[[$head findITerm CLK] getNet] getName]
  while {[dict size $leaves]} {
    if {[dict exists $leaves $head_leaf]} {
      set leaf $head_leaf
      set head_leaf ""
    } else {
      set centres {}
      dict for {name flops} $leaves {
        set sum_x 0
        set sum_y 0
        foreach flop $flops {
          incr sum_x [lindex $flop 1]
          incr sum_y [lindex $flop 2]
        }
        lappend centres [list $name [expr {$sum_x / [llength $flops]}] \
          [expr {$sum_y / [llength $flops]}]]
      }
      set leaf [lindex [nearest $centres $x $y] 0]
    }
    set flops [dict get $leaves $leaf]
    dict unset leaves $leaf
    while {[llength $flops]} {
      set flop [nearest $flops $x $y]
      set flops [lsearch -all -inline -not -exact $flops $flop]
      lassign $flop inst x y
      lappend order $inst
    }
  }
  if {[llength $chain] > 1} {
    lappend order $last
  }
  if {[llength $order] != [llength $chain]} {
    error "chain from [$head getName]: [llength $order] flops ordered of [llength $chain]"
  }

  # stitch again in the new order
  set previous $input
  foreach inst $order {
    set pin [$inst findITerm SI]
    if {[$pin getNet] ne $previous} {
      $pin disconnect
      $pin connect $previous
    }
    set previous [[$inst findITerm QN] getNet]
  }
  foreach inst [lrange $order 0 end-1] successor [lrange $order 1 end] {
    if {[[$inst findITerm CLK] getNet] ne [[$successor findITerm CLK] getNet]} {
      incr links_after
    }
  }
}
puts "Scan links between leaf nets: $links_before before, $links_after after"

# buffers that fed only a shift link before
set removed 1
set count 0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [llength [$output getBTerms]]} {
      continue
    }
    set loads 0
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {!$loads && [$output getSigType] ne "CLOCK"} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      incr count
    }
  }
}
puts "Buffers left without a load and removed: $count"
