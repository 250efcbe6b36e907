.. ----------------------------------------------------------------------------
.. third_pass.rst
.. Third pass: a rebuild from an empty work area, and the repair moved into
.. the detailed-route session
.. ----------------------------------------------------------------------------

=====================================
Arrowroot-SCH Third Pass
=====================================

1. Run F7
=========

Run F6 (record Second pass) was lost in detailed routing when its machine
was replaced, with every work area. Run F7 rebuilt the level from an empty
``build/`` with 8 threads, from synthesis on: ``make global-route`` at
commit ``3b4f458`` (the same flow as F6), then ``make gds`` at commit
``197c01d``, which changes only the detailed-route stage (section 3).

Every stage up to global routing repeated F4 and F6 exactly, as the flow
is meant to at a fixed thread count:

=================================  ==========================================
Figure                             F7 (F4 and F6 alike)
=================================  ==========================================
Leaf buffers moved to registers    62
Clock-tree stage, before repair    setup +24.2 ps, hold -79.6 ps
Hold buffers inserted (RSZ-0032)   13,189
Bus input buffers spread (tree)    2,355
Clock-tree stage, after repair     setup +48.9 ps, hold +11.1 ps
Global-route wire length           864,190 um, no overflow
Bus input buffers spread (route)   2,418
=================================  ==========================================

2. Detailed routing
===================

F7's router, with the repair hook of section 3 in place, was stopped
during its third iteration, because it converged more slowly than F4's and
could not finish within the session:

=========  =============  ============  ======================================
Iteration  Markers (F7)   Markers (F4)  F7 elapsed, 8 threads
=========  =============  ============  ======================================
0          34,890         30,632        47 min (6 h 3 min of CPU), 25.7 GB
1          11,837         6,915         61 min (7 h 54 min of CPU), 28.5 GB
2          11,426 at 60%  6,208         stopped after 28 min
=========  =============  ============  ======================================

The tool's lines after iteration 1:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 11837.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    322      0    278      0     46      0     10      0
   EOL                  0    536      0    288      0    302      0     50      0     23      0      0
   Metal Spacing       54    277      0   1063      0    238      0     46      0     29      0      0
   Recheck             12    197      0    136      0     14      0      0      0      0      0      0
   Short                0   1133     63    523     13    697      6     75      2     87      1      1
   eolKeepOut           0   2343      0    967      0   1598      0    290      0    117      0      0

The router writes its marker file only at iteration 5, so where F7's
markers lay was not seen. The placement was read instead: cell area in
10 x 10 um bins of F7's globally routed database (tap and filler cells
left out) showed that the spread of section 4 of record Second pass had
moved the crowding east along the south edge rather than removed it. The
densest bins were all in the bus-pin band:

============  =========  =======================
Bin (x, y)    Cell area  Buffers and delay cells
============  =========  =======================
20-30, 10-20  91%        482
10-20, 10-20  80%        425
30-40, 10-20  76%        218
20-30, 0-10   76%        452
============  =========  =======================

against at most 75% anywhere else.

3. Repair in the detailed-route session
=======================================

The repair on the routed database now runs as the detailed-route stage's
closing hook (``flow/route_drt_repair.tcl``, POST_DETAIL_ROUTE_TCL), in the
router's own session, in place of the stage that ran it in a fresh session
(record Second pass, section 6). It writes the route as the router left it
to ``5_2_route_drt.odb``, extracts the routed wires, repairs slew, setup and
hold with the margins of the "Detailed route" section of the flow settings,
legalizes only the new and resized cells (a threshold swap keeps its
place), rebuilds the changed nets' global routes incrementally, puts the
fillers back and calls the router again, then extracts and reports once
more. A cell that is neither new nor resized and yet moved stops the stage.

It was tried first on the flow's stock ``gcd`` design for ASAP7, with its
clock cut to 240 ps so that setup fails, outside the repository:

