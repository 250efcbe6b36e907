# ----------------------------------------------------------------------------
# control_850.sdc
# Control clock of the 850 MHz sign-off, functional mode
# ----------------------------------------------------------------------------

# Read after func.sdc by the 850 MHz sign-off configurations only. Their
# testbench runs clk_ctl at eight core periods, 9.408 ns, and sign-off takes
# power and IR drop from that run only when the mode clocks clk_ctl at the
# period the run applied. The clock is defined again at 9.408 ns, which is
# tighter than the 10 ns of the specification, so it covers that part too.
# Every constraint that names clk_ctl is kept by the redefinition.
create_clock -name clk_ctl -period 9408 [get_ports clk_ctl]
