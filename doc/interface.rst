.. ----------------------------------------------------------------------------
.. interface.rst
.. Ports, timing and registers of arrowroot_sch
.. ----------------------------------------------------------------------------

=====================================
Arrowroot-SCH Interface Specification
=====================================

1. Design
=========

Arrowroot-SCH schedules the 32 x 32 crossbar of a cell-switched fabric chip
and keeps the virtual output queues (VOQs) of cell descriptors. Cells are
128 bytes and a slot is eight cycles of ``clk_core`` (1.25 ns). Four arrival
lanes bring one descriptor per cycle each, eight queue-table banks hold the
head, tail and counts of every VOQ, and four link banks chain the cells of a
VOQ. A request-grant-accept matcher with four iterations per slot computes a
matching from the nonempty VOQs, the block issues it as the crossbar
configuration of the next slot, and the matched cells leave on four departure
lanes. Per-input credits pace the line cards. A 513-bit cell-buffer write bus
passes through the block with two pipeline stages.

This document states what is seen at the ports. The reference model in the
testbench is written from it, and every output is compared with the model in
every cycle. Internal structure is described in the design plan.

2. Ports
========

Every port is synchronous to ``clk_core`` except the control port, which is
synchronous to ``clk_ctl``. The table lists the ports.

=====================  ===  =====  ========  ==================================================
Port                   Dir  Width  Clock     Function
=====================  ===  =====  ========  ==================================================
``clk_core``           in   1      --        Core clock, 800 MHz
``rst_core_n``         in   1      async     Core reset, active low
``clk_ctl``            in   1      --        Control clock, 100 MHz, asynchronous to the core
``rst_ctl_n``          in   1      async     Control reset, active low
``arr_valid``          in   4      core      Arrival lane valid, one bit per lane g
``arr_desc``           in   152    core      Arrival descriptor, lane g at [38g+37:38g]
``cr_credit``          out  32     core      One pulse per credit returned to input i
``cr_slot_start``      out  1      core      High in slot cycle 0
``cr_ready``           out  1      core      Block ready, line cards hold no credit while low
``bus_in_valid``       in   1      core      Pass-through bus valid
``bus_in_data``        in   512    core      Pass-through bus data
``bus_out_valid``      out  1      core      Pass-through bus valid, two cycles later
``bus_out_data``       out  512    core      Pass-through bus data, two cycles later
``xb_cfg_valid``       out  1      core      High in slot cycle 0 while ready
``xb_cfg_en``          out  32     core      Output j is connected in this slot
``xb_cfg_sel``         out  160    core      Input connected to output j, at [5j+4:5j]
``dep_valid``          out  4      core      Departure lane valid
``dep_desc``           out  152    core      Departure descriptor, lane g at [38g+37:38g]
``xb_egress_ready``    in   32     core      Output j can take a cell in the next slot
``xb_slot_skip``       in   1      core      Discard the slot's matching
``ctl_req``            in   1      ctl       Control request, four-phase
``ctl_we``             in   1      ctl       Write when high, read when low
``ctl_addr``           in   12     ctl       Register word address
``ctl_wdata``          in   32     ctl       Write data
``ctl_ack``            out  1      ctl       Control acknowledge
``ctl_rdata``          out  32     ctl       Read data, valid while ``ctl_ack`` is high
``scan_en``            in   1      --        Scan shift enable, low in functional mode
``scan_in``            in   9      --        Scan chain inputs
``scan_out``           out  9      --        Scan chain outputs, defined only in shift mode
=====================  ===  =====  ========  ==================================================

A descriptor has 38 bits, laid out as the next table shows.

==========  =======  ==================================================
Field       Bits     Meaning
==========  =======  ==================================================
input       [37:33]  Input port of the cell
output      [32:28]  Output port of the cell
index       [27:19]  Cell-buffer index: lane group [8:7], row [6:0]
length      [18:11]  Carried unchanged
flags       [10:0]   Carried unchanged
==========  =======  ==================================================

A departure descriptor is the arrival descriptor of the departing cell, bit for
bit. The line cards allocate the cell-buffer index, and an index must not be
reused while its cell is held in the block.

3. Clocks and resets
====================

3.1 Core reset
--------------

