.. ----------------------------------------------------------------------------
.. verification.rst
.. Testbench, reference model and test plan
.. ----------------------------------------------------------------------------

=================================
Arrowroot-SCH Verification
=================================

1. Testbench
============

The testbench ``arrowroot_sch_tb`` drives the block with line-card, crossbar,
bus and control-port models and compares every output port with the reference
model ``sch_ref_model`` in every cycle. The model is written from the
Arrowroot-SCH Interface Specification alone and runs on the same clocks and
inputs as the design. Only ``scan_out`` is never compared, because it is
defined only in shift mode.

``clk_core`` takes its period from ``+period_ns``. ``clk_ctl`` runs at eight
core periods, and its rising edges fall 0.4 core periods after a core edge, so
the two clocks never share an edge and every crossing resolves the same way in
every run. Within a core cycle the inputs change a quarter period after the
edge, the test sequence acts at half a period, and the outputs are compared at
three quarters. The control port is driven two core periods after its own edge
and compared six core periods after it.

At power-up both resets are held for 64 core cycles, which covers the minimum
lengths of 48 core and 4 control cycles. The model marks its core outputs
defined after the first cycle in reset has ended, and its control outputs
likewise, so nothing is judged before reset has acted. ``bus_out_data`` and
each lane of ``dep_desc`` are compared only once the model has loaded them,
since these registers have no reset. Every variable of the bench is given its
start value explicitly, so the runs also hold from a random start of the
netlist.

2. Stimulus models
==================

Each input has a line card that keeps its own credit count and sends only
while it holds a credit and ``cr_ready`` is high. It clears its count while
``cr_ready`` is low and then starts again from the initial credits. A line card
allocates the cell-buffer index from the 16 rows of its own position and frees
the row when the cell departs or is dropped. A test can queue cells for one
input with a chosen output, a wrong input field (LANE), a wrong index group
(GROUP) or no regard for credits. It can also let all inputs send toward a
permutation or toward uniformly random outputs. The slot position is taken
from ``cr_slot_start``, as a line card would. A test can delay the line cards'
reaction to ``cr_ready`` falling by up to 128 cycles, during which they go on
sending with the credits they hold.

The crossbar model drives ``xb_egress_ready`` and ``xb_slot_skip``. Both change
in every cycle, so that only the sampled cycles (7 and 6) decide. A test can
also give both a value for each coming slot. The bus
model sends beats at a chosen rate or from a fixed pattern, with new random
data in every cycle whether or not the beat is valid.

The control requester follows the four-phase protocol. While no request is up
it changes ``ctl_we``, ``ctl_addr`` and ``ctl_wdata`` in every control cycle,
so every request also changes its address in the cycle in which it rises.
Because the control clock is exactly eight core periods, an access always
reaches the core the same number of core cycles after its request rises. The
bench measures that delay once per run and uses it to place an access in a
chosen core cycle. It chooses the slot position of those cycles by the cycle
in which it releases a core reset.

3. Bench assertions
===================

Besides the comparison with the model, the bench checks the rules in the
table below. Each one holds whatever the model says.

==========================================  ==================================================
Assertion                                   How it is checked
==========================================  ==================================================
No connection for an empty VOQ              Every connection in slot cycle 0 is for a VOQ that
                                            held a cell not taken by an earlier match when the
                                            matching ended
No departure without an accepted arrival    Accepted arrivals enter a queue per VOQ, and every
                                            departure must find its descriptor there
Departures in FIFO order per VOQ            The departing descriptor equals the head of that
                                            queue, bit for bit
Departure on its lane and connection        Input 8g + c departs on lane g in slot cycle
                                            (c + 3) mod 8, while its output is connected to it
Connections only to ready outputs           A connected output had ``xb_egress_ready`` high in
                                            cycle 7 before its matching slot
One acknowledge per request                 ``ctl_ack`` rises once per request, and stays low
                                            once the request has fallen
Read data after a write                     ``ctl_rdata`` is 0 while a write is acknowledged
Targeted cases reached                      Each run counts the cases it was written for, from
                                            the model, and fails if one was never reached
==========================================  ==================================================

A watchdog ends any run after 400,000 core periods with ``BENCH FAIL``.

4. Reference model
==================

The model keeps each VOQ as a queue of descriptors rather than as memory rows.
A cell joins its queue when its arrival is accepted and leaves it at the
dequeue read. The queue length stands in for E - D when the class is
reloaded. The model's parts and the sections of the specification that they
follow are listed in the table.

