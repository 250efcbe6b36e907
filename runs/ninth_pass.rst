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
(design review K1), and the ``sdc`` check passed in mode ``shift`` with every
bound at 1,176 ps (design review K2). The same runs of ``arrowroot_sch`` passed
with 3,276.8 Gb/s and ``max_delays_ns=1.25``.

3. Setup drift from global route to the routed wires
====================================================

F11 and F13 lost 42 to 55 ps of setup between the global-route estimate and
the routed extraction (design review K3). On F13's databases, timed with the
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

5. Run G1
=========

G1 is the base built from an empty work area (``build/`` a new folder under
``/var/cache``) at commit ``e192c67`` through global route and at the
commits named below for the later stages, with ``make place``, ``make
global-route``, ``make route`` (10 threads) and ``make gds``. Its synthesis
maps at 1176 ps (``ABC_CLOCK_PERIOD_IN_PS``), and every stage repairs at the
850 MHz constraints. RTL, outline, macros, pins, spare cells and the tree
stage are those of release 1.2.

5.1 Placement to global route
-----------------------------

.. table:: Run G1 before detailed routing (setup at SS, hold at FF)

   ==============================  ==========  ==========  ========  ===============
   Stage                           1176 ps     1250 ps     Hold      Notes
   ==============================  ==========  ==========  ========  ===============
   Placement, ideal clocks         -14.6       --          -11.6     one endpoint
                                                                     (``xb_cfg_sel``)
   Tree stage, after its repair    +32.1       +106.1      +9.6      1,913 hold cells
   Global route                    +37.6       +109.1      +10.0     no overflow
   Global route, fitted layers     -13.9       +60.1       +7.8      timed apart
   Routed, extracted               -26.8       +47.2       +5.8      35 slew pins
   ==============================  ==========  ==========  ========  ===============

The tree stage's balance gave the gated subtrees a target of 398.2 ps with
174 chain buffers (F13: 407.0 ps, 211), and 32 hold delay cells moved off
the D inputs of the 200 worst setup endpoints. Global route used 38.3% of
the routing resources with no overflow, 889,404 um of wire.

The fitted layer capacitance of section 3, not in G1's flow, was applied to
G1's global-routed database in a timing session of its own. It read
-13.9 ps where the routed extraction read -26.8 ps, against +37.6 ps from
the stock estimate: the fit, made on F13, predicted G1's routed setup
within 13 ps where the stock estimate missed it by 64 ps. The drift of
design review K3 is therefore the estimate's capacitance. A step judged at
global route with the fitted layers needs an allowance of about the 13 ps
that remain, which the clock nets' estimate carries, rather than 55 ps.

Detailed route ended with 0 markers after the 6th pass (29,387, 4,995 and
3,707 after the first three) in 1 h 38 min at 10 threads with a 27.3 GB
peak, slower than F13's 1 h 7 min because a second attempt's tree stage and
global route ran beside it.

5.2 Repair and route-fix stages
-------------------------------

On the routed wires, with parasitics extracted in a session of their own,
the repair stage read -26.8 ps of setup at 1176 ps (+47.2 ps at 1250 ps),
+5.8 ps of hold and 35 slew pins. In order, it:

