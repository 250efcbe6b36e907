Placement at full size
======================

1. Run
------

Runs P4 and P5 took the complete RTL through synthesis, floorplan, power grid,
scan replacement, timing-driven global placement, scan stitching, repair
and detailed placement with 8 threads. The flow checks after global
placement and the floorplan check passed on both, and the checks on the
detailed-placed database passed on P5. The tool's own summary lines
follow.

::

   Floorplan: cells 7965.0 um2, macros 3370.8 um2, core 125.496 x 188.190 um, utilization 48.0%
   Scan swap: 10548 flip-flops replaced by SDFH
   SRAM columns at x 2.160 22.032 44.550 um, channels 11.502 14.148 3.132 um
   [INFO GPL-1005] Routability final weighted congestion: 1.1850
   [INFO GPL-1014] Final placement area: 9951.19 (+4.88%)
   check_placed: constraints, macros and supplies pass
   check_floorplan: floorplan and scan targets met

2. Floorplan and scan
---------------------

The figures below are read from the placed database.

.. table:: Floorplan and scan figures

   ==============================  ===========================
   Item                            Value
   ==============================  ===========================
   Core                            125.496 x 188.190 um
   Starting utilization, aspect    48.00%, 1.500
   Placed utilization              52%, 12,366 um2
   SRAM rows                       4, pitch 33.75 um, from the north edge
   SRAM columns (west edge)        2.160, 22.032, 44.550 um
   Scan chains on clk_core         8 of 1,308 flip-flops
   Scan chain on clk_ctl           1 of 84 flip-flops
   Threshold mix placed            LVT 31.1%, RVT 61.1%, SLVT 7.8%
   ==============================  ===========================

3. Timing
---------

Setup at SS has 171.9 ps of slack and no negative endpoint, against the
target of a worst slack no lower than 62 ps below zero. Hold at FF is
-11.4 ps before the clock tree, with 2,249 ps of total negative slack. The
worst endpoints are register-file data inputs, which need 58 ps of hold. The five worst setup paths on
``clk_core`` are listed below.

.. table:: Worst setup paths at SS, placed, ideal clocks

   ========================================  ========================================  ==========  =================================================
   Startpoint                                Endpoint                                  Slack (ps)  Logic between
   ========================================  ========================================  ==========  =================================================
   ``u_match.g_grant[6].grant_q[5]``         ``u_request.g_row[5].snapshot_row[20]``   171.9       5 buffers, 12 gates (AND4, AND5, OR4, OA31)
   ``u_match.g_grant[6].grant_q[5]``         ``u_request.g_row[5].snapshot_row[28]``   175.3       5 buffers, 12 gates, as above
   ``u_slot.mode_state[1]``                  ``xb_cfg_valid`` (680 ps output budget)   198.0       NOR2 and 2 buffers
   ``u_match.g_grant[1].grant_q[6]``         ``u_match.output_free[8]``                199.7       4 buffers, 12 gates (AND5, OR5, AO33)
   ``u_match.g_grant[6].grant_q[5]``         ``u_request.g_row[5].snapshot_row[24]``   201.1       5 buffers, 12 gates, as above
   ========================================  ========================================  ==========  =================================================

Each matcher path starts at a grant register whose fan-out took three
buffers in placement before the logic begins. The control crossing from
``u_ctl_port.address`` to ``u_regs.read_data`` is the worst bounded path,
with 271.7 ps left of its 1,250 ps bound.

4. Power grid
-------------

The grid was analysed at SS with 6.4 mW charged to each register file and
the standard cells at the default activity, 120 mW in all, fed over every
M9 pin.

.. table:: Static drop, design estimate

   ====  ===========  ==========
   Net   Worst drop   Of 0.63 V
   ====  ===========  ==========
   VDD   10.2 mV      1.62%
   VSS   9.0 mV       1.43%
   ====  ===========  ==========

5. Supply pins of repair buffers
--------------------------------

The placement check on the detailed-placed database of P4 failed on the
buffers that repair had added after the grid was built.

::

   FAIL supply pin wire9441/VDD is not on a supply net
   FAIL 70 more supply pins are not on a supply net
   check_placed: 11 failures

The flow connects supplies only when the grid is built and again at the
final report, so cells added by placement and repair stay open until then.
A hook after detailed placement now runs ``global_connect``. P5 repeated
global and detailed placement with it, and global placement wrote the same
database as P4 (the same checksum at 8 threads).

.. table:: Supply check before and after the hook

   ====  =====================================  =========
   Run   Supply pins not on a supply net        Check
   ====  =====================================  =========
   P4    80                                     fail
   P5    0                                      pass
   ====  =====================================  =========

6. Not checked
--------------

Shift mode is read for constraint errors only. With scan enable held high,
OpenSTA passes no clock through the clock gates, and 6,832 endpoints
behind them are untimed in that mode. The bus pins on M6 cross the M6 grid
straps inside the core, and the routability congestion of 1.185 after
global placement has not yet been tested by the global router. The drop
figures use every M9 pin as a source, not the chip's bump map.