=========================  ===============================================  =========
Part                       State                                            Section
=========================  ===============================================  =========
Reset synchronizers        Two flip-flops per clock                         3.1, 3.2
Slot and sweep             Slot counter, cycles out of reset, ready flag    3.1, 4
Lane registers             Arrival stage, decision stage                    5.1
Queues                     Queue of descriptors per VOQ, occupancy          5.2, 6.1
Dequeue pipeline           Read stage (cycle c), reload stage (c+1)         6.1, 6.2
Departure registers        Valid and descriptor per lane                    6.2
Classes and snapshot       Two-bit class per VOQ, request snapshot          7.1
Matcher                    Free flags, registered grants, matches,          7.2, 7.3
                           first-iteration results, pointers
Results                    Configuration register, dequeue list, skip       7.4
Credits                    Owed count and credit pulse per input            8
Pass-through bus           Two valid and data stages                        9
Control port               Control-side machine and registers, both         10.1
                           synchronizers, core acknowledge and read data
Registers                  Enables, error status, counters                  10.2
=========================  ===============================================  =========

All state is updated at the clock edge from the values of the ending cycle. In
a core reset cycle every register with a reset takes its reset value and
nothing else happens. The model also flags its own faults, a dequeue or a
match of an empty VOQ, and the bench fails on any of them.

5. Readings of the specification
================================

Where the specification leaves a choice, the model takes the reading in the
table. Each is tested and is open to change in the specification.

=====================================  ==============================================================
Point                                  Reading in the model
=====================================  ==============================================================
Outputs in the first cycle of a        ``cr_ready``, ``cr_slot_start`` and ``xb_cfg_valid`` follow
core reset                             their registers, so they can still be high in the first
                                       cycle in which the core is in reset. They are low from the
                                       next cycle on. This follows 3.1 (registers take their reset
                                       value at the end of each reset cycle, ``cr_ready`` shows the
                                       flag and falls within three cycles) rather than the phrase
                                       "low in reset" in section 8
Core side of the control port in a     The request synchronizer and the acknowledge are reset like
core reset                             every register that 3.4 does not name. An access performed
                                       just before a core reset, whose acknowledge the control side
                                       has not yet sampled, is therefore performed again once the
                                       core leaves reset. A waiting access is performed in the third
                                       cycle out of reset, after the synchronizer has refilled
Control side in a control reset        The registered request, machine, crossing request,
                                       ``ctl_ack``, ``ctl_rdata`` and the acknowledge synchronizer
                                       are reset. The operands are loaded only out of reset, at an
                                       edge that samples ``ctl_req`` high and leaves the machine in
                                       IDLE, and are held through BUSY, DONE and a control reset. An
                                       access abandoned by a control reset is therefore performed
                                       with its own operands or not at all (3.2 and 10.1)
Departure descriptor in a reset        ``dep_desc`` is not loaded in a core reset cycle, since a
cycle                                  departure still in flight is lost (3.1)
STATUS sweep bit                       Set in the 128 cycles that follow the core reset, and clear
                                       in the cycle at whose end the ready flag is set
=====================================  ==============================================================

6. Test plan
============

The bench has twelve runs, each selected by ``+test=``. The table lists what
each run covers and what it checks beyond the comparison with the model.

===========  ======================================================  ===============================================
Run          Covers                                                  Checks
===========  ======================================================  ===============================================
workload     Every input at line rate toward a fixed permutation,    Prints ``throughput_gbps`` over a window of
             bus valid in every cycle, for 200 slots                 200 slots and the window's start and end
sweep        Three passes through the 32 shifts of a permutation:    Every VOQ reaches class 3 under load, and every
             one cell per input and three idle slots; line rate      VOQ is raised to class 3 by an arrival
             for 8 slots; three cells per input while no output is
             ready, then drained
uniform      Random outputs at 85% load, egress-ready at 90%,        Prints ``uniform_throughput_gbps``
             4% skips, enable writes while traffic flows
latency      One cell at a time from each of the 32 inputs, then     At most 19 cycles from arrival to connection;
             all inputs at once toward three permutations            the longest must be 18