* upsized four clock drivers whose nets were over 110 ps at SS (the free
  tree's first level ``BUFx12`` to ``BUFx16f``, the two upper nets of the
  matcher stage gate's subtree ``BUFx8`` to ``BUFx12``, and the first level
  of lane 2's departure gate ``BUFx8`` to ``BUFx24`` in three rounds);
* repaired slew with 60 buffers on 44 nets;
* swapped 9 cells to faster flavours, which took setup from -27.0 to
  +11.8 ps at 1176 ps with SLVT unchanged at 8.00%;
* repaired hold at FF with the constraints at 1250 ps and 2,087 endpoint
  nets barred: 141 delay cells, hold +10.0 ps, no barred endpoint short.

It added 201 cells, resized 4, moved no other cell, unrouted 191 nets and
routed 57 more again for the cell-line step. Its detailed route ended with
0 markers (3,523 after the first pass) in about 63 minutes with a 30.8 GB
peak, and the stage then read -24.7 ps of setup at 1176 ps on one endpoint,
+9.0 ps of hold and no slew pin. The hold repair may spend the 850 MHz
grade's slack down to its margin at 1250 ps, and the one short path is
consistent with that.

The route-fix stage swapped 2 cells on that path, which took it from
-24.7 to +8.4 ps, and routed nothing. Its first run, with the swaps made
under the incremental global route, stopped on unrouted nets: the router
took the swapped cells' nets as changed and dropped their wires. The swaps
now come before the incremental route, and the stage routes whenever a net
lacks wires (commit of this pass).

A thread-count slip in one command (``FLOW_CORES=12``) changed the netlist
stage's command line and restarted synthesis for about 30 s before it was
stopped; it had rewritten only the canonical RTLIL and the ABC constraint
file, both from the same inputs. The netlist stage's stamp was written
again from its unchanged inputs, and every later stage reported its inputs
unchanged.

5.3 Finish
----------

.. code-block:: text

   Grade finish       1176 ps: setup     8.4 ps  TNS       0.0 ps  failing     0  hold    9.0 ps  failing     0
   Grade finish       1250 ps: setup    82.4 ps  TNS       0.0 ps  failing     0  hold    9.0 ps  failing     0

5.4 Sign-off
------------

The own checks (``make signoff-checks``) passed on G1's final database:
four-state reset, scan shift (9 chains, 10,596 flip-flops), SLVT share
(7.98% of 70,428 instances), bus stages, clock tree at SS, TT and FF in
both modes with the new transition limit, spare cells (every register
within 22.1 um of a cluster) and the floorplan check. ``make signoff-base``
then ran both configurations side by side at 7 threads each:

.. code-block:: text

   SIGNOFF PASS arrowroot_sch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL arrowroot_sch_850 (not signed off): 26 passed; failed: power, ir; not applicable: ...
     fail period/clk_ctl: the workload test=workload runs clk_ctl at 9.408 ns, and the mode func
     signs it off at 10 ns; pass the bench that period in power.workload

Every timing, electrical, clock, routing, DRC and LVS check passed at both
grades; at 850 MHz setup read +8.4 ps and hold +9.0 ps, as the flow's
own finish report. The locked testbench cannot take a control period of
its own, so the 850 MHz functional mode now clocks ``clk_ctl`` at the
9.408 ns that the bench applies (``constraints/control_850.sdc``, Design
Plan, section 12.1), and ``arrowroot_sch_850`` ran again on the same
database (section 5.5). Worst paths: ``runs/worst_paths_g1.txt`` (800 MHz)
and ``runs/worst_paths_g1_850.txt`` (850 MHz). The worst setup path at
both grades runs from ``u_match.g_grant[6].grant_q[4]``, launched at
410 ps at SS behind two balance buffers and its grant gate, to
``u_match.output_free[21]``, the grant-to-accept half of the recurrence,
with two RVT cells, ten LVT and twenty SLVT on it.

.. table:: Release 1.2's base (F13) and G1

   ==============================================  ==================  ==================
   Figure                                          F13                 G1
   ==============================================  ==================  ==================
   Setup at 1250 ps (SS)                           +3.8 ps             +82.4 ps
   Setup at 1176 ps (SS), failing, TNS             -70.2 ps, 168,      +8.4 ps, 0, 0
                                                   -3,752.7 ps
   Hold at FF                                      +9.7 ps             +9.0 ps
   Mean insertion at SS, register skew at SS       377.0 ps, 62.1 ps   380.2 ps, 57.8 ps
   Worst clock-tree pin                            132.3 ps (TT)       101.4 ps (TT),
                                                                       112.7 ps (SS)
   Hold delay cells on D, 200 worst endpoints      18                  2 at both grades
   Delay cells (``HB*``) in the block              2,055               2,054
   SLVT share                                      8.00%               7.98%
   Placed cells                                    70,228              70,428
   Power (workload, TT, 800 MHz)                   96.3 mW             96.2 mW
   Power (workload, TT, 850 MHz)                   --                  100.7 mW
   Static IR drop (800, 850 MHz)                   0.97%, --           0.90%, 0.94%
   ==============================================  ==================  ==================

F13's figures at 1176 ps are its final database and SPEF timed with the
850 MHz constraints (section 4). The hold-cell counts are ``make
report-critical``; G1's two cells on D (``hold12976``, ``hold12990``) were
put there by the tree stage's hold repair, on endpoints that were not among
the 200 worst at that stage.

5.5 Sign-off at 850 MHz with the bench's control period
-------------------------------------------------------

``arrowroot_sch_850`` ran again on the same database with the functional
mode's ``clk_ctl`` at 9.408 ns:

.. code-block:: text

   PASS  power        4 of 4 items passed, 948 s
   PASS  ir           2 of 2 items passed, 1397 s
   SIGNOFF PASS arrowroot_sch_850: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... power_mw=100.69 period_ns=1.176 setup_slack_ns=0.008398 hold_slack_ns=0.008998 ... max_delays_ns=1.176

Power at 850 MHz is 100.7 mW on the workload at TT against 96.2 mW at
800 MHz (+4.6%), and the static IR drop 0.94% against 0.90%, both well
inside the 3% limit. Both grades therefore give SIGNOFF PASS on G1, with
+8.4 ps of setup at 850 MHz and +82.4 ps at 800 MHz.

6. Attempt G2: tree stage judged at global route
================================================

G2 starts from G1's placement (the placement stages' results and stamps
copied into a work area of its own) with four changes to the tree stage,
on a branch of its own:

