.. ----------------------------------------------------------------------------
.. rtl_match_notes.rst
.. Matcher side microarchitecture and timing restructuring
.. ----------------------------------------------------------------------------

============================================
Arrowroot-SCH Matcher Side Microarchitecture
============================================

1. Design
=========

The matcher side turns the per-VOQ occupancy classes into a crossbar
configuration once per slot. ``sch_slot`` counts the slot and runs the
initialization sweep, ``sch_request`` holds the 1024 classes and the request
snapshot, and ``sch_match`` runs four request-grant-accept iterations through
64 instances of ``sch_rr_arbiter``. Row i of the class array, the snapshot
and the accept logic belong to input i, and column j of the grant logic
belongs to output j, so the units fold onto the 32 x 32 array of the east
half. Cycle behavior at the ports is the one given in the Arrowroot-SCH
Interface Specification, sections 4 and 7.

The synthesized sizes below come from Yosys with the ABC speed script, the
ASAP7 RVT slow-corner libraries and the platform's list of cells not to use.
They are estimates before scan insertion and physical repair.

======================  =======  ==========  =====  ==========
Unit                    Cells    Flip-flops  ICGs   Area (um2)
======================  =======  ==========  =====  ==========
``sch_match``           33,839   3,491       36     3,799
``sch_request``         21,308   3,072       32     2,631
``sch_slot``            76       16          0      9
``sch_rr_arbiter``      274      0           0      26
======================  =======  ==========  =====  ==========

The arbiter row is one instance, which ``sch_match`` includes 64 times.
Together the two large units are about 55,000 cells against 33,700 in the
plan, and the floorplan must be sized from these figures.

2. Slot control
===============

2.1 Machines
------------

``sch_slot`` holds two machines. The cycle machine counts the slot and the
mode machine follows the block from reset through the sweep to the ready
state. Their states are listed in the next table.

==============  ====================  ============================================
Machine         State register        States
==============  ====================  ============================================
Cycle           ``cycle_state[2:0]``  C0 to C7, one per slot cycle, C7 in reset
Mode            ``mode_state[1:0]``   SWEEP (01, reset), WAIT (00), READY (10)
==============  ====================  ============================================

The cycle machine advances every cycle and registers its decodes from the
next state, so ``slot_end``, ``grant_cycle``, ``first_iteration`` and
``cr_slot_start`` each leave a flip-flop. The mode machine steps the sweep
row counter while in SWEEP, moves to WAIT after row 127 and to READY at the
next ``slot_end``. Its codes make ``sweep_active`` and ``ready`` plain state
bits, and ``cr_ready`` is the ``ready`` bit itself. ``ready_set`` is WAIT
and ``slot_end``.

The sweep takes 16 slots exactly, so WAIT always lasts one cycle. The mode
machine still waits for ``slot_end`` so that the ready rule holds for any
sweep length.

2.2 Decomposition
-----------------

The two machines are a two-way decomposition of one slot machine over
(mode, cycle) in the sense of Ashar, Devadas and Newton, "Optimum and
Heuristic Algorithms for Finite State Machine Decomposition and
Partitioning" (ICCAD 1989), section 3. The cycle machine is the first submachine and
the mode machine the second. The only signal between them is ``slot_end``
from the cycle machine to the mode machine, so the decomposition is a
cascade, which is the special case of the paper's general topology in which
one submachine ignores the other. The sweep row counter is a datapath
counter whose terminal count enters the mode machine as an input.

The cost is the paper's (section 3.1), the number of product terms of each
submachine after one-hot coding and two-level minimization, counted by hand.
Registered decodes ride on next-state terms and add none. The next table
compares the machines.

=======================  ======  ===============  ==========  =====
Machine                  States  Product terms    Flip-flops  Cells
=======================  ======  ===============  ==========  =====
Single machine           24      36               5 + 7       59
Cycle machine            8       9                7           27
Mode machine             3       7                2 + 7       45
=======================  ======  ===============  ==========  =====

