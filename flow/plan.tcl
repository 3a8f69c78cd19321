# Whitstable-OAM floorplan plan

namespace eval plan {
  # Outline: an L, the die less its northeast notch for the uplink MAC
  variable aspect 1.6
  variable notch_width_share 0.35
  variable notch_height_share 0.40

  # Core margin, about 10 um: 20 sites across and 3 rows up keep the core on the tracks' grid
  variable margin_sites 20
  variable margin_rows 3

  # Macro zones, in microns
  # The spine between a quad's facing pairs holds the banks' own logic; 40 um channels carry wires only,
  # since a 20 um halo on each macro closes them to cells.
  variable spine 140
  variable macro_gap 40
  variable top_margin 40
  variable south_corridor 250
  variable notch_channel 100
  variable halo 20

  # Routing tracks, in microns: one per site across, nine per row up, so that they meet the cells' pins
  variable track_across 0.48
  variable track_up 0.42

  # Pin shapes, in microns: wider than the 0.21 um minimum, and long enough for the 0.144 um2 minimum area
  variable pin_width 0.24
  variable pin_length 0.80
}

proc plan::microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc plan::dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc plan::site {} {
  set site [[lindex [[ord::get_db] getLibs] 0] findSite $::env(PLACE_SITE)]
  return [list [microns [$site getWidth]] [microns [$site getHeight]]]
}

proc plan::snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc plan::snap_nearest {value step} {
  return [expr {round($value / $step) * $step}]
}

proc plan::margins {} {
  variable margin_sites
  variable margin_rows
  lassign [site] site_width row_height
  return [list [expr {$margin_sites * $site_width}] [expr {$margin_rows * $row_height}]]
}

# Return the die as {x1 y1 x2 y2} in microns
proc plan::die {} {
  set box [[ord::get_db_block] getDieArea]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc plan::core {} {
  set box [[ord::get_db_block] getCoreArea]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# Return the notch of a die as {x1 y1 x2 y2} in microns, its faces on the site and row grid
proc plan::notch {{die {}}} {
  variable notch_width_share
  variable notch_height_share
  if {$die eq {}} {
    set die [die]
  }
  lassign [site] site_width row_height
  lassign $die x1 y1 x2 y2
  set width [snap_nearest [expr {$notch_width_share * ($x2 - $x1)}] $site_width]
  set height [snap_nearest [expr {$notch_height_share * ($y2 - $y1)}] $row_height]
  return [list [expr {$x2 - $width}] [expr {$y2 - $height}] $x2 $y2]
}

# Return the area of the L-shaped core, in square microns, for a die of the given height
proc plan::l_core_area {height} {
  variable aspect
  variable notch_width_share
  variable notch_height_share
  lassign [margins] margin_x margin_y
  set width [expr {$aspect * $height}]
  set core [expr {($width - 2 * $margin_x) * ($height - 2 * $margin_y)}]
  set notch [expr {($notch_width_share * $width - $margin_x) * ($notch_height_share * $height - $margin_y)}]
  return [expr {$core - $notch}]
}

proc plan::is_macro {inst} {
  return [[$inst getMaster] isBlock]
}

# Return the area of standard cells and of macros, in square microns
proc plan::cell_areas {} {
  set cells 0.0
  set macros 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $macros]
}

# Return the instances of a master with the first index in their names, as {index instance} pairs sorted by index
proc plan::indexed_macros {master_pattern {name_pattern {}}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match $master_pattern [[$inst getMaster] getName]]} {
      continue
    }
    if {$name_pattern ne {} && ![regexp -nocase $name_pattern $name]} {
      continue
    }
    if {![regexp {\[(\d+)\\?\]} $name -> index]} {
      utl::error FLW 903 "Macro $name has no index in its name"
    }
    lappend found [list $index $inst]
  }
  return [lsort -integer -index 0 $found]
}

proc plan::transmit_banks {} {
  return [indexed_macros RM_IHPSG13_2P_* {(^|[^[:alnum:]])tx}]
}

proc plan::receive_banks {} {
  return [indexed_macros RM_IHPSG13_2P_* {(^|[^[:alnum:]])rx}]
}

proc plan::context_stores {} {
  return [indexed_macros RM_IHPSG13_1P_*]
}

