.. ----------------------------------------------------------------------------
.. restructuring.rst
.. RTL restructurings for timing and their slack
.. ----------------------------------------------------------------------------

======================================
Arrowroot-SCH RTL Restructuring Record
======================================

1. Loops
========

Two loops set the clock of ``arrowroot_sch`` (Arrowroot-SCH Design Plan,
section 5.2). The matcher recurrence runs from the free flags through the
grant arbiters into the grant registers and from there through the accept
arbiters back to the free flags, one cycle each, and in slot cycle 7 the
accept half continues into the configuration register, the dequeue list and
the request snapshot. The queue-manager loop is the read, modify and
write-back of a queue-table row. The queue side's results cross the block to
the class array in the east as the ``increment_*`` and ``reload_*`` signals.

Every restructuring was made before RTL freeze and is in the RTL of both
revisions. The figures come from trial runs of single units, not of the whole
block, and were taken at the slow corner. They are estimates, and those of
the queue side also rest on the typical-only register-file model.

2. Restructurings
=================

The next table records each restructuring made for timing, the path that it
serves and its measured effect on slack. The matcher figures are from the
trial placements of the Arrowroot-SCH Matcher Side Microarchitecture,
section 5.2, and the queue-side figures from the trial mapping of the
Queue-Side RTL Notes, section 7.2, which has no wires, sizing or buffering.

.. list-table::
   :header-rows: 1
   :widths: 12 30 26 32

   * - Unit
     - Change
     - Path or loop
     - Slack effect and run
   * - ``sch_slot``
     - The slot machine is split into a cycle machine and a mode machine in
       cascade, and the cycle machine registers its decodes (``slot_end``,
       ``grant_cycle``, ``first_iteration``, ``cr_slot_start``).
     - Slot and pointer control, which every matcher and queue-table control
       reads
     - Not measured. Only the product terms (36 against 9 and 7) and the
       cells (59 against 72) were counted.
   * - ``sch_match``
     - A thermometer mask is kept beside each accept pointer.
     - Accept half. The pointer decode sat in series with the accept
       arbiter.
     - Accept half from +74 to +139 ps and grant half from +219 to +230 ps,
       ``sch_match`` placed alone.
   * - ``sch_rr_arbiter``
     - One 64-bit lowest-first search replaces two 32-bit searches and the
       select after them.
     - Both halves. The select had a fan-out of 37.
     - Accept half from -46 to +139 ps and grant half from +191 to +230 ps,
       ``sch_match`` placed alone.
   * - ``sch_match``
     - The first iteration's outcome is staged in slot cycle 2 from the
       grant register and the partial match, not in slot cycle 1.
     - Pointer staging. The index increment sat behind the accept arbiter.
     - Staging path from -152 to +556 ps, ``sch_match`` placed alone.
   * - ``sch_match``
     - The grant index is encoded from the grant register in place of a
       register of the arbiter's index.
     - Grant half. The encoder sat in the grant half.
     - The index register, whose path had -64 ps, is removed. Its own effect
       on the grant half was not measured apart from the other changes.
   * - ``sch_request``
     - The snapshot request is prepared for both outcomes of the final
       matching, which then only selects.
     - Accept half into the snapshot in slot cycle 7, where the final
       matching arrives last
     - Snapshot path from -103 to -12 ps (+152 to +160 ps after repair),
       ``sch_request``, ``sch_match`` and ``sch_slot`` placed together.
   * - ``sch_arrival``
     - The arriving input's full flag is sampled with the arrival into
       ``lane_full``, which removes the occupancy compare and an 8:1 select.
     - ``increment_*`` from the lane register to the class array
     - Delay from 637 to 369 ps, so 268 ps more slack, in the trial mapping.
   * - ``sch_qtable``
     - Stage 1 computes the reload class for both values of the same-slot
       arrival, so only a compare and a select follow the stage 2 register.
     - ``reload_*`` from the table bank to the class array
     - Not measured. The path after the change has 323 ps of delay in the
       trial mapping.
   * - ``sch_qtable``
     - The dequeue write-back takes the new head row and length from the
       link memory's output in stage 3 without a register.
     - Queue-manager loop. A register would move the write-back to the
       fourth cycle after the read and break the four-cycle spacing.
     - Not measured. The path has 320 ps of delay in the trial mapping.

With the four changes to ``sch_match`` and ``sch_rr_arbiter`` together,
``sch_match`` placed alone went from -64 to +230 ps in the grant half and
from -152 to +139 ps in the accept half.

3. Whole block
==============

No restructuring was measured alone on the whole block. With all of them in,
the worst setup path of the placed block (run P4) ran from a grant register
to the request snapshot with +171.9 ps (record Placement at full size,
section 3). Runs P2 and P3 were rebuilt on edits of ``sch_request`` and
``sch_rr_arbiter`` and were not reported, so the change from P1's +127.4 ps
to P4's +171.9 ps is not assigned to any restructuring. After routing, run
F9 missed setup by 38.1 ps on a path from a grant register to the
configuration register, against which 155 ps of clock skew works (record
Fourth pass, section 7). Run F10, with the gated subtrees balanced and a
repair on the routed database, met setup at sign-off with +5.7 ps, again on
a path from a grant register to the request snapshot (record Fifth pass,
section 4). Run F11, the same RTL and flow rebuilt from an empty work area,
met it with +7.0 ps on the same kind of path (record Sixth pass, section 5).

A one-hot final matching between ``sch_match`` and ``sch_request`` raised
the snapshot path to +257 ps in the joint trial, but it is not in the frozen
RTL. The ECO revision changes only the enables of the pointer and
configuration clock gates, for function and not for timing. On the routed
block (run E1, record ECO revision) the pointer enable's setup slack at SS
went from 52.4 to 102.3 ps and the configuration enable's from 379.3 to
156.4 ps, and the worst path of the block, again grant to snapshot, went
from +5.7 to +5.8 ps. On run F11 (run E2, record ECO revision, section 6)
the same change took the pointer enable from 55.1 to 94.1 ps and the
configuration enable from 382.1 to 142.9 ps, and the worst path from +7.0
to +7.2 ps.