The flip-flop entries of the form a + 7 add the sweep row counter, and the
cell counts of the single machine and the mode machine include it. The
single machine repeats the eight cycle transitions for each mode, which
accounts for most of its terms. The split gives 16 terms with a difference
of 2 between the halves, which is the balance that the paper's
timing-weighted cost rewards. The single machine was synthesized with its
decodes left unregistered, so the split costs 13 cells and four flip-flops
more, which buy the registered decodes. Every matcher and queue-table
control now depends on the 3-bit cycle machine alone, and the longest
next-state logic in the unit is the 7-bit row increment.

3. Request unit
===============

Each lane carries only the inputs of its own group, so ``sch_request``
decodes each lane once into eight row selects and 32 column selects, and a
class cell ANDs one of each. A reload and an increment never meet on one
row in one cycle, because in slot cycle s lane g increments the input at
position s - 1 and reloads the input at position s - 2 (modulo 8). The
reload still takes priority in the code.

The snapshot row is prepared for both outcomes of the final matching. The
request if the cell is matched (class greater than the pending count plus
one) and the request if it is not are formed from the class and the
dequeue list, and the final match of slot cycle 7 only selects between
them. Only inputs at positions 5 to 7 read the dequeue list, since the
others have reloaded before the snapshot edge.

4. Matcher
==========

4.1 Iterations
--------------

Each grant column ANDs the snapshot column with both free flags, arbitrates
from its grant pointer and loads the one-hot result into its 32-bit grant
register in the grant cycle. Each accept row reads its 32 bits from the
grant registers and arbitrates from its accept mask. At the end of an
accept cycle the accepts clear the free flags and are ORed into the partial
match, which keeps for every input its output and for every output its
input. A matched input or output receives no further grant in the slot, so
each partial match entry is written once and the OR needs no enable.

The final matching of slot cycle 7 is the partial match ORed with the
fourth accept, taken straight from the accept arbiters.

4.2 Pointers
------------

The first iteration's outcome is staged at the end of slot cycle 2, when
the grant register and the partial match still hold it alone, and copied
into the pointers at the slot end. The grant pointers are 5-bit and are
decoded into a thermometer mask beside each grant arbiter. The accept
pointers keep a 32-bit thermometer mask beside the 5-bit value, which is
decoded from the staged value on its way into the register.

4.3 Results and slot skip
-------------------------

``xb_slot_skip`` is registered every cycle and read only in slot cycle 7,
where it holds the pin value of slot cycle 6. The configuration register
and the dequeue list load at the slot end, and a skip clears both through
their data. The pointer load and the configuration load are each a single
term equal to ``slot_end``. The revision that holds pointers and
configuration on a skip replaces those two terms with ``slot_end & ~skip``
and changes nothing else. The staged pointers are rebuilt every slot from
the pointers in force, so a held slot stages from the held values. This
two-line edit was simulated against a model of the revised behavior.

``xb_cfg_valid`` is a registered slot-start flag ANDed with ``ready``. The
ready flag rises at a slot end, so a plain register would need
``ready_set``, which ``sch_match`` does not receive.

4.4 Clock gating
----------------

Every gate is an ``sch_clock_gate`` with ``scan_en`` on its test enable and
the reset ORed into its enable. The groups are listed in the next table.

==========================================  =====  ==========  ==================================
Registers                                   Gates  Flip-flops  Enable
==========================================  =====  ==========  ==================================
Grant register, one gate per column         32     1,024       ``grant_cycle``
Staged grant and accept pointers            1      320         slot cycle 2
Grant pointers, accept pointers and masks   1      1,344       ``pointer_load``
Configuration register                      1      192         ``configuration_load``
Dequeue list                                1      192         ``slot_end``
Snapshot, one gate per row                  32     1,024       ``slot_end``
==========================================  =====  ==========  ==================================

