.. ----------------------------------------------------------------------------
.. fourth_pass.rst
.. Fourth pass: bus band, scan order and clock tree before routing
.. ----------------------------------------------------------------------------

=====================================
Arrowroot-SCH Fourth Pass
=====================================

1. Routability at its cause
===========================

Detailed routing of runs F4, F7 and F8 never finished within a session.
The crowding sat in the south bus band (record Third pass, section 2) and
had three causes, which run F9 fixes together (design review C1, C2):

* The 513 bus pins of each edge took every M4 and M6 track of a 14 um band,
  so the bus used every M4 and M6 track over the cells below it for a third
  of the width.
* The two exclusive 20 x 44 um stage fences were 17% filled and took about
  1,450 um2 of the band from every other cell.
* Hold repair after the tree added 13,189 buffers (F7) or 6,411 delay cells
  (F8), nearly all on scan QN to SI links, many of them beside the bus
  pins.

F9 places the bus pins on every second M4 and M6 track (2.43 to 30.49 um
on both edges), sizes each stage's region to its cells at 60% local
density (11.12 x 28.08 um, 187.3 um2 of cells, at x = 38.39 and 80.24 um),
stitches the scan chains by clock gate, reorders them by clock leaf after
the tree, and repairs hold to a 10 ps margin in place of 15 ps. The plan
derives the band's track use (section 6.3), the region size (6.4), the
scan order (8) and the hold margin (3.2).

2. Scan links and hold cells
============================

2.1 Measurement
---------------

The tree stage now prints the hold slack of every QN to SI link before
hold repair, split by what the two flip-flops share. A trial on F8's
placed database (the location-only stitch, F8's tree settings, the 15 ps
margin) read the following lines, before and after the reordering by
leaf.

.. code-block:: text

   Scan link hold slack, as stitched after placement (margin 15.0 ps)
     flip-flops share           links   below 0 0..margin   worst ps    mean ps
     clock leaf                  4616         0        14       14.1       22.3
     gate (or none), not leaf    2873         0      1193        0.8       17.3
     neither                     3050      1364       912      -79.6        1.5
   Scan link hold slack, reordered by clock leaf (margin 15.0 ps)
     clock leaf                  9164         0        22       14.1       22.9
     gate (or none), not leaf     592         0       182        2.6       18.9
     neither                      783       300       230      -76.9        5.3

A link inside one leaf never failed: its clock-to-output and wire delay
exceed the SI hold time and the 8 ps uncertainty by 14 ps or more. Every
failing link joined flip-flops behind different clock gates, whose
subtrees arrive up to 80 ps apart. Of the 3,483 links below the margin,
2,119 (61%) were there only because of the 15 ps margin. On that trial
the reordering alone took the hold cells after the tree from 6,411 to
3,991.

In F9 the chains are first stitched by clock gate, so only 82 links join
flip-flops of different gates, and the reordering leaves 35 links below
the 10 ps margin:

.. code-block:: text

   Scan order: 83 clock-gate groups
   Scan link hold slack, as stitched after placement (margin 10.0 ps)
     clock leaf                  6640         0         0       13.9       22.9
     gate (or none), not leaf    3817        18       206       -3.7       19.4
     neither                       82         3         3      -16.8       43.6
   Scan link hold slack, reordered by clock leaf (margin 10.0 ps)
     clock leaf                  9736         0         0       14.1       22.9
     gate (or none), not leaf     721         1        23       -2.5       25.0
     neither                       82         3         8      -19.5       37.6

2.2 The resizer's count
-----------------------

F8's tree stage printed ``Inserted 2418 hold buffers`` while its database
held 6,411 cells named ``hold*``. The resizer's hold repair keeps one
counter for its progress table and for that line. When an inserted cell
makes setup or slew worse, the repair takes the cell back and sets the
counter to zero rather than lowering it by one, so the final line counts
only the cells inserted since the last cell taken back. F8's table shows
the counter falling three times (from 3,648 to 2 at endpoint 3,350, from
194 to 11 at 3,510 and from 132 to 3 at 3,630), and 3,648 + 192 + 121 +
2,418 + the cells between the printed rows make up the 6,411. Cell counts
in these records are therefore read from the database.

