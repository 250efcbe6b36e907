# ----------------------------------------------------------------------------
# ir_estimate.tcl
# Static drop of the grid at the design estimate
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DATABASE)
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc

# The platform gives M8 and M9 no resistance, which stops the analysis.
# These are the sheet values of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Each register file draws 4.3 mW of clock power by its Liberty view at
# 800 MHz, and sign-off adds 2.0 mW, so every one is charged 6.4 mW.
set sram_power 6.4e-3
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set_pdnsim_inst_power -inst [$inst getName] -power $sram_power -corner slow
  }
}
set_pdnsim_net_voltage -net VDD -voltage 0.63 -corner slow
set_pdnsim_net_voltage -net VSS -voltage 0.0 -corner slow

report_power -corner slow

# Each net is fed over all of its M9 pins, as sign-off does by default
foreach net {VDD VSS} {
  puts "== $net"
  analyze_power_grid -net $net -corner slow -source_type FULL \
    -voltage_file $::env(REPORTS_DIR)/ir_$net.csv
}