``rst_core_n`` passes two flip-flops on ``clk_core``. The core is in reset in
every cycle in which the second flip-flop holds 0. At the end of each such
cycle every core register with a reset takes its reset value, whatever else
would have loaded it, so an arrival, dequeue, credit or counter event that is
still in flight is lost. The registers without a reset are named in 3.4.

After the core leaves reset it writes every queue-table row in the first 128
cycles (the initialization sweep). The ready flag is set at the first slot
boundary after the sweep, which is the edge that starts the slot 129 cycles
after the first cycle out of reset. ``cr_ready`` shows the flag. Until it is
set every arrival is dropped and counted, and no credit is returned.

A core reset alone does the following.

* Every VOQ, class, snapshot, pointer, dequeue list, credit, counter, status
  bit and enable returns to its reset value. Cells held in the block are
  discarded.
* ``cr_ready`` falls within three cycles of ``rst_core_n`` falling. A line
  card must clear its credit count to zero while ``cr_ready`` is low and must
  stop sending within 128 cycles of its fall. ``cr_ready`` stays low for at
  least 170 cycles (the minimum reset and the sweep), so every arrival sent
  before the line card reacts is dropped without a credit. The initial credits that follow the ready flag (section 8) are
  then its only credits, so it never holds more than 16.
* The pass-through bus drops the beats in its two stages. Its data registers
  keep their contents (3.4).
* A control access that the requester has not yet had acknowledged waits and
  is performed once the core leaves reset. The core's request synchronizer
  and acknowledge are reset, so an access that the core performed just before
  the reset, and whose acknowledge the control side had not yet seen, is
  performed again after it and acknowledged once. An access that has been
  acknowledged is never performed again (section 10).

3.2 Control reset
-----------------

``rst_ctl_n`` passes two flip-flops on ``clk_ctl``. The control side is in
reset in every cycle in which the second flip-flop holds 0. At the end of
each such cycle the registered request and the acknowledge synchronizer take
0, the machine of 10.1 takes IDLE, so the crossing request and ``ctl_ack``
are low, and ``ctl_rdata`` is cleared. The operand registers keep their
contents (3.4).

A control reset alone abandons the access in progress. The requester may
lower ``ctl_req`` and change ``ctl_we``, ``ctl_addr`` and ``ctl_wdata`` in any
cycle of a control reset. An access whose request had already reached the
core may have been performed without an acknowledge, with the operands of its
own request. The core drops its own acknowledge once it sees the request
fall. Traffic through the core is not affected.

3.3 Minimum reset lengths
-------------------------

The table gives the minimum time for which each reset must be held low.
Both resets may be asserted in any order and may overlap.

==============  ==============================  ========================================================
Reset           Minimum low time                Derivation
==============  ==============================  ========================================================
``rst_core_n``  48 ``clk_core`` cycles (60 ns)  Two synchronizer stages, then an acknowledge seen by
                                                the control side (three ``clk_ctl`` cycles) and its
                                                withdrawn request (two ``clk_core`` cycles) must both
                                                finish inside the reset, 40 ns in all, with margin
``rst_ctl_n``   4 ``clk_ctl`` cycles (40 ns)    Two synchronizer stages, one cycle to drop the crossing
                                                request, and the core's acknowledge falling within
                                                three ``clk_core`` cycles of it
==============  ==============================  ========================================================

3.4 Registers without a reset
-----------------------------

The following registers keep their contents through a core reset and are
undefined after power-up until first loaded: the two data stages of the
pass-through bus, the descriptor register of each departure lane, and the
core's read-data register of the control port. The valid bits of the first
two are reset. On the control side the operand registers of the control port
have no reset and are loaded only with a request (10.1). The read-data register keeps its value so that a core reset
that begins after an access, while the control side is still synchronizing
the acknowledge, cannot clear the data of an acknowledged read. Memory contents are not reset. Queue-table rows are
written by the sweep and link entries are written before they are read.

4. Slot schedule
================

The slot counter is 7 during reset, so the first slot cycle 0 comes one cycle
after the core leaves reset. Input i belongs to lane group g = i / 8 at
position c = i mod 8. Its queue-table bank is b = i / 4 and its VOQ(i, j) is
row 32 (i mod 4) + j of that bank. Lane g carries input 8g + c in slot cycle
c, on the arrival and the departure side alike, with departures three cycles
later (section 6).

The next table gives the schedule of one input, counted from slot cycle c of
the slot in which the event starts. Slot m is the slot in which a matching is
computed.

