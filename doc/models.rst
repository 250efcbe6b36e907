.. ----------------------------------------------------------------------------
.. models.rst
.. Murphi models of the credit and queue protocols
.. ----------------------------------------------------------------------------

====================================
Arrowroot-SCH Queue Protocol Models
====================================

1. Models
=========

The queue protocol of the block is checked by two Murphi models before its
RTL is written. The message model (``model/credit_messages.m``) holds the
line cards, the block and the crossbar as agents that exchange arrivals,
credits, ``cr_ready``, configurations, skips and departures across core
resets. The pipeline model (``model/queue_pipeline.m``) steps the queue-table
and link read-modify-writes of one input cycle by cycle, with the real table
rows, link entries, occupancy classes and snapshot terms of the Arrowroot-SCH
Interface Specification, sections 4, 6 and 7.

``make model`` runs both outside CI. For each run, rumur generates a verifier
in C, which is compiled with ``-O2 -mcx16`` and explores every reachable
state with four threads. A run fails on a broken property, on a cover that is
never reached, when rumur is not installed (Debian package ``rumur``), and
when it takes longer than 300 s. The runs are listed in the table below.

=======================  ===================  =================================================
Run                      Model                Setting
=======================  ===================  =================================================
``credit_messages``      message model        Base revision (A0)
``credit_messages_eco``  message model        ECO revision: a skip holds the pointers and the
                                              configuration, and a VOQ's wait runs on across
                                              skipped slots
``queue_pipeline_cN``    pipeline model       Input position c = N, for N = 0 to 7
=======================  ===================  =================================================

2. Message model
================

2.1 Contents
------------

Each line card keeps its credit count and a ``cr_ready`` flag of its own. It
sends at most one arrival per slot, and only while it holds a credit and has
seen ``cr_ready`` high. The block accepts or drops each arrival and holds
every VOQ as a count of cells. It matches once per slot with the four
iterations and the pointer rules of the interface specification, section 7,
dequeues the previous slot's matches and returns credits one pulse at a
time. The crossbar chooses ``xb_egress_ready`` and ``xb_slot_skip`` freely in
every slot and checks each departure against the configuration in force. The
messages are given in the table.

=====================  ====================  ==================================================
Message                From, to              Meaning in the model
=====================  ====================  ==================================================
Arrival                line card, block      Takes one credit. It may carry a LANE, GROUP or
                                             ROW field error, which the block drops with a
                                             credit returned
``cr_credit`` pulse    block, line card      One credit. Pulses and ``cr_ready`` changes share
                                             one ordered channel per input
``cr_ready`` low       block, line card      Sent at a core reset of a ready block. The line
                                             card clears its credits and stops sending
``cr_ready`` high      block, line card      Sent at the end of the sweep, followed by the
                                             initial credits (16 in the block, 2 in the model)
Configuration          block, crossbar       Loaded at the end of each slot, empty after a
                                             skip in the base revision
Skip, egress ready     crossbar, block       Chosen freely for each slot
Departure              block, crossbar       One per matched input in the next slot
Core reset             any time              Up to two after power-on
=====================  ====================  ==================================================

A message that a state does not expect stops the run. These are a credit
pulse while the line card sees ``cr_ready`` low, a rise or fall of
``cr_ready`` that does not change its level, an arrival at an input that
already holds its limit of cells, a departure without its connection in the
configuration, and a dequeue of an empty VOQ.

2.2 Size
--------

The model has two inputs, two outputs and a limit of two cells per input.
Two inputs requesting one output and one input requesting two outputs are
the smallest case in which both grants and accepts collide. Two cells let a
VOQ be matched while it still holds a second cell, so the snapshot must
exclude the match. The ``cr_credit`` channel holds four messages, which is
the limit plus one ``cr_ready`` change in each direction.

2.3 Properties
--------------

The model checks the properties in the table in every reachable state.

===================================  =============================================================
Property                             Check
===================================  =============================================================
Credit conservation                  While the block is ready, for each input: line-card credits,
                                     pulses in flight, the arrival on the lane, cells held and
                                     credits owed add up to the limit
No more credits than the limit       A pulse that would take a line card above the limit stops
                                     the run, so after any core reset the line card ends with
                                     exactly the limit once the initial credits have arrived
