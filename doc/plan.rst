.. ----------------------------------------------------------------------------
.. plan.rst
.. Design plan: units, memories, clocking and floorplan
.. ----------------------------------------------------------------------------

==========================
Arrowroot-SCH Design Plan
==========================

1. Design
=========

Arrowroot-SCH is one flat block, ``arrowroot_sch``, in the ASAP7 PDK at
800 MHz. It holds the virtual output queues of a 32-port cell switch in twelve
128 x 64 one-read one-write register files and computes one crossbar matching
per eight-cycle slot. The behaviour at the ports is specified in the interface
specification. This plan gives the structure behind it, the budgets from which
the structure follows, and the floorplan.

Cells arrive on four lanes, one per group of eight inputs, and are checked and
counted in ``sch_arrival``. Each arrival raises the two-bit occupancy class of
its VOQ in ``sch_request`` and, four cycles later, is appended to its VOQ by
the queue-table bank of its input (``sch_qtable``) and the link bank of its
lane group (``sch_link``). At every slot boundary ``sch_request`` loads a
1024-bit request snapshot, and ``sch_match`` runs four request-grant-accept
iterations over it. The matching drives the crossbar configuration for the
next slot and the dequeue list, from which the queue tables dequeue one cell
per matched input and ``sch_depart`` sends the departure descriptors.
``sch_credit`` keeps per-input occupancy and returns credits. The 513-bit
cell-buffer bus crosses the block in two ``sch_bus_stage`` registers, and a
register file behind a four-phase control port on ``clk_ctl`` holds the
enables, status and counters.

2. Units
========

The units and their planned sizes, in synthesized instances before scan, the
clock tree and repair, are listed below. Measured counts are in the run
records.

=====================  ====  ====================================================  ========
Module                 Qty   Function                                              Estimate
=====================  ====  ====================================================  ========
``sch_arrival``        4     Lane register, checks, delay to the enqueue read      1,600
``sch_qtable``         8     Queue-table bank, enqueue and dequeue RMW             5,600
``sch_link``           4     Link bank                                             1,200
``sch_depart``         4     Departure lane register, bank pair select             500
``sch_credit``         1     Occupancy, owed credits, credit pulses                800
``sch_request``        1     1024 occupancy classes and the request snapshot       12,700
``sch_match``          1     64 arbiters, free flags, pointers, results            21,000
``sch_rr_arbiter``     64    32-way round-robin arbiter                            in match
``sch_slot``           1     Slot and phase control, sweep, ready flag             200
``sch_bus_stage``      2     One 513-bit stage of the pass-through bus             1,030
``sch_ctl_port``       1     Control-side handshake                                1,500
``sch_regs``           1     Core-side registers and counters                      (above)
=====================  ====  ====================================================  ========

The estimates add up to about 46,000 instances. The first full-size
synthesis counted 63,944, with ``sch_match`` and ``sch_request`` 61% and 43%
above their estimates, so the planned size is about 64,000 synthesized
instances (design review C3). Taps and end caps, about 1,700 port buffers,
the clock tree, repair and a few thousand hold cells bring the routed block
to about 72,000 instances.

Wrappers keep the kit's cells out of the functional RTL: ``sch_ram`` for the
register files, ``sch_clock_gate`` for ``ICGx1``, ``sch_sync`` and
``sch_reset_sync`` for the synchronizers.

3. Clocking and resets
======================

``clk_core`` (1.25 ns, or 1.176 ns in the 850 MHz grade of section 12)
clocks the whole block except the control side of the
control port, which runs on ``clk_ctl`` (10 ns). The clocks are asynchronous.
Only two levels cross between them, the request and the acknowledge, each
through a two-stage synchronizer. The address, write data and read data are
held stable by the handshake and are timed as qualified paths with a maximum
delay of one ``clk_core`` period.

Clock gates sit in front of the request snapshot, the grant matrix, the
pointers, the configuration register, the bus data and the counters. Each
gate is an ``ICGx1`` with its test enable on ``scan_en``. Every gate enable of
a register with a reset contains the synchronous reset as an OR term, so gated
registers reset like the others.

Each reset passes a two-stage synchronizer of its own clock, and every
flip-flop has a synchronous reset or none. The minimum reset lengths and the
effect of each reset alone are given in the interface specification, section 3.

3.1 Clock tree
--------------

The register clock pins must see at most 60 ps of slew at TT. The leaf
clusters and buffers are sized from that limit and the sink load, using the
TT Liberty figures in the following table.

