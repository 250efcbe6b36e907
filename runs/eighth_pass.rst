.. ----------------------------------------------------------------------------
.. eighth_pass.rst
.. Eighth pass: the spare-cell base (run F13) and the metal-only ECO (run E4)
.. ----------------------------------------------------------------------------

=====================================
Arrowroot-SCH Eighth Pass
=====================================

1. Why
======

Release 1.1's ECO revision adds two placed cells, so it needs new base
layers. This pass builds a base revision that carries spare cells, so that
the skip change, or any change found later, can go in as a metal-only
revision, and it fixes the findings of the review of release 1.1 at their
causes:

* F11's worst setup path ended in a 107 ps hold delay cell on a request
  snapshot register's D input;
* rebuilds of the same inputs landed a few ps apart (setup +5.7, +7.0,
  +9.3 and +5.1 ps), so a clean-checkout build could pass by chance;
* clock-pin slew at TT was 58.0 of 60 ps;
* a bus-stage clock gate's input saw 139 ps of slew at TT;
* the hold exceptions into the synchronizer first stages named only the
  D pins and so could cover a path inside one clock.

The RTL, outline, macros, pins and port order are those of release 1.1.

2. Changes
==========

All are in commit ``ebc90f1`` and the commits after it named below.

.. table:: Changes of the eighth pass

   ==============================  ==========================================================
   Change                          Where
   ==============================  ==========================================================
   Spare cells                     ``flow/spare_cells.tcl`` after global placement (Design
                                   Plan, section 11); ``make spare-cells``
   Hold delay cells off D          ``flow/hold_relocate.tcl`` after hold repair in the tree
                                   stage (Design Plan, section 3.2.1)
   Spread leaves split             ``flow/cts_repair.tcl``, ``CTS_LEAF_REACH`` 20 um (Design
                                   Plan, section 3.1)
   Buffers along the tree's wires  ``CTS_BUF_DISTANCE`` 40 um (Design Plan, section 3.1)
   Scoped hold exceptions          ``constraints/func.sdc``, ``constraints/shift.sdc``
                                   (Design Plan, section 9.1)
   Last violations by ECO          stage ``route-fix`` (``flow/route_fix.tcl``) between the
                                   repair stage and the finish
   Metal-only ECO                  ``eco/eco_metal.tcl``, ``ECO_METHOD = metal``
   ==============================  ==========================================================

3. Run F13
==========

F13 is the base revision built in the work area from commit ``ebc90f1``
(flow through the repair stage) and ``ee45842`` (the stage ``route-fix``),
with ``make global-place``, ``make cts``, ``make global-route``, ``make
route`` and ``make gds``; every stage reran, because the constraints feed
the synthesis stage. The stages through placement repeat F11's apart from
the spare cells: global placement is the same, and 720 spare cells join
after it.

3.1 Spare cells
---------------

The 48 clusters went in after global placement (``spare_cells.rpt``): 18
grid points on the register-file columns moved 1.0 to 2.5 um along their
rows. The 48 spare flip-flops joined the ``clk_core`` chains, which are
8 x 1,314 flip-flops after stitching (1,308 to 1,309 in F11) and 84 on
``clk_ctl``. On the final database ``make spare-cells`` passed: every
cluster complete, ties and chains in place, and the largest distance from
a register to a cluster's centre 22.1 um (median 10.7 um) against 25 um.

3.2 Tree stage
--------------

.. code-block:: text

   Leaf buffers moved to their registers: 42
   Leaf buffers split: 59, with 77 buffers added
   Clock balance clk_core: 39 delay buffers of the tree builder removed
   Clock balance clk_core: 5032 free registers at a mean of 318.6 ps, 82 gates
   Clock balance clk_core: target 407.0 ps, 211 chain buffers (28.1 ps each), 2 gates on a new tap
   Hold relocation: 24 of the 200 worst setup endpoints have a hold delay cell on D
   Hold relocation: 24 moved to the short branch, 0 no longer needed, 0 kept on D
   After repair: worst slack max 46.37, worst slack min 8.89

