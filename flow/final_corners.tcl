# ----------------------------------------------------------------------------
# final_corners.tcl
# Final timing with the parasitics read for each corner
# ----------------------------------------------------------------------------

# The stock report reads the SPEF once, which leaves the fast corner a few
# picoseconds off. ASAP7 has one rule set, so both corners read one file.
set spef $::env(RESULTS_DIR)/6_final.spef
read_spef -corner slow $spef
read_spef -corner fast $spef

puts "== final timing, parasitics per corner"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

puts "== worst setup endpoints, slow corner"
report_checks -scenes slow -path_delay max -format end -group_path_count 10

puts "== worst hold endpoints, fast corner"
report_checks -scenes fast -path_delay min -format end -group_path_count 10

puts "== worst setup path, slow corner"
report_checks -scenes slow -path_delay max -fields {fanout capacitance slew} -digits 1

report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators

source $::env(PROJECT_ROOT)/flow/report_grades.tcl
report_grades finish
