.. ----------------------------------------------------------------------------
.. sixth_pass.rst
.. Sixth pass: the base revision rebuilt from an empty work area (run F11)
.. ----------------------------------------------------------------------------

=====================================
Arrowroot-SCH Sixth Pass
=====================================

1. Why
======

Release 1.0 (record ECO revision) came from one ``make signoff`` in a
work area that reused every base stage by content; the last build of the
block from an empty work area was run F2. The machine was then replaced,
and its work area was empty. Run F11 is ``make signoff`` from that empty
work area: it shows whether the committed files alone rebuild the signed-off
block.

2. Stages before detailed routing
=================================

``make signoff`` started at commit ``07d069c``. Its stages up to global
route read the same files as run F10's and gave the same figures:

.. table:: F10 and F11 before detailed routing

   ==========================================  ==============  ==============
   Figure                                      F10             F11
   ==========================================  ==============  ==============
   Tree stage after repair, setup at SS        +37.6 ps        +37.57 ps
   Tree stage after repair, hold at FF         +8.7 ps         +8.67 ps
   Global route wire, overflow                 888,258 um, 0   888,258 um, 0
   ==========================================  ==============  ==============

The tree stage took 8 minutes and global routing 8 minutes; synthesis to
the tree took 24 minutes in all.

3. Detailed route
=================

The detailed route did not repeat F10's. With the same inputs, the same
OpenROAD version string (26Q2) and the same 12 threads, its marker counts
differed from the first pass on:

.. code-block:: text

   F10   28,713   5,031   ...   145 (third)   ...   0 after five passes   2 h 14 min   29.4 GB
   F11   29,055   5,070   3,651   95   21   21   0 after seven passes    59 min       37.0 GB

Its wire was 761,180 um. The cause of the difference was not found; the
processor of F10's machine was not recorded. A detailed route here is
therefore not taken to repeat across machines, although the stages before
it did.

On F11's routed wires, before repair, the repair stage read -15.5 ps of
setup at SS, +2.7 ps of hold and 4 slew pins (F10: -18.7 ps, +1.6 ps, 21).

4. The repair stage's route stopped with DRT-1231
=================================================

4.1 Run F11a
------------

The repair stage added 219 cells (59 slew buffers on 44 nets, 160 hold
buffers), resized 3, swapped 4 to another threshold, moved no other cell
and unrouted 216 nets. Its detailed route ran two passes (2,062 and 581
markers) and stopped in the third:

.. code-block:: text

   [ERROR DRT-1231] Pin u_bus_stage1.out_data\[316\]$_DFF_P_/SE does not have access point
   Error: route_repair.tcl, 237 DRT-1231

4.2 Run F11b: more access points
--------------------------------

The ``SE`` pin of ``SDFHx1`` is an M2 strip 1 um long with a via to M1 at
each end. The first guess was that its three access points sat at one end
of the strip, so the stage's route asked for six per pin
(``-min_access_points 6``, commit ``3964863``). The router found 14,433
valid via access points against 12,484, but the route stopped again in the
third pass on the same pin (2,042 and 591 markers before). The change was
reverted (commit ``06276b5``).

4.3 Cause
---------

The repair's database before its route was written in a session of its own
and read with the wire decoder. Net ``net10959`` (the scan enable of 53
bus-stage flops) was not changed by the repair and kept F11's first route.
It reaches the flop's ``SE`` strip with an M2 wire from the west that the
router had cut at x = 41.040 um, and its preferred access point is the
via to M1 at x = 41.049 um:

.. code-block:: text

   seg M2 (40.437, 19.485) (41.040, 19.485)
   seg M2 (41.040, 19.485) (41.049, 19.485)
   pin SE strip x 41.035 to 42.053 um, y 19.476 to 19.494 um
   preferred access point (41.049, 19.485) on M1

41.040 um is a global-routing cell line (72 x 0.570 um). The router's
routing windows start and end on cell lines, and a window's edge there cut
the wire in F11's first route. In the third pass of the repair's route, a
window whose east edge is that line rips up the net near a marker. The
router takes into the window every pin that a wire point inside the window
touches (the cut end at 41.040 lies on the strip), and then stops when none
of the pin's access points lies inside the window (the nearest is 9 nm
east of it). F10's repair stage routed; F10's first route is not kept, so
whether it had such a cut is not known.

