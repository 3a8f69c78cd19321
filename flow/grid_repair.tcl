# Whitstable-OAM power grid repair

# The rails' via stacks (Metal1 to TopMetal1) belong to the core grid and the Metal5 straps to the spread
# grid, which pdngen builds without seeing the other. Where a rail runs under a strap of the other net,
# its stack shorts or sits closer than the Metal5 spacing; where it runs under a strap of its own net,
# its TopVia1 cuts overlap the strap's own TopVia1 array (run lanes3: one VDD-VSS short, 12,972 TopVia1
# and 255 Metal5 markers). Only power shapes change here, by removal and by patches inside a gap too
# narrow for any signal wire, so the step runs the same on a routed database.

set grid_block [ord::get_db_block]
set grid_units [[ord::get_db_tech] getDbUnitsPerMicron]
set grid_m5_space [expr {round(0.21 * $grid_units)}]
set grid_tv1_space [expr {round(0.42 * $grid_units)}]

# Collect the Metal5 straps, the strap crossings' TopVia1 arrays and the rails' stacks
set grid_straps {}
set grid_arrays {}
array unset grid_stack
array unset grid_strap_bin
array unset grid_rails
array unset grid_array_bin
foreach grid_net {VDD VSS} {
  foreach grid_swire [[$grid_block findNet $grid_net] getSWires] {
    foreach grid_box [$grid_swire getWires] {
      if {![$grid_box isVia]} {
        if {[$grid_box getWireShapeType] eq "FOLLOWPIN"} {
          lappend grid_rails($grid_net,[$grid_box yMin],[$grid_box yMax]) [list [$grid_box xMin] [$grid_box xMax]]
        }
        if {[[$grid_box getTechLayer] getName] eq "Metal5"} {
          set grid_strap [list $grid_net [$grid_box xMin] [$grid_box yMin] [$grid_box xMax] [$grid_box yMax]]
          lappend grid_straps $grid_strap
          for {set bin [expr {([$grid_box yMin] - $grid_units) / $grid_units}]} \
              {$bin <= ([$grid_box yMax] + $grid_units) / $grid_units} {incr bin} {
            lappend grid_strap_bin($bin) $grid_strap
          }
        }
        continue
      }
      set grid_via [$grid_box getBlockVia]
      if {$grid_via eq "NULL"} {
        continue
      }
      set grid_name [$grid_via getName]
      if {[regexp {^via5_6_} $grid_name] && [$grid_box getDY] > 2 * $grid_units} {
        set grid_array [list $grid_net [$grid_box xMin] [$grid_box yMin] [$grid_box xMax] [$grid_box yMax]]
        lappend grid_arrays $grid_array
        for {set bin [expr {([$grid_box yMin] - $grid_units) / $grid_units}]} \
            {$bin <= ([$grid_box yMax] + $grid_units) / $grid_units} {incr bin} {
          lappend grid_array_bin($bin) $grid_array
        }
      } elseif {[regexp {^via[1-5]_[2-6]_\d+_440_} $grid_name]} {
        lassign [$grid_box getViaXY] grid_x grid_y
        lappend grid_stack($grid_net,$grid_x,$grid_y) $grid_box
      }
    }
  }
}
puts [format "Grid repair: %d Metal5 straps, %d strap arrays, %d rail stacks" \
  [llength $grid_straps] [llength $grid_arrays] [array size grid_stack]]

# Return the gap between two boxes, negative where they overlap
proc grid_gap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {max($bx1 - $ax2, $ax1 - $bx2, $by1 - $ay2, $ay1 - $by2)}]
}