==========================  ==================================================
Item                        Value
==========================  ==================================================
Clock pin of ``SDFHx1``     0.49 fF
Clock wire                  0.15 to 0.18 fF/um, 46 ohm/um on M2 and M3
``BUFx12`` output slew      about 7 ps + 0.70 ps/fF (rise, 40 ps input)
``BUFx8`` output slew       about 8 ps + 1.0 ps/fF
``BUFx4`` output slew       about 8 ps + 1.9 ps/fF
==========================  ==================================================

A cluster of 20 sinks within 20 um needs about 65 um of wire, so a leaf
drives about 10 fF of pins and 11 fF of wire. ``BUFx12`` gives 21 ps at that
load and ``BUFx4`` 45 ps, and the 10 um branch to the farthest pin adds
under 5 ps. The tree therefore uses clusters of at most 20 sinks and 20 um
(``CTS_CLUSTER_SIZE``, ``CTS_CLUSTER_DIAMETER``) and the buffers ``BUFx4``,
``BUFx8`` and ``BUFx12``. The tree builder's own choice, 20 sinks within
50 um, allows about 160 um of leaf wire (37 fF, 33 ps from ``BUFx12``) and
50 um branches, which add about 20 ps at the far pin, so a leaf placed off
its cluster's centre passes the limit. The first routed pass read 88 ps on a
leaf 40 um from its registers.

The ``clk_core`` pin is on the south edge, about 110 um from the tree's
root, and that wire gave the root buffer 88 ps of input slew at TT. The
tree stage puts a ``BUFx12`` at the pin and another every 50 um along the
way, so that no segment carries more than about 20 ps of slew.

The register-file clock pins are taken off the tree before it is built and
each gets its own ``BUFx12`` fed from the nearest register leaf's input, so
that the memories are clocked at the registers' depth.

In run F11 the tree builder left two faults that sign-off passed but that
sat close to a limit or far above the other tree pins:

* The worst register clock pin at TT, 58.0 ps against 60, was
  ``g_lane[1].u_depart.dep_desc[35]`` on the leaf
  ``clknet_2_1__leaf_g_lane[1].u_depart.desc_clk``: one ``BUFx8`` at
  x = 69 um fed eight registers from x = 42 to 124 um, with 20 fF of wire
  and the far pin 55 um away. For a gated subtree with a few registers the
  tree builder keeps one cluster however far apart they are. The tree stage
  therefore splits such a leaf: its registers are halved along the longer
  side of their box until each part lies within 20 um (Manhattan) of its
  centre (``CTS_LEAF_REACH``), and each further part gets a buffer of the
  leaf's master at its centre, fed from the leaf's input. The balance of
  section 3.1.1 runs after it.
* The bus-stage data gates' ``CLK`` pins saw 139 and 136 ps at TT (158 ps
  at SS). One ``BUFx12`` (``clkbuf_1_0_0_clk_core``) drove the south half of
  the gate tree's first level, 13 leaf buffers and four clock gates over
  59 fF of wire; its far pins, the two bus-stage gates and five leaf buffers
  near the south edge, saw 124 to 139 ps. The tree builder now puts a
  buffer every 40 um along its level wires (``CTS_BUF_DISTANCE``).

3.1.1 Gated subtrees
^^^^^^^^^^^^^^^^^^^^

The tree builder builds the free registers' tree and the tree of the 82
clock gates apart and balances them with chains of its own delay buffers,
from its own delay model. In run F9 that left the gated registers' mean
arrivals at SS between 364 and 480 ps around a free-register mean of 425 ps,
140.7 ps of skew at sign-off, and the latest grant and snapshot gates sat
behind up to five of its delay buffers.

The tree stage therefore balances the groups itself, with the flow's own
parasitics (``flow/cts_balance.tcl``):

#. The tree builder's delay buffers are taken out. The free registers then
   arrive at a mean of about 334 ps, the 32-register gates within -26 to
   +38 ps of it, and the gates of the matcher's pointers and stages and of
   the bus stages 52 to 114 ps later, because their own subtrees hold 192 to
   1,312 registers.
#. The target is the free registers' mean, or later where a late gate cannot
   reach it from any point of the gate tree within 40 um. Those gates move
   to the latest such point that lets them meet the target.
#. Every group, the free registers included, gets a chain of ``BUFx4``
   (about 29 ps each at SS) in front of its start pin so that its mean lies
   within 15 ps of the target, half a chain buffer. The rounds repeat until
   no group is further off.

