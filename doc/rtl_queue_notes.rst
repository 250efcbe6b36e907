.. ----------------------------------------------------------------------------
.. rtl_queue_notes.rst
.. Pipelines and registers of the queue-side RTL
.. ----------------------------------------------------------------------------

=====================
Queue-Side RTL Notes
=====================

1. Design
=========

The queue side takes the arrivals, keeps the virtual output queues in the
queue-table and link memories, issues the departures and returns the credits.
Each lane group g has one ``sch_arrival``, two ``sch_qtable`` banks (2g and
2g+1), one ``sch_link`` bank and one ``sch_depart``. A single ``sch_credit``
serves all 32 inputs. All of it is placed in the west half next to the twelve
SRAMs, and only the ``increment_*``, ``reload_*`` and ``dequeue_*`` signals
cross to the matcher in the east.

Every memory access falls in a fixed slot cycle. The pipelines never stall and
need no forwarding, because the two read-modify-writes of one input are four
cycles apart and each writes back three cycles after its read. The cycle
numbers below count from the arrival or dequeue cycle c of the input, as in
the interface specification, section 4.

2. Arrival lane (``sch_arrival``)
=================================

The arrival pins go straight to the lane register. The checks of the interface
specification, section 5.1, are made from registers in cycle c+1, and the
accepted descriptor then waits two cycles for its enqueue read. The table
gives the stages.

=======  ====================================================  ==================================
Cycle    Registers loaded at the end of the cycle              Work in the cycle
=======  ====================================================  ==================================
c        ``lane_valid``, ``lane_desc``, ``lane_ready``,        Descriptor on the pins
         ``lane_full``, ``lane_position``
c+1      ``decided_valid``, ``decided_drop``,                  Checks, ``increment_*``
         ``credit_return_valid``, ``credit_return_input``,
         ``decided_output``, ``decided_row``,
         ``decided_lenflags``
c+2      ``delay_valid``, ``delay_output``,                    ``decided_*``, ``credit_return_*``
         ``delay_row``, ``delay_lenflags``                     and ``same_*`` to the other units
c+3      ``enqueue_valid``, ``enqueue_output``,
         ``enqueue_row``, ``enqueue_lenflags``
c+4                                                            ``enqueue_*`` read by the bank
=======  ====================================================  ==================================

Only the valid bits (``lane_valid``, ``decided_valid``, ``decided_drop``,
``credit_return_valid``, ``delay_valid``, ``enqueue_valid``) have a reset.
``decided_valid`` drives both ``decided_accept`` and ``same_valid``.

3. Queue-table bank (``sch_qtable``)
====================================

3.1 Row layout
--------------

Each bank is a 128 x 63 ``sch_ram``. Row 32k + j holds VOQ(4b + k, j) in the
layout of the next table.

==================  =======  ==================================================
Field               Bits     Contents
==================  =======  ==================================================
``head``            [62:56]  Link row of the head cell
``tail``            [55:49]  Link row of the tail cell
``lenflags``        [48:30]  Length and flags of the head cell
``enqueue_count``   [29:15]  E, modulo 2^15
``dequeue_count``   [14:0]   D, modulo 2^15
==================  =======  ==================================================

With 64-row link banks the top bit of ``head`` and ``tail`` is always 0. The
head and length of an empty row are stale and are never used, because the
next enqueue of that VOQ overwrites them.

3.2 Bank schedule
-----------------

Bank 2g serves positions 0 to 3 of its lane group and bank 2g+1 positions 4
to 7. The slot cycles of every access are given in the table, for the input
at position k of the bank (k = 0 to 3).

=========================  ============  ============
Access                     Bank 2g       Bank 2g+1
=========================  ============  ============
Dequeue read               k             k+4
Link read                  k+2           k+6 mod 8
Dequeue write-back         k+3           k+7 mod 8
Enqueue read               k+4           k
Link write                 k+6 mod 8     k+2
Enqueue write-back         k+7 mod 8     k+3
=========================  ============  ============

Each table bank therefore has one read slot and one write slot per cycle. The
link bank of the group takes its reads from bank 2g in slot cycles 2 to 5 and
from bank 2g+1 in 6 to 1, and its writes from bank 2g in 6 to 1 and from bank
2g+1 in 2 to 5, so it too sees at most one read and one write per cycle.

3.3 Pipeline
------------

One pipeline carries both kinds of access, with a valid bit per kind in each
stage. The table gives the stages for a read in cycle r (r = c for a dequeue,
c+4 for an enqueue).

=======  =====  ============================================  =====================================  =====================================
Stage    Cycle  Registers                                     Dequeue                                Enqueue
=======  =====  ============================================  =====================================  =====================================
Read     r                                                    address from dequeue list entry k      address from ``enqueue_output``
1        r+1    ``stage1_dequeue``, ``stage1_enqueue``,       n = E - D, reload classes for          n, empty flag
                ``stage1_address``, ``stage1_new_row``,       a = 0 and a = 1
                ``stage1_new_lenflags``
2        r+2    ``stage2_dequeue``, ``stage2_enqueue``,       link read at the head if n > 1,        link write at the old tail if the
                ``stage2_address``, ``stage2_row``,           ``reload_*``, ``departure_*``          VOQ is not empty
                ``stage2_empty``, ``stage2_multiple``,
                ``stage2_class_without``,
                ``stage2_class_with``, ``stage2_new_row``,
                ``stage2_new_lenflags``
3        r+3    ``stage3_valid``, ``stage3_follow_link``,     write-back, head and length from the   write-back with the new tail, and the
                ``stage3_address``, ``stage3_row``            link output if n > 1, D + 1            new head if the VOQ was empty, E + 1