4.4 Fix
-------

Before its route, the repair stage now finds every unchanged net with a
wire point that lies on a cell line and inside a pin shape of its own net
on the same layer, and removes its wire, so that the router routes it again
from its guides in the first pass (commit ``30f528e``). On F11's database
this took 8 seconds and found 67 nets, ``net10959`` among them.

The repair stage then repeated its edits exactly (219 cells added, 216
nets unrouted) and removed the wires of the 67 nets. Its detailed route
ended with 0 markers after five passes (2,650, 656, 569, 5 and 0) in 33
minutes at 12 threads, with a 31.3 GB peak. The stage read +7.0 ps of setup
at SS, +9.6 ps of hold and no slew or capacitance pin over on the routed
wires.

5. Sign-off of F11
==================

The finish stage, the GDS and the sign-off commands of ``make signoff``
for the base revision followed in the same command, at commit ``30f528e``:
the project's own checks, all passing, and ``signoff run
signoff/arrowroot_sch.toml --record -j 8``, whose verdict was SIGNOFF PASS
with 28 checks passed (``runs/signoff_f11.txt``,
``runs/worst_paths_f11.txt``). Its figures are recorded in
``runs/signoff.csv``.

.. table:: F10 and F11 at sign-off

   ==================================  ==================  ====================
   Figure                              F10                 F11
   ==================================  ==================  ====================
   Setup at SS, func                   +5.7 ps             +7.0 ps
   Hold, worst corner                  +9.4 ps (FF)        +9.6 ps (FF)
   Slew pins over; worst at SS         0; 271.7 ps         0; 271.6 ps
   Port-register skew at SS            50.6 ps             50.4 ps
   Clock-pin slew at TT                55.6 ps             58.0 ps
   Register skew at SS, FF             80.6 ps, 50.5 ps    80.1 ps, 50.1 ps
   Mean insertion at SS                380.1 ps            379.2 ps
   Placed cells (SLVT share)           70,065 (8.04%)      70,039 (8.04%)
   Cell area                           9,529 um2           9,527 um2
   Wire length                         761,313 um          761,309 um
   Static IR drop (VSS, VDD)           0.95%, 0.87%        0.95%, 0.87%
   Power (workload, TT)                96.0 mW             96.0 mW
   ==================================  ==================  ====================

The register skew, insertion and SLVT figures are the project's checks;
the others are sign-off's. The worst setup path again runs from a grant
register to a request snapshot register through an ``HB4xp67`` hold cell on
the snapshot register's D input. The clock-pin slew at TT is 2 ps closer to
its 60 ps limit than F10's, on a departure register's clock pin.

6. ECO revision on F11
======================

``make signoff`` went on to the ECO stage after F11's sign-off. The stage
was given the same cell-line step first, with clock nets left as they are
(commit ``664dd8d``). This run, E2, placed the same two cells at the same
places as E1 with no other cell resized or moved, routed 43 nets again for
the cell-line step and ended its detailed route with 0 markers after five
passes in 34 minutes with a 31.0 GB peak. The command was stopped after
the ECO route, before the ECO's finish stage and sign-off, to end the
session.

The next ``make signoff``, at commit ``855ce12`` in the same work area,
reused every stamped stage, signed off F11 again with the same figures and
worst paths, and finished and signed off E2: SIGNOFF PASS for both (record
ECO revision, section 6; ``runs/signoff_release11.txt``). The hand-off
views of both revisions were then rebuilt from F11 and E2 (``make views``
and ``make -o eco views-eco``).

7. Not done
===========

* No single ``make signoff`` ran from an empty work area to both
  verdicts: F11's command stopped twice in the repair stage and once after
  the ECO route, and the last part ran in the next command on the stamped
  stages.
* Why the detailed route gave other results here than for F10, with the
  same inputs and tool version, was not found.
* The cell-line step is a work-around of a router fault: it removes the
  condition that made the router stop, but the new routes of the rerouted
  nets (67 in the repair stage, 43 in the ECO stage) could in principle
  create it again.
