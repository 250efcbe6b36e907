###############################################################################
# views_func_wrong_period.sdc
# Functional view constraints written at the wrong core period
###############################################################################
current_design arrowroot_sch
create_clock -name clk_core -period 1176.0000 [get_ports {clk_core}]
create_clock -name clk_ctl -period 10000.0000 [get_ports {clk_ctl}]
set_input_delay 649.0000 -clock [get_clocks {clk_core}] -add_delay [get_ports {arr_valid[0]}]