2.3 Counts
----------

The following table gives the hold cells after the tree and the
instances, read from each database.

=====  ==========================================  ============  ==========
Run    Scan order and margin                       Hold cells    Instances
                                                   after tree    after tree
=====  ==========================================  ============  ==========
F7     location, 15 ps, BUFx2 class                13,189        not read
F8     location, 15 ps, HB delay cells             6,411         79,528
trial  location then leaf, 15 ps                   3,991         77,082
F9a    clock gate then leaf, 10 ps                 2,997         75,350
=====  ==========================================  ============  ==========

F9a's hold repair after the tree found 2,371 endpoints below the margin,
most of them on functional paths between subtrees and on the bus inputs
(section 3).

3. Bus input hold cells
=======================

F9a, the first run with these changes, reached global routing with no
overflow, +30.6 ps of setup and +9.3 ps of hold, but its cell-area map put
93% in the 10 um bin at the west bus pins. That bin held 211 delay cells
and 175 port buffers, all on bus inputs to the first stage. The bus
inputs have a minimum input delay of 0 at the registers' mean clock
arrival, so each needs one or two delay cells. The script that spreads a
bus input's buffers along its path to the first stage followed only
``BUF*`` cells and stopped at the first ``HB4xp67``, so it moved none
(``Bus input buffers spread along their paths: 0`` since F8). It now
follows delay cells too. F9 is F9a with that fix.

4. Clock tree
=============

The leaf clusters are limited to 20 sinks within 20 um and the tree may
use ``BUFx4``, ``BUFx8`` and ``BUFx12`` (plan, section 3.1). The tree
builder chose ``BUFx8`` for root and leaves. A ``BUFx12`` is placed at the
``clk_core`` pin, 63 um from the tree's root buffers, and the leaf move
after the tree moved 52 leaf buffers (62 in F8).

5. Global routing
=================

F9's figures at global route, with F8's for comparison, are given below.
The cell-area map is the project's ``make density-map`` on each globally
routed database.

=================================  ==============  ==============
Figure                             F8              F9
=================================  ==============  ==============
Overflow                           0               0
Wire length                        849,912 um      889,321 um
Setup WNS at SS (flow)             +31.2 ps        +30.2 ps
Hold WNS (flow, after repair)      +15.0 ps        +10.1 ps
Instances                          78,806          74,547 (F9a)
Worst 10 um bin, bus-pin corner    79.7%           62%
Worst 10 um bin, anywhere          79.7%           83.1%
Bins above 75%                     1               4
=================================  ==============  ==============

The four bins above 75% in F9 are not in the bus band. Two lie in the
west memory channels (80% and 76%, where a bin holds little free area
between the register-file columns), and one holds the control registers'
counters in the north-east corner (83%). F4's late markers stood in the
bus-pin corner, not in these places, so detailed routing was started.

6. Detailed routing
===================

The router ran alone at 12 threads (``ROUTE_CORES``) and finished with no
violation after iteration 5, in 2 h 1 min (22 h 17 min of CPU), with a peak
of 29.4 GB:

=========  =============  ============  =============  ============
Iteration  Markers (F9)   Markers (F4)  Markers (F7)   F9 elapsed
=========  =============  ============  =============  ============
0          29,097         30,632        34,890         28 min
1          5,082          6,915         11,837         40 min
2          3,948          6,208         stopped        31 min
3          120            --            --             18 min
4          17             --            --             3 min
5          0              --            --             1 min
=========  =============  ============  =============  ============

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 22:17:04, elapsed time = 02:00:58, memory = 24656.25 (MB), peak = 29446.88 (MB)
   Route repair: off (ROUTE_REPAIR_IN_SESSION)

The repair inside the router's session was switched off before the route
ended. Its extraction would have run ``extract_parasitics`` in the router's
session, which drops the router's patches from the wires that the stage
then writes, and its second detailed route repeats the router's whole
pin-access pass. The hook now extracts in a session of its own, and the
repair on the routed database is to become a stage of its own, as the
sign-off round for ECOs does. It has not run on this block.

7. Finish and sign-off
======================

