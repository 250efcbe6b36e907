.. ----------------------------------------------------------------------------
.. fifth_pass.rst
.. Fifth pass: balanced clock gates and repair after routing
.. ----------------------------------------------------------------------------

=====================================
Arrowroot-SCH Fifth Pass
=====================================

1. Clock skew at its cause
==========================

Run F9 missed setup at SS by 38.1 ps on 58 endpoints and port-register skew
by 12.1 ps, and the project's clock-tree check read 140.7 ps of skew at SS
(record Fourth pass, section 5). Its worst path launched from a grant
register whose clock arrived at 500 ps and was captured by a configuration
register at 345 ps.

1.1 Measurement
---------------

Every clock sink of F9's final database was timed at SS with the final
parasitics and grouped by the clock gate above it. The 82 gated groups' mean
arrivals ran from 364 to 507 ps, while the free registers' mean was 431 ps.
Tracing the latest gates to the root showed the cause. The tree builder
builds the gates' tree apart from the free registers' tree and balances the
two with chains of its own delay buffers (``CTS-0033``, 36 ``delaybuf``
cells), from its own delay model. The latest grant and snapshot gates sat
behind four to five of them.

.. code-block:: text

   u_match.g_grant[4].u_grant_gate.u_icg, its clock path at SS (placement):
     delaybuf_11_clk_core      out 370.8 ps   fanout 3
     clkbuf_leaf_17_clk_core   out 338.2 ps   fanout 2
     delaybuf_26_clk_core      out 291.8 ps   fanout 9
     delaybuf_25_clk_core      out 251.1 ps   fanout 1
     delaybuf_27_clk_core      out 218.1 ps   fanout 3
     delaybuf_28_clk_core      out 181.4 ps   fanout 2
     clkbuf_1_0_0_clk_core     out 148.4 ps   fanout 2

Trees built from F9's placement with other settings were timed the same way,
with placement parasitics. None of the tree builder's own options balanced
the gates.

.. table:: Trees from F9's placement, clock skew of the registers

   =====================================================  ==========  ==========
   Tree                                                   SS (ps)     FF (ps)
   =====================================================  ==========  ==========
   F9's settings (20 sinks, 20 um, BUFx4, BUFx8, BUFx12)  158         88
   BUFx12 alone, 20 sinks, 20 um                          127         77
   BUFx12 alone, the tree builder's own clustering        136         79
   BUFx12 alone, ``-balance_levels``                      127         77
   BUFx12 alone, ``-no_insertion_delay``                  225         131
   F9's settings, then ``flow/cts_balance.tcl``           79          46
   =====================================================  ==========  ==========

1.2 Fix
-------

The tree stage now balances the groups itself (plan, section 3.1.1). It takes
the tree builder's delay buffers out, moves the five late gates of the
matcher's stages, pointers and dequeue list and of the two bus stages to
earlier points of the gate tree, and puts a chain of ``BUFx4`` in front of
every group, the free registers included, so that each group's mean lies
within 15 ps of a common target.

.. code-block:: text

   Clock balance clk_core: 36 delay buffers of the tree builder removed
   Clock balance clk_core: 4984 free registers at a mean of 342.8 ps, 82 gates
   Clock balance clk_core: target 392.9 ps, set by the latest gate that a new tap reaches
     round 0: 77 groups off by more than 15 ps, worst -81.8 ps
     ...
     round 2: 0 groups off by more than 15 ps, worst -13.7 ps
   Clock balance clk_core: target 392.9 ps, 120 chain buffers (29.7 ps each), 7 gates on a new tap

2. Repair on the routed database
================================

The stage ``route-repair`` (``flow/route_repair.tcl``) runs between the
detailed route and the finish stage. It extracts the routed database in a
session of its own, repairs slew, capacitance, setup and hold on those
parasitics, places only the new and resized cells with every other cell
locked, removes the wires of the nets whose pins changed, and routes them
again.

Tried on F9's routed database, it read exactly sign-off's figures before
repair (setup -38.1 ps, hold +5.8 ps, 9 slew pins) and its repair reached
+10.7 ps of setup on the estimate.

.. code-block:: text

   Route repair: routed, before repair      setup   -38.1 ps  hold     5.8 ps  slew pins    9  capacitance pins    0
   Route repair: cells added                                 115
   Route repair: cells resized                                11
   Route repair: cells swapped to another threshold           22
   Route repair: unchanged cells moved                         0
   Route repair: nets unrouted for new pins                  148

Its detailed route at 6 threads re-read the whole block, as the ECO's had:
pin access took 11 minutes, and the first pass was 30% done after 15 more
with 26.5 GB. It was stopped there to free the memory for F10's detailed
route, so that trial has no routed result.

3. Run F10
==========

F10 rebuilt the block from F9's placement with the balanced tree. The tree
stage inserted 2,457 hold cells (F9 2,997), and the placed design holds
74,889 instances after the tree. Global routing had no overflow and
888,258 um of wire. With placement parasitics the registers' clock skew was
79.1 ps at SS (mean 387.3 ps) and 46.4 ps at FF. Detailed routing at 12
threads ended with 0 markers after five iterations (28,713, 5,031, and 145
after the third), in 2 hours 14 minutes with a 29.4 GB peak.

3.1 The repair stage, first run
-------------------------------