resets       Core and control resets alone in mid-traffic, a core    Each line card holds exactly 16 credits after
             reset while every line card holds unused credits, a     the reset and after traffic; no drop counted;
             control reset in each control cycle of a write with an  acknowledges per request; both enables read
             access in the first three cycles after it, a read of    0xFFFFFFFF after every abandoned request
             ARRIVAL_COUNT and a write of DROP_ROW abandoned by a
             control reset that falls 1 to 24 core periods after
             the request rises (three points in its own control
             cycle, nine in the next and one in each of the two
             after it), while the requester in reset drops the
             request and drives a write of 0 to either enable, a
             core reset in each of 60 core cycles of a write, both
             resets together in six orders, all at minimum length
control      Every address written and read back, each RW register   ID and STATUS values, RW registers read back,
             also with the complement of its value, counters         ERROR_STATUS after each clear, INPUT_ENABLE
             written during their own events, a W1C clear during     after a reset that followed its acknowledged
             drops and next to a single drop (one cycle before, in,  write, one acknowledge
             after), STATUS read in the last sweep cycle, the cycle
             before ready and the first ready cycle, SKIP_COUNT
             read in slot cycles 6, 7 and 0 of skipped slots, a
             core reset after an acknowledged write with the
             request up
drops        NOTREADY in every cycle from reset release to the       Counts, ERROR_STATUS after every reason and
             first ready slot cycle 0, CREDIT on all 32 inputs with  after a partial clear, a cycle with two or more
             outputs disabled, LANE and GROUP on every lane, four    drops, an input owed two credits in one cycle
             drops in one cycle, a drop and a departure of one
             input in one cycle
skip         One and two skips in a row on one-cell and two-cell     Every planned skip discards the match of every
             VOQs of all 32 inputs, one skip of a one-cell match on  input; every VOQ of a case is connected once per
             every VOQ (the 32 shifts of a permutation, inputs with  cell, and all of them in the same slot, so a
             c <= 5 and c >= 6 apart), random skips under load,      skipped match is requested again in the next
             skips across a core reset                               slot; SKIP_COUNT read
r1           Inputs 0 to 3 with one cell for each of outputs 0 to    A pair accepted in the fourth iteration, and
             3, four rounds                                          no phantom match after it
same_slot    Dequeue of a one-cell VOQ and an arrival of that VOQ    At least 128 such cases
             in the same slot, on all 32 inputs, four rounds
bus          Isolated beats with gaps, back-to-back beats, beats     Compared in every cycle
             across two core resets and in the first cycles after
models       The cases of the Arrowroot-SCH Queue Protocol Models,   The expected outcome of each case, read from
             section 6, each in its stated pattern: F1 and F2 from   the configurations of the following slots:
             a core reset; Q1 at inputs 0 and 5; Q2 at inputs 5, 6   F1 VOQ(0,0) never departs under the pattern;
             and 7; Q3 at input 4; Q4 (and M3), Q5 and Q6 at         F2 matches in slots n+1, n+2 and n+3; Q1 and
             inputs 0 and 4; Q8; M1 on every lane; M2 with line      Q3 matched in n+1 and n+3 alone; Q2 and Q4
             cards that react 100 cycles late; Q7 with 32,800 cells  matched once; Q5 and Q6 in n+1 and n+2; Q8
             through VOQ(0,17), the outputs blocked and opened       and M1 counts; M2 credits back at exactly 16
             around the wrap of E and D
===========  ======================================================  ===============================================

6.1 ECO revision
----------------

The ECO revision is tested by the same twelve runs on the patched RTL,
reference model and testbench, which ``make eco-rtl`` writes to a copy of
the sources. The patched model holds the pointers and the configuration
register on a skip, as section 7.4 of the Arrowroot-SCH Interface
Specification states for that revision. A configuration that follows a skip repeats an older matching, so
the assertions on empty VOQs and on ready outputs skip it, and the checks in
the table below are added to every run.

=============================  ==================================================
Check                          How it is checked
=============================  ==================================================
Held configuration             In slot cycle 0 after a slot whose
                               ``xb_slot_skip`` was high in cycle 6,
                               ``xb_cfg_en`` and ``xb_cfg_sel`` equal those of
                               the slot before, and ``xb_cfg_valid`` is high
                               while ``cr_ready`` is
No departure of a skipped      No ``dep_valid`` in slot cycles 3 to 7 of the
matching                       slot after the skipped one, or in cycles 0 to 2
                               of the slot after that
Service (F1 only)              A VOQ in the snapshot whose input and output are
                               free at slot start is matched within two such
                               slots. Skipped slots neither count nor restart
                               the count
