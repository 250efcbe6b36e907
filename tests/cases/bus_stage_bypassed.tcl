# ----------------------------------------------------------------------------
# bus_stage_bypassed.tcl
# Bad input for bus-stages: bit 100 skips stage 2
# ----------------------------------------------------------------------------

# The loads of the stage-2 register of bit 100 move to the stage-1 register,
# so that bus_out_data[100] is one cycle early.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  switch -- [string map {\\ {}} [$inst getName]] {
    {u_bus_stage1.out_data[100]$_DFF_P_} { set first $inst }
    {u_bus_stage2.out_data[100]$_DFF_P_} { set second $inst }
  }
}
if {![info exists first] || ![info exists second]} {
  error "bus_stage_bypassed.tcl: the registers of bit 100 are not in the database"
}

set first_net [[$first findITerm QN] getNet]
set moved 0
foreach iterm [[[$second findITerm QN] getNet] getITerms] {
  if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} continue
  $iterm disconnect
  $iterm connect $first_net
  incr moved
}
puts "bus_stage_bypassed.tcl: $moved loads of stage 2 moved to stage 1"