``make gds`` then wrote the final database and GDS (commit ``de78c6b``;
the stages through global routing were built from the same flow with the
RTL of run F2, and the assertion edit of ``bac39a7`` was shown to leave the
flow's netlist unchanged apart from source-line attributes). The flow's own
final report, with parasitics read for each corner, gave -38.09 ps of setup
(TNS -666.6 ps) and +5.80 ps of hold, the same as sign-off.

``signoff run signoff/arrowroot_sch.toml -D results=build/flow/results/...``
ran on that database with ``--out build/signoff/f9`` and without
``--record``, because F9 is a work-area run and not a clean checkout. Its
verdict:

.. code-block:: text

   SIGNOFF FAIL arrowroot_sch (not signed off): 23 passed; failed: routing,
   lvs, clocks, record; open: slack, electrical; not applicable: frozen,
   antenna, rebuilt, levels, faults

Routing and LVS failed only because their pending rows had nothing left
to cover: the 200 markers and 28 VDD shorts of F2 are gone, and the DRC
deck passed. The clock-pin slew row was cleared the same way. The rest is
compared with F2 in the following table.

=================================  ========================  ========================
Check                              F2                        F9
=================================  ========================  ========================
Setup at SS (func)                 -11.9 ps, 2 endpoints     -38.1 ps, 58 endpoints
Hold (worst corner, FF)            +6.3 ps                   +5.8 ps
Slew over 320 ps at SS             25 pins (worst 370 ps)    9 pins (worst 361 ps)
Clock-pin slew at TT               88.1 ps on 10 pins        passes (limit 60 ps)
Port-register skew at SS           passes                    74.6 ps on 12 registers
                                                             (limit 62.5 ps)
Routing, DRC, LVS                  200 markers, 28 shorts    clean
Floorplan check, final database    failed on keep-outs       passes
Instances, final database          84,472 in the database    70,108 counted by slvt-share
                                                             (taps and fill left out)
Cell area                          10,258 um2                9,542 um2
=================================  ========================  ========================

The project's own checks on the final database passed four-state reset,
scan shift (9 chains, 10,548 flip-flops, with the chains reordered after
the tree), SLVT share (7.97%), bus stages (means at 0.334 and 0.664 of the
width) and the floorplan check. The clock-tree check failed:

.. code-block:: text

   CLOCK clk_core func  SS sinks=10488 min=338.2 mean=402.0 max=478.9 skew=140.7 slew= 91.3
   FAIL clk_core func SS skew 140.7 ps is over the limit of 100 ps, earliest
   u_match.accept_pointer_staged[157]$_SDFF_PN0_/CLK, latest u_request.g_row[8].snapshot_row[30]$_SDFF_PN0_/CLK
   CLOCK clk_core func  FF sinks=10488 min=194.3 mean=235.3 max=278.6 skew= 84.3 slew= 68.6

F2's BUFx12 tree had 86.5 ps of skew at SS. The smaller leaf clusters and
the tree builder's choice of ``BUFx8`` for root and leaves fixed the clock
pins' slew but left the request snapshot's 32 gated subtrees about 140 ps
behind the earliest registers, and the same spread puts 12 departure
registers outside the port-skew limit. The worst setup path suffers from
the same spread (``runs/worst_paths_f9.txt``). It launches from a grant
register whose clock passes four ``delaybuf`` cells that the tree builder
added ahead of that grant gate, at 500 ps, and it is captured by the
configuration register at 345 ps, so 155 ps of skew works against it.
Balancing the gated subtrees is therefore the first fix for setup, port
skew and the clock-tree check together.

The work area's stage stamps were carried over to the committed sources
after the run: the netlist that the flow's synthesis gives for commit
``bac39a7`` replaced the earlier one, from which it differs only in
source-line attributes, and every later stamp was recomputed from its
stage's committed inputs, so that ``make`` continues from F9's databases.

8. Not run or not checked
=========================

No repair ran on the routed database, so setup, slew and port skew were
not worked on after routing. The clock tree was not rebuilt for its skew.
The hand-off views and the ECO revision were not built on this database.
The run was not recorded, and ``runs/signoff.csv`` still holds F2's
figures.
