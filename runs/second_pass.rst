.. ----------------------------------------------------------------------------
.. second_pass.rst
.. Second pass: register files on the track period, clock leaves, bus corner
.. ----------------------------------------------------------------------------

=====================================
Arrowroot-SCH Second Pass
=====================================

1. Runs
=======

Runs F4 to F6 took the frozen netlist through placement again with the
fixes for the failures of run F2 (record First full pass). Each ran in a
work area of its own with 8 threads; F5 and F6 started from F4's placed
database, which the same commits produce. None reached sign-off, so the
figures of the README still come from run F2.

===  ===========================  ===============================================
Run  Commits                      Outcome
===  ===========================  ===============================================
F4   ``1896e73`` to ``6946f95``   no global-route overflow; detailed routing
                                  converging slowly in the west bus corner,
                                  stopped at iteration 12 (725 markers)
F5   F4 and the first bus spread  stopped before detailed routing: the corner
                                  still held 1,160 buffers
F6   F5 and the corrected spread  lost in detailed routing with its machine;
                                  repeated as F7 (record Third pass)
===  ===========================  ===============================================

2. Register files on the track period
=====================================

F2's 200 routing markers and 28 VDD shorts came from moving the link
column 54 nm west after the power grid was built. The floorplan now starts
every register-file column on the common period of the sites and the M5
tracks (0.432 um), and the pre-route hook only checks it:

.. code-block:: text

   Tie cells removed at the SRAM pins: 904
   Every SRAM is on the M5 track period

The floorplan check passed on F6's globally routed database (outline,
keep-outs, pin edges, macro rows, nine chains), where F2's final database
had failed it on 518 keep-out items. In F4 no detailed-routing marker stood
at a register-file pin edge (at
iteration 5, 4 of the 1,461 markers lay outside the corner of section 4).

3. Global routing beside the west bus pins
==========================================

F3 (the same floorplan change) ended global routing with 6 overflows, and
F4's first global route still had 7 to 13 after 50 rip-up rounds. All of
them lay in the gcells within 5 um of the west edge, below y = 10.3 um, on
nets of ``bus_in_data``. The 513 bus pins of that edge take every M4 and M6
track of their band, and the platform holds back 25% of each layer from the
global router. The pre-route hook now holds back 10% of M4 and M6. F4 then
routed globally with no overflow:

.. code-block:: text

   Layer  Resource  Demand  Usage (%)  Overflow
   M4     641228    222975  34.77%     0
   M6     525312    113893  21.68%     0
   Total  3423220   1263116 36.90%     0

Global-route setup slack was +36.1 ps at SS, 868,941 um of wire, 85,747
instances.

4. Detailed routing in the west bus corner
==========================================

F4's router went from 30,632 markers after iteration 0 to 725 after
iteration 12, about 10 minutes an iteration:

.. code-block:: text

   30632 6915 6208 1980 1583 1461 1392 1368 1229 1021 898 725

At iteration 5, 1,457 of the 1,461 markers lay within x < 20 um and
y < 20 um (626 end-of-line keep-out, 444 shorts, 139 spacing, 100 cut spacing),
most of them on M2 to M4.
That corner, 10 x 18 um by the west bus pins, held 1,177 BUFx2 (879 hold
buffers, 293 port buffers), 72 flip-flops, 67 tap cells and about 430
other cells, 90% of its area. Hold repair had put each bus input's buffers beside the port,
since the first bus stage's registers sit 40 to 50 um east in their fence.
F4 was stopped at iteration 12 to give F6 the memory (about 27 GB).

``flow/spread_bus_holds.tcl`` now spreads each bus input's chain of
single-load buffers, from the port to its first-stage registers, evenly
along the line between them. It runs after the hold repair of the
clock-tree stage and again after that of global routing
(``flow/route_spread.tcl``), whose own repair added about 500 hold buffers
in the corner. F5 ran only the first of these, and its walk started at the
port buffer, so it missed the buffers between the port and the port buffer:
the corner still held 1,160 buffers and F5 was stopped.

5. Clock leaves
===============

The clock-tree stage moved 62 leaf buffers, each more than 10 um from the
centre of its registers, to that centre (F2's 88 ps clock-pin slew came from
one such leaf, 40 um from its ten registers). Repair after the tree left
setup at +48.9 ps and hold at +11.3 ps (setup margin 30 ps).

6. Repair on the routed database
================================

``flow/route_repair.tcl`` (stage ``route-repair``) was run on F2's routed
database. On parasitics extracted from the routed wires it read -11.86 ps of
setup and +6.29 ps of hold, the figures of sign-off. Its repair added 46
buffers for 48 slew violations, resized 9 cells, swapped 2 cells to a faster
threshold in place for setup and added 8 hold buffers; 63 cells were
legalized with the others locked, and 124 nets lost their wires.

Its detailed route of those nets did not work. With the old guides left on
every net, the router counted two million violations by 70% of its first
iteration; with the guides of the 80,630 unchanged nets cleared (2,156
guides left), it still counted 1,307,898 by 30%, using 29.6 GB, and was
stopped. The cause is not known. One difference from the way the router
is meant to take a repair's changes: it keeps its own copy of the design
between calls in the session that routed it, while this stage calls it in a
fresh session, which reads every net again. The next attempt runs the repair
in the detailed-route session itself, as its closing hook (record Third
pass, section 3); the fresh-session stage was removed.

7. Not run or not checked
=========================

No sign-off run was made in this pass, and no run reached a routed database
with these fixes. The clock-tree, floorplan and scan checks were not run on
F4 to F6. Whether the spread buffers leave hold met after global routing is
judged only once F6 reaches the routed repair stage.
