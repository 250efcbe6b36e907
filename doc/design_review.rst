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
