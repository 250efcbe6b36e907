.. ----------------------------------------------------------------------------
.. ninth_pass.rst
.. Ninth pass: the 850 MHz grade on one base (run G1)
.. ----------------------------------------------------------------------------

=====================================
Arrowroot-SCH Ninth Pass
=====================================

1. Why
======

Release 1.2 is signed off at 800 MHz with +3.8 ps of setup at SS (run F13).
A faster part at 850 MHz (``clk_core`` 1.176 ns) must come from the same
masks, so this pass closes one base database at 1.176 ns and signs it off
at both grades (Design Plan, section 12). The 800 MHz grade then keeps a
margin that the router's run-to-run spread of about 5 ps cannot take away.

2. Constraints and configurations
=================================

``constraints/grade.tcl`` derives the period, the port budgets and the
reset and crossing bounds of both grades from ``CORE_PERIOD_PS``. At 1250
the SDC written by ``write_sdc`` on F13's placed database is that of
release 1.2 line for line, in both modes. At 1176 it differs only in the
clock period, the scaled budgets (527, 414, 588, 640 and 470 ps, 588 ps on
the scan ports of chains 0 to 7) and the four bounds of 1,176 ps.

The two findings of the grade's plan review that concern constraints were
closed before any routed build:

.. code-block:: text

   signoff run signoff/arrowroot_sch_850.toml --only lock,design,bench
   PASS  bench        16 of 16 items passed, 152 s
   figures: bench_throughput_gbps=3483 ... bench_latency_max_cycles=18

   signoff run signoff/arrowroot_sch_850.toml --early <G1 global placement>
   PASS  constrained  19 of 19 items passed, 111 s
   PASS  exceptions   3 of 3 items passed, 111 s
   PASS  sdc          23 of 23 items passed, 113 s
   figures: timed_endpoints=45896 exceptions=22 excepted_endpoints=1604 max_delays_ns=1.176

The bench ran ``clk_ctl`` at 9.408 ns against the design file's period
(review S1), and the ``sdc`` check passed in mode ``shift`` with every
bound at 1,176 ps (review S2). The same runs of ``arrowroot_sch`` passed
with 3,276.8 Gb/s and ``max_delays_ns=1.25``.

3. Setup drift from global route to the routed wires
====================================================

F11 and F13 lost 42 to 55 ps of setup between the global-route estimate and
the routed extraction (review S3). On F13's databases, timed with the
constraints at 1250 ps, the global-route estimate read +45.2 ps at SS and
the extraction of the routed, not yet repaired database +2.7 ps. The two
hold the same 69,998 logic cells in the same places; they differ only in
fill and taps.

The same 200 paths (the routed worst 200 setup endpoints, same start and
end) were compared part by part, and the extracted parasitics were put in
for one group of nets at a time:

.. table:: Setup change from global route to routed, F13, mean of the 200 paths

   ==========================  ========  ====================================  ==========
   Part of the path            ps        Group of nets given routed parasitics  ps
   ==========================  ========  ====================================  ==========
   Data cell delays            -26.8     Signal nets of 40 um or more (5,970)  -43.0
   Data wire delays            -15.7     Shorter signal nets (63,082)          -17.2
   Clock-to-output             -7.8      Clock nets (1,341)                    -10.7
   Capture clock latency       -14.0     Pin connection of the estimate        +11.2
   Launch clock latency        +3.8
   Total                       -60.7
   ==========================  ========  ====================================  ==========

The long data nets carry the drift. Their global routes match the routed
lengths and layers within 1% (9,875 against 9,818 um on the 200 paths), but
their extracted capacitance is 14.5% above the estimate (1,929 against
1,684 fF), because they run in dense bundles with more coupling than the
platform's per-layer figures assume; about 60% of the extracted
capacitance is coupling. Clock nets go the other way (10% less extracted
capacitance), and one per-layer value cannot serve both, which leaves about
11 ps of clock error.

``flow/grt_layer_rc.tcl`` sets each routing layer's capacitance to the
platform's figure scaled to the extraction of the data nets on the 400
worst paths (M2 1.070, M3 1.146, M4 1.062, M5 1.147, M6 1.065, M7 1.344)
and keeps the resistance. On F13's global-routed database it gives:

.. table:: Global-route estimate against the routed extraction, F13, 1250 ps

   ==========================================  =========  ========  ============
   Figure                                      Extracted  Estimate  Fitted layers
   ==========================================  =========  ========  ============
   Worst setup at SS                           +2.7       +45.2     -4.2
   Mean of the worst 200 setup endpoints       53.9       105.2     55.9
   Mean error on the routed worst 200          0          +57.9     +8.5
   Worst hold at FF                            +1.5       +10.0     +5.6
   ==========================================  =========  ========  ============

The scales rest on one run, the M7 scale on about 1,700 um of wire. Per
endpoint the error after the fit still spreads from -19 to +34 ps (10% to
90%), so the fit predicts the block's figure, not each path's.

4. Threshold assignment
=======================

The stock repair stops once its setup margin is met, and F13's worst path
kept seven RVT cells. ``flow/vt_assign.tcl`` takes the setup endpoints below
a target, walks their worst paths and moves each data-path cell to the next
faster flavour of the same cell where the trial gains most. The flavours of
one cell have the same size, pins and obstructions and differ only in the
threshold implant layers, so a swap needs no new placement or routing. A
swap is taken back where it leaves a hold slack at FF below 10 ps, and the
SLVT share never passes its limit (28% here). Flip-flops, clock cells,
spare cells and macros are left alone.

On F13's final database with its SPEF, at 1176 ps:

.. table:: Threshold assignment on F13's routed database

   ========================  =====================  ======================  ========  =======
   Target at 1176 ps         Setup at 1176 ps       Setup at 1250 ps        Swaps     SLVT
   ========================  =====================  ======================  ========  =======
   none (F13)                -70.2 (168 failing)    +3.8                    0         8.00%
   0 ps                      +2.0                   +76.0                   58        8.00%
   +20 ps                    +20.1                  +94.1                   107       8.00%
   ========================  =====================  ======================  ========  =======

55 of the 58 swaps were RVT to LVT, which does not count against the SLVT
limit, and hold at FF stayed at +9.66 ps. The swaps of hold delay cells
(10 ``HB4xp67``) gave most; without them the step still reached +1.4 ps.
Moving the 26 LVT launch flip-flops of the critical paths to SLVT would
gain about 27 ps each, but it is not needed and changes the load on the
tree, so it stays off.