=======  =====  ============================================  =====================================  =====================================

The stage valid bits have a reset. The other stage registers hold data only.
The departure descriptor is rebuilt from the bank, position, output, lane group,
head row and length and flags, so it equals the arrival descriptor bit for
bit.

3.4 Initialization sweep
------------------------

While ``sweep_active`` is high the write port writes an all-zero row at
``sweep_row``. No queue access can be in flight then, since the ready flag is
low and the dequeue list is empty after a core reset.

4. Link bank (``sch_link``)
===========================

Each link bank is a ``LINK_DEPTH`` x (row width + 19) ``sch_ram``, 26 bits
wide with 128 rows and 25 bits wide with 64. An entry holds the row of the
next cell and that cell's length and flags. The bank has no registers
besides the assertion flag of section 8. The read and write ports are
selected from the two table banks by their enables, and the read data goes
to both.

5. Departure lane (``sch_depart``)
==================================

The reload and departure outputs of the two table banks are selected by the
valid of bank 2g+1, since only one bank is in its dequeue half in any cycle.
``dep_valid`` has a reset. ``dep_desc`` has none and sits behind its own clock
gate, enabled by a departure while the core is not in reset, so that it holds
its contents through a core reset as the interface specification, section 3.4,
requires.

6. Credits and occupancy (``sch_credit``)
=========================================

Each input has three registers, listed in the table.

=================  =====  ==========================================================
Register           Bits   Function
=================  =====  ==========================================================
``held``           5      Occupancy, 0 to 16, +1 with an accepted arrival, -1 with a
                          departure
``owed``           5      Credits not yet returned
``cr_credit[i]``   1      Credit pulse on the port
=================  =====  ==========================================================

``owed`` never exceeds 16. The initial credits are added while it is 0,
because no cell is held before the ready flag, and afterwards an input has at
most two credit events per slot against one credit returned per cycle.

7. Timing
=========

7.1 Paths that cross the block
------------------------------

The table lists the logic between the last register and each signal that
runs to or from the east half.

=====================  ==============================  ==============================================
Signal                 Last register                   Logic after it
=====================  ==============================  ==============================================
``increment_*``        lane register (c+1)             5-bit and 2-bit compares, five-input OR
``reload_*``           stage 2 of the table bank       5-bit compare with ``same_output``, two 2:1
                                                       selects (bank, then lane group)
``departure_*``        stage 2 of the table bank       one 2:1 select
``dequeue_*`` (in)     dequeue list in the matcher     4:1 and 2:1 selects to the SRAM read address
=====================  ==============================  ==============================================

7.2 Restructuring
-----------------

Three changes keep these paths short.

* The full flag of the arriving input is sampled with the arrival into
  ``lane_full``. The occupancy of an input changes only at the end of cycles
  c+1 and c+2, never at the end of c, so the flag is the one that the
  specification checks in c+1. This removes the occupancy compare and the
  8:1 select from the ``increment_*`` path.
* Stage 1 computes the reload class for both values of a (the same-slot
  arrival), so only a compare and a select remain after the stage 2 register
  on the ``reload_*`` path.
* The dequeue write-back takes the new head row and length directly from the
  link memory output in stage 3. Registering them first would move the
  write-back to r+4 and break the four-cycle spacing of section 3.2.

A trial mapping of the queue side alone with yosys and ABC to RVT cells at the
slow corner, without wires, sizing or buffering, gave the delays of the next
table. The SRAM timing comes from a typical-only model, so the figures are
estimates.

==========================================================  ======
Path                                                        Delay
==========================================================  ======
Lane register to ``increment_valid``, before the change     637 ps
Lane register to ``increment_valid``, after the change      369 ps
Stage 2 register to ``reload_class``                        323 ps
Table SRAM clock to stage 2 register (n and classes)        822 ps
Link SRAM clock to table SRAM write data                    320 ps
==========================================================  ======

8. Assertions
=============

The RTL carries the immediate assertions of the table. They are checked in
simulation and removed by synthesis.

=================  ==========================================================
Module             Condition that fails
=================  ==========================================================
``sch_qtable``     Sweep and write-back in one cycle
``sch_qtable``     A dequeue reads a row with E = D (empty VOQ)
``sch_link``       Both table banks read the link bank in one cycle
``sch_link``       Both table banks write the link bank in one cycle
``sch_depart``     Both table banks dequeue in one cycle
=================  ==========================================================

Every check is held off until the end of the first core reset cycle, since
until then the stage valid bits hold whatever the power-up state gave them.
A flag in each module records that cycle. Only the assertions read it, so
synthesis removes it, and the link bank takes the core reset for this flag
alone. The link checks also use case inequality, so unknown enables pass in
a four-state simulation.

9. Size
=======

The next table compares the instance counts of the trial mapping (section
7.2, before scan) with the estimates of the design plan, section 4.

=================  ==============  ===========  =========
Module             Each            All          Plan
=================  ==============  ===========  =========
``sch_arrival``    187             748          1,600
``sch_qtable``     721             5,768        5,600
``sch_link``       123             492          1,200
``sch_depart``     195             780          500
``sch_credit``     2,239           2,239        800
Mapped together                    8,795
=================  ==============  ===========  =========

Mapped together the count is lower, because the input fields of
``increment_input``, ``departure_input`` and ``credit_return_input`` are
constant in their upper bits and the compares in ``sch_credit`` fold.
``sch_credit`` is larger than planned because each of its 64 counters has its
own adder and event decode.