=====================================  ==========================================
Event                                  Cycle
=====================================  ==========================================
Arrival on ``arr_desc`` lane g         c
Checks, class and occupancy increment  c+1 (applied at the end of the cycle)
Enqueue read of the queue table        c+4
Link write at the old tail             c+6
Enqueue write-back                     c+7
Drop counted, arrival counted          end of c+2
Snapshot                               end of slot cycle 7
Matching                               slot m, cycles 0 to 7
Configuration on the pins              slot m+1, cycles 0 to 7
Dequeue read (match of slot m)         slot m+1, cycle c
Class reload, occupancy decrement,     slot m+1, end of cycle c+2
departure and credit event
Departure on ``dep_desc`` lane g       slot m+1, cycle c+3 (slot m+2 for c >= 5)
Dequeue write-back                     slot m+1, cycle c+3
=====================================  ==========================================

An arrival in cycle c of slot n with c up to 5 joins the snapshot at the end
of slot n, and its configuration is on the pins 16 - c cycles after it. For
c = 6 or 7 it joins one slot later, 24 - c cycles after it. The longest
latency without contention is therefore 18 cycles.

5. Arrivals
===========

5.1 Checks
----------

An arrival is the cycle in which ``arr_valid[g]`` is high. Its checks are
made in the next cycle, in the order of the table, and the first one that
fails names the drop. ``ready`` is the ready flag in the arrival's own cycle.
``held`` is the occupancy (5.2) of input 8g + c in the cycle after the
arrival.

========  ================================================  ===============  ==============
Reason    Condition                                         Credit returned  Counter
========  ================================================  ===============  ==============
NOTREADY  ``ready`` is 0                                    no               DROP_NOTREADY
CREDIT    ``held`` is 16 (8 with 64-row link banks)         no               DROP_CREDIT
LANE      input field differs from 8g + c                   yes              DROP_LANE
GROUP     index[8:7] differs from g                         yes              DROP_GROUP
ROW       index[6] is 1 with 64-row link banks              yes              DROP_ROW
========  ================================================  ===============  ==============

A dropped arrival has no other effect. The credit of a LANE, GROUP or ROW drop
is returned to input 8g + c, whose line card sent the cell. A sender that
obeys its credits never causes a CREDIT drop. Each lane is checked on its
own, so up to four drops of any reasons can occur in one cycle, and each is
counted.

5.2 Occupancy
-------------

Each input has an occupancy count of the cells that the block holds for it,
from 0 to 16. An accepted arrival increments it at the end of cycle c+1 and a
dequeue decrements it at the end of cycle c+2 of the dequeue slot. The two
never fall in the same cycle for one input.

6. Queues and departures
========================

6.1 Queue table and links
-------------------------

A queue-table row holds the head row (7 bits), the tail row (7 bits), the
head cell's length and flags (19 bits), an enqueue count E and a dequeue
count D (15 bits each, modulo 2^15). The VOQ holds E - D cells. A link entry
at row t holds the row of the cell after t and that cell's length and flags.

An enqueue reads the VOQ's row in cycle c+4. If the VOQ is empty the new cell
becomes head and tail. Otherwise the link entry at the old tail is written in
cycle c+6 and the new cell becomes the tail. The row is written back in
cycle c+7 with E + 1.

A dequeue reads the VOQ's row in cycle c of slot m+1. The head cell departs.
If the VOQ holds more than one cell, the link entry at the head is read in
cycle c+2 and its successor becomes the head. The row is written back in
cycle c+3 with D + 1. Both read-modify-writes write back three cycles after
their read, and the enqueue and dequeue reads of one input are exactly four
cycles apart, so no read ever meets a write still pending to its row. Each
memory sees one read and one write per cycle.

When the dequeue of a one-cell VOQ and an arrival of the same VOQ fall in the
same slot, the dequeue writes the row back empty in cycle c+3 and the
enqueue, which reads it in cycle c+4, takes the arrival as head and tail.

6.2 Departures
--------------

The departure of input i = 8g + c is registered at the end of cycle c+2 of
its dequeue slot and appears on lane g in slot cycle (c + 3) mod 8, with
``dep_valid[g]`` high for that one cycle. ``dep_desc`` lane g is loaded only
with a departure and holds it until the next one on the lane.