The free flags, the partial match, the class array and ``sch_slot`` are not
gated. The class array changes one cell per lane per cycle and keeps a
per-cell enable.

5. Timing restructuring
=======================

5.1 Critical loop
-----------------

The two halves of the iteration are the critical loop. The grant half runs
from the free flags through the request AND and a grant arbiter into the
grant register. The accept half runs from the grant register through an
accept arbiter and the 32-input OR of each output column back to the free
flags. In slot cycle 7 the accept half continues into the configuration
register, the dequeue list and the snapshot.

The restructurings made for the loop are listed in the next table.

=========================================  ================================================================
Restructuring                              Reason
=========================================  ================================================================
Thermometer mask beside each accept        The accept requests come straight from the grant register, so a
pointer                                    pointer decode sat in series with the accept arbiter
One 64-bit lowest-first search in the      Two 32-bit searches needed a select with a fan-out of 37 after
arbiter                                    them
Pointer staging in slot cycle 2 from       Staging in slot cycle 1 put the index increment behind the
registers                                  accept arbiter
Grant index encoded from the grant         Registering the arbiter's index added the encoder to the grant
register                                   half
Snapshot request prepared for both match   The final match arrives last in slot cycle 7
outcomes
=========================================  ================================================================

5.2 Trial figures
-----------------

The figures come from trial placements of the units without the rest of
the block. Each was synthesized as in section 1, placed alone with OpenROAD
at 48% utilization with its ports buffered, repaired for slew and fanout
and timed at the slow corner with placement parasitics, ideal clocks and
40 ps of setup uncertainty. Paths from and to ports were not timed. The
slack is the worst register-to-register setup slack before timing repair,
so it measures the logic and not the repair effort. Runs of different
netlists place differently, which moves a path by a few tens of ps. All
figures are estimates.

The next table gives ``sch_match`` alone before the restructuring, with all
of it, and with each of the two arbiter changes left out.

=========================================  ==========  ===========  ==========
``sch_match`` alone                        Grant half  Accept half  Area (um2)
=========================================  ==========  ===========  ==========
Before restructuring                       -64 ps      -152 ps      3,589
Final without the accept masks             +219 ps     +74 ps       3,558
Final without the 64-bit search            +191 ps     -46 ps       3,554
Final                                      +230 ps     +139 ps      3,799
=========================================  ==========  ===========  ==========

Before the restructuring the staging path ended at -152 ps and the grant
index register at -64 ps. In the final version the staging path has
+556 ps and the index register is gone.

Placed together with ``sch_request`` and ``sch_slot``, the worst path is the
snapshot of slot cycle 7. It runs from the grant register through an accept
arbiter, the index encoder, ``final_output``, the row's 5-to-32 decode and
the snapshot select. The next table gives it for the two forms of the
snapshot logic and for a one-hot final matching (section 6). The last
column is the worst slack after timing repair aimed at 200 ps of margin.

=========================================  ========  ===========  ===========
Request and matcher together               Snapshot  Accept half  After repair
=========================================  ========  ===========  ===========
Encoded final matching, plain compare      -103 ps   +117 ps      +152 ps
Encoded final matching, prepared select    -12 ps    +124 ps      +160 ps
One-hot final matching                     +257 ps   +54 ps       +200 ps
=========================================  ========  ===========  ===========

6. Open items
=============

The snapshot path of slot cycle 7 is limited by the encoded final matching
between ``sch_match`` and ``sch_request``. Passing the final matching
one-hot, as ``final_match[1023:0]`` with bit 32i + j set when input i is
matched to output j, removes the encoder and the decode and takes the path
off the critical list. The change replaces ``final_valid`` and
``final_output`` at both units and in the top level. It has passed the
same unit runs and the block testbench as the present ports.

The increment and reload paths from the west half are not covered by these
trials, because they start in ``sch_arrival`` and ``sch_depart``. Hold,
scan and the full floorplan were not checked either.
