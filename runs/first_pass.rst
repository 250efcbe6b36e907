.. ----------------------------------------------------------------------------
.. first_pass.rst
.. First full pass from synthesis to sign-off
.. ----------------------------------------------------------------------------

=====================================
Arrowroot-SCH First Full Pass
=====================================

1. Runs
=======

Two runs took the full-size design past placement. Run F1 started from the
RTL of commit ``eff388a`` (before the bus fences) in a work area of its own
and reached a routed database only with its detailed routing cut short. Run
F2 is ``make signoff`` on a clean checkout of commit ``ad11d6c``, whose
committed later changes (commits ``4c3217b`` to ``7d8a78e``) were taken
before the stages that read them. Both ran with 8 threads and both corners
(SS for setup, FF for hold) loaded in every stage.

2. Detailed routing at the register-file pins
=============================================

F1's router stopped first with DRT-0255 at the link banks, whose pin column
lay on an M5 track (fixed by ``flow/route_sram_pins.tcl``, which moves each
register file onto the common period of sites and M5 tracks). It then ran,
capped at three iterations, and left 16,993 markers:

.. code-block:: text

   [INFO DRT-0195] Start 2nd optimization iteration.
   [INFO DRT-0199]   Number of violations = 16993.

   4637 Lef58EolKeepOut   4060 Rect Only   3160 Metal Spacing   2438 Short

About 13,500 of them lay in the three 10 um bands of x around the pin
columns (x = 10 to 20, 30 to 40 and 50 to 60 um). The pins are 24 nm squares
on M4, 144 nm apart, and the macros sat on whole rows from the north edge,
which put the pin centres of rows 0 to 3 24, 18, 12 and 6 nm off the M4
track grid (offset 12 nm, pitch 48 nm). ``flow/macros.tcl`` now puts each macro's bottom edge on a row
boundary where the first pin's centre is on an M4 track, and stacks the rows
at 34.56 um (the 2.16 um step where rows and M4 tracks meet) instead of
33.75 um. The floorplan check holds every macro to that rule.

The table compares the router's progress in the two runs.

==============  ==============  =============
Iteration       F1 (off track)  F2 (on track)
==============  ==============  =============
0               40,679          28,230
1               17,501          4,428
2               16,993          3,725
3               not run         292
4 to 63         not run         208 to 200
==============  ==============  =============

The 200 markers that stayed from iteration 8 to 63 are all on M4 at
x = 52.84 um, VDD against the read-data pins of the four link banks (120
end-of-line keep-out, 40 spacing, 40 shorts). The pre-route hook moves the
link column 54 nm west onto the period of the sites and M5 tracks after the
power grid has been built, so the sram grid's V4 vias and their M4 ends stay
at the new pin edge, and the rows and end caps reach 54 nm into the banks'
keep-out (518 failures of the floorplan check on the final database). The
queue-table columns, which start on that period, are clean. Placing the link
column on the period in ``flow/macros.tcl`` was tried in run F3, whose global
routing then ended with 6 overflows (GRT-0116), so that change was taken back
and the cause stays open. Detailed routing took most of F2's 3.5 hours, 56
iterations of it on these 200 markers.

3. Clock tree and hold
======================

The tree builder drove the registers and the 82 clock gates, and each of the
24 register-file clock pins got its own BUFx12 beside a register leaf. Repair
after the tree (SS and FF, hold margin 15 ps) inserted 12,071 hold buffers,
nearly all on scan paths, and left setup at +74.8 ps and hold at +13.4 ps.
Global routing had no overflow (844,449 um of wire) and left +36.5 ps and
+14.4 ps after 405 more hold buffers. The final database holds 84,472
instances (10,387 um2 of cells, 58.3% of the core with the memories).

The project's clock-tree check read the following figures on the final
database (``func``; ``shift`` is equal).

=====  ========  ==========  ==========  =========  ==========
Clock  Corner    Mean (ps)   Skew (ps)   Limit      Worst slew
=====  ========  ==========  ==========  =========  ==========
core   SS        387.5       86.5        100        117.1
core   TT        283.2       63.8        none       88.1
core   FF        225.3       53.5        60         88.6
ctl    SS        82.7        2.2         60         38.5
=====  ========  ==========  ==========  =========  ==========

4. Sign-off
===========

``make signoff`` ran the own checks and then ``signoff run`` with
``--record`` (figures in ``runs/signoff.csv``). Four-state, scan shift
(9 chains, 10,548 flip-flops), SLVT share (7.35%), bus stages (513 bits, two
stages) and the clock tree passed, and the floorplan check failed as section
2 explains. The command's verdict was:

.. code-block:: text

   SIGNOFF FAIL arrowroot_sch (not signed off): 21 passed; failed: routing,
   lvs, slack, clocks, electrical; open: sdc

The table lists every failure. Each stands in ``signoff/pending``.

===========  =========================================================================
Check        Result in run F2
===========  =========================================================================
routing      200 markers and 28 shorts, VDD at the link banks' pin edge (section 2)
lvs          the same VDD shorts
slack        setup at SS misses on 2 of 21,978 endpoints by 11.9 ps (grant register
             to request snapshot); hold passes at every corner
electrical   25 pins over the 320 ps slew limit at SS (worst 370 ps), 5 at TT, 7 at FF
clocks       10 register clock pins of one departure leaf at 88.1 ps at TT (limit 60)
sdc          port budgets outside their locked mode (open, see the README)
===========  =========================================================================

Bench, gate simulation, coverage, mutants, equivalence, RTL comparison,
crossings, structure, placement, grid, power, IR drop, DRC and macros passed.

5. Not run or not checked
=========================

No repair runs after detailed routing, so the slack and slew misses were not
worked on. The hand-off views were not written for this run. The lock
comparison was not made in the clean checkout, which has no lock beside it,
and the outline check of ``make signoff`` failed only on the keep-outs above.