7. Matching
===========

7.1 Occupancy classes and the snapshot
--------------------------------------

Each VOQ has an occupancy class from 0 to 3 (3 standing for three or more)
that counts every cell of the VOQ, including matched cells not yet dequeued.
An accepted arrival raises it by one, saturating at 3, at the end of cycle
c+1. A dequeue reloads it at the end of cycle c+2 with min(3, n - 1 + a),
where n is E - D as read by the dequeue and a is 1 if the input's arrival of
the same slot (cycle c) was accepted for the same VOQ, else 0. That arrival
is counted in the class but its enqueue has not yet written the row.

At the end of slot cycle 7 the request snapshot is loaded with
class(i, j) > p(i, j), using the classes of cycle 7. p(i, j) is the number of
matches of VOQ(i, j) that the class does not yet reflect:

* 1 if the final matching of the ending slot pairs input i with output j and
  the slot is not skipped, and
* 1 more if input i has c >= 5 and the dequeue list in force during the
  ending slot pairs it with output j (its reload falls at or after the end of
  cycle 7).

7.2 Iterations
--------------

The matcher runs four iterations per slot. Iteration k (1 to 4) grants in
slot cycle 2k - 2 and accepts in slot cycle 2k - 1. Each input and each
output has a free flag. At the end of slot cycle 7 the input flags are loaded
from INPUT_ENABLE and the output flags from OUTPUT_ENABLE AND
``xb_egress_ready`` (the pin value in cycle 7).

* Grant cycle. Each free output j considers the inputs i that are free and
  have a snapshot request for j. It grants the first of them in the order
  GP(j), GP(j) + 1, ..., 31, 0, ..., GP(j) - 1, where GP(j) is its grant
  pointer.
* Accept cycle. Each input with one or more grants accepts the first granting
  output in the order AP(i), AP(i) + 1, ... of its accept pointer. Both become
  matched, and their free flags clear at the end of the cycle.

The final matching is the union of the accepts of the four iterations.

7.3 Pointers
------------

Pointers reset to 0 and move once per slot, at the end of slot cycle 7, from
the first iteration alone (cycles 0 and 1). In the ECO revision they hold
instead at the end of a skipped slot (7.4).

* An output whose first-iteration grant to input i was accepted moves GP to
  i + 1 (mod 32).
* An output whose first-iteration grant to input i was not accepted moves GP
  to i.
* An input that accepted output j in the first iteration moves AP to j + 1
  (mod 32).
* Every other pointer stays.

These rules bound no VOQ's wait once the free outputs change from slot to
slot.

7.4 Results and slot skip
-------------------------

At the end of slot cycle 7 the final matching loads two registers. The
configuration register drives ``xb_cfg_en`` and ``xb_cfg_sel`` for the whole
next slot. ``xb_cfg_sel`` of an output that is not connected is 0. The
dequeue list holds one matched output and a valid bit per input and alone
drives the dequeues of the next slot, p, the departures and the credits.
``xb_cfg_valid`` is high in slot cycle 0 whenever ``cr_ready`` is high.

``xb_cfg_valid`` is the only output that is not driven straight from a
register. It is the AND of the two ``clk_core`` registers in the next table,
and both take 0 at the end of every core reset cycle.

=================  =============  ==================================================
Register           Unit           Changes
=================  =============  ==================================================
``slot_start``     ``sch_match``  Loads the slot-end decode at every edge, so it
                                  rises at the end of slot cycle 7 and falls at the
                                  end of slot cycle 0
``mode_state[1]``  ``sch_slot``   The ready flag. It is set at the end of slot
                                  cycle 7 of the first slot after the sweep and is
                                  cleared only in a core reset
=================  =============  ==================================================

The crossbar samples ``xb_cfg_valid`` on ``clk_core``, together with the rest
of the configuration. Both registers change only just after a rising edge, and
sign-off times the paths from both of them through the AND to the pin
against the 680 ps output budget of the crossbar configuration (and 0 ps for
hold). A glitch of the AND can therefore fall only early in the cycle, and
the pin has settled before the next edge at which the crossbar samples it.
The two registers also never change in opposite directions at one edge. The
ready flag rises only at an edge at which ``slot_start`` rises too, and falls
only at the end of a reset cycle, at which ``slot_start`` is cleared. The
receiver does not depend on this.

