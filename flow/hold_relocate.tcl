# ----------------------------------------------------------------------------
# hold_relocate.tcl
# Hold delay cells moved from setup-critical endpoints to the short branch
# ----------------------------------------------------------------------------

# Sourced by cts_repair.tcl after repair. Hold repair puts its delay cell
# where the short path and the long path to an endpoint have merged, often
# on the register's D input, so the long path carries the delay too. In
# run F11 the worst setup path (grant_q to a request snapshot register,
# +7.0 ps at SS) ended in a 107 ps HB4xp67 on the snapshot D input. The
# cell was there for the hold path from the row's own voq_class register,
# a two-gate path launched from the free tree (211.6 ps at FF) into the
# later snapshot subtree (254.6 ps at FF).
#
# For each of the HOLD_RELOCATE_ENDPOINTS worst setup endpoints at the slow
# corner whose D input is driven by a hold delay cell, the cell is taken
# out and the endpoint's worst hold path at the fast corner is read again.
# If it misses, the same cell goes on the short branch: in front of the
# first gate input after the path's startpoint, and only for that input.
# This repeats for the next short path up to three times. An input whose
# setup slack could not carry the cell's delay and HOLD_RELOCATE_MARGIN
# more ends the move, and the cell goes back on D. Hold repair runs again
# afterwards for anything left.

namespace eval hold_relocate {
  variable count 0
}

# The hold delay cell (an STA instance) whose output drives only this D
# pin, or ""
proc hold_relocate::delay_cell_on {pin} {
  set net [get_nets -of_objects $pin]
  if {$net eq ""} { return "" }
  set drivers [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} { return "" }
  set cell [get_cells -of_objects $drivers]
  if {![string match HB* [get_property $cell ref_name]]} { return "" }
  if {[llength [get_pins -of_objects $net]] != 2} { return "" }
  return $cell
}

proc hold_relocate::worst_hold {pin} {
  set paths [find_timing_paths -path_delay min -to $pin -scenes fast]
  if {![llength $paths]} { return "" }
  return [lindex $paths 0]
}

proc hold_relocate::setup_slack {pin} {
  set paths [find_timing_paths -path_delay max -through $pin -scenes slow]
  if {![llength $paths]} { return 1e6 }
  return [get_property [lindex $paths 0] slack]
}

# Take a delay cell out with the resizer, which keeps the parasitics
# estimate in step: its load pin goes back to the cell's input net
proc hold_relocate::remove_cell {name} {
  set cell [get_cells -quiet $name]
  if {[llength $cell] != 1 || ![string match HB* [get_property $cell ref_name]]} {
    error "hold_relocate.tcl: no delay cell $name to remove"
  }
  remove_buffers $cell
}

# A delay cell of the given master in front of one load pin only; returns
# the new cell's name, read back from the pin's new driver
proc hold_relocate::insert_cell {master pin args} {
  variable count
  incr count
  insert_buffer -buffer_cell [lindex [get_lib_cells */$master] 0] -load_pins $pin \
    -buffer_name hold_relocated_$count -net_name hold_relocated_net_$count {*}$args
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set cell [get_cells -quiet -of_objects $driver]
  if {[llength $cell] != 1 || [get_property $cell ref_name] ne $master} {
    error "hold_relocate.tcl: insert_buffer put no $master in front of [get_full_name $pin]"
  }
  return [get_full_name $cell]
}

# First gate input after the startpoint of a path
proc hold_relocate::first_input {path} {
  set seen_output 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set direction [get_property $pin direction]
    if {$direction eq "output"} {
      set seen_output 1
      continue
    }
    if {$seen_output && $direction eq "input"} {
      return $pin
    }
  }
  return ""
}

# Delay of a cell on a path, from its points' arrivals
proc hold_relocate::cell_delay {path cell} {
  set name [get_full_name $cell]
  set arrivals {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set owner [get_cells -quiet -of_objects $pin]
    if {[llength $owner] == 1 && [get_full_name $owner] eq $name} {
      lappend arrivals [get_property $point arrival]
    }
  }
  if {[llength $arrivals] != 2} { return 0 }
  return [expr {[lindex $arrivals 1] - [lindex $arrivals 0]}]
}

proc hold_relocate::run {endpoints margin} {
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  estimate_parasitics -placement

  set all {}
  foreach path [find_timing_paths -path_delay max -scenes slow \
                  -group_path_count [expr {4 * $endpoints}] -endpoint_path_count 1] {
    lappend all [list [get_property $path slack] $path]
  }
  set all [lrange [lsort -real -index 0 $all] 0 [expr {$endpoints - 1}]]

  set candidates {}
  foreach entry $all {
    lassign $entry slack path
    set endpoint [get_property $path endpoint]
    set cell [delay_cell_on $endpoint]
    if {$cell ne ""} {
      lappend candidates [list $endpoint $cell $slack [cell_delay $path $cell]]
    }
  }
  puts [format "Hold relocation: %d of the %d worst setup endpoints have a hold delay cell on D" \
    [llength $candidates] [llength $all]]

  set moved 0
  set kept 0
  set dropped 0
  foreach candidate $candidates {
    lassign $candidate endpoint cell slack delay
    set endpoint_name [get_full_name $endpoint]
    set master [get_property $cell ref_name]
    set name [get_full_name $cell]
    lassign [[sta::sta_to_db_inst $cell] getLocation] x y
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    remove_cell [string map {[ \\[ ] \\]} $name]

    set inserted {}
    set result dropped
    for {set attempt 0} {$attempt < 3} {incr attempt} {
      set path [worst_hold $endpoint]
      if {$path eq "" || [get_property $path slack] >= $::env(HOLD_SLACK_MARGIN)} {
        set result [expr {[llength $inserted] ? "moved" : "dropped"}]
        break
      }
      set load [first_input $path]
      if {$load eq "" || [get_full_name $load] eq $endpoint_name} { set result back; break }
      if {[setup_slack $load] < $delay + $margin} { set result back; break }
      lappend inserted [insert_cell $master $load]
      set result moved
    }
    if {$result eq "moved" && [worst_hold $endpoint] ne "" &&
        [get_property [worst_hold $endpoint] slack] < $::env(HOLD_SLACK_MARGIN)} {
      set result back
    }
    if {$result eq "back"} {
      foreach other $inserted { remove_cell $other }
      set inserted {}
      insert_cell $master $endpoint -location $location
      incr kept
    } elseif {$result eq "moved"} {
      incr moved
    } else {
      incr dropped
    }
    puts [format "  %-56s %+7.1f ps  %5.1f ps  %-8s %s" $endpoint_name $slack $delay $result \
      $inserted]
  }
  estimate_parasitics -placement
  puts "Hold relocation: $moved moved to the short branch, $dropped no longer needed, $kept kept on D"
}
