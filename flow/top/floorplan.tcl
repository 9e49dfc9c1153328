# Top outline, lane column, SRAMs, M6 bands and pins
source $::env(FLOW_LIB)/floorplan.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# sizes
set lane_master [$db findMaster ins_lane]
set sram_master [$db findMaster fakeregfile_128x64]
set lane_width [ins::to_um [$lane_master getWidth]]
set lane_height [ins::to_um [$lane_master getHeight]]
set sram_width [ins::to_um [$sram_master getWidth]]
set sram_height [ins::to_um [$sram_master getHeight]]
set channel $::env(INS_CHANNEL)

# The west strip (filter bank, DFT, clock generator), the east column (queue writers, bonding,
# arbiter) and the APB strip along the north edge share the top's logic by cell area, each
# grown by a quarter. Synthesis names only the registers by their hierarchy, so a gate joins
# the group of the first register that it feeds, found backwards from the registers. The bank
# is kept at 50% over two thirds of the column's height, where run top-03 placed it. The east
# column runs at 25% beside the SRAMs, since the SRAM pins need room for hold buffers and
# top-03 spilled its logic into the channels at 40%.
proc group_of {name} {
  if {[regexp {^u_(pfb|dft4|clkgen)\.} $name]} {
    return west
  } elseif {[regexp {^u_apb\.} $name]} {
    return north
  }
  return east
}

set group [dict create]
set pending {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    dict set group [$inst getName] [group_of [$inst getName]]
    lappend pending $inst
  }
}
while {[llength $pending]} {
  set next {}
  foreach inst $pending {
    set label [dict get $group [$inst getName]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL"} {
        continue
      }
      foreach source [$net getITerms] {
        set driver [$source getInst]
        if {![$source isOutputSignal] || [dict exists $group [$driver getName]]} {
          continue
        }
        dict set group [$driver getName] $label
        lappend next $driver
      }
    }
  }
  set pending $next
}

set areas {west 0.0 east 0.0 north 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set label east
  if {[dict exists $group [$inst getName]]} {
    set label [dict get $group [$inst getName]]
  }
  set area [expr {[ins::to_um [$master getWidth]] * [ins::to_um [$master getHeight]] * 1.25}]
  dict set areas $label [expr {[dict get $areas $label] + $area}]
}
puts [format "Top logic by group (um2, grown): west %.0f, east %.0f, north %.0f" \
  [dict get $areas west] [dict get $areas east] [dict get $areas north]]
set margin 2.16
set south_strip 10.8
set column [expr {4 * $lane_height + 3 * $channel}]
set column_height [expr {$south_strip + $column}]
set west_width [expr {[dict get $areas west] / 0.50 / (0.67 * $column_height)}]
set east_width [expr {[dict get $areas east] / 0.25 / $column_height + $sram_width}]
set die_width [ins::snap [expr {2 * $margin + $west_width + $lane_width + $east_width}] 0.432]
set north_strip [expr {max(10.8, [dict get $areas north] / 0.50 / $die_width)}]
set die_height [ins::snap [expr {2 * $margin + $column_height + $north_strip}] 0.27]
puts [format "Top outline %.3f x %.3f um: west %.1f, lanes %.1f, east %.1f, north %.1f um" \
  $die_width $die_height $west_width $lane_width $east_width $north_strip]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(MAKE_TRACKS)
set core [$block getCoreArea]

# lanes
# Stacked north to south in R0 on a 0.576 um grid, which keeps their M4, M5 and M6 tracks on the
# top's. The pitch rounds up, so a channel is between 10 and 10.6 um.
set grid 0.576
set lane_x [expr {$grid * ceil(([ins::to_um [$core xMin]] + $west_width) / $grid)}]
set lane_pitch [expr {$grid * ceil(($lane_height + $channel) / $grid)}]
set lane_y0 [expr {$grid * ceil(([ins::to_um [$core yMin]] + $south_strip) / $grid)}]
set lanes [ins::insts_of $block ins_lane]
set index 0
foreach lane $lanes {
  set y [expr {$lane_y0 + (3 - $index) * $lane_pitch}]
  place_macro -macro_name [$lane getName] -location [list $lane_x $y] -orientation R0 -exact
  $lane setPlacementStatus FIRM
  incr index
}

# SRAMs
# One beside each lane at its mid-height, flush with the east core edge, pins facing west.
set srams [ins::insts_of $block fakeregfile_128x64]
set sram_x [expr {[ins::to_um [$core xMax]] - $sram_width}]
set index 0
foreach sram $srams {
  set lane_y [expr {$lane_y0 + (3 - $index) * $lane_pitch}]
  set y [expr {0.048 * round(($lane_y + ($lane_height - $sram_height) / 2) / 0.048)}]
  place_macro -macro_name [$sram getName] -location [list $sram_x $y] -orientation R0 -exact
  $sram setPlacementStatus FIRM
  incr index
}

# M6 bands
# Each lane's band runs on as a blockage across the whole die, over the SRAMs too, so that the
# chip's converter buses can cross the block.
lassign [ins::band_offsets $lane_height] band_low band_high
set die [$block getDieArea]
foreach lane $lanes {
  set y [ins::to_um [lindex [$lane getLocation] 1]]
  ins::route_blockage $block M6 [$die xMin] [ins::um [expr {$y + $band_low}]] \
    [$die xMax] [ins::um [expr {$y + $band_high}]]
}

source $::env(FLOW_DIR)/pins.tcl