``xb_slot_skip`` is sampled in slot cycle 6 of slot m and decides what the
end of slot cycle 7 does with the matching of slot m. The two revisions
differ only in the configuration register and the pointers, as the
following table shows.

==========================  ==============================  ==============================
At the end of slot m        Base revision (A0)              ECO revision
==========================  ==============================  ==============================
Dequeue list                Cleared                         Cleared
Configuration register      Loaded with no connection       Holds its value
Grant and accept pointers   Move as in 7.3                  Hold their values
p of the snapshot (7.1)     No match of slot m counted      No match of slot m counted
SKIP_COUNT                  Adds one                        Adds one
==========================  ==============================  ==============================

In both revisions no VOQ is dequeued for the skipped matching, so no class
changes, no departure appears and no credit returns for it, and every VOQ
that it matched stays in the snapshot for slot m+1. ``xb_cfg_valid`` is high
in slot cycle 0 of slot m+1 as in any other slot.

In the ECO revision the configuration on the pins in slot m+1 is exactly
that of slot m. After several skips in a row it is the last configuration
loaded before them, and after a core reset it has no connection. It is
issued as it stands, so it can connect an output whose ``xb_egress_ready``
was low when the skipped matching started, or an input whose VOQ has since
been emptied. No cell departs over it. The matching of slot m+1 starts from
the pointers of slot m, so a skip no longer passes a VOQ's turn to another
input. Under a repeating skip pattern the base revision can pass the same
VOQ over for good (Arrowroot-SCH Queue Protocol Models, section 6.1, F1).

8. Credits
==========

Each input keeps an owed count of credits not yet returned. At the end of
every cycle out of reset the count adds the input's credit events of that
cycle, which are its departure and a credit-returning drop (both at the end
of cycle c+2 of their slots), and 16 (8 with 64-row link banks) at the edge
that sets the ready flag. If the sum is nonzero, ``cr_credit[i]`` is high in
the next cycle and the count becomes the sum less one. The initial credits
therefore appear in the 16 cycles from the first ready slot cycle 0.

``cr_slot_start`` is high in every slot cycle 0. ``cr_ready`` shows the ready
flag. Like every output register, both take their reset values at the end of
the first cycle in reset (3.1), so in that one cycle they still show their
previous values. ``xb_cfg_valid`` follows the same rule.

9. Pass-through bus
===================

The bus has two stages. ``bus_out_valid`` in cycle t is ``bus_in_valid`` of
cycle t - 2, unless the core was in reset in cycle t - 2 or t - 1. A stage
loads its data only when its incoming valid is high and the core is not in
reset, so ``bus_out_data`` holds the last beat that reached it and is
undefined until the first beat after power-up.

10. Control port
================

10.1 Handshake
--------------

The control port is a four-phase request and acknowledge on ``clk_ctl``. The
requester raises ``ctl_req`` with ``ctl_we``, ``ctl_addr`` and ``ctl_wdata``
and holds all four until ``ctl_ack`` rises. It then lowers ``ctl_req``, and
the block lowers ``ctl_ack`` at the second ``clk_ctl`` edge after ``ctl_req``
falls. Each request gets exactly one acknowledge. ``ctl_rdata`` holds the read
data from the rising edge of ``ctl_ack`` until the next acknowledge, and is 0
after a write. ``clk_ctl`` may stop while ``ctl_req`` and ``ctl_ack`` are low
and ``rst_ctl_n`` is high.

The control side registers ``ctl_req`` on every ``clk_ctl`` edge and runs the
machine of the table. It takes ``ctl_we``, ``ctl_addr`` and ``ctl_wdata`` only
at an edge out of reset at which ``ctl_req`` is high and after which the
machine is in IDLE, and holds them through BUSY, DONE and a control reset. The
operands of an access are therefore loaded at least a cycle before the
crossing request rises and stay unchanged until the machine is idle again. The
crossing request and acknowledge are levels, each through a two-stage
synchronizer of the receiving clock.

=======  ====================================  ============================================
State    Leaves when                           Action
=======  ====================================  ============================================
IDLE     registered request high and the       raise the crossing request
         synchronized acknowledge low
BUSY     synchronized acknowledge high         drop the crossing request, raise ``ctl_ack``,
                                               load ``ctl_rdata`` from the core
DONE     registered request low                lower ``ctl_ack``
=======  ====================================  ============================================

