# Routed lane: no M6 wire or via in the reserved band
set block [ord::get_db_block]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M6"} {
    lappend bands [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {![llength $bands]} {
  error "the lane has no M6 blockage"
}

# A via counts when it has metal on M6 and its outline enters the band.
set found 0
set segments 0
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set on_m6 0
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via ne "NULL"} {
          foreach box [$via getBoxes] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M6"} {
              set on_m6 1
            }
          }
        }
      } elseif {[[$shape getTechLayer] getName] eq "M6"} {
        set on_m6 1
      }
      if {!$on_m6} {
        continue
      }
      incr segments
      foreach band $bands {
        lassign $band x1 y1 x2 y2
        if {[$shape yMax] > $y1 && [$shape yMin] < $y2 && [$shape xMax] > $x1 && [$shape xMin] < $x2} {
          incr found
          if {$found <= 10} {
            puts "M6 in the band: [$net getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
          }
        }
      }
    }
  }
}
puts "M6 band: $found of $segments signal shapes on M6 lie in the band"
if {$found} {
  error "$found M6 shapes in the reserved band"
}
