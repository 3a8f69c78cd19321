# Whitstable-OAM shift clock spread

set results $::env(CHECK_RESULTS)
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "6_final"}]
set corner $::env(CHECK_CORNER)
set database $results/$stage.odb
set limit 0.8
set ::violations 0

proc violation {message} {
  incr ::violations
  puts "VIOLATION: $message"
}

proc give_up {message} {
  violation $message
  puts "Shift clock spread, $::corner corner: $::violations violations"
  exit 1
}

# Read the database
if {![file readable $database]} {
  give_up "cannot read $database"
}
if {[catch {read_db $database} message]} {
  give_up "cannot read $database: $message"
}
puts "Database: $database"

# Read the corner's libraries: the cells and the memories that the database holds
set suffixes {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ {typ_1p20V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $suffixes $corner]} {
  give_up "corner '$corner' is none of [dict keys $suffixes]"
}
lassign [dict get $suffixes $corner] cell_suffix sram_suffix
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set libraries [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_suffix.lib]
set memories {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memories [[$inst getMaster] getName]
  }
}
foreach memory [lsort -unique $memories] {
  lappend libraries $kit/sg13g2_sram/lib/${memory}_$sram_suffix.lib
}
foreach library $libraries {
  if {[catch {read_liberty $library} message]} {
    give_up "cannot read $library: $message"
  }
}
puts "Corner $corner: [llength $libraries] libraries"

# Read the parasitics: the flow's SPEF, else an extraction of the routed wires, else a placement estimate
# ORFS writes the SPEF only when it runs extraction in its final report. A database without routed wires
# (the clock tree stage) can only be estimated.
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "$results/$stage.spef"}]
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[file exists $spef]} {
  if {[catch {read_spef $spef} message]} {
    give_up "cannot read $spef: $message"
  }
  puts "Parasitics: $spef"
} elseif {$routed} {
  set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
  define_process_corner -ext_model_index 0 X
  if {[catch {extract_parasitics -ext_model_file $rules} message]} {
    give_up "cannot extract the parasitics with $rules: $message"
  }
  set extracted 0
  foreach net [[ord::get_db_block] getNets] {
    incr extracted [expr {[$net getRSegCount] > 0}]
  }
  if {$extracted == 0} {
    give_up "OpenRCX extracted no net of $database"
  }

  # Hand the extraction to the timer through a SPEF, one per corner so that sessions can run side by side
  set extraction $::env(CHECK_WORK)/$stage.$corner.spef
  file mkdir $::env(CHECK_WORK)
  write_spef $extraction
  read_spef $extraction
  puts "Parasitics: $extracted nets extracted with OpenRCX into $extraction, since $spef does not exist"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  puts "Parasitics: placement estimate, since the database has no routed wires"
}

# Read shift mode with the clocks propagated
set mode_file [file normalize [file join [file dirname [info script]] .. constraints shift.sdc]]
if {[catch {read_sdc $mode_file} message]} {
  give_up "cannot read $mode_file: $message"
}
set_propagated_clock [all_clocks]
sta::find_timing
puts "Constraints: $mode_file, clocks propagated"

# Return the late arrival of a clock's rising edge at a pin, in ns, or nothing
# The arrival counts from the group gate's output, since OpenSTA keeps a generated clock's source latency out
# of it, and carries the SDC's late derate, so that the spread is about 5% above the underated one.
proc rise_arrival {pin clock} {
  set edge_time [[sta::find_clock $clock] time rise]
  set latest {}
  foreach vertex [$pin vertices] {
    foreach transition {rise fall} {
      set paths [$vertex path_iterator $transition max]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([\^v]) \(clock} [$path tag] -> name edge]} {
          continue
        }
        if {$name eq $clock && $edge eq "^"} {
          set time [expr {([$path arrival] - $edge_time) * 1e9}]
          set latest [expr {$latest eq {} ? $time : max($latest, $time)}]
        }
      }
      $paths finish
    }
  }
  return $latest
}

# Measure each shift clock at the clock pins of the registers and macros that it reaches
foreach group {0 1 2 3} {
  set clock shift_clk$group
  if {[llength [get_clocks -quiet $clock]] == 0} {
    violation "$clock is not defined in shift mode"
    continue
  }
  set arrivals {}
  set missing {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set time [rise_arrival $pin $clock]
    if {$time eq {}} {
      lappend missing [get_full_name $pin]
    } else {
      lappend arrivals [list $time [get_full_name $pin]]
    }
  }
  if {[llength $missing]} {
    violation "$clock has no rising arrival at [llength $missing] clock pins, such as [lindex $missing 0]"
  }
  if {[llength $arrivals] == 0} {
    violation "$clock reaches no register"
    continue
  }
  set arrivals [lsort -real -index 0 $arrivals]
  lassign [lindex $arrivals 0] earliest earliest_pin
  lassign [lindex $arrivals end] latest latest_pin
  set spread [expr {$latest - $earliest}]
  puts [format "%s: %d clock pins, arrivals %.3f to %.3f ns after the group gate, spread %.3f ns (limit %.1f)" \
    $clock [llength $arrivals] $earliest $latest $spread $limit]
  foreach entry [lrange $arrivals 0 2] {
    puts [format "  first %8.3f  %s" {*}$entry]
  }
  foreach entry [lreverse [lrange $arrivals end-2 end]] {
    puts [format "  last  %8.3f  %s" {*}$entry]
  }
  if {$spread > $limit} {
    violation [format "%s spreads %.3f ns at the %s corner, %s to %s" $clock $spread $corner $earliest_pin $latest_pin]
  }
}

if {$::violations} {
  puts "Shift clock spread, $corner corner: $::violations violations"
  exit 1
}
puts "Shift clock spread, $corner corner: passed"