The core performs the access in the first cycle in which its synchronized
request is high and its acknowledge is low. A read takes the register's value
in that cycle, and a write takes effect at its end. The acknowledge rises at
the same edge and falls at the first edge at which the synchronized request
is low. Because the control side drops the crossing request as soon as the
acknowledge arrives and holds ``ctl_ack`` itself, a core reset after that
point cannot repeat the access.

10.2 Registers
--------------

``ctl_addr`` is a word address. The register map is given in the table.
Addresses not listed read as 0 and ignore writes, and are acknowledged.

===========  ================  ======  ===========  ============================================
Address      Name              Access  Reset        Contents
===========  ================  ======  ===========  ============================================
0x000        ID                RO      0x41525301   Block identification
0x001        STATUS            RO      --           [0] ready flag, [1] sweep in progress,
                                                    [12:8] cells per input (16, or 8 with
                                                    64-row link banks)
0x002        INPUT_ENABLE      RW      0xFFFFFFFF   Input i may be matched
0x003        OUTPUT_ENABLE     RW      0xFFFFFFFF   Output j may be matched
0x004        ERROR_STATUS      W1C     0            Sticky drop reasons: [0] NOTREADY,
                                                    [1] CREDIT, [2] LANE, [3] GROUP, [4] ROW
0x008        ARRIVAL_COUNT     RW      0            Accepted arrivals
0x009        DEPARTURE_COUNT   RW      0            Departures
0x00A        SKIP_COUNT        RW      0            Slots with ``xb_slot_skip`` sampled high
0x00B        DROP_NOTREADY     RW      0            Drops by reason, as in 5.1
0x00C        DROP_CREDIT       RW      0
0x00D        DROP_LANE         RW      0
0x00E        DROP_GROUP        RW      0
0x00F        DROP_ROW          RW      0
0x020-0x03F  OCCUPANCY         RO      0            [4:0] cells held for input (address - 0x20)
===========  ================  ======  ===========  ============================================

The counters are 32 bits and wrap. ARRIVAL_COUNT and the drop counters add
the arrivals decided in a cycle at the end of the next cycle (c+2), each
counting every lane. DEPARTURE_COUNT adds the number of ``dep_valid`` bits
high in a cycle at its end. SKIP_COUNT adds one at the end of slot cycle 7 of
a skipped slot. ERROR_STATUS bits are set with their drop counter. Enables
are read by the matcher at the end of slot cycle 7, so a write takes effect
from the next slot after it. A write performed in slot cycle 7 first steers
the matching of the slot after the next one.

11. Collisions and order
========================

The outcome wherever two requests meet on one address or resource is given
in the table.

==================================================  ============================================
Case                                                Outcome
==================================================  ============================================
Arrival and dequeue of one VOQ in one slot          Both take effect. The dequeue writes back
                                                    first, and the class reload counts the
                                                    arrival (6.1, 7.1)
Dequeue of a one-cell VOQ and its arrival           The arrival becomes head and tail of the
in one slot                                         emptied VOQ
Control write and counter update on one register    The write wins and the events of that
in one cycle                                        cycle are not counted
Write of 1 to an ERROR_STATUS bit and a drop of     The bit stays set
that reason in one cycle
Read of a counter in the cycle of an update         The value before the update
Two or more drops in one cycle                      Each is counted, on its own reason
Departure and credit-returning drop of one input    Both credits are owed and returned in
in one cycle                                        consecutive cycles
Skip in the slot in which a core reset begins       The reset wins
Skip and the slot after a core reset                A skip is sampled like any other
Control request during a core reset                 Waits, then is performed after the reset
Two inputs granted by one output                    Not possible: one grant per output
Several grants to one input                         One is accepted by its pointer order
==================================================  ============================================

12. Integration rules
=====================

* Line cards clear their credit counts while ``cr_ready`` is low, stop
  sending within 128 cycles of its fall, and start again from the initial
  credits.
* The crossbar applies ``xb_cfg_en`` and ``xb_cfg_sel`` for the eight cycles
  that start with ``xb_cfg_valid``.
* In the ECO revision the crossbar must accept the configuration that
  follows a skip as it is reissued, whatever its ``xb_egress_ready`` was.
  No cell is sent over it.
* ``scan_en`` is low in functional mode, and ``scan_out`` is not used there.
