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