No loss or duplication               Cells held equal the input's occupancy, and conservation
                                     fails on any cell lost or created
No match of an empty VOQ             Checked at every dequeue
Service                              A VOQ in the snapshot is matched within two slots in which its
                                     output is ready, counted from the last skip in the base
                                     revision and across skips in the ECO revision
Drain                                From every state, a state with no cell held and no credit
                                     owed can be reached (rumur liveness)
No deadlock                          Every state has a successor that changes it
===================================  =============================================================

Covers confirm that the runs reach a core reset while a line card holds
unused credits, pulses in flight ahead of ``cr_ready`` low, an arrival in
flight across a core reset, a field error drop and two inputs requesting one
output.

2.4 Decisions
-------------

The following points are not fixed by the specification and were decided
for the model.

* The initialization sweep ends only after every line card has seen
  ``cr_ready`` low and the lanes hold no arrival sent before it. In the
  block this holds because ``cr_ready`` stays low for the reset and the
  128-cycle sweep. A line card must therefore stop sending within 128 cycles
  of ``cr_ready`` falling. Without this rule a stale arrival is accepted
  after the ready flag and conservation fails (case M2).
* A pulse registered before a core reset is seen by the line card before
  ``cr_ready`` falls, because both are register outputs and take their reset
  values at the same edge. Credits still owed in the block are lost with it.
* The credit of a LANE, GROUP or ROW drop goes to input 8g + c, whose line
  card sent the cell (specification section 5.1).
* Per-VOQ order and the data of a cell are left to the pipeline model,
  because the message model holds each VOQ as a count.

3. Pipeline model
=================

3.1 Contents
------------

The model holds one input at slot position c with its two VOQ rows in one
queue-table bank, the link entries of its cell rows, the class of each VOQ,
the input's occupancy, its snapshot bits and its dequeue list entry, and the
enqueue and dequeue operations in flight. One rule firing is one
``clk_core`` cycle. Reads return the row as it was before the writes of the
same cycle. Every stage follows the schedule of specification section 4 and
the read-modify-writes of specification section 6.1. The class increment and
reload follow specification section 7.1, including the single bypass that the specification states (the
reload adds a same-slot accepted arrival of the same VOQ). No other stall or
forwarding path is modelled.

In cycle c the line card may present an arrival for either output on any
free row. In cycle 7 the matcher may choose any output whose snapshot bit is
set, or none. No match also stands for lost contention, an output not ready
and a skip, which all leave the dequeue list empty. The other inputs of the
queue-table bank and of the link bank are present only as the port cycles
that the schedule gives them, so an access of the modelled input in one of
those cycles is a collision.

A cell is named by its row, and its length and flags are replaced by the
same name, so a departure whose length and flags belong to another cell is
caught. The head, tail and length of an empty row, and the link entry of a
free row or a tail, are undefined in the model. Any use of such a stale
value stops the run.

3.2 Size
--------

The model has one input, two outputs and a limit of four cells per input,
with five rows (the limit plus the arrival in the lane register) and enqueue
and dequeue counts kept modulo 8. One input and one output are enough for
the dequeue of a one-cell VOQ to meet an arrival of the same VOQ. The second
output gives an arrival for another VOQ in the dequeue slot (a = 0) and
shares the row pool. Four cells saturate the class, and counts modulo 8 wrap
within a run. Rows are a symmetric type, so renamed rows count as one state.
Each of the eight positions is a separate run, because positions 4 to 7 use
the odd bank with its enqueue read in the next slot, and positions 5 to 7
carry the previous-match term of p.

3.3 Properties
--------------

The model checks the properties in the table.

=====================================  =========================================================
Property                               Check
=====================================  =========================================================
Order and data                         Each departure is the oldest accepted cell of its VOQ,
                                       with that cell's length and flags
No read of a row with a write pending  A queue-table row read between the read and the
                                       write-back of another read-modify-write stops the run
One read and one write per SRAM        At most one read and one write of the modelled input per
per cycle                              cycle, and none in another input's port cycle
Link entries                           Never read before written, never overwritten in use, and
                                       none left on a free row
