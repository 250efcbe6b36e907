# ----------------------------------------------------------------------------
# critical_d_cells.tcl
# Hold delay cells on the worst setup endpoints' D inputs
# ----------------------------------------------------------------------------

# A report for the run records, not a check. Reads a routed database with
# its SPEF beside it and, at each grade, counts the hold delay cells that
# drive the D input of one of the HOLD_RELOCATE_ENDPOINTS worst setup
# endpoints, and the threshold mix of the worst setup path.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DATABASE)
set spef [file rootname $::env(CHECK_DATABASE)].spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
source $::env(PROJECT_ROOT)/flow/hold_repair.tcl

foreach period {1176 1250} {
  hold_repair::grade $period
  set cells [hold_repair::cells_on_d $::env(HOLD_RELOCATE_ENDPOINTS)]
  set path ""
  foreach candidate [find_timing_paths -path_delay max -scenes slow -group_path_count 1] {
    if {$path eq "" || [get_property $candidate slack] < [get_property $path slack]} {
      set path $candidate
    }
  }
  set mix [dict create R 0 L 0 SL 0]
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} continue
    set cell [get_cells -of_objects $pin]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name] -> flavour]} {
      dict incr mix $flavour
    }
  }
  puts [format "CRITICAL %4d ps: %d hold delay cells on D of the worst %d setup endpoints %s" \
    $period [llength $cells] $::env(HOLD_RELOCATE_ENDPOINTS) $cells]
  puts [format "CRITICAL %4d ps: worst setup %.1f ps to %s, pins by flavour R %d L %d SL %d" \
    $period [expr {[get_property $path slack]}] [get_full_name [get_property $path endpoint]] \
    [dict get $mix R] [dict get $mix L] [dict get $mix SL]]
}