* the balance takes the latest large gated subtrees (more than 64
  registers, and the eight latest of 32) to earlier points of the tree,
  through one feed buffer where the point is up to twice
  ``CTS_BALANCE_DISTANCE`` away, instead of padding every other group to
  them;
* clock drivers over 110 ps at SS are upsized before the balance
  (``flow/clock_slew.tcl``);
* the tree stage's hold repair is that of ``flow/hold_repair.tcl``: bounded
  with the constraints at 1250 ps and off the D nets of the worst setup
  endpoints;
* global-route estimates take the fitted layer capacitance of section 3.

.. table:: G1 and G2 at the tree stage and global route (placement and fitted estimates)

   ==================================  ===============  ===============
   Figure                              G1               G2
   ==================================  ===============  ===============
   Balance target, chain buffers       398.2 ps, 174    357.5 ps, 21
   Gates on a new tap                  3                14
   Setup before the stage's repair     -3.8 ps          +19.0 ps
   Tree stage, 1176 / 1250 ps          +32.1 / +106.1   +37.1 / +74.2
   Hold cells of the tree stage        1,913            2,374
   Global route, 1176 / 1250 ps        +37.6 / +109.1   +31.2 / +87.2
   (G1 stock estimate, G2 fitted)
   G1's global route, fitted layers    -13.9 / +60.1    --
   ==================================  ===============  ===============

Measured per group of registers on the tree stage's placement estimates,
the re-tapping lowered the mean register arrival at SS from 399.4 to
354.5 ps (largest 418.4 to 400.5 ps). The matcher's worst class, grant to
snapshot, went from +61.7 to +38.4 ps at 1176 ps and the other half of the
recurrence, snapshot to grant, from +208.7 to +233.7 ps, so the loop no
longer binds the block. What binds at 1250 ps is an output port path
(``u_regs.g_counter[4].count[25]`` to ``scan_out[7]``): port budgets count
from the mean arrival, and the counters' gates stay late while the mean
moves earlier. With the fitted estimate, G2's global route (+31.2 ps at
1176 ps) predicts a routed figure about 45 ps above G1's. G2 was not routed
in this pass: the machine holds one detailed route at a time, and G1's
was already running. Its changes are therefore not in the flow of the base
that this pass signs off.

7. Stage times
==============

Measured on G1 at the default thread counts; the detailed route and the
repair stage ran beside attempt G2's tree stage and global route and a
local CI run, so they read longer than alone.

.. table:: Run time and memory of G1's stages

   =======================================  ============  ==========
   Stage                                    Time          Peak
   =======================================  ============  ==========
   Synthesis to placement                   23 min        1.6 GB
   Tree stage                               13 min        1.9 GB
   Global route                             17 min        3.0 GB
   Detailed route (10 threads)              1 h 38 min    27.3 GB
   Repair stage with its route              63 min        30.8 GB
   Route-fix stage, swaps only              about 5 min   --
   Finish and GDS                           10 min        4.0 GB
   Own checks                               11 min        --
   Sign-off, both grades side by side       33 min        --
   =======================================  ============  ==========

The base therefore takes about 4 h 10 min from an empty work area to both
grades' sign-off on this machine. A release run adds the ECO's route,
finish and own checks (about 1 h 10 min for E5) and its two sign-off runs
side by side (about 35 min), about 6 hours in all, so it cannot finish
inside one session with anything else before it; the ECO can start from
the base's stamped stages in the next session.