Class                                  In every state, the class equals min(3, cells of the VOQ)
Snapshot                               At every slot end, class > p exactly when the VOQ has a
                                       cell that is not matched, so no cell is requested twice
                                       and a backlogged VOQ is requested in every slot
No match of an empty VOQ               E - D read by a dequeue is at least 1
Limits                                 Occupancy and E - D never exceed the limit, and an
                                       arrival beyond it is dropped
Drain                                  From every state, all VOQs can be emptied
=====================================  =========================================================

Covers confirm that every run reaches a one-cell dequeue meeting an arrival
of the same VOQ, dequeues with and without a link read, an enqueue that
writes a link entry, a VOQ requested again while its match is pending, a full
VOQ with its class saturated, wrapped counts and a CREDIT drop.

3.4 Decisions
-------------

* Both write-backs write the whole row from their own read. This is safe
  only because no two read-modify-writes of one row overlap, which the model
  checks.
* The bypass term a is taken from the same slot's arrival, whose accept
  decision is registered at the end of cycle c+1, one cycle before the
  reload.
* The previous-match term of p is read from the dequeue list, which holds
  the previous slot's match until the end of slot cycle 7. For c = 5 the
  reload falls on the snapshot edge itself and must still be counted.
* A departed row is free from the departure on and may carry the next
  arrival.

4. Results
==========

The figures below are from the final run of ``make model`` with four
verifier threads. Every run reported no error, and every cover was reached.

=======================  ==========  ========
Run                      States      Time (s)
=======================  ==========  ========
``credit_messages``      1,492,863   121.0
``credit_messages_eco``  1,675,821   140.9
``queue_pipeline_c0``    39,296      0.5
``queue_pipeline_c1``    39,296      0.6
``queue_pipeline_c2``    39,296      0.6
``queue_pipeline_c3``    39,296      0.6
``queue_pipeline_c4``    39,296      0.6
``queue_pipeline_c5``    45,184      0.7
``queue_pipeline_c6``    56,192      0.9
``queue_pipeline_c7``    60,800      1.0
=======================  ==========  ========

Most of the message model's time is spent on the drain property after the
states have been explored. No run had to be cut down.

5. Limits of the models
=======================

The message model moves at slot granularity. It does not hold cycle timing,
the order of departures within a VOQ, the data of cells, the enables, the
64-row link banks or the control port. Its service bound of two slots holds
for two inputs and two outputs only and says nothing about the bound at 32
ports.

The pipeline model holds one input, and its link rows are private to it. It
therefore assumes that no two inputs hold one row at a time, as the line
cards of the testbench allocate rows from the 16 of their own position, and
does not model two inputs meeting on one link row. The matcher is reduced to a free
choice per slot. The model starts from the state that the sweep leaves and
has no core reset. Counts wrap at 8 rather than at 2^15.

6. Findings and bench cases
===========================

6.1 Counterexamples of the design
---------------------------------

The stated pipeline and credit protocol passed every property in both models.
Two counterexamples came from the matcher's service property and are listed
below. Each must be a directed case of the testbench.

F1. In the base revision a skip can take a VOQ's turn for good. A skipped
slot still moves the pointers, so the VOQ that would have won is passed over.
The message model with a wait that runs across skips found a three-slot
pattern under which VOQ(0,0) is never matched, although output 0 is ready in
every slot. The ECO revision, which holds the pointers on a skip, serves the
same VOQ within two slots that are not skipped, and its run passes with the
wait running across skips.

F2. With the wait bound set to one slot, the model found a VOQ that waits two
slots with its output ready. The bound of two slots is the property that is
checked.

The bench cases for these findings are given in the table.

