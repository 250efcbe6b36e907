First full pass
===============

1. Run
------

Run F1 took the RTL of commit ``eff388a`` (placed without the bus fences,
which came later) from synthesis through the clock tree and global route
with 8 threads in a build folder of its own. It is the first run of the
later stages and had not reached a routed database when this record was
written.

.. table:: Stage times and figures, run F1

   =================  ==========  ================================================
   Stage              Time        Figures
   =================  ==========  ================================================
   Synthesis          3 min 20 s  63,944 instances
   Floorplan, grid    1 min       125.5 x 188.2 um core, 48.0%
   Global placement   5 min       nine chains stitched
   Repair, legalize   4 min 15 s  setup +172 ps at SS, ideal clocks
   Clock tree         6 min 20 s  setup +83 ps, hold +13 ps after repair
   Global route       7 min 20 s  no overflow on M2 to M7, 773 mm of wire
   Detailed route     stopped     16 nets without a path, 16,269 violations at 70%
   =================  ==========  ================================================

2. Clock tree
-------------

The 24 register-file clock pins were detached before the tree and each hung
on its own BUFx12 after it, tapped beside a register-tree leaf buffer 3.5 to
15.8 um away. The tool's own lines read:

::

   SRAM clock pins detached: 24
   SRAM clock g_lane[1].g_half[1].u_qtable.u_table.g_depth128.u_macro/rclk on sram_clock_buffer_8, tapped beside clkbuf_leaf_145_clk_core_regs (3.5 um)
   worst slack max 83.15
   worst slack min 13.05

3. Detailed route
-----------------

Global route had no overflow, but the detailed router could not connect
nets at the third register-file column, whose east channel is only 3.1 um
wide:

::

   [ERROR DRT-0255] Maze Route cannot find path of net g_lane\[3\].u_link.u_link.macro_read_data\[21\] in worker of routeBox ( 51870 55860 ) ( 55860 59850 ).
   Completing 70% with 16269 violations.

The failing route boxes lie along the link-bank column at x = 44 to 56 um.
The link banks' pins need a wider channel than the 3.1 um that the
floorplan left east of that column, or pin access from the other side. This
is the next floorplan change. No GDS, routed timing, DRC, LVS or full
sign-off result exists yet.