The repair stage then added 245 cells (56 slew buffers and 189 hold
buffers), resized 3 and swapped 5 to another threshold, with no other cell
moved, and unrouted 243 nets. Its estimate after repair was +10.9 ps of
setup and +10.0 ps of hold. Its detailed route, in a session of its own at
12 threads, repeated the router's pin access (about 6 minutes). The router
runs its first three passes in its incremental mode when the database
holds routed nets, leaving those nets in place, but each pass still visits
the whole block: the first two took about 30 minutes each and ended with
1,991 and 578 markers.

Once routed and extracted, the stage read -95.1 ps of setup at SS and
-4,675 ps in all, against -18.7 ps before repair. The worst path went from
a grant register through two new long-wire buffers of design repair, both
``HB1xp67`` delay cells, at 111 and 154 ps:

.. code-block:: text

   u_match.g_grant[17].grant_q[25]/QN     78.0 ps   490.6 ps
   wire13840/Y (HB1xp67_ASAP7_75t_L)     110.8 ps   602.2 ps   slew 199.7 ps
   wire13839/Y (HB1xp67_ASAP7_75t_R)     154.4 ps   761.2 ps   slew 222.6 ps
   ...
   u_request.g_row[25].snapshot_row[21]/D          1681.5 ps   slack -95.1 ps

The stage freed the delay cells for hold repair before design repair, and
since they count as buffers, design repair took ``HB1xp67`` for 31 of its
37 long-wire buffers. Its estimate could not see the cost: the new nets had
no parasitics during repair, so each buffer was timed with no wire. Hold
repair was also allowed to break setup.

3.2 The repair stage, second run
--------------------------------

The delay cells are now freed after design and setup repair, for hold
repair alone, and hold repair keeps within the setup slack (commit
``0729b70``). The second run added the same number of cells (56 slew
buffers, 189 hold buffers), resized 2, swapped 4 to another threshold,
moved no other cell and unrouted 237 nets. Its detailed route took 1 hour
19 minutes at 12 threads with a 31.5 GB peak (markers 1,996, 604, 553, 11,
3, 2, 2 and 0 after eight passes).

.. table:: F10 by stage

   ================================  =========  =========  ===========
   Stage                             Setup      Hold       Slew pins
                                     (ps)       (ps)       at SS
   ================================  =========  =========  ===========
   Tree, after repair                +37.6      +8.7       --
   Global route, after repair        +39.8      +10.0      --
   Routed, before repair             -18.7      +1.6       21
   Repair stage, first run, routed   -95.1      +9.4       0
   Repair stage, second run, routed  +5.7       +9.4       0
   ================================  =========  =========  ===========

Figures are the stage's own, at SS for setup and over the slow and fast
corners for hold, with parasitics extracted from the routed wires in a
session of its own.

On the routed wires before repair, the project's clock-tree check read
79.8 ps of register skew at SS (limit 100 ps) and 50.4 ps at FF (limit
60 ps), and the register clock pins' worst slew at TT was 55.6 ps (limit
60 ps). The clock tree is not changed by the repair stage.

4. Sign-off of F10
==================

The finish stage and the GDS followed the second run of the repair stage.
The sign-off commands of ``make signoff`` for the base revision then ran on
the final database in the work area at commit ``b07e7e1``: the project's own
checks (``make signoff-checks``), all passing, and ``signoff run
signoff/arrowroot_sch.toml --record -j 14``, whose verdict was SIGNOFF PASS
with 28 checks passed (``runs/signoff_f10.txt``, ``runs/worst_paths_f10.txt``).

.. table:: F9 and F10 at sign-off

   ==================================  ==================  ====================
   Figure                              F9                  F10
   ==================================  ==================  ====================
   Setup at SS, func                   -38.1 ps, 58 paths  +5.7 ps
   Hold, worst corner                  +5.8 ps             +9.4 ps (FF)
   Slew pins over at SS                9                   0
   Port-register skew at SS            74.6 ps             50.6 ps
   Clock-pin slew at TT                55.9 ps             55.6 ps
   Register skew at SS, FF             140.7 ps, 84.3 ps   80.6 ps, 50.5 ps
   Mean insertion at SS                402.0 ps            380.1 ps
   Cell area                           9,542 um2           9,529 um2
   Wire length                         762,010 um          761,313 um
   Power (workload, TT)                95.9 mW             96.0 mW
   ==================================  ==================  ====================

The register skew and insertion figures are the project's clock-tree check;
the others are sign-off's. The worst setup path still runs from a grant
register to a request snapshot register, and its last cell is an
``HB4xp67`` hold cell of 111 ps that hold repair put on the snapshot
register's D input.

5. Not done
===========

* This is not one ``make signoff`` from an empty work area. The stages were
  built in the work area from committed files and reused where their inputs'
  content was unchanged, and ``make signoff`` would also build and sign off
  the ECO revision, which is not done.
* The ECO stage ran on F10's final database and placed its two cells with
  no other cell moved. Its detailed route was stopped at 90% of its first
  pass (292 markers after 25 minutes) to give the cores to the base
  sign-off, so the ECO revision has no routed database.
* Setup closes with 5.7 ps to spare. Moving the snapshot registers' hold
  delay from the shared D input onto the short paths alone would give the
  worst paths back most of the hold cell's 111 ps; it is not done.
* The project's clock-tree check reports the worst slew over every pin of
  the tree: 140.0 ps at TT on the clock input of the first bus stage's
  data clock gate. Sign-off's 60 ps limit at TT applies to the register
  clock pins (55.6 ps), so it passes; the gate's input slew was not changed.

The first two items were taken up in release 1.0: one ``make signoff`` at
commit ``d55f8da`` signed off F10 again and routed and signed off the ECO
revision (record ECO revision). Its work area still reused the stages by
content, so the first item holds for an empty work area.
