# ----------------------------------------------------------------------------
# func.sdc
# Functional mode constraints, ps and fF
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] grade.tcl]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_ctl -period 10000 [get_ports clk_ctl]

set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode select
# Scan enable is held low in functional mode, so every scan flip-flop
# captures its D input and the clock gates follow their functional enables.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 5 [all_inputs]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The register-file macros have only a typical Liberty view, so they take a
# wider derate at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# ----------------------------------------------------------------------------
# clk_core interfaces
# ----------------------------------------------------------------------------

set core_clock [at_mean_arrival clk_core]

# Arrival lanes
set_input_delay {*}$core_clock -max $arrival_budget [get_ports {arr_valid[*] arr_desc[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {arr_valid[*] arr_desc[*]}]

# Crossbar status
set_input_delay {*}$core_clock -max $status_budget [get_ports {xb_egress_ready[*] xb_slot_skip}]
set_input_delay {*}$core_clock -min 0 [get_ports {xb_egress_ready[*] xb_slot_skip}]

# Cell buffer bus in
set_input_delay {*}$core_clock -max $bus_budget [get_ports {bus_in_valid bus_in_data[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {bus_in_valid bus_in_data[*]}]

# Cell buffer bus out
set_output_delay {*}$core_clock -max $bus_budget [get_ports {bus_out_valid bus_out_data[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {bus_out_valid bus_out_data[*]}]

# Crossbar configuration
set_output_delay {*}$core_clock -max $configuration_budget [get_ports {xb_cfg_valid xb_cfg_en[*] xb_cfg_sel[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {xb_cfg_valid xb_cfg_en[*] xb_cfg_sel[*]}]

# Departure lanes
set_output_delay {*}$core_clock -max $departure_budget [get_ports {dep_valid[*] dep_desc[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {dep_valid[*] dep_desc[*]}]

# Credits
set_output_delay {*}$core_clock -max $credit_budget [get_ports {cr_credit[*] cr_slot_start cr_ready}]
set_output_delay {*}$core_clock -min 0 [get_ports {cr_credit[*] cr_slot_start cr_ready}]

# Scan ports of chains 0 to 7
# These ports carry no data with scan enable low and have no functional
# budget, so half a period is given on each side.
set_input_delay {*}$core_clock -max $scan_budget [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$core_clock -max $scan_budget [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

# ----------------------------------------------------------------------------
# clk_ctl interfaces
# ----------------------------------------------------------------------------

set control_clock [at_mean_arrival clk_ctl]

# Scan ports of chain 8
set_input_delay {*}$control_clock -max 5000 [get_ports {scan_in[8]}]
set_input_delay {*}$control_clock -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$control_clock -max 5000 [get_ports {scan_out[8]}]
set_output_delay {*}$control_clock -min 0 [get_ports {scan_out[8]}]

# Control port
set_input_delay {*}$control_clock -max 5000 [get_ports {ctl_req ctl_we ctl_addr[*] ctl_wdata[*]}]
set_input_delay {*}$control_clock -min 0 [get_ports {ctl_req ctl_we ctl_addr[*] ctl_wdata[*]}]
set_output_delay {*}$control_clock -max 5000 [get_ports {ctl_ack ctl_rdata[*]}]
set_output_delay {*}$control_clock -min 0 [get_ports {ctl_ack ctl_rdata[*]}]

# ----------------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------------

# Reset pins
# Each reset pin feeds only the first stage of its own two-stage
# synchronizer. The pins have no budget, so the delay is counted from the
# pin and bounded to one clk_core period, and hold is not checked.
set_input_delay {*}$core_clock 0 [get_ports rst_core_n]
set_input_delay {*}$control_clock 0 [get_ports rst_ctl_n]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_core_n rst_ctl_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_ctl_n}]

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

# Request and acknowledge levels
# Each level enters a two-stage synchronizer of the receiving clock, so hold
# is not checked and one clk_core period bounds the skew between the bits.
# Each exception names the sending clock, so it covers only the crossing:
# the request level comes from clk_ctl into clk_core, the acknowledge level
# from clk_core into clk_ctl. The synchronous clear of the first stages comes
# from the reset synchronizer of the receiving clock and keeps its hold
# check. The crossings check of sign-off confirms that each first stage
# receives only the one level from the other clock.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_ctl] -to [get_pins {u_regs.u_request_sync.stage1*/D}]
set_false_path -hold -from [get_clocks clk_ctl] -to [get_pins {u_regs.u_request_sync.stage1*/D}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_pins {u_ctl_port.u_acknowledge_sync.stage1*/D}]
set_false_path -hold -from [get_clocks clk_core] -to [get_pins {u_ctl_port.u_acknowledge_sync.stage1*/D}]

# Held address, write flag and write data
# The control side loads these with the request, at least a clk_ctl cycle
# before the request level rises, and holds them until the port is idle
# again, so clk_core samples them still, two synchronizer stages after the
# request level. The bound keeps them within one period of the request.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells {u_ctl_port.write* u_ctl_port.address*}] -to [get_clocks clk_core]
set_false_path -hold -from [get_cells {u_ctl_port.write* u_ctl_port.address*}] -to [get_clocks clk_core]

# Read data
# The core loads read data at the edge that raises the acknowledge level and
# holds it until the next access, so clk_ctl samples it only after the
# acknowledge has passed its synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells {u_regs.read_data*}] -to [get_clocks clk_ctl]
set_false_path -hold -from [get_cells {u_regs.read_data*}] -to [get_clocks clk_ctl]