=============================  ==================================================

Two runs gain cases of their own in the patched testbench, as listed in the
next table. Both still compare every port with the model in every cycle.

===========  ======================================================  ===============================================
Run          ECO cases                                               Checks
===========  ======================================================  ===============================================
skip         After the base cases, one, two and three skips in a     Each VOQ is connected once per cell and once
             row from the first, second or third match of one-,      more per reissue, and departs once per cell.
             two- and three-cell VOQs, inputs with c <= 5 and        The VOQs of a case are first connected in the
             c >= 6 apart (36 cases). Skips in every slot from a     same slot, and the reissued configurations
             core reset through the second ready slot, with a cell   with a connection are counted. After the ready
             from every input in the first (two cases). A skip of    skips every VOQ is connected once, in ready
             a full configuration with a core reset whose first      slot 4. The configuration is empty once the
             cycle lies from 1 cycle before to 9 cycles after the    reset ends
             skip sample (11 cases)
models       F1 with input 0 keeping VOQ(0,0) filled, so that the    VOQ(0,0) departs at least five times in the
             pattern runs with all three VOQs backlogged             five patterns, and the service check holds
===========  ======================================================  ===============================================

7. Results
==========

7.1 Runs and coverage
---------------------

The figures below are from
``signoff run signoff/arrowroot_sch.toml --only lock,design,bench,coverage,mutants``
on the RTL last changed in commit 62d20c3. All twelve runs passed with no
mismatch. The figures of each run are given in the table.

===========  ===========  ==========  =================================
Run          Core cycles  Departures  Figures
===========  ===========  ==========  =================================
workload     2,853        7,044       throughput_gbps 3276.8,
                                      window 546.875 to 2546.875 ns
sweep        7,117        12,072
uniform      4,333        9,607       uniform_throughput_gbps 2508.8
latency      2,392        160         latency_max_cycles 18
resets       27,789       31,438
control      16,469       8,866
drops        4,381        1,328
skip         8,237        2,992
r1           1,453        64
same_slot    1,317        256
bus          869          213
models       269,597      1,049,978
===========  ===========  ==========  =================================

The twelve runs took 13.2 s of processor time together, 10.5 s of it in the
models run, whose case Q7 needs 2^15 + 32 cells through one VOQ. Coverage is
given in the next table.

==========  ============================
Check       Result
==========  ============================
Lines       99.5% (409 of 411 reached)
Branches    98.7% (157 of 159 reached)
==========  ============================

The two lines not reached form the default item of the control-port state
case. The two branches not reached are that item and one else branch of the
slot controller.

The twelve runs were also repeated outside sign-off on the RTL from three
random register starts and from all ones, with the RTL's own assertions on.
The bench was built by Verilator with ``--x-initial unique`` and run with
``+verilator+rand+reset+2 +verilator+seed+N`` for N from 1 to 3, and with
``+verilator+rand+reset+1``. All 48 runs passed. The RTL assertions wait
until a core reset cycle has ended, because until then the valid bits of the
queue-table stages hold whatever the start gave them. Before that change,
seed 3 and the all-ones start stopped at the first clock edge on the
departure lane and link bank assertions.

7.2 Mutants
-----------

The draws were run with the commands below, the default draw without a
seed. The bars are 26 of 30 for all modules and 14 of 20 for control logic.

::

   signoff run signoff/arrowroot_sch.toml --only mutants -j 6
   signoff run signoff/arrowroot_sch.toml --only mutants -j 6 --seed 2
   signoff run signoff/arrowroot_sch.toml --only mutants -j 6 --seed 3

The table gives the figures on the RTL of commit 62d20c3.

=========  ===========================  ==========  ==================
Draw       All modules                  Control     Survivors
=========  ===========================  ==========  ==================
default    30 of 30 (1 proved           19 of 20    109
           equivalent)
seed 2     29 of 30 (2 set aside)       19 of 20    0, 102
seed 3     28 of 30 (1 proved           19 of 20    7, 9, 109
           equivalent)
=========  ===========================  ==========  ==================

Before the per-VOQ case of the skip run was added, draw 3 caught 26 of 30
over all modules. The mutant that the case catches (seed 3, number 2) holds
the term ``final_valid[row] && !skip`` of row 2 at 1 for column 14. A skipped
match of a one-cell VOQ(2,14) then still counts in p, so the VOQ is not
requested in the next slot and is connected one slot late. The earlier skip
cases used other outputs for input 2. The new case skips a one-cell match on
every VOQ, so it covers the same term of all 1024 cells.