Against F11 the tree builder's wire buffers (``CTS_BUF_DISTANCE``) made the
free registers' tree faster (318.6 against 342.8 ps in F10) and the large
matcher subtrees slower, so the balance target is 407.0 ps (392.9 ps in
F10) with 211 chain buffers (120). Hold repair inserted 1,890 delay cells
(F11's tree stage ended with 2,457). Setup after the stage is +46.4 ps
(F11 +37.6 ps), hold +8.9 ps (+8.7 ps).

On placement estimates at TT, with the same wire model, the worst
register clock pin fell from 51.8 ps (F11's final database) to 33.8 ps and
the worst clock-gate input from 119.8 ps (the bus-stage data gate) to
62.6 ps (the pointer gate).

3.3 Global and detailed route
-----------------------------

Global route: 892,914 um of wire (F11 888,258 um), no overflow, one setup
endpoint and 61 hold endpoints within the margins repaired (F11: 7 and
181), then +45.2 ps of setup at SS (F11 +39.8 ps) and no hold miss.

Detailed route: 29,735, 5,250, 3,767, 170 and 0 markers after five passes,
in 1 h 7 min at 12 threads with a 29.6 GB peak.

3.4 Repair and route-fix stages
-------------------------------

On the routed wires, with parasitics extracted in a session of their own,
the repair stage read +2.7 ps of setup at SS, +1.4 ps of hold at FF and 7
slew pins (F11: -15.5 ps, +2.7 ps and 4). It added 232 cells, resized 1,
swapped 1 to another threshold and moved no other cell, unrouted 208 nets
for new pins and routed 49 nets again for the cell-line step. Its route
ended with 0 markers after five passes (2,816, 653, 605, 7, 0) in 39 min
with a 31.8 GB peak, and the stage then read +3.4 ps of setup and
-8.4 ps of hold.

The hold miss was one scan link, ``u_match.g_grant[9].grant_q[10]`` QN to
``u_request.g_row[24].snapshot_row[7]`` SI. The repair had split the QN
net with a slew buffer (``load_slew13187``) and timed the remaining loads
with the parasitics of the whole net from before the split, so the link
ran about 10 ps faster once extracted. The new stage ``route-fix``
(``flow/route_fix.tcl``) reads the repaired database and its extraction
and repairs only what is violated, its hold repair within the setup
margin; it added 10 delay cells, routed 10 changed nets and 34 cell-line
nets (378, 296, 284, 4, 0 markers in 40 min, 31.1 GB), and read +3.8 ps of
setup, +9.7 ps of hold and no slew or capacitance pin over.

The worst setup path after the repair stage ends in a 112 ps
``HB4xp67`` (``hold13210``) that the repair stage's hold repair put on the
D input of ``u_request.g_row[26].snapshot_row[19]``: it may spend setup
slack down to zero, and the relocation runs only in the tree stage. 18 of
the 200 worst setup endpoints carry such a cell at sign-off, against 112 in
F11. Moving them in ``route-fix`` with ``remove_buffers`` under the
incremental global route stopped with GRT-0703 on the first moved net, so
it was left out there. The next endpoints are at +17.5 ps
(``u_match.output_free[21]``) and +17.8 ps (``u_match.xb_cfg_sel[74]``).

3.5 Sign-off
------------

``make signoff-checks`` (all own checks passing) and ``signoff run
signoff/arrowroot_sch.toml -D results=... --record -j 12`` ran on F13's
final database in the work area at commit ``0fb9559``, whose flow inputs
are those that built it (every stage reported its inputs unchanged). The
verdict was SIGNOFF PASS with 28 checks passed (``runs/signoff_f13.txt``,
``runs/worst_paths_f13.txt``), and ``runs/signoff.csv`` now holds F13's
base figures. The exceptions check passed without F11's note on the hold
exceptions at ``func.sdc:124`` and ``shift.sdc:111``.

.. table:: F11 and F13 at sign-off

   ==================================  ======================  ======================
   Figure                              F11                     F13
   ==================================  ======================  ======================
   Setup at SS, func                   +7.0 ps                 +3.8 ps
   Hold, worst corner (FF)             +9.6 ps                 +9.7 ps
   Slew pins over; worst at SS         0; 271.6 ps             0; 271.8 ps
   Port-register skew at SS            50.4 ps                 27.4 ps
   Clock-pin slew at TT                58.0 ps                 39.9 ps
   Register skew at SS, FF             80.1 ps, 50.1 ps        62.1 ps, 40.4 ps
   Mean insertion at SS                379.2 ps                377.0 ps
   Worst tree-pin slew at TT           140 ps (bus-stage       132.3 ps (stage-gate
                                       data gate input)        leaf buffer input)
   Hold delay cells on D, 200 worst    112                     18
   setup endpoints
   Placed cells (SLVT share)           70,039 (8.04%)          70,228 (8.00%)
   Spare cells                         none                    720 in 48 clusters
   Cell area                           9,526.6 um2             9,554.9 um2
   Cell area over core area            40.3%                   40.5%
   Wire length                         761,309 um              765,810 um
   Static IR drop, VDD and VSS         0.87%, 0.95%            0.97%, 0.88%
   Power (workload, TT)                96.0 mW                 96.3 mW
   ==================================  ======================  ======================

The register skew, insertion, tree-pin slew and SLVT figures are the
project's checks (``make clock-tree``, ``make slvt-share``), the hold-cell
count is ``report_checks`` on the final database and its SPEF at SS, and
the others are sign-off's. The 48 spare flip-flops sit on 44 leaves of
the free tree whose worst clock pin is 37.3 ps at TT (leaf
``clknet_leaf_211_clk_core_regs``, shared with ``u_bus_stage2.out_valid``),
below the block's worst of 39.9 ps (``u_match.accept_pointer_staged[38]``),
so no spare flop set the worst leaf.

4. The review findings
======================

4.1 Hold delay cell on the worst setup path
-------------------------------------------

F11's worst path, ``u_match.g_grant[2].grant_q[0]`` to
``u_request.g_row[0].snapshot_row[2]``, ended in ``hold12445``, a 107 ps
``HB4xp67`` that the tree stage's hold repair had put on the snapshot
register's D input. Read on F11's final database at FF, the short path that
needed it starts at ``u_request.g_row[0].voq_class[4]``, clocked from the
free tree at 211.6 ps, and reaches the snapshot register, clocked behind
its row's gate at 254.6 ps, through an ``AO21`` and an ``AOI21``; with the
cell's 46.8 ps its hold slack was +49.2 ps, so about +2 ps without it
against the 10 ps margin. The cause is the place of the cell: on D it
delays the long grant path as much as the short one. 112 of F11's 200
worst setup endpoints carried a hold delay cell.

In F13 the tree stage moved all 24 such cells of its 200 worst endpoints to
the first gate input after the short path's startpoint. At global route
setup was +45.2 ps (F11 +39.8 ps), and on the routed wires before repair
+2.7 ps (F11 -15.5 ps). The repair stage's hold repair then put 18 delay
cells back on D inputs of the 200 worst endpoints, one of them on F13's
worst path (+3.8 ps); the next endpoints are at +17.5 ps. That stage's
hold repair may spend setup slack down to zero, and the move is not yet
run on the routed database (section 3.4). This stays open.

4.2 Rebuilds landing apart
--------------------------

The detailed route still does not repeat from run to run, so rebuilds
still land a few ps apart. F13's routed setup before repair gained 18 ps
on F11's, which is the margin that the review asked for, but the repair
stage's delay cells took it back, and F13 signs off with 3.8 ps. No flow
uncertainty was tightened. Open, with 4.1.

4.3 Clock-pin slew
------------------

F11's worst clock pin at TT, ``g_lane[1].u_depart.dep_desc[35]`` at
58.0 ps, sat on the leaf ``clknet_2_1__leaf_g_lane[1].u_depart.desc_clk``,
whose ``BUFx8`` fed eight registers spread from x = 42 to 124 um over
20 fF of wire. The tree stage now splits such leaves (59 in F13, 77
buffers), and F13's worst clock pin is 39.9 ps at TT.

4.4 Clock-gate input slew
-------------------------

F11's bus-stage data gates saw 139 and 136 ps at TT because one
``BUFx12`` drove the south half of the gate tree's first level over 59 fF
of wire, its far pins 124 to 139 ps. With a buffer every 40 um along the
tree builder's wires, F13's worst clock-gate input is 67.9 ps at TT (the
pointer gate). The worst tree pin is now the input of a leaf buffer in
the matcher stage gate's subtree (``clkbuf_leaf_22_u_match.stage_clock``),
132.3 ps at TT; the constraints set no limit on it, and it was not
changed.

4.5 Hold exceptions
-------------------

Each hold exception into the synchronizer first stages now names its
sending clock, so the same-clock synchronous clear of those registers is
timed and repaired; sign-off's exceptions check passed without a note
(Design Plan, section 9.1).

5. Metal-only ECO
=================

``eco/eco_metal.tcl`` builds the skip cones from one spare cluster: the
patched netlist's ``AO21x1`` becomes a spare ``AOI21x1`` and a spare
``INVx1``, and its ``INVx1`` a spare ``INVx1``. It ranks the clusters that
have those spares free by distance to the cone's ends, builds each of the
three nearest in turn, times the two enable pins on placement estimates,
keeps the best, and then routes only the changed nets and the cell-line
nets. It adds, removes, resizes and moves no cell and keeps the fill.
A dry run (``ECO_DRY_RUN=1``) on F13's tree-stage database chose
``spare_c3_r1`` (``spare_c3_r1_aoi21x1_0``, ``spare_c3_r1_invx1_0`` and
``spare_c3_r1_invx1_1``) over ``spare_c4_r1`` and ``spare_c4_r2``, whose
pointer-enable setup slack on placement estimates was lower (221.8 and
304.6 ps against 396.5 ps), with 0 cells added, removed, resized or moved.

Run E4 is ``make eco-route`` on F13's final database in the work area at
commit ``fa6ff9c`` (the stage of ``ebc90f1``). It chose the same cluster,
with the same ranking and slack estimates as the dry run, and reported:

.. code-block:: text

   cell   eco_cell_1     AO21x1_ASAP7_75t_R     from _111801_   as spare_c3_r1_aoi21x1_0 + spare_c3_r1_invx1_0
   cell   eco_cell_2     INVx1_ASAP7_75t_L      from _072079_   as spare_c3_r1_invx1_1
   leaf   eco_net_2      u_match.skip$_SDFF_PN0_/QN on net net10349, 42.8 um from the cluster
   leaf   eco_net_4      u_slot.slot_end$_SDFF_PN1_/QN on net net10179, 63.4 um from the cluster
   leaf   eco_net_5      u_reset_core.stage2$_DFF_P_/QN on net net10262, 5.6 um from the cluster
   nets routed again for a pin at a cell line: 31
   nets with an antenna violation after the route: 0
   slack (ps)                                               setup at SS          hold at FF
                                                       before     after    before     after
   u_match.u_pointer_gate.u_icg/ENA                     120.3     352.1     435.6     315.9
   u_match.u_configuration_gate.u_icg/ENA               300.8     402.3     340.3     286.4
   worst of the block                                     3.8       3.8       9.7       9.7
   spare cells used                      3
   cells added                           0
   cells removed                         0
   cells resized                         0
   cells moved                           0
   nets unrouted for the ECO             6
   nets with changed wires              97

Its detailed route ended with 0 markers after five passes (473, 215, 203,
4 and 0) in 32 minutes with a 30.7 GB peak. The slacks are the stage's own
readings with parasitics extracted before (F13's final SPEF) and after the
change; E2 read 94.1 and 142.9 ps of setup on the two enables with placed
cells. The old enable drivers keep other loads, so no cell is left
unloaded. The stage read no slew, and E4 failed sign-off on it (section 6).

6. E4 at sign-off
=================

``make signoff`` ran in the work area at commit ``70890e0`` with no local
change. Every base stage and the ECO's cones and route reported their
inputs unchanged; the ECO's finish stage and GDS ran. The base revision
gave SIGNOFF PASS with 28 checks and F13's figures exactly (setup +3.8 ps,
hold +9.7 ps; ``runs/signoff.csv`` unchanged). The ECO revision gave
SIGNOFF FAIL with 27 checks passed (``runs/signoff_e4.txt``):

* ``frozen`` passed, 7 of 7: ports, pins, pin order, outline, clock tree,
  placement and ``base_layers`` unchanged.
* ``electrical`` failed on slew at SS in both modes: 3 pins over, the worst
  the two clock-gate enables, 342.1 ps (configuration gate) and 340.1 ps
  (pointer gate) against the Liberty limit of 320 ps.
* ``goals`` stopped with an error on each goal: ``cells_added``,
  ``cells_resized`` and ``cells_moved`` are the frozen check's own figures,
  and a goal may not take a figure's name.

Cause of the slew: the spare ``INVx1`` that ends the AO21 build drove both
enables over one net of 26.6 fF, since the cluster lies about 120 um from
the clock gates. The stage compared candidates by setup slack only; on
placement estimates E4's candidate read 295.6 ps of slew, under the limit,
and the routed net read 342 ps.

Fix (commit ``396d733``):

* A cone cell that drives a changed pin is built with its cluster's
  ``BUFx2`` behind it where the buffer is free. Each candidate cluster is
  tried with and without the buffer.
* A candidate whose changed nets read more than 256 ps of slew at SS on
  placement estimates (80% of the limit, for the routed wire) is set
  aside; the best setup slack of the rest decides. The stage reports the
  enables' slew before and after.
* The goals take the frozen check's figures under names of their own
  (``eco_cells_added``, ``eco_cells_resized``, ``eco_cells_moved``), each
  at most 0.

7. Run E5
=========

E5 is the metal-only ECO stage of commit ``396d733`` on F13's final
database, run by ``make signoff`` at that commit in the work area with no
local change. The base stages and the base sign-off ran as in section 6
(SIGNOFF PASS, 28 checks, the same figures). The ECO stage read:

.. code-block:: text

   cluster         distance_um   setup_ps    slew_ps  spares
   spare_c4_r1           332.0      260.2      140.0  ..._aoi21x1_0+..._invx1_0+..._bufx2_0, ..._invx1_1
   spare_c4_r1           332.0      221.8      241.4  ..._aoi21x1_0+..._invx1_0, ..._invx1_1
   spare_c4_r2           334.9      330.3      128.6  ..._aoi21x1_0+..._invx1_0+..._bufx2_0, ..._invx1_1
   spare_c4_r2           334.9      304.6      181.4  ..._aoi21x1_0+..._invx1_0, ..._invx1_1
   spare_c3_r1           351.9      444.7      206.4  ..._aoi21x1_0+..._invx1_0+..._bufx2_0, ..._invx1_1
   spare_c3_r1           351.9      396.5      295.6  ..._aoi21x1_0+..._invx1_0, ..._invx1_1
   chosen spare_c3_r1 (4 spare cells, slew bound 256 ps)
   cell   eco_cell_1     AO21x1_ASAP7_75t_R     from _111801_   as spare_c3_r1_aoi21x1_0 + spare_c3_r1_invx1_0 + spare_c3_r1_bufx2_0
   cell   eco_cell_2     INVx1_ASAP7_75t_L      from _072079_   as spare_c3_r1_invx1_1
   nets routed again for a pin at a cell line: 31
   nets with an antenna violation after the route: 0
   slack (ps)                                               setup at SS          hold at FF
                                                       before     after    before     after
   u_match.u_pointer_gate.u_icg/ENA                     120.3     414.5     435.6     267.8
   u_match.u_configuration_gate.u_icg/ENA               300.8     462.7     340.3     238.5
   worst of the block                                     3.8       3.8       9.7       9.7
   slew at SS (ps)                                     before     after
   u_match.u_pointer_gate.u_icg/ENA                     141.3     183.5
   u_match.u_configuration_gate.u_icg/ENA               109.6     187.4
   worst pin of the changed nets                           --     212.8
   spare cells used                      4
   cells added                           0
   cells removed                         0
   cells resized                         0
   cells moved                           0
   nets unrouted for the ECO             6
   nets with changed wires             102

The cluster names are shortened here (``...`` stands for the cluster's
name). Its detailed route ended with 0 markers after five passes (479,
220, 202, 4 and 0) in 36 minutes with a 31.0 GB peak. The cone's leaves
are 42.9, 63.4 and 5.9 um from the cluster and the two enables about
120 um, so the change runs much farther than the 25 um reach of the Design
Plan, section 11.2, which holds for a change at a register; the slack
allows it.

E5's finish stage and GDS then ran, its own checks passed (four-state on
the patched RTL, scan shift, SLVT 8.00% of 70,228 against the ECO's 32%,
bus stages, clock tree, floorplan), and ``signoff run
signoff/arrowroot_sch_eco.toml --record`` gave SIGNOFF PASS with 29
checks passed (``runs/signoff_release12.txt``, ``runs/worst_paths_e5.txt``):

* ``frozen``: 7 of 7, with 0 changes to ports, pins, pin order, outline,
  clock tree, placement and ``base_layers``. Its figures are 0 cells added,
  removed, resized and moved, and 160 nets rerouted (E2: 289, with the
  ``layers`` key left out in both).
* ``goals``: 6 of 6, among them ``eco_cells_added``, ``eco_cells_resized``
  and ``eco_cells_moved``, each 0 of at most 0.
* ``electrical``: 0 pins over; the worst slew at SS is 271.7 ps, a base
  net's, as in F13.
* Setup +3.8 ps at SS and hold +9.7 ps at FF, F13's paths. Clock-pin slew
  at TT 39.9 ps; port-register skew 27.6 ps at SS.
* Equivalence with the patched RTL, bench, coverage, mutants and gate
  simulation with the ECO bench cases, routing, DRC, LVS, IR drop
  (0.97%) and power (96.3 mW) all passed.

``make eco-layers`` compares F13's and E5's GDS (``runs/eco_layers_e5.txt``,
written by ``scripts/gds_layer_diff.py``): every cell definition and every
cell instance is the same, and only via instances and top-level wires
differ. After flattening and merging each changed layer, the masks that
differ are M1 to M7 and V1 to V6:

.. table:: Masks that E5 changes against F13

   ========  =====================  =================================================
   Mask      Polygons in the XOR    Cause
   ========  =====================  =================================================
   M1        218 (0.043 um2)        pads of the 386 changed V1 vias beyond cell pins
   V1        382                    changed V1 vias
   M2 to M7  625, 631, 299, 120,    wires and via pads of the changed and rerouted
             50, 12                 nets
   V2 to V6  876, 440, 173, 81, 24  changed vias
   ========  =====================  =================================================

Front-end layers, V0, the cells' own M1, M8, M9 and V7 to V9 are
unchanged. The same report on release 1.1's views (F11 against E2,
``runs/eco_layers_e2.txt``) also lists ACTIVE, GCUT, LIG, LISD, SDT and V0,
from the two placed cells and the fill around them.