# Return a via's shapes on one layer, in database units
proc grid_via_boxes {box layer} {
  lassign [$box getViaXY] x y
  set boxes {}
  foreach shape [[$box getBlockVia] getBoxes] {
    set shape_layer [$shape getTechLayer]
    if {$shape_layer ne "NULL" && [$shape_layer getName] eq $layer} {
      lappend boxes [list [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
        [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]
    }
  }
  return $boxes
}

# Find the stacks that short or crowd a strap of the other net
array unset grid_clashes
array unset grid_rail_stacks
foreach grid_key [array names grid_stack] {
  lassign [split $grid_key ,] grid_net grid_x grid_y
  set grid_pads {}
  foreach grid_box $grid_stack($grid_key) {
    if {[regexp {^via(4_5|5_6)_} [[$grid_box getBlockVia] getName]]} {
      lappend grid_pads {*}[grid_via_boxes $grid_box Metal5]
    }
  }
  set grid_bin [expr {$grid_y / $grid_units}]
  set grid_clashes($grid_key) {}
  if {[info exists grid_strap_bin($grid_bin)]} {
    foreach grid_strap $grid_strap_bin($grid_bin) {
      if {[lindex $grid_strap 0] eq $grid_net} {
        continue
      }
      foreach grid_box $grid_pads {
        if {[grid_gap $grid_box [lrange $grid_strap 1 4]] < $grid_m5_space} {
          lappend grid_clashes($grid_key) $grid_strap
          break
        }
      }
    }
  }
  set grid_segment "$grid_net,$grid_y"
  foreach grid_rail [array names grid_rails $grid_net,*] {
    lassign [split $grid_rail ,] - grid_y1 grid_y2
    if {$grid_y >= $grid_y1 && $grid_y <= $grid_y2} {
      foreach grid_span $grid_rails($grid_rail) {
        if {$grid_x >= [lindex $grid_span 0] && $grid_x <= [lindex $grid_span 1]} {
          set grid_segment "$grid_rail,[lindex $grid_span 0]"
        }
      }
    }
  }
  lappend grid_rail_stacks($grid_segment) $grid_key
}

# Remove those stacks, but keep the ones that a rail needs
# A stack is kept where the rail has no clear stack within 60 um, as under a strap of the other net, and it
# gets a hole in that strap instead. The strap's pieces keep their own TopVia1 arrays, 25 um either side.
set grid_removed_stacks 0
set grid_holes {}
foreach grid_rail [array names grid_rail_stacks] {
  set grid_clear_x {}
  foreach grid_key $grid_rail_stacks($grid_rail) {
    if {![llength $grid_clashes($grid_key)]} {
      lappend grid_clear_x [lindex [split $grid_key ,] 1]
    }
  }
  foreach grid_key $grid_rail_stacks($grid_rail) {
    if {![llength $grid_clashes($grid_key)]} {
      continue
    }
    lassign [split $grid_key ,] grid_net grid_x grid_y
    set grid_nearest [expr {1000 * $grid_units}]
    foreach grid_other $grid_clear_x {
      set grid_nearest [expr {min($grid_nearest, abs($grid_other - $grid_x))}]
    }
    if {$grid_nearest > 60 * $grid_units} {
      foreach grid_strap $grid_clashes($grid_key) {
        lappend grid_holes [list $grid_strap [expr {$grid_x - 1570 - $grid_m5_space}] [expr {$grid_x + 1570 + $grid_m5_space}]]
      }
      continue
    }
    foreach grid_box $grid_stack($grid_key) {
      odb::dbSBox_destroy $grid_box
    }
    unset grid_stack($grid_key)
    incr grid_removed_stacks
  }
}

# Cut the holes, splitting each strap around its kept stacks
set grid_metal5 [[ord::get_db_tech] findLayer Metal5]
array unset grid_cuts
foreach grid_hole $grid_holes {
  lassign $grid_hole grid_strap grid_x1 grid_x2
  lappend grid_cuts($grid_strap) [list $grid_x1 $grid_x2]
}
foreach grid_strap [array names grid_cuts] {
  lassign $grid_strap grid_net sx1 sy1 sx2 sy2
  foreach grid_swire [[$grid_block findNet $grid_net] getSWires] {
    foreach grid_box [$grid_swire getWires] {
      if {![$grid_box isVia] && [$grid_box getTechLayer] eq $grid_metal5 && [$grid_box xMin] == $sx1
          && [$grid_box yMin] == $sy1 && [$grid_box xMax] == $sx2 && [$grid_box yMax] == $sy2} {
        set grid_x $sx1
        foreach grid_cut [lsort -integer -index 0 $grid_cuts($grid_strap)] {
          lassign $grid_cut grid_x1 grid_x2
          if {$grid_x1 - $grid_x >= 2 * $grid_units} {
            odb::dbSBox_create $grid_swire $grid_metal5 $grid_x $sy1 $grid_x1 $sy2 STRIPE
          }
          set grid_x [expr {max($grid_x, $grid_x2)}]
        }
        if {$sx2 - $grid_x >= 2 * $grid_units} {
          odb::dbSBox_create $grid_swire $grid_metal5 $grid_x $sy1 $sx2 $sy2 STRIPE
        }
        odb::dbSBox_destroy $grid_box
      }
    }
  }
}
puts "Grid repair: removed $grid_removed_stacks stacks beside other-net straps, cut [llength $grid_holes] holes\
  in [array size grid_cuts] straps for the stacks of shaded rails"

# Hand each stack under its own net's strap to the strap's array
set grid_removed_cuts 0
set grid_patches 0
foreach grid_key [array names grid_stack] {
  lassign [split $grid_key ,] grid_net grid_x grid_y
  set grid_vias $grid_stack($grid_key)
  set grid_top ""
  set grid_pad ""
  foreach grid_box $grid_vias {
    set grid_name [[$grid_box getBlockVia] getName]
    if {[string match via5_6_* $grid_name]} {
      set grid_top $grid_box
    } elseif {[string match via4_5_* $grid_name]} {
      set grid_pad [lindex [grid_via_boxes $grid_box Metal5] 0]
    }
  }
  set grid_bin [expr {$grid_y / $grid_units}]
  set grid_own {}
  if {$grid_pad ne "" && [info exists grid_strap_bin($grid_bin)]} {
    foreach grid_strap $grid_strap_bin($grid_bin) {
      if {[lindex $grid_strap 0] eq $grid_net && [grid_gap $grid_pad [lrange $grid_strap 1 4]] < $grid_m5_space} {
        set grid_own [lrange $grid_strap 1 4]
      }
    }
  }
  if {$grid_own eq "" || $grid_top eq ""} {
    continue
  }
  set grid_top_box [list [$grid_top xMin] [$grid_top yMin] [$grid_top xMax] [$grid_top yMax]]
  set grid_near 0
  set grid_candidates {}
  if {[info exists grid_array_bin($grid_bin)]} {
    set grid_candidates $grid_array_bin($grid_bin)
  }
  foreach grid_array $grid_candidates {
    if {[lindex $grid_array 0] eq $grid_net && [grid_gap $grid_top_box [lrange $grid_array 1 4]] < $grid_tv1_space} {
      set grid_near 1
    }
  }
  if {!$grid_near} {
    continue
  }
  odb::dbSBox_destroy $grid_top
  incr grid_removed_cuts

  # Close a gap narrower than the spacing between the stack's pad and the strap
  lassign $grid_pad px1 py1 px2 py2
  lassign $grid_own sx1 sy1 sx2 sy2
  if {$py1 > $sy2 || $py2 < $sy1} {
    set grid_y1 [expr {min($py1, $sy2)}]
    set grid_y2 [expr {max($py2, $sy1)}]
    set grid_swire [lindex [[$grid_block findNet $grid_net] getSWires] 0]
    odb::dbSBox_create $grid_swire $grid_metal5 $px1 $grid_y1 $px2 $grid_y2 STRIPE
    incr grid_patches
  }
}
puts "Grid repair: removed $grid_removed_cuts TopVia1 arrays of stacks under their own net's strap arrays,\
  added $grid_patches Metal5 patches"