Before the RTL existed, the bench was run against a copy of the model in the
design's place. Altered copies of that stand-in were used to confirm that the
runs catch faults in pointer moves, the snapshot terms, initial credits, the
CREDIT and GROUP checks, counter and W1C priority, the same-slot class reload,
fourth-iteration accepts, the STATUS sweep bit, the SKIP_COUNT cycle, the
control reset of the request register, the core reset of the acknowledge,
skip handling of the configuration, egress and enable sampling, stage 2 of the
bus, ``dep_desc`` in reset, and the class increment of a single VOQ.

7.3 Survivors
-------------

The tool's own proof left each survivor undecided after about a minute on a
design of this size. Each is equivalent to the design under the condition
given in the table, so no port can differ under the specification and no
test of it can catch them. The reasoning for each follows the table.
Sections named there are those of the Arrowroot-SCH Interface Specification.

=======  ======  ===========================================  =============================
Draw     Number  Mutant                                       Equivalent
=======  ======  ===========================================  =============================
default  109     ``sch_ctl_port.sv`` line 58: the term        With the stated clocks
                 ``!reset && ctl_req`` of the operand load
                 held at 1
seed 3   7       ``sch_ctl_port.sv`` line 120: ``state[0]``   With the handshake of 10.1
                 held at 1 in ``state == BUSY`` of the        and the stated clocks
                 read-data load
seed 3   9       ``sch_arrival.sv`` line 116: reset of lane   With core resets of two
                 0 ``decided_valid`` lost                     cycles or more (3.3)
seed 3   109     ``sch_qtable.sv`` line 85: read enable of    For any inputs
                 table bank 4 held at 1
seed 2   0       ``sch_qtable.sv`` line 85: read enable of    For any inputs
                 table bank 1 held at 1
seed 2   102     ``sch_match.sv`` line 130: grant-register    For any inputs
                 clock gate of output 18 held open
=======  ======  ===========================================  =============================

**Operand load (default, number 109).** The mutant loads the operands at
every edge after which the machine is in IDLE, also in reset and with
``ctl_req`` low. The core takes the operands only in an access, which needs
its synchronized request high. That request is the crossing request
(``state[0]``, high only in BUSY) delayed by two to three core cycles. The
machine enters BUSY at edge E(k+1) only if the registered request is high,
so the edge E(k) before it was out of reset, sampled ``ctl_req`` high and
left the machine in IDLE, and the design loads there as well. At every edge
in BUSY, including the one that ends it, the next state of the machine is
BUSY or DONE, so neither loads. The synchronized request falls within three
core cycles (3.75 ns) of that last edge, before the next ``clk_ctl`` edge
10 ns later. In every cycle in which the core can perform an access the
two therefore hold the same operands.

**Read-data load (seed 3, number 7).** The mutant loads ``ctl_rdata`` when
``state[1]`` is 0 and the synchronized acknowledge is high, which adds IDLE
to BUSY. Let control cycle k begin at edge E(k). If cycle k-2 or k-1 is a
control reset cycle, both synchronizer stages are cleared and the
synchronized acknowledge is low in cycle k. Otherwise it is the core
acknowledge as sampled at E(k-1). The core acknowledge is a register of the
core's two-stage synchronized request, so it is high at E(k-1) only if the
crossing request was high two to three core cycles (2.5 ns to 3.75 ns)
before E(k-1), which lies in cycle k-2. The crossing request is ``state[0]``,
high only in BUSY, so the machine was in BUSY in cycle k-2. BUSY is left
only for DONE, and DONE for IDLE only when the registered request is low.
The machine can therefore be in IDLE in cycle k only if it went from BUSY to
DONE at E(k-1) and ``ctl_req`` was sampled low at E(k-1). ``ctl_ack`` rises
at that same edge, and the requester holds ``ctl_req`` until it has seen
``ctl_ack`` high, so the machine is in DONE in cycle k. A core reset can
only lower the core acknowledge. The extra load never occurs.

**Lost reset (seed 3, number 9).** Let R1 to Rn be the cycles of a core
reset. ``lane_valid`` is cleared at the end of R1, so ``accept`` is 0 from R2
on. Without its reset, lane 0's ``decided_valid`` loads ``accept`` at every
edge, so it can differ from the design only in R2, where it holds the accept
of an arrival in the cycle before R1. In R2 it is read by the ARRIVAL_COUNT
counter, by ``delay_valid`` and, through the same-slot select of the reload
class, by the class registers. All of these take their reset values at the
end of R2, so from R3 on the mutant holds the same state as the design. The
difference could reach a port only after a reset of one cycle, and 3.3 sets
the minimum at 48.