On F9's placement, with placement parasitics, this took the skew from 158 to
79 ps at SS and from 88 to 46 ps at FF, with a mean insertion delay of
387 ps at SS. What remains is the spread inside the free registers' tree.

3.2 Hold margin
---------------

Setup uncertainty is 40 ps and hold uncertainty 8 ps in both modes. Repair
after the tree works to a hold margin on top of the uncertainty. On the
first routed pass the worst hold slack was +13.4 ps after the tree stage
and +6.3 ps at sign-off, a drift of 7.1 ps. The hold margin is 10 ps, that
drift and 2.9 ps more. It was 15 ps before.

3.2.1 Hold delay cells off the long path
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Hold repair puts its delay cell where the short and the long path to an
endpoint have merged, often on the register's D input, so the long path
carries the delay too. F11's worst setup path, ``u_match.g_grant[2].grant_q[0]``
to ``u_request.g_row[0].snapshot_row[2]`` (+7.0 ps at SS), ended in a
107 ps ``HB4xp67`` on the snapshot register's D input. The short path that
needed it starts at the row's own ``voq_class[4]`` register, a free-tree
register clocked at 211.6 ps at FF, and reaches the snapshot register,
whose gated subtree is clocked at 254.6 ps at FF, through two gates
(``AO21``, ``AOI21``); with the cell's 46.8 ps at FF its hold slack is 49.2 ps, so
without it about 2 ps against the 10 ps margin. 112 of F11's 200 worst setup endpoints carried a
hold delay cell.

After hold repair, the tree stage therefore takes the delay cell off D for
each of the 200 worst setup endpoints at SS (``flow/hold_relocate.tcl``),
reads the endpoint's worst hold path at FF again and, if it still misses,
puts the same cell on the short branch only: in front of the first gate
input after the path's startpoint, provided that input has the cell's delay
and the setup margin to spare. This repeats for the next short path up to
three times; otherwise the cell goes back on D. Hold repair runs again
afterwards.

4. Memories
===========

All twelve memories are ``fakeregfile_128x64`` (8.36 x 33.6 um, pins on M4
along one long edge). Only a typical Liberty view exists, so every timing and
power figure that rests on them is an estimate and their instances carry a 10%
derate.

============  =====  ==========================================================  =====
Memory        Count  Row contents                                                Bits
============  =====  ==========================================================  =====
Queue table   8      head 7, tail 7, head length and flags 19, E 15, D 15        63
Link bank     4      next row 7, next length and flags 19                        26
============  =====  ==========================================================  =====

Bank b holds VOQ(4b + k, j) at row 32k + j, so its four inputs fill its 128
rows exactly. A link bank holds one entry per cell-buffer row of its lane
group. Unused data and mask columns are tied inside ``sch_ram``.

Each memory is read once and written once in every cycle. Bank 2g reads for
dequeues in slot cycles 0 to 3 and for enqueues in 4 to 7, and bank 2g+1 the
other way round. Both read-modify-writes write back three cycles after their
read, so the writes take the same rotation shifted by three cycles. Link bank g
reads one head per cycle for the dequeues of its eight inputs and writes one
entry per cycle for their enqueues.

The link depth is the sizing parameter ``LINK_DEPTH``. It is 128 (16 cells
per input). The 64-row fallback does not shorten the west column, because the
33.6 um queue-table banks share each row, so it is kept only as an option for
the trial placement. The trial placement (run P4) fitted the four rows with
53 um of core height to spare below them, so ``LINK_DEPTH`` stays 128.

5. Timing budgets
=================

5.1 Ports
---------

