.. ----------------------------------------------------------------------------
.. design_review.rst
.. Findings of the plan reviews and their fixes
.. ----------------------------------------------------------------------------

=============================
Arrowroot-SCH Design Review
=============================

1. Findings
===========

The plan was reviewed against the requirements by working concrete cases
through it. Each finding below gives the failing case, its severity, the fix
now in the specification or the reason for none, and the test or run that
covers it. Severity is high where a requirement fails outright. Test names are
the testbench runs (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Inputs 0 to 3 with one cell per VOQ and full contention match one pair
       per iteration. The last pair is accepted in cycle 7, on the edge that
       loads the snapshot, so its cell is requested again and matched twice.
     - high
     - The snapshot subtracts every match of the ending slot, taking the
       fourth accept directly from the accept arbiters.
     - ``r1``, bench assertion on empty-VOQ matches
   * - R2
     - A dequeue needs the row and then the link entry, an enqueue only the
       row, so with different write-back delays two writes meet on one bank.
     - high
     - Both read-modify-writes write back three cycles after their read.
     - ``workload``, RTL assertion on double writes
   * - R3
     - A bus stage whose valid is gated by the incoming valid keeps valid high
       over an idle cycle and repeats the beat.
     - medium
     - Valid registers are ungated and reset. Data registers load only with
       their incoming valid and hold the last beat.
     - ``bus``
   * - R4
     - A held match register in the ECO revision dequeues the same VOQ again
       in the reissued slot and later reads an empty row.
     - high
     - A separate dequeue list, cleared by a skip, alone drives dequeues,
       departures and credits. Only the configuration and the pointers are
       held.
     - ``skip``
   * - R5
     - An arrival shortly after a core reset reads a row that the sweep has
       not written and meets the sweep on the write port.
     - high
     - A ready flag is set at the first slot start after the sweep, and every
       earlier arrival is dropped without a credit.
     - ``resets``, ``drops``
   * - R6
     - A late control address is sampled with an early request, and a request
       reaches the core during a control reset.
     - medium
     - The control side registers all inputs on ``clk_ctl`` under its reset,
       and only the registered request is synchronized.
     - ``control``, ``resets``
   * - R7
     - A cell index of another lane group overwrites a link entry of this
       group.
     - medium
     - The index group is checked and a mismatch is dropped, counted and its
       credit returned.
     - ``drops``
   * - R8
     - A gated register whose only enable is the slot end keeps power-up
       values on the configuration pins after reset.
     - medium
     - Every gate enable of a reset register contains the reset.
     - Four-state reset simulation, gate-level runs from random starts
   * - R9
     - Twelve memories at 6.4 mW each drop 21 mV through a plain top mesh fed
       at one point, the whole budget.
     - high
     - M7 straps join the M6 and M8 meshes and the grid is fed at every bump.
     - Power grid analysis at placement, sign-off ``ir``
   * - R10
     - The four memory rows and a north control band leave no height for the
       bus band.
     - medium
     - Control logic moves to the north-east corner and the memory rows reach
       the north edge. Bus pins use M4 and M6 at one-track spacing.
     - Floorplan check in CI
   * - R11
     - A memory clock pin (25 fF) on a shared leaf gives about 150 ps of slew
       against the 60 ps limit.
     - medium
     - Each memory clock pin gets its own driver from leaf depth.
     - Sign-off ``clocks``
   * - R12
     - A base at the SLVT limit leaves the ECO no room.
     - medium
     - The base keeps SLVT at or below 30% of instances.
     - SLVT share script on both revisions
   * - R13
     - Taps, port buffers, scan hold buffers and the tree bring the routed
       design well above the planned instance count.
     - medium
     - About 72,000 routed instances are planned (plan, section 2), with
       the scan order and hold margin of C2.
     - Instance counts in the run records
   * - S1
     - An idle line card holds 16 credits when the core alone is reset. The
       block returns 16 initial credits after the sweep, the line card holds
       32, and cells sent within them are dropped.
     - high
     - ``cr_ready`` is low from the core reset until the ready flag is set,
       and a line card clears its credits while it is low.
     - ``resets``
   * - S2
     - A write is acknowledged, the requester keeps ``ctl_req`` high, and a
       core reset alone makes the core see the request again and repeat the
       write.
     - medium
     - The control side drops the crossing request when the acknowledge
       arrives and holds ``ctl_ack`` itself until ``ctl_req`` falls. The
       minimum core reset outlasts that exchange.
     - ``control``, ``resets``
   * - M1
     - Found by the credit-message model. Skips in a repeating three-slot
       pattern (a skipped slot with only output 0 ready, then a slot with only
       output 0 ready, then one with both) let VOQ(0,0) win only in skipped
       slots, so in the base revision it never departs.
     - medium
     - No fix in the base revision, whose skip advances the pointers as the
       requirements state. The ECO revision holds the pointers on a skip and
       serves the VOQ within two slots.
     - Credit-message model, both revisions
   * - M2
     - Found by the credit-message model. A line card that keeps sending long
       after ``cr_ready`` falls can have a stale arrival accepted after the
       ready flag returns, and its credit count no longer balances.
     - medium
     - Line cards stop sending within 128 cycles of ``cr_ready`` falling,
       which stays low for at least 170 cycles.
     - Credit-message model, ``resets``
   * - C1
     - After the first routed pass: the 513 bus pins of each edge on every
       M4 and M6 track fill 14 um of edge, so the bus takes every M4 and M6
       track over the cells below it for a third of the width. Two
       exclusive 20 x 44 um stage fences, about 17% filled, take a further
       1,450 um2 of the band. Hold and bus buffers pile up beside them (91%
       cell area in one 10 um bin) and detailed routing does not converge.
     - high
     - Bus pins on every second M4 and M6 track, 28.1 um of each edge, with
       the band's track use derived in the plan (section 6.3). Stage regions
       sized to their cells at 60% local density (section 6.4). The bus
       inputs' delay cells are spread along their paths.
     - Run F9: global-route congestion, 10 um density map, router's marker
       counts (record Fourth pass)
   * - C2
     - 10,548 scan flip-flops stitched in a serpentine that ignores clock
       gates and leaves get 13,189 hold buffers (6,411 delay cells with the
       HB cells allowed) with a 15 ps hold margin on top of the 8 ps
       uncertainty. The routed block reaches 84,000 instances.
     - high
     - Chains stitched by clock gate and reordered by leaf after the tree,
       before hold repair. The hold margin is set from the drift measured
       between the tree stage and sign-off on the first pass (plan, sections
       3.2 and 8).
     - Run F9: scan-link hold report of the tree stage, hold cell count
       (record Fourth pass), ``make scan-shift``
   * - C3
     - The first synthesis counted 63,944 instances against the planned
       46,000 with the sizing parameter at its planned value.
     - low
     - Planned size corrected to about 64,000 synthesized instances. No
       logic was cut or added.
     - ``runs/synthesis_count.rst``
   * - P1
     - Release 1.1 review: the base has no spare cells, so the skip change,
       if approved after the base layers are taped out, and any later
       change need new base layers.
     - high
     - 48 clusters of 15 spare cells on a 6 x 8 grid over the core (720
       cells, 72.1 um2), logic spares tied low and unloaded, one spare scan
       flip-flop per cluster on the ungated ``clk_core`` tree and in the
       chains (plan, section 11).
     - ``make spare-cells`` (CI and run F13: largest register distance
       22.1 um against 25 um)
   * - P2
     - Release 1.1 review: F11's worst setup path (grant to request
       snapshot, +7.0 ps at SS) ends in a 107 ps ``HB4xp67`` on the snapshot
       register's D input, put there for the two-gate hold path from the
       row's ``voq_class[4]`` register (free tree, 211.6 ps at FF) into the
       later snapshot subtree (254.6 ps at FF). 112 of the 200 worst setup
       endpoints carried a hold delay cell.
     - high
     - After the tree stage's hold repair, a delay cell on D of one of the
       200 worst setup endpoints moves to the short branch (plan, section
       3.2.1): 24 moved in F13. Open: the repair stage's hold repair on the
       routed wires put 18 such cells back, and F13's worst setup path
       ends in one of them.
     - Run F13: 18 of the 200 worst setup endpoints at sign-off
       carry a hold delay cell, setup +3.8 ps
   * - P3
     - Release 1.1 review: rebuilds of the same inputs landed at setup
       +5.7 (F10), +7.0 (F11), +9.3 (F12) and +5.1 ps (a clean checkout on
       another machine), because the detailed route does not repeat.
     - medium
     - Margin from P2's cause, not from a tighter flow uncertainty. Open:
       F13 gained 18 ps of routed setup before repair (+2.7 against
       -15.5 ps in F11) and lost it to P2's remaining cells.
     - Run F13: setup +3.8 ps at sign-off
   * - P4
     - Release 1.1 review: clock-pin slew at TT 58.0 of 60 ps, on
       ``g_lane[1].u_depart.dep_desc[35]``, whose leaf's ``BUFx8`` fed eight
       registers spread over 82 um, the far pin 55 um away.
     - medium
     - Leaves whose registers lie more than 20 um from their centre are
       split (plan, section 3.1); 59 leaves in F13.
     - Run F13: clock-pin slew at TT 39.9 ps; the spare flip-flops'
       leaves at most 37.3 ps
   * - P5
     - Release 1.1 review: 139 to 140 ps of slew at TT (158 ps at SS) at
       ``u_bus_stage1.u_data_gate.u_icg/CLK``. One ``BUFx12`` drove the south
       half of the gate tree's first level, 13 leaf buffers and four clock
       gates over 59 fF of wire.
     - low
     - The tree builder puts a buffer every 40 um along its wires
       (``CTS_BUF_DISTANCE``, plan, section 3.1).
     - Run F13: worst clock-gate input 67.9 ps at TT (pointer gate). Open:
       the worst tree pin is now a leaf buffer's input in the matcher
       stage gate's subtree, 132.3 ps at TT (``make clock-tree``)
   * - P6
     - Release 1.1 review: the hold false paths into the synchronizer first
       stages (``func.sdc`` and ``shift.sdc``) named only the D pins, so they
       also covered the same-clock synchronous clear, and sign-off noted
       them as not proved.
     - medium
     - Each exception names its sending clock (``-from [get_clocks ...]``);
       the clear keeps its hold check (plan, section 9.1).
     - Run F13: sign-off exceptions check passes with no note (F11: not proved at func.sdc:124 and shift.sdc:111)
   * - K1
     - 850 MHz plan review: the testbench runs ``clk_ctl`` at eight core
       periods, 9.408 ns at 1.176 ns, while sign-off's bench check holds
       each clock within 1% of the design file's period.
     - high
     - The 850 MHz design files give ``clk_ctl`` a period of 9.408 ns and a
       target of 10 ns. The constraints first kept 10 ns, and sign-off's
       power check then failed on the workload's control period and its IR
       drop could not run (G1's first sign-off). The 850 MHz functional
       mode now clocks ``clk_ctl`` at 9.408 ns, tighter than specified
       (plan, section 12.1).
     - ``arrowroot_sch_850`` and ``arrowroot_sch_eco_850`` bench PASS at
       3,483 Gb/s; G1's sign-off at 850 MHz: power and IR pass (100.7 mW,
       0.94%), SIGNOFF PASS (record Ninth pass, section 5.5)
   * - K2
     - 850 MHz plan review: shift mode kept its reset and crossing bounds at
       1,250 ps, over the 1.176 ns limit on the longest ``set_max_delay``,
       which holds in every mode.
     - high
     - ``constraints/grade.tcl`` sets every bound to the grade's core period
       in both modes (plan, section 12.1).
     - ``--early`` on G1's placement: ``sdc`` PASS, ``max_delays_ns=1.176``
   * - K3
     - 850 MHz plan review: F11 and F13 lost 42 to 55 ps of setup between
       the global-route estimate and the routed extraction, so a step that
       just closes at global route lands short.
     - high
     - Cause found: the long data nets' extracted capacitance is 14.5%
       above the platform's per-layer figures (coupling in dense bundles),
       and clock nets 10% below. ``flow/grt_layer_rc.tcl`` fits the layer
       capacitance. It is in attempt G2's flow, not yet in the base's.
     - G1: stock estimate +37.6 ps, fitted -13.9 ps, routed -26.8 ps at
       1176 ps (record Ninth pass, sections 3 and 5)
   * - K4
     - 850 MHz plan review: hold does not depend on the period, one
       database serves both grades, and F13's worst endpoints had no setup
       room at 1176 ps for hold repair bounded there.
     - high
     - Hold repair of the repair and route-fix stages reads the constraints
       at 1250 ps and keeps the setup margin there, with the D nets of the
       worst endpoints barred (``flow/hold_repair.tcl``).
     - G1 sign-off: hold +9.0 ps at FF in both grades; 2 hold delay cells
       on D of the 200 worst setup endpoints at each grade, from the tree
       stage (F13: 18), ``make report-critical``
   * - K5
     - 850 MHz plan review: one ``make signoff`` from an empty work area
       with four sign-off runs takes about 5 h 35 min serially.
     - medium
     - Both grades of a database are signed off side by side
       (``make signoff-base``); stage times and memory of G1 are measured
       for planning (record Ninth pass).
     - Stage table of run G1 (record Ninth pass, section 7): about
       4 h 10 min for the base and both grades' sign-off
   * - K6
     - Closure at 1176 ps: the gated subtrees are padded to the latest one
       (target 398.2 ps in G1, 174 chain buffers), and the matcher's worst
       class launches late.
     - medium
     - Attempt G2 takes the latest large subtrees to earlier taps: target
       357.5 ps, 21 chains, grant to snapshot +61.7 to +38.4 ps but
       snapshot to grant +208.7 to +233.7 ps, and the output ports become
       the worst paths at 1250 ps. Not in the base's flow.
     - Record Ninth pass, section 6
   * - K7
     - Closure at 1176 ps: threshold flavours were left to the stock repair,
       which stops at its margin; F13's worst path kept seven RVT cells.
     - medium
     - ``flow/vt_assign.tcl`` swaps the failing paths' cells to faster
       flavours of the same layout in the repair and route-fix stages, with
       no routing for a swap.
     - G1: -27.0 to +11.8 ps with 9 swaps in the repair stage, -24.7 to
       +8.4 ps with 2 in the route-fix stage, SLVT 7.98%
   * - K8
     - Closure at 1176 ps: no transition limit applied to the clock tree's
       inner nets; F13's worst tree pin read 132.3 ps at TT.
     - medium
     - Every tree pin at most 120 ps at every corner (plan, section 12.4),
       checked by ``make clock-tree``; drivers over 110 ps at SS are
       upsized in the repair stage.
     - G1: 4 drivers upsized; worst tree pin 112.7 ps at SS and 101.4 ps at
       TT, ``make clock-tree`` on the final database
   * - K9
     - Closure at 1176 ps: the spare cells must stay as planned.
     - low
     - No change to the spare-cell plan.
     - ``make spare-cells`` on G1's final database: every register within
       22.1 um of a cluster
   * - Q1
     - Release 1.2 review: ``make -n signoff`` ran a real sign-off, because
       ``signoff run`` shared a recipe line with ``$(MAKE)``, and the flow's
       stages were called through ``$(MAKE)`` as well.
     - medium
     - The flow's make is called by name, and no tool line holds
       ``$(MAKE)``; misses go to a status file.
     - ``make -n signoff`` prints 477 lines and starts nothing
   * - Q2
     - Release 1.2 review: the metal-only ECO's wires run about 120 um from
       one spare cluster to both clock-gate enables, beyond the grid's
       planned 25 um reach.
     - medium
     - Open: the ECO is redone on the new base in the next pass.
     - --
   * - Q3
     - Release 1.2 review: the base of release 1.2 was not built by one
       command from an empty work area; its stages were reused by stamp.
     - medium
     - G1 was built from an empty work area by the committed flow, stage by
       stage in one work area. Open: release 1.3's base is to be built by
       one ``make signoff`` from an empty work area.
     - Record Ninth pass, section 5
   * - Q4
     - Release 1.2 review: the route-fix and ECO stages reread the whole
       block in detailed routing, 36 to 40 min for ten cells.
     - low
     - The router cannot be limited to a region (plan, section 12.2).
       Late setup repair uses threshold swaps, which need no route; the
       route-fix stage skips the detailed route when no net lost its
       wires.
     - G1's route-fix stage: 2 swaps, no detailed route