**Table read enable (seed 3, number 109, and seed 2, number 0).** The bank's
table memory then reads at every edge instead of only for a dequeue or an
enqueue. Its read data is registered and held while the read enable is low,
so the two differ only in a cycle that follows a cycle without a real read.
In the cycle after a real read (stage-1 valid high) both hold the row just
read, and the memory contents stay equal because every write-back is built
from such data. The read data goes only to the stage-2 registers, and their
data acts only with the stage-2 valids: the link read and write enables, the
reload and departure valid, and the write-back valid. With both valids low
the differing data still reaches the link bank's address and data selects,
the reload class, the departure descriptor and the stage-3 row. The link
bank reads and writes only on an enable, however, and the class registers,
``dep_desc``, the credits and the table write port each take data only with
their valid. No other register differs, and no port does.

**Grant-register gate (seed 2, number 102).** The grant register of output
18 then also loads at the end of the accept cycles (slot cycles 1, 3, 5 and
7). A column's grant depends on the snapshot and the grant pointer, which
change only at the end of slot cycle 7, and on the free flags, which change
only at the end of accept cycles and in reset. None of these changes at the
end of a grant cycle, so in each accept cycle the column computes the grant
of the grant cycle before it, and the extra load writes the value that the
register already holds. In a reset cycle both load 0. In the first cycle out
of reset (slot cycle 7) the free flags are still 0, so the extra load writes
0 again. The register holds the same value as in the design in every cycle.

7.4 ECO revision
----------------

The figures below are from ``make eco-rtl`` and then
``signoff run signoff/arrowroot_sch_eco.toml --only lock,design,bench,coverage,mutants``.
All twelve runs passed on the patched sources with no mismatch, in 15.1 s
together. The other runs without ECO cases gave the figures of the base
revision (7.1). The table gives the two runs with ECO cases and the uniform
run, whose random skips now hold the configuration.

===========  ===========  ==========  ==================================================
Run          Core cycles  Departures  Figures
===========  ===========  ==========  ==================================================
uniform      4,405        9,614       uniform_throughput_gbps 2508.8
skip         15,150       7,801       36 held configurations with a connection reissued
models       269,749      1,049,998   Longest wait of a VOQ in F1 one slot
===========  ===========  ==========  ==================================================

Lines reached 99.5% (409 of 411) and branches 98.7% (157 of 159). The lines
and branches not reached are those of the base revision. The mutant draws are
given in the next table. The default draw is from the RTL of commit 62d20c3
with the patch. Seeds 3 and 2 were drawn with the same patch over an earlier
state of the base RTL and were not repeated.

=========  ==========================  =============
Draw       All                         Control
=========  ==========================  =============
default    30 of 30 (1 proved          19 of 20
           equivalent)
seed 3     27 of 30                    19 of 20
seed 2     29 of 30 (2 set aside)      19 of 20
=========  ==========================  =============

The survivor of the default draw is the operand load of the control port
(number 109). Those of seeds 3 and 2 are the grant-pointer compare at
position 11, the read-data load of the control port, the reset of lane 0
``decided_valid``, extra queue-table reads (banks 1 and 4), and the grant
register gate of output 18 held open. All are of the kinds in 7.2 and 7.3,
where seed 3 of the base revision proves the compare at position 11
equivalent. Mutants of the new enable term
(``skip`` inverted in the pointer load, ``skip`` stuck at 0) were drawn and
caught.

The patched testbench was also run on Verilator outside sign-off against
the base RTL. With the patched model the skip and models runs failed on port
mismatches. With the base model as well, they failed on the held
configuration check, on the service check (VOQ(0,0) not served in up to
nine slots) and on the F1 departure count. A copy of the ECO sources whose
dequeue list is not cleared by a skip failed the departure check.

8. Not covered
==============

The following is not checked by this bench:

* ``scan_out`` and shift mode.
* The 64-row link banks (ROW drops and 8 credits), because the bench does not
  override the design's parameters.
* The ECO revision on a netlist, which waits for the physical ECO.
* Runs on the synthesized and routed netlists, which wait for the flow.