* With the stock router arguments, the global router's incremental update
  after the repair stopped with a segmentation fault. With
  ``-save_guide_updates`` on the router, so that the database holds the
  guides of the routes as the router finished them, the hook ran to the
  end: the repair added 3 buffers and resized 2 cells, and the second
  detailed route took 20 violations to 0 in four iterations.
* The second call of the router read the whole design again and took 46 s
  against the first call's 63 s on that small block, so it is not known yet
  how much of the first call's time it costs on this block.
* The same repair in a fresh session on the saved ``5_2_route_drt.odb``
  stopped in setup repair with RSZ-0074 (no tree from the global routes for
  a net). The repair therefore stays in the router's session.

The stock flow gives the repair no parasitics for the nets that it
changes (EST-0027: wire-load estimates), so the extraction after the
second route, and sign-off, are the figures that count.

4. Hold repair with delay cells (run F8)
========================================

Hold repair after the tree inserted 13,189 hold buffers in F4, F6 and F7
(13,596 cells named ``hold*`` in F7's globally routed database), all BUFx2, because the platform's dont-use list bars every
``*xp*`` cell and with them the delay cells HB1xp67 to HB4xp67. Most of
them sit on scan shift paths and on the 513 bus inputs. The clock-tree hook
now releases those four cells before its repair (HOLD_DELAY_CELLS in the
flow settings); every other barred cell stays barred, and the global-route
and routed repairs read the full list again.

F8 ran the clock-tree stage with this change on F7's placed database (6
threads, outside the stage stamps, while another run held the other cores)
and then global routing with 8. The hold cells are counted in the
database by their ``hold*`` names; the resizer's own line for F8's tree
stage reads "Inserted 2418 hold buffers", which does not match that count,
and the cause was not looked into.

===================================  ================  ================
Figure                               F7                F8
===================================  ================  ================
Hold cells after the tree            13,189 BUFx2      6,411 HB4xp67
Clock-tree stage, after repair       +48.9 / +11.1 ps  +36.8 / +12.1 ps
(setup at SS / hold at FF)
Bus buffers spread (tree, route)     2,355, 2,418      0, 0
Global-route hold cells              407               166 BUFx2
Global-route wire length             864,190 um        849,912 um
Global-route overflow                0                 0
Global-route setup / hold            +30.6 / --        +31.2 / +15.0 ps
Instances after global route         85,820            78,806
Densest 10 x 10 um bin               91% (bus band)    74%
===================================  ================  ================

The bus-pin band is no longer the densest part of the core: its densest bin
holds 74% (30-40, 10-20 um), as does the densest bin elsewhere (70-80,
160-170 um). No bus input has a
chain of plain buffers left to spread, so the spread finds nothing.

F8's detailed route (``do-5_2_route`` with 8 threads, the in-session repair
hook in place) was started at the end of this pass. Its first iteration
ended with fewer markers than F7's and F4's, in less time; it was still
running when this record was written, and no later figure was read:

=========  =======  =======  =======  ==========================
Iteration  F4       F7       F8       F8 elapsed, 8 threads
=========  =======  =======  =======  ==========================
0          30,632   34,890   27,322   42 min (5 h 25 min of CPU)
=========  =======  =======  =======  ==========================

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 27322.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    248      0    313      0     45      0     20      0
   EOL                  0   1501      0    361      0    183      0     23      0      3      0      0
   Metal Spacing       77    607      0   1641      0    490      0    169      0     32      0      0
   Recheck             13   3514      0   2165      0    919      0    236      0     39      0      2
   Short                0   2253     96    748     10    474     51    275     25    146      3     11
   eolKeepOut           0   8520      0   1184      0    817      0     96      0     12      0      0

5. Not run or not checked
=========================

No sign-off run was made in this pass and no run of it reached a routed
database: the repair in the detailed-route session has run only on the
stock small block. The clock-tree, floorplan and scan checks were not run on
F7 or F8, and F8's clock tree ran with 6 threads outside the stage stamps,
so ``make cts`` with 8 threads gives a slightly different database. The
route's repair margins, and whether the delay cells leave hold met at
sign-off's fast corner, are judged once a run reaches a routed database.