====  ===================================================================  ===================================
Case  Input pattern                                                        Expected
====  ===================================================================  ===================================
F1    From a core reset, with no output ready, inputs 0 and 1 fill         Base: VOQ(0,0) is matched only in
      VOQ(0,0), VOQ(0,1) and VOQ(1,0) to two cells each and keep them      the skipped slots and never
      at two or more. VOQ(1,1) stays empty and every other input is        departs. ECO: VOQ(0,0) is matched
      idle. The crossbar then repeats three slots for at least 12 slots:   in the second slot of every
      skip with only output 0 ready, no skip with only output 0 ready,     pattern
      no skip with outputs 0 and 1 ready (ready as sampled for each
      slot's matching)
F2    From a core reset, all outputs ready. Inputs 0 and 1 each send a     Output 1 goes to input 0 in slot
      cell for output 1 in slot n, and input 1 sends a cell for output 0   n+1 and input 1 takes output 0 in
      in slot n+1                                                          slot n+2. VOQ(1,1) is matched in
                                                                           slot n+3
====  ===================================================================  ===================================

6.2 Seeded faults
-----------------

Most properties were also run against copies of their model with one fault
seeded in each, to show that they can fail. The shortest trace of each is the smallest stimulus
that exposes the same fault in the RTL, so each is a bench case. In the
pipeline cases input i has position c = i mod 8, slot n is the slot of the
first arrival, and every arrival goes to output j.

====  ====================================  ===================================  ===========================================
Case  Seeded fault (property that failed)   Input pattern                        Expected
====  ====================================  ===================================  ===========================================
Q1    Class reload without the same-slot    Input 0, and again input 5: one      The first cell is dequeued in slot n+2.
      arrival (class); enqueue keeps the    cell in slot n, the only request,    The class is reloaded to 1, the second cell
      stale head of an empty row (stale     matched in slot n+1. A second cell   becomes head and tail with no link read,
      value); link read for a one-cell      in slot n+2                          and it is requested in the snapshot at
      VOQ (link)                                                                 the end of slot n+2
Q2    p without the previous-match term     Inputs 5, 6 and 7 in turn: one cell  No request for VOQ(i,j) in any later
      for c >= 5 (snapshot)                 in slot n, matched in the next slot  snapshot, and no connection for it
                                            that can match it (n+1 for input 5,
                                            n+2 for 6 and 7), no other traffic
Q3    Previous-match term applied from      Input 4: as Q1, with the second      VOQ(4,j) is requested at the end of slot
      c = 4 (snapshot)                      cell in slot n+2                     n+2 and matched in slot n+3
Q4    p without this slot's match           Input 0: one cell in slot n,         No request for VOQ(0,j) at the end of
      (snapshot)                            matched in slot n+1                  slot n+1 (the r1 run covers the
                                                                                 fourth-iteration form)
Q5    Enqueue write-back one cycle late     Input 0: cells in slots n and n+1    The second enqueue reads the row in cycle
      (row read with a write pending)                                            c+4 of slot n+1, after the first one's
                                                                                 write-back, and links behind the first
                                                                                 cell in cycle c+6
Q6    Dequeue write-back keeps the old      Input 0: cells in slots n and n+1,   The cells are dequeued in slots n+2 and
      head (order)                          matched in slots n+1 and n+2         n+3 in arrival order, the second with the
                                                                                 head taken from the link
Q7    Counts narrower than the cell limit   One VOQ carries 2^15 + 32 cells,     No match of an empty VOQ and no request
      (match of an empty VOQ)               holding 1 to 16 cells while E and D  missed across the wrap
                                            wrap
Q8    Credit check removed (limit)          An input sends a 17th cell with no   CREDIT drop, counted, no credit returned
                                            credit
M1    Field error drop returns no credit    A LANE and a GROUP drop on each      One credit returned to input 8g + c for
      (conservation)                        lane                                 each
M2    Sweep ends while an arrival sent      A core reset in the cycle of an      The arrival is a NOTREADY drop with no
      before ``cr_ready`` fell is still on  arrival, with a credit pulse in      credit, no pulse while ``cr_ready`` is
      the lane, or before the line card     flight and the line card holding     low, and the line card holds exactly 16
      has seen ``cr_ready`` low; line card  unused credits                       credits after the initial credits
      keeps its credits; block keeps owed
      credits (conservation, credits)
M3    Snapshot ignores this slot's match    As Q4, on the message level          No second connection for the VOQ
      (match of an empty VOQ)
====  ====================================  ===================================  ===========================================

Q4 to Q6 must also be run at input 4, whose odd bank reads for the enqueue in
the next slot. The runs same_slot, r1, drops and resets of the testbench
(Arrowroot-SCH Verification, section 6) already contain Q1, Q4, Q8, M1, M2
and M3 in some form, and they must include the patterns above exactly.