The port budgets of the requirements count from the mean clock arrival at the
registers. Every input goes to a register (or, for ``bus_in_valid``, also to
the first bus stage's clock-gate enable) and every output but one is driven
directly by a register, so each path between a pin and its register has the
period less its budget and the uncertainty. ``xb_cfg_valid`` is the AND of
the slot-start register and the ready register, both of ``clk_core``, which
costs one gate of its 530 ps.

==================================  =========  ===========  ==============
Interface                           Direction  Budget (ps)  Left (ps)
==================================  =========  ===========  ==============
Arrival lanes                       in         560          650
Crossbar status                     in         440          770
Bus in                              in         625          585
Bus out                             out        625          585
Crossbar configuration              out        680          530
Departures                          out        560          650
Credits                             out        500          710
Control port (``clk_ctl``)          both       5,000        4,960
==================================  =========  ===========  ==============

5.2 Loops
---------

Two loops set the clock. The matcher recurrence runs from the free flags
through the 32 grant arbiters to the grant matrix, and from the grant matrix
through the 32 accept arbiters back to the free flags, one cycle each. Every
free flag fans out to 32 arbiters. The queue-manager loop is the read,
modify and write-back of a queue-table row, which the schedule spreads over
three cycles, so its longest step is the SRAM read (about 220 ps at
typical) followed by the link address or the class reload.

The class increment crosses the block in one cycle. The arrival is checked
in the lane register's cycle and the class in the east half is raised at its
end, which the 18-cycle latency needs for arrivals in slot cycle 5.

6. Floorplan
============

6.1 Outline
-----------

The core is a rectangle 1.5 times taller than wide at 48% utilization of the
synthesized cells and the twelve memories. The memories take
12 x 8.36 x 33.6 = 3,371 um2. With the planned 6,300 um2 of standard cells the
core is about 20,200 um2, or 116 x 174 um. The floorplan script computes the
outline from the synthesized netlist, and the figure is fixed at RTL freeze.

6.1.1 RTL freeze
^^^^^^^^^^^^^^^^

The RTL is frozen at the netlist that the first full pass routed. The outline
below is fixed from that netlist at 48.0% starting utilization and an aspect
of 1.500, and is kept by the flow (``FROZEN_CORE_SIZE``) whatever later
netlists would give. Later RTL changes need a reason from a report, a review
or a failing test, and the ECO revision changes the netlist by script on the
routed database.

The frozen outline is given in the following table.

===================  ===============================  ============
Item                 Size                             Area
===================  ===============================  ============
Synthesized cells    63,944 instances                 7,965.0 um2
Memories             12 x 8.36 x 33.6 um              3,370.8 um2
Core                 125.496 x 188.190 um             23,617 um2
Die                  129.816 x 192.510 um             24,991 um2
===================  ===============================  ============

The core sits 2.16 um (eight rows) inside the die on every side.

6.2 Regions
-----------

The regions are placed along the data flow, from the arrival pins on the
west edge to the configuration and departure pins on the east edge.

===================  ===========================================================
Region               Contents
===================  ===========================================================
West half            Four memory rows from the north edge down. Row g holds
                     queue-table banks 2g and 2g+1 and link bank g, mirrored so
                     that their pins face east into channels for their
                     controllers and hold buffers. Lane g's arrival and credit
                     pins are on the west edge at the row's height.
East half            The matcher, laid out by the placer as a 32 x 32 array,
                     with the configuration and departure registers along the
                     east edge and departure lane g at row g's height
South band           The bus pipeline, stage 1 near one third and stage 2 near
                     two thirds of the width. Clock, reset and scan pins
North-east corner    Control port pins, ``sch_ctl_port`` and ``sch_regs``
===================  ===========================================================

The four memory rows take 4 x 33.6 = 134.4 um of the 174 um core height,
which leaves about 40 um for the bus band in the south.

Each memory's signal pins are 24 nm squares on M4, 144 nm apart, reached by
a via up to M5. The bottom edge of every memory is placed on a row boundary
where the pins' centres lie on the M4 tracks, and each memory column starts
on the common period of the sites and the M5 tracks (0.432 um), where its pin
column lies between two M5 tracks. Both are fixed in the floorplan, before
the power grid is built around the memories: the first routed pass moved the
link column 54 nm west only before global routing, which left the grid's V4
vias at the pin edge (200 routing markers and 28 VDD shorts). The global
route stage now stops on a memory found off the period. Rows (270 nm) and M4
tracks (48 nm) coincide every 2.16 um, so the
rows of memories are stacked at 34.56 um rather than at the 33.75 um of whole
rows. Off track, the first pass met about 13,500 routing violations at the
three pin columns.

6.3 Pins
--------

Pins are placed by interface. The bus pins of each edge use every second
track of M4 and M6 in the south band. The band's track use is given in the
following table.

===============================  ==========  ==========  ==========
Item                             M4          M6          Both
===============================  ==========  ==========  ==========
Pitch                            48 nm       64 nm
Tracks per um of height          20.8        15.6        36.5
Bus pins per um (every second)   10.4        7.8         18.2
===============================  ==========  ==========  ==========

The 513 pins of one edge therefore take 513 / 18.2 = 28.1 um, from one row
above the core's bottom edge to about 30.6 um. The bus runs across the band
at its pins' heights, so it uses half of the M4 and M6 tracks over the
28.1 um band and leaves the other half, 18.2 tracks per um, to the cells
beneath. The band is the same on both edges, so that a bit keeps its
height from the west pin through both stages to the east pin. The lowest
memory row ends about 52 um above the core's bottom edge, and the space
between the band and that row is free of bus wires. With every track in
use, the band was 14 um tall, the bus took every M4 and M6 track over it,
and the cells beneath could only route on M2, M3, M5 and M7 (design review
C1).

The remaining west pins (arrivals and credits, 190) and east pins
(configuration, departures and crossbar status, 382) are spread over their
rows' height.

6.4 Bus stage regions
---------------------

Each bus stage (513 scan flip-flops of 0.36 um2 and a clock gate, about
190 um2) is held in an exclusive region as tall as the pin band, 28.1 um,
centred at one third and two thirds of the core width. The region is wide
enough for its cells at a local density of 60%, about 11.5 um, so that
each region takes about 125 um2 of the band beyond its cells. The earlier
20 x 44 um fences were 17% filled and took about 1,450 um2 of the band from
other cells. Clock and hold buffers of the stage are placed outside the
region, beside it.

7. Power grid
=============

The grid has M1 and M2 followpins, an M5 and M6 mesh, M5 straps over each
memory to its M4 supply stripes, M7 straps, and an M8 and M9 mesh carrying
the block's supply pins. The memory Liberty charges 1.345 pJ per edge on each
of its two clock pins, 4.3 mW at 800 MHz, and sign-off adds the specified
2.0 mW, so the grid is sized for 6.4 mW per memory, 77 mW in the west half.
The static drop limit is 3% of the supply per rail.

8. Scan
=======

Every flip-flop is a scan flip-flop. Eight chains run on ``clk_core`` and one
on ``clk_ctl``, and no chain ends on the first stage of a synchronizer. The
scan ports stand in the RTL with ``scan_out`` tied low until stitching.

The chains are stitched twice. After global placement the flip-flops are
grouped by the clock gate in front of them, the groups are ordered along a
serpentine by their centres, each group is a serpentine of its own, and the
order is cut into eight chains of equal length. After the tree is built,
and before hold repair, each chain keeps its flip-flops and ports but is
reordered by clock leaf: the leaves in the order the chain first reaches
them, and each leaf's flip-flops by a nearest-neighbour walk. A QN to SI
link between two flip-flops of one leaf sees no clock skew, so it needs a
hold cell only where the clock-to-output and wire delay fall short of the
SI hold time, the uncertainty and the margin. The flow prints the links'
hold slack before and after the reordering, split by whether the two
flip-flops share a leaf or a clock gate.

9. Timing exceptions
====================

Every exception in the constraints is listed below with the reason that
makes it safe. Each maximum delay is one ``clk_core`` period of the grade
(1,250 ps, or 1,176 ps at 850 MHz) in both modes. None covers a path between two registers of one clock, as
section 9.1 explains.

==========================================  ==============================================================
Exception                                   Reason
==========================================  ==============================================================
Maximum delay of one period, no hold check    Each pin drives only the first stage of its own two-stage
from ``rst_core_n`` and ``rst_ctl_n``       synchronizer. A hold miss there can only move the sampled
                                            edge by one cycle, which the second stage absorbs and the
                                            minimum reset length covers. The sign-off crossings check
                                            confirms that each pin reaches only that chain.
Maximum delay of one period, no hold check    The request and acknowledge levels enter two-stage
into the two synchronizer first stages,     synchronizers of the receiving clock. Each exception names
from the other clock only                   the sending clock (``-from [get_clocks ...]``).
Maximum delay of one period, no hold check    The control side loads address, write flag and write data
from the held control operands to           with the request, at least a cycle before the request level
``clk_core``                                rises, and holds them until the port is idle again. The core
                                            samples them two synchronizer stages after the request level.
Maximum delay of one period, no hold check    The core loads the read data at the edge that raises the
from the core read data to ``clk_ctl``      acknowledge and holds it until the next access, so the
                                            control side samples it only after the acknowledge has
                                            passed its synchronizer. The testbench reads every register
                                            with both clocks running and compares the data.
Case analysis on ``scan_en``                0 in ``func`` and 1 in ``shift``, the two modes' definition
==========================================  ==============================================================

9.1 Hold inside one clock
-------------------------

Until release 1.1 the hold exception into the two synchronizer first
stages (``func.sdc`` and ``shift.sdc``, "Request and acknowledge levels")
named only the first stages' D pins. It therefore also removed the hold
check of the synchronous clear of those registers, which comes from the
reset synchronizer of the same clock, and sign-off's exceptions check
noted it as not proved. Each exception now names its sending clock: the
request level from ``clk_ctl`` into ``u_regs.u_request_sync``, the
acknowledge level from ``clk_core`` into ``u_ctl_port.u_acknowledge_sync``.
The clear path keeps its hold check and is repaired like any other, and
the exceptions cover only the crossings. The sign-off crossings check
confirms that each first stage receives only the one level from the other
clock.

10. ECO revision
================

The ECO revision changes what a skip does to the matcher (interface
specification, section 7.4) and nothing else. It is made by script on the
routed base database, within 300 added, resized or moved instances, with
the macros, pins and clock tree unchanged. The RTL therefore confines the
change to the enables of two clock gates in ``sch_match``.

Each register group that a skip concerns sits behind one ``sch_clock_gate``
whose enable is a single load term ORed with the synchronous reset. In the
base revision the load term of all three groups is ``slot_end``, the
register that is high in slot cycle 7. The ECO load terms are given in the
following table, where ``skip`` is the register that samples
``xb_slot_skip`` in every cycle and so holds the value of slot cycle 6 in
slot cycle 7.

========================  =====  ==========================  ==========================
Register group            Bits   Clock gate                  ECO load term
========================  =====  ==========================  ==========================
Pointers, accept masks    1,344  ``u_pointer_gate``          ``slot_end & ~skip``
Configuration register    192    ``u_configuration_gate``    ``slot_end & ~skip``
Dequeue list              192    ``u_dequeue_gate``          ``slot_end``, unchanged
========================  =====  ==========================  ==========================

The reset term of both gates stays, so a core reset clears both groups in
any slot and wins over a skip. The dequeue list, the snapshot term p and
SKIP_COUNT already treat a skip alike in both revisions and are not
touched. The configuration register keeps the clear by ``skip`` on its data
inputs. It can no longer act in the ECO revision, because the register then
loads only in reset or with ``skip`` low, but removing it would touch 192
data inputs for no change at the ports.

In the netlist the change is one gate ahead of each of the two enables, or
one shared by both, fed by ``slot_end``, ``skip`` and the reset. No
flip-flop is added. The new paths run from two registers to the gates'
enable pins within one cycle, away from the matcher recurrence. The counts
of added and resized instances and the slack of those paths come from the
ECO run.

The RTL change and the matching changes of the reference model and
testbench (Arrowroot-SCH Verification, section 6.1) are one patch in
``eco/``. ``make eco-rtl`` copies ``rtl/``, ``tb/`` and ``design.json`` to
``build/eco/src`` and applies it there, so the frozen sources still build
the base. The sign-off configuration ``arrowroot_sch_eco`` judges that copy
against the base revision's limits.

11. Spare cells
===============

The base revision carries spare cells so that a later functional change,
such as the skip change of section 10 approved after the base layers are
taped out, can go in as a metal-only revision. The spares serve an unknown
change anywhere in the block, not only the skip change, so they lie on a
regular grid over the whole standard-cell area, queue side and matcher
alike. ``flow/spare_cells.tcl`` creates them; ``make spare-cells`` checks
them.

11.1 Mix and count
------------------

Every cluster holds the same 15 cells, all in the LVT flavour that the flow
names first:

======================  =====  ==================================================
Cell                    Count  Use
======================  =====  ==================================================
``INVx1``               2      inversion, and the select inverter of a mux
``NAND2x1``             2      any two-input function with an inverter
``NOR2x1``              2
``AND2x2``              1      enables and qualifying terms
``OR2x2``               1
``AOI21x1``             1      two-level terms in one cell
``OAI21x1``             1
``AO22x1``              1      2:1 multiplexer with ``INVx1`` (the library has
                               no MUX2 cell)
``BUFx2``               1      repeater for a longer rewired net
``TIELOx1``             1      drives every spare input of the cluster
``TIEHIx1``             1      a logic 1 for the change, output unloaded
``SDFHx1``              1      spare flip-flop
======================  =====  ==================================================

A block of this kind keeps about 1% of its instances as spares. The routed
base had 70,039 instances in run F11, so 1% is about 700 cells: 48 clusters
of 15 give 720 cells with 72.1 um2 of cell area, 0.3% of the core. The skip
change of section 10 needs two gates of the kind above, so one cluster
within reach of ``u_match`` already covers it.

Logic spares have every input on their cluster's ``TIELOx1`` net
(``spare_c<column>_r<row>_lo``) and no load on their outputs. They and the
tie cells are marked do-not-touch after their supplies are connected, so no
repair removes, resizes or buffers them. Every spare is named
``spare_c<column>_r<row>_<cell>_<n>``, ``..._tielo``, ``..._tiehi`` or
``..._flop``, so that scripts and reports pick them out by the prefix
``spare_``.

11.2 Grid and reach
-------------------

The clusters lie on a 6 x 8 grid over the core (125.5 x 188.2 um), at a
pitch of 20.9 x 23.5 um. A point of the core is at most 10.5 + 11.8 =
22.3 um (Manhattan) from the centre of its grid cell. A grid point that
falls on a register file, beside it within 2 um, or on a bus-stage region
moves along its row to the nearest free place; the 18 points in the memory
columns move 1.0 to 2.5 um. The check reads the placed database and fails
where a register is more than 25 um from the nearest cluster's centre; on
placement the largest distance was 22.2 um and the median 10.7 um (figures
of the run record that built the base).

25 um is enough at 1.25 ns. A change through the farthest cluster adds two
25 um wires, to the spare and back, about 8.5 fF and 2.3 kohm of M2 and M3,
so the spare gate and its wires add some 40 to 60 ps at SS. The two enables
of the skip change had 94.1 and 142.9 ps of slack in run E2 with placed
cells. A change on the matcher's critical paths, which keep tens of ps,
needs a spare within a few um whatever the grid, and is not a metal-only
change.

11.3 Spare flip-flops
---------------------

Each cluster's ``SDFHx1`` is created after global placement and before the
clock tree, with D on the cluster's TIELO net, CLK on ``clk_core`` and SE on
``scan_en``, and is left free (the tree builder stops on a do-not-touch
sink). The tree builder therefore makes the 48 spare flops sinks of the
ungated ``clk_core`` tree, clustered and balanced within the slew limit like
every other register. The stitching after global placement puts them in the
eight ``clk_core`` chains, cut to equal lengths as the floorplan check
requires, and the restitch by clock leaf and the hold repair after the tree
treat them like the others.

A later metal-only change uses a spare flop's D and QN in metal, with its
clock and scan already correct; the function takes QN and an inverter where
Q is needed, as for every flop of this library. A spare flop cannot serve a
gated subtree or ``clk_ctl`` in metal: its clock pin is a sink of the
ungated ``clk_core`` tree, and moving it behind a clock gate or to the
control clock changes the frozen clock tree and its balance.

12. Speed grades
================

The block is built once and signed off at two grades, 800 MHz
(``clk_core`` at 1.25 ns, the requirements) and 850 MHz (1.176 ns), so that
one set of masks serves both parts. RTL, outline, macros, pins, corners,
derates and uncertainties are the same. The flow closes the faster grade,
and every stage after the clock tree reports both (``flow/report_grades.tcl``).

============================  ==================  ==================  ===============================
Item                          800 MHz             850 MHz             Sign-off configuration
============================  ==================  ==================  ===============================
``clk_core`` period           1,250 ps            1,176 ps            ``arrowroot_sch``,
                                                                      ``arrowroot_sch_850``
Arrival, departure budget     560 ps              527 ps
Crossbar status budget        440 ps              414 ps
Bus budget, in and out        625 ps              588 ps
Configuration budget          680 ps              640 ps
Credit budget                 500 ps              470 ps
Scan ports of chains 0 to 7   625 ps              588 ps              half a period, functional mode
Reset and crossing bound      1,250 ps            1,176 ps            both modes
``clk_ctl``, functional mode  10 ns               9.408 ns            as the testbench applies it
``clk_ctl``, shift mode       10 ns               10 ns
Sustained throughput          3,276.8 Gb/s        3,483.0 Gb/s        bench figure
============================  ==================  ==================  ===============================

12.1 Constraints
----------------

The crossbar, line cards and cell buffer run on the core clock in either
part, so each core port budget is the 800 MHz figure scaled by the period
ratio 0.9408 and rounded to 1 ps. ``constraints/grade.tcl`` computes the
period, the budgets and the bounds from ``CORE_PERIOD_PS``, and both
``func.sdc`` and ``shift.sdc`` read it, so the grades cannot drift apart.
Each sign-off configuration sets the variable for its modes, and the flow
sets 1176. At 1250 the constraints are those of release 1.2 line for line
(compared by ``write_sdc``).

The shift mode keeps both clocks at 10 ns, but every reset and crossing
bound is one core period of the grade, because the specification's limit on
the longest ``set_max_delay`` holds in every mode. The testbench runs
``clk_ctl`` at eight core periods, 9.408 ns at 1.176 ns, so the 850 MHz
design file gives ``clk_ctl`` that period with a target of 10 ns. Sign-off
takes power and IR drop from the workload only when the functional mode
clocks every clock at the period that the run applied; with ``clk_ctl`` at
10 ns its power check failed and its IR drop could not be computed (run
G1). The 850 MHz configurations therefore read
``constraints/control_850.sdc`` after ``func.sdc`` in the functional mode,
which defines ``clk_ctl`` again at 9.408 ns. That is tighter than the
100 MHz of the specification, so it covers it, and it keeps every other
constraint on the clock. The flow, the shift mode and the 800 MHz grade
keep 10 ns.

12.2 Detailed routing of small changes
--------------------------------------

The repair, route-fix and ECO stages change a few nets of the routed block,
but the detailed router of this OpenROAD build cannot be limited to their
region. ``detailed_route`` takes no region, net list or window argument
(its options are the layers, iterations, pin access, via generation and
distribution ones), and after an incremental global route it keeps the
wires of unchanged nets but still analyses pin access for every instance
and runs each optimization iteration over the whole die. In run F13 the
route-fix stage spent 2 min 46 s in pin access and 15 to 16 min in each of
its first iterations for 10 new cells, at 26 to 31 GB. A cell swap between
threshold flavours keeps the layout and needs no detailed route at all, so
late setup repair is done by swaps where they suffice (section 12.3).

12.3 Closure at 1.176 ns
------------------------

Synthesis maps and every repair works at 1176 ps, and the 800 MHz grade
then keeps about 74 ps more on register paths. The closure takes each
cause in turn.

* Estimate. The global-route estimate read 42 to 55 ps more setup than
  the routed extraction in F11 and F13, because long data nets extract
  about 14.5% more capacitance than the platform's per-layer figures.
  ``flow/grt_layer_rc.tcl`` scales each layer's capacitance to the
  extraction, which predicted the routed setup of run G1 within 13 ps.
* Threshold. Late setup repair swaps cells of the failing paths to the
  faster flavour of the same layout (``flow/vt_assign.tcl``), which needs
  no placement or routing, within 28% SLVT so that the ECO keeps room
  under 32%. The repair and route-fix stages swap before they buffer.
* Hold. Hold does not depend on the period and fails both grades, so hold
  repair after routing keeps its setup margin at 1250 ps and bars the D
  nets of the 200 worst setup endpoints and of those within 150 ps of
  them, so that its delay cells go on the short branch
  (``flow/hold_repair.tcl``). A cell is never taken out on the routed
  database, which stopped the incremental global route in F13.
* Latency. The tree stage balances every gated subtree to the latest one
  that a new tap can bring early (398.2 ps in G1). Re-tapping the latest
  large subtrees instead lowered the target to 357.5 ps and relieved the
  grant-to-snapshot half of the matcher recurrence in attempt G2, which is
  judged at global route only and is not in the flow yet.

12.4 Clock tree transition
--------------------------

Every pin of both clock trees, buffers, clock gates, registers and SRAM
clock pins alike, must see at most 120 ps of transition at every corner,
about a tenth of the 850 MHz period. The register clock pins keep their own
60 ps limit at TT, which sign-off judges. The tree's inner nets had no
limit until release 1.2, and its worst pin was then the input of a leaf
buffer in the matcher stage gate's subtree, 132.3 ps at TT. On the first
850 MHz tree (run G1, global-route estimate) 17 pins were over 120 ps at
SS, on four nets: the departure gate's first buffer level of lane 2, which
also feeds three split leaves (144.8 ps), the two upper nets of the
matcher stage gate's subtree (125.0 ps) and one level of the free tree
(119.8 ps).

In the repair stage on the routed database, ``flow/clock_slew.tcl``
upsizes the driver of each net whose worst pin is over 110 ps at SS to the next buffer or clock gate of its flavour
(``BUFx8`` to ``BUFx12``, ``ICGx1`` to ``ICGx2`` and so on), and looks at
the whole tree again after each round, because a larger driver loads its
own input net more. ``make clock-tree`` reads the slew at every tree pin in
both modes at SS, TT and FF and fails where one is over 120 ps.