# Return the macro layout as a dict of positions and fit figures, in microns
# The west zone holds the queue-manager side of every lane: 310 um at three lanes and 40 um more a lane.
# The middle corridor between the quads holds the lanes' own logic and is planned as wide as the west zone.
proc plan::layout {{report 0}} {
  variable spine
  variable macro_gap
  variable top_margin
  variable south_corridor
  variable notch_channel
  lassign [site] site_width row_height
  lassign [core] core_x1 core_y1
  lassign [notch] notch_x1

  set lanes [llength [context_stores]]
  set bank [[lindex [transmit_banks] 0 1] getMaster]
  set store [[lindex [context_stores] 0 1] getMaster]
  set bank_width [microns [$bank getWidth]]
  set bank_height [microns [$bank getHeight]]
  set store_width [microns [$store getWidth]]

  set west_zone [expr {310 + 40 * ($lanes - 3)}]
  set quad_width [expr {2 * $bank_width + $macro_gap}]
  set quad_height [expr {2 * $bank_height + $spine}]
  set middle_target $west_zone
  lassign [die] die_x1 die_y1 die_x2 die_y2

  # Check the fit across, west of the notch; a short column narrows the west zone
  set across [expr {$west_zone + $quad_width + $notch_channel}]
  set column [expr {$notch_x1 - $die_x1}]
  set fit_across [format "Fit across: west zone %.0f + quad %.2f + channel %.0f = %.2f um <= 0.65 W = %.2f um: %s" \
    $west_zone $quad_width $notch_channel $across $column [expr {$across <= $column ? "fits" : "FAILS"}]]
  if {$across > $column} {
    set west_zone [expr {$west_zone - ($across - $column)}]
    append fit_across [format ", west zone cut to %.2f um" $west_zone]
  }

  # Check the fit up the column, the transmit quad at the top and the receive quad on the south corridor
  set height [expr {$die_y2 - $die_y1}]
  set up [expr {$south_corridor + 2 * $quad_height + $middle_target + $top_margin}]
  set fit_up [format "Fit up: south corridor %.0f + 2 quads %.2f + middle corridor %.0f + top margin %.0f = %.2f um <= H = %.2f um: %s" \
    $south_corridor [expr {2 * $quad_height}] $middle_target $top_margin $up $height \
    [expr {$up <= $height ? "fits" : "FAILS"}]]

  set transmit_x [snap_nearest [expr {$die_x1 + $west_zone}] $site_width]
  set transmit_y [expr {$core_y1 + floor(($die_y2 - $top_margin - $quad_height - $core_y1) / $row_height) * $row_height}]
  set receive_y [expr {$core_y1 + [snap_up [expr {$die_y1 + $south_corridor - $core_y1}] $row_height]}]
  set middle [expr {$transmit_y - $receive_y - $quad_height}]

  # Move the receive quad east by the corridor area that a short column loses
  set shift 0.0
  set move [format "Middle corridor %.2f um" $middle]
  if {$middle < $middle_target} {
    set shift [snap_up [expr {($middle_target - $middle) * $quad_width / $quad_height}] $site_width]
    set move [format "Middle corridor %.2f um is %.2f um short: the receive quad moves %.2f um east" \
      $middle [expr {$middle_target - $middle}] $shift]
  }
  set receive_x [expr {$transmit_x + $shift}]
  if {$report} {
    puts $fit_across
    puts $fit_up
    puts $move
  }

  set row_width [expr {$lanes * $store_width + ($lanes - 1) * $macro_gap}]
  set row_x [snap_nearest [expr {$receive_x + ($quad_width - $row_width) / 2}] $site_width]

  return [dict create \
    lanes $lanes west_zone $west_zone middle $middle shift $shift \
    bank_size [list $bank_width $bank_height] store_size [list $store_width [microns [$store getHeight]]] \
    quad_size [list $quad_width $quad_height] \
    transmit [list $transmit_x $transmit_y] receive [list $receive_x $receive_y] \
    context [list $row_x $core_y1] context_end [expr {$row_x + $row_width}]]
}

# Return the scan group of a flop: the index of the group clock gate that its clock passes, or nothing
# The trace climbs through buffers, inverters and the lane clock gates, and stops at a mux or a port.
# Return the driving instance of a net, or nothing
proc plan::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}

proc plan::clock_group {inst} {
  set iterm [$inst findITerm CLK]
  while {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    set driver {}
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq {}} {
      return {}
    }
    set master [[$driver getMaster] getName]
    if {[regexp {group_gate(\d+)} [$driver getName] -> group] && [string match sg13g2_*lgcp* $master]} {
      return $group
    }
    switch -glob $master {
      sg13g2_*lgcp* {set iterm [$driver findITerm CLK]}
      sg13g2_buf_* - sg13g2_inv_* {set iterm [$driver findITerm A]}
      default {return {}}
    }
  }
  return {}
}