8. Release 1.2
==============

Release 1.2 is commit ``76ac42e``, which records both revisions of the
``make signoff`` of section 7 in ``runs/signoff.csv`` (the base rows did
not change). Its flow, ECO and sign-off inputs are those of ``396d733``.
``signoff run --release`` then ran at ``76ac42e`` in the same work area on
both configurations, each with its own ``--out``, beside the views below:
SIGNOFF PASS for ``arrowroot_sch`` with 29 checks (the record compare
passing, 20 of 20 figures) and for ``arrowroot_sch_eco`` with 30 checks
(23 of 23), in ``runs/signoff_release12_release.txt``. Local CI
(``.ci/run`` with an empty HOME on a clean clone of ``76ac42e``) passed 13
steps with 0 failed.

The hand-off views were rebuilt in the work area from the signed-off
databases: ``make views`` from F13 and ``make -o eco views-eco`` from E5
(the target ``eco`` held, because the ECO's release run was reading the
patched sources that ``eco`` writes again). The
``xb_cfg_valid`` clock-to-output arc starts at 611, 448 and 353 ps in the
base's slow, typical and fast models and at 611, 447 and 353 ps in the
ECO's (release 1.1: 656, 481 and 379 ps).

``make signoff`` runs the metal-only stage (``ECO_METHOD = metal``).
Release 1.1's placed ECO stage still builds on the new base: ``make eco
ECO_METHOD=placed`` at ``517d6fe`` on F13's final database placed the same
two cells as E2, at 99.900, 91.530 and 96.390, 86.940 um, with 0 cells
removed, resized or moved; its route ended with 0 markers after five
passes (460, 216, 203, 4 and 0), its finish and GDS ran, and it read
+314.5 and +361.0 ps of setup on the enables and +3.9 / +9.7 ps for the
block. ``signoff run --only frozen,goals`` on it failed, as a placed change
must against this configuration: ``base_layers`` with 21 changes (the fill
cells under the two new cells) and the goal ``eco_cells_added`` at 2. Its
GDS changes ACTIVE, GCUT, LIG, LISD, LVT, SDT and V0 besides M1 to M7 and
V1 to V6 (``runs/eco_layers_placed_f13.txt``). The work area was then
restored to E5's results and stamps.

9. Not done
===========

* The repair stage's hold delay cells on setup-critical D inputs (4.1),
  which leave the setup margin at 3.8 ps. The next step is hold repair
  within the setup margin in the repair stage and the move before its
  incremental global route.
* The ``route-fix`` stage's and the ECO stage's detailed routes reread the
  whole block: 40 minutes for 10 cells and 36 minutes for 4 spares.
* The skip change reaches about 120 um from its spare cluster to the two
  clock gates; a change on a critical path far from a cluster could not be
  made in metal.
* One ``make signoff`` from an empty work area was not run on this base;
  F13 and E5 were built stage by stage in the work area from committed
  files, and ``make signoff`` on a checkout with no local change reused
  every base stage by content stamp.
