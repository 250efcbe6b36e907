.. ----------------------------------------------------------------------------
.. integration.rst
.. Notes for integrating the block into the chip
.. ----------------------------------------------------------------------------

==================================
Arrowroot-SCH Integration Notes
==================================

1. Block
========

``arrowroot_sch`` is a flat hard block with a die of 129.816 x 192.510 um
(24,991 um2). Its core of 125.496 x 188.190 um sits 2.16 um inside the die on
every side. The twelve register files stand in four rows of three in the
west, the matcher fills the east, and the two pass-through bus stages lie in
a band along the south edge. The block takes two clocks and two resets and
needs no other block at run time. The behaviour at the ports is defined in
the Arrowroot-SCH Interface Specification and the floorplan in the
Arrowroot-SCH Design Plan, section 6.

Two revisions are delivered. The base revision ``arrowroot_sch`` (A0) is
built by the flow and carries 720 spare cells in 48 clusters (design plan,
section 11). The ECO revision ``arrowroot_sch_eco`` is made by script on
the base revision's routed database as a metal-only change: it rewires
spare cells and keeps the ports, pins, pin order, outline, macros, clock
tree, placement and every cell of the base, so that only metal and via
masks change (section 8.1). Sections 2 to 7 therefore hold for both
revisions. At the ports the revisions differ only in what a slot skip does
(section 8).

Both revisions are signed off in release 1.3 at both grades: the base
revision on run H1 as ``arrowroot_sch`` (800 MHz) and ``arrowroot_sch_850``
(850 MHz), and the ECO revision on run E6 as ``arrowroot_sch_eco`` and
``arrowroot_sch_eco_850`` (record Tenth pass). Each of the four gave
SIGNOFF PASS, and their figures are recorded in ``runs/signoff.csv``.
Figures marked H1 or E6 come from those runs' final databases. Earlier releases (1.0 to 1.2) had the
control port that loaded its operands at every ``clk_ctl`` edge and are
described in the run records.

2. Pins and edges
=================

Every signal pin lies on the die edge, on a track of its layer, and is
0.192 um long. The next table gives the pins by edge. Positions are counted
from the die's south-west corner and were read from run F9's final database.
Runs F10 to F13, G1 and H1 keep F9's floorplan and pins.

======  =======  ===================================================  =====  ================
Edge    Layer    Ports                                                Pins   Span (um)
======  =======  ===================================================  =====  ================
West    M4       ``arr_valid[g]``, arrival lane g and                 188    y 67.8 to 177.9
                 ``cr_credit[8g+7:8g]``, grouped by lane
West    M4       ``cr_slot_start``, ``cr_ready``                      2      y 42.8 to 43.0
West    M4, M6   ``bus_in_valid``, ``bus_in_data``                    513    y 2.4 to 30.5
East    M4, M6   ``bus_out_valid``, ``bus_out_data``                  513    y 2.4 to 30.5
East    M4       ``dep_valid[g]``, departure lane g, grouped by lane  156    y 68.6 to 177.1
East    M4       ``xb_slot_skip``, ``xb_cfg_valid``, then for each    226    y 30.9 to 190.0
                 output j ``xb_egress_ready[j]``, ``xb_cfg_en[j]``
                 and ``xb_cfg_sel[5j+4:5j]``
North   M5       ``clk_ctl``, ``rst_ctl_n``, ``ctl_req``,             81     x 88.6 to 104.0
                 ``ctl_we``, ``ctl_addr``, ``ctl_wdata``,
                 ``ctl_ack``, ``ctl_rdata``
South   M5       ``scan_in``, ``scan_en``, ``rst_core_n``,            21     x 63.0 to 66.8
                 ``clk_core``, ``scan_out``
======  =======  ===================================================  =====  ================

Lane g's arrival, credit and departure pins use every fourth M4 track within
the height of register-file row g. The rows start at y = 155.5, 121.0, 86.4
and 51.8 um and are 33.6 um tall, so lane 0 is the northernmost. The
crossbar pins are spread over the free M4 tracks of the east edge above the
bus band, clear of the departure lanes. The control pins are centred at
three quarters of the core width and the south pins at its middle, with
``clk_core`` at x = 65.1 um.

The bus pins take every second track of M4 and M6, merged by height in bit
order from one row above the core's bottom edge, with the valid bit lowest.
Both edges use the same heights, so every bit keeps its height from the west
pin through both stages to the east pin. Of each edge's 513 bus pins, 293 are
on M4 and 220 on M6.

3. Routing layers
=================

Signal routing uses M2 to M7, with the cell pins on M1, within the
specification's limit of M1 to M7. The bus runs across the south band on M4
and M6 at the heights of its pins and uses half of their tracks there. M8 and
M9 carry only the power grid.

The register files have their pins on M4. The kit has no layout for them, so
the block's GDS holds them as empty cells. The planned abstract covers every
layer that the block occupies with obstructions, so the chip should route no
signal over the block.

4. Power
========

The block has one supply pair, ``VDD`` and ``VSS``, and no other power
domain. Each net is one pin of 12 stripes on M9, 1.6 um wide at a pitch of
10.8 um, that run north to south over the full core height. The ``VSS``
stripes lie 3.2 um west of the ``VDD`` stripes, from x = 3.4 um (``VSS``) to
x = 126.2 um (``VDD``).

The grid is built from the layers in the next table.

==========================  ==========  ==========  ===========================================
Layer                       Width (um)  Pitch (um)  Use
==========================  ==========  ==========  ===========================================
M1, M2                      0.018       0.54        Followpins on the standard-cell rows
M5                          0.120       5.40        Core mesh
M6                          0.288       5.40        Core mesh
M7                          0.544       10.80       Straps joining the M6 and M8 meshes
M8                          1.600       10.80       Top mesh
M9                          1.600       10.80       Top mesh and supply pins
M5 over each register file  0.120       1.08        Straps to the register file's M4 rails
==========================  ==========  ==========  ===========================================

Vias join M1 to M2, M2 to M5, M5 to M6, M6 to M7, M7 to M8 and M8 to M9. The
straps over each register file join its M4 rails below and the M6 mesh
above.

The grid is sized for 6.4 mW per register file, 77 mW in the west half
(design plan, section 7). The static drop limit of the specification is 3%
of the supply per rail, and it is the block's share of the chip's drop. The
chip's own drop to the M9 pins adds to it. The drop analysed at placement
took every M9 pin as a source (record Placement at full size, section 6),
so the chip should feed every stripe of both nets. The power and drop
figures of runs H1 and E6 are given in section 9.

5. Clocks, resets and scan
==========================

The block expects the clocks and resets of the next table. The minimum
lengths and their derivations are given in the interface specification,
section 3.3.

=================  =====  ======================================================
Pin                Edge   Requirement
=================  =====  ======================================================
``clk_core``       south  1.25 ns (800 MHz) or 1.176 ns (850 MHz), 40 ps setup
                          and 8 ps hold uncertainty
``clk_ctl``        north  10 ns, asynchronous to ``clk_core``, same uncertainty;
                          the 850 MHz sign-off times it at 9.408 ns
``rst_core_n``     south  Active low, held low for at least 48 ``clk_core``
                          cycles (60 ns, or 56.4 ns at 850 MHz)
``rst_ctl_n``      north  Active low, held low for at least 4 ``clk_ctl``
                          cycles (40 ns)
=================  =====  ======================================================

Each reset pin passes a two-stage synchronizer of its own clock, so it may be
driven from any source and the resets may be asserted in any order and may
overlap. Assertion as well as release is taken through the synchronizer, so
a clock must run while its reset is held. ``cr_ready`` falls within three
cycles of ``rst_core_n`` falling and stays low for at least 170 cycles. What a
reset of one domain alone does is given in the interface specification,
sections 3.1 and 3.2.

The port budgets of section 6 count from the mean clock arrival at the
block's registers, so the chip must account for the block's insertion delay.
The project's clock-tree check holds ``clk_core`` to a mean insertion delay
of 450 ps and a skew of 100 ps at SS, and to 60 ps of skew at FF. The flow
balances the gated subtrees after the tree is built (design plan, section
3.1.1). On run H1's signed-off final database the check measured a mean
of 382.9 ps and a skew of 71.4 ps at SS, and a mean of 233.4 ps and a skew
of 44.4 ps at FF. E6 keeps H1's tree.

In shift mode both clocks run at 10 ns with ``scan_en`` high. The nine chains
run from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 7 shift on
``clk_core`` with 1,314 flip-flops each, six of them spare flip-flops
(design plan, section 11.3), and chain 8 on ``clk_ctl`` with 84.
``scan_en`` must be low in functional mode, and ``scan_out`` is defined only
in shift mode.

6. Port budgets
===============

The constraints count every port delay from the mean clock arrival at the
block's registers, drive every input from a ``BUFx4_ASAP7_75t_R`` and load
every pin with 5 fF. The minimum delay of every port is 0 ps. The next table
gives the external budget of each interface and the time that it leaves
inside the block, which is the period less the budget and the setup
uncertainty (design plan, section 5.1).

======================  ===================================  =====  ============  ============
Interface               Ports                                Clock  800 MHz (ps)  850 MHz (ps)
                                                                    budget, left  budget, left
======================  ===================================  =====  ============  ============
Arrival lanes           ``arr_valid``, ``arr_desc``          core   560, 650      527, 609
Crossbar status         ``xb_egress_ready``,                 core   440, 770      414, 722
                        ``xb_slot_skip``
Bus in                  ``bus_in_valid``, ``bus_in_data``    core   625, 585      588, 548
Bus out                 ``bus_out_valid``,                   core   625, 585      588, 548
                        ``bus_out_data``
Crossbar configuration  ``xb_cfg_valid``, ``xb_cfg_en``,     core   680, 530      640, 496
                        ``xb_cfg_sel``
Departures              ``dep_valid``, ``dep_desc``          core   560, 650      527, 609
Credits                 ``cr_credit``, ``cr_slot_start``,    core   500, 710      470, 666
                        ``cr_ready``
Control port            ``ctl_*``                            ctl    5,000, 4,960  5,000, 4,960
======================  ===================================  =====  ============  ============

The 850 MHz budgets are the 800 MHz ones scaled by the period ratio 0.9408
(design plan, section 12). The grade is the sign-off configuration, not a
different layout: ``arrowroot_sch`` and ``arrowroot_sch_eco`` sign off
800 MHz, ``arrowroot_sch_850`` and ``arrowroot_sch_eco_850`` 850 MHz, each
pair on one database. The constraints of both grades come from the same
files with ``CORE_PERIOD_PS`` set to 1250 or 1176.

The functional ports keep these budgets in shift mode. The scan ports have
half a period on each side, which is 625 ps (588 ps at 850 MHz) on
``clk_core`` (chains 0 to 7)
and 5,000 ps on ``clk_ctl`` (chain 8) in functional mode and 5,000 ps for
every chain in shift mode. The reset pins have no budget. Each is bounded to
one core period (1,250 or 1,176 ps) from the pin to its synchronizer in both
modes and is not checked for hold.

Every input goes to a register and every output but ``xb_cfg_valid`` is
driven directly by one. ``xb_cfg_valid`` is the AND of two ``clk_core``
registers and is timed against the configuration's 680 ps (interface
specification, section 7.4). Sign-off holds every port register within
62.5 ps of the mean register arrival at every corner (58.8 ps at
850 MHz). In run H1 every port register lies within 20.0 ps of the mean,
and the port paths meet their budgets at every corner in both modes at
both grades: the output ``xb_cfg_valid`` has 206.8 ps of setup slack at SS
at 800 MHz.

7. Neighbours
=============

The line cards, the crossbar and the control requester must follow the rules
below in both revisions.

* A line card sends input i's arrival on lane i / 8 in slot cycle i mod 8,
  counted from ``cr_slot_start``. It clears its credit count while
  ``cr_ready`` is low, stops sending within 128 cycles of ``cr_ready``
  falling, and then counts the pulses on ``cr_credit``, starting with the 16
  initial credits of each input.
* The crossbar applies ``xb_cfg_en`` and ``xb_cfg_sel`` for the eight cycles
  that begin with ``xb_cfg_valid``. ``xb_egress_ready`` is sampled in slot
  cycle 7 for the matching that starts in the next slot, and
  ``xb_slot_skip`` in slot cycle 6 for the matching of the slot in which it
  is sampled.
* The control requester follows the four-phase handshake and holds
  ``ctl_we``, ``ctl_addr`` and ``ctl_wdata`` while ``ctl_req`` is high.

8. Slot skip
============

A skip raised in slot cycle 6 of slot m decides what the end of slot m does
with that slot's matching. The next table gives the effect in each revision,
as the interface specification, section 7.4, defines it.

==========================  =================================  =================================
At the end of slot m        Base revision ``arrowroot_sch``    ECO revision ``arrowroot_sch_eco``
==========================  =================================  =================================
Dequeue list                Cleared                            Cleared
Configuration register      Loaded with no connection          Holds its value
Grant and accept pointers   Move from the first iteration      Hold their values
Snapshot term p             No match of slot m counted         No match of slot m counted
SKIP_COUNT                  Adds one                           Adds one
==========================  =================================  =================================

In both revisions the skipped matching dequeues nothing, so no departure
appears and no credit returns for it, and every VOQ that it matched stays in
the snapshot for slot m+1. ``xb_cfg_valid`` is high in slot cycle 0 of
slot m+1 as in any other slot.

In the base revision the crossbar sees no connection in slot m+1. Because
the pointers still move, a repeating pattern of skips can pass the same VOQ
over for good (Arrowroot-SCH Queue Protocol Models, section 6.1, F1).

In the ECO revision the configuration on the pins in slot m+1 is exactly
that of slot m. After several skips in a row it is the last configuration
loaded before them, and after a core reset it has no connection. It is
issued as it stands, so it can connect an output whose ``xb_egress_ready``
was low when the skipped matching started, or an input whose VOQ has since
been emptied. The crossbar must accept it as reissued, and no cell is sent
over it. The matching of slot m+1 starts from the pointers of slot m, so the
VOQ of F1 is served within two slots that are not skipped. In the RTL the pointer and
configuration loads become ``slot_end & ~skip``, and the dequeue list still
loads at every ``slot_end``.

The ECO revision passes the testbench, coverage and mutants on its patched
sources. On the routed database of run H1 its physical ECO (run E6)
builds the patched netlist's ``AO21x1`` from the spare ``AOI21x1``,
``INVx1`` and ``BUFx2`` of cluster ``spare_c3_r4`` and its ``INVx1`` from
the cluster's second ``INVx1``, and drives both clock-gate enables from the
``BUFx2``. It adds, removes, resizes and moves no cell, so the clock tree,
the scan chains and the fill are those of the base. At the 850 MHz period
the pointer enable's setup slack at SS went from 186.7 to 280.2 ps and the
configuration enable's from 282.4 to 345.7 ps. The enables' slew at SS is
89.7 and 90.0 ps, and the worst pin of the changed nets 183.5 ps (limit
320 ps). The block's worst setup and hold slacks are given in section 9.

8.1 Layers and masks of the metal-only revision
-----------------------------------------------

The ECO revision's GDS differs from the base's only in via instances and
top-level wires (``make eco-layers``, run E6 against H1). Every cell
definition and every cell placement is the same. After the drawings of
each layer are flattened and merged, the masks that differ are:

========  ===============================================================
Masks     Change in run E6
========  ===============================================================
M1        263 small polygons (0.050 um2 in all): the M1 pads of new V1
          vias where they reach beyond a cell's pin
V1        515 vias
M2 to M7  wires and via pads of the 6 changed nets and of the nets that
          the router moved around them (1,111, 1,183, 449, 152, 50 and 7
          polygons in the XOR)
V2 to V6  1,759, 729, 226, 89 and 14 vias
========  ===============================================================

Every front-end mask, V0, the cells' own M1 shapes, M8, M9 and V7 to V9
are unchanged, so a metal-only revision reuses the base's front-end masks
and needs new masks from M1 to M7 with V1 to V6. M1 changes only by via
pads; a revision that must keep M1 too would need vias that land inside
the pins, which this flow does not ensure. The sign-off ``frozen`` check
judges ``base_layers`` (the same cells in the same places, fill included)
and not the masks above V0, because the router also moves neighbouring
nets' wires (286 nets with changed wires in E6).

9. Estimates
============

The register files have only a typical Liberty view, and at every corner
their cells take a 10% derate in place of the 5% of the others. Every figure
that rests on them is an estimate. The figures of this document that do so
are listed in the next table.

=============================  =============================================  ======================
Figure                         Value                                          Source
=============================  =============================================  ======================
Power per register file        4.3 mW from its Liberty and 2.0 mW specified,  Design plan, section 7
                               about 6.4 mW
Power of the west half         77 mW                                          Design plan, section 7
Power of the block             96.4 mW at 800 MHz, 100.8 mW at 850 MHz        Sign-off, runs H1, E6
Static IR drop at 800 MHz      0.82% (``VDD``), 0.71% (``VSS``)               Sign-off, runs H1, E6
Static IR drop at 850 MHz      0.87% (``VDD``), 0.75% (``VSS``)               Sign-off, runs H1, E6
Setup at SS, hold at FF        +82.1 ps (800 MHz), +8.1 ps (850 MHz),         Sign-off, run H1
                               +7.4 ps
Setup at SS, hold at FF (ECO)  +81.3 ps (800 MHz), +7.3 ps (850 MHz),         Sign-off, run E6
                               +6.3 ps
=============================  =============================================  ======================

The planned Liberty models of section 10 will be estimates in the same way.
Their port arcs begin or end at flip-flops, not at a register file, but they
hold only once the block's internal timing, which passes through the
register files, is closed.

10. Hand-off views
==================

Four view sets are delivered, one for each configuration. Each carries the
clock, port budgets and crossing bounds of the grade whose name it bears,
so a chip at 800 MHz integrates ``arrowroot_sch`` or ``arrowroot_sch_eco``
and a chip at 850 MHz ``arrowroot_sch_850`` or ``arrowroot_sch_eco_850``.
The two sets of one revision come from the same database. The next table
lists the sets of release 1.3.

=========================  =============================  ========  ============  =======================
View set                   Command                        Database  ``clk_core``  Folder
=========================  =============================  ========  ============  =======================
``arrowroot_sch``          ``make views``                 H1        1.25 ns       ``build/views``
``arrowroot_sch_850``      ``make views-850``             H1        1.176 ns      ``build/views_850``
``arrowroot_sch_eco``      ``make -o eco views-eco``      E6        1.25 ns       ``build/views/eco``
``arrowroot_sch_eco_850``  ``make -o eco views-eco-850``  E6        1.176 ns      ``build/views_850/eco``
=========================  =============================  ========  ============  =======================

The 800 MHz sets take the budgets of section 6 at 1.25 ns. The 850 MHz
sets take the scaled budgets and, as the 850 MHz sign-off does, a
``clk_ctl`` of 9.408 ns in the functional mode. Each view target checks
the ``clk_core`` period of the constraints that it wrote. Each Liberty
model was written in an OpenROAD session of its own with one corner
loaded, from the functional constraints of its grade without their
driving cells. The ECO's sets were made with the target ``eco`` held, so
that the patched sources were not written again. The next table lists the
files of ``arrowroot_sch``, and the other sets carry their own name in the
same places.

===============  ============================================  ==============================================
View             File                                          Note
===============  ============================================  ==============================================
GDS              ``arrowroot_sch.gds``                         Register files as empty cells
LEF abstract     ``arrowroot_sch.lef``                         Occupied layers covered by obstructions
Liberty          ``arrowroot_sch_slow.lib``,                   SS, TT and FF, one session each
                 ``arrowroot_sch_typical.lib``,
                 ``arrowroot_sch_fast.lib``
Netlist          ``arrowroot_sch.v``                           Final netlist with scan chains
SPEF             ``arrowroot_sch_slow.spef``,                  One per corner. ASAP7 has one extraction rule
                 ``arrowroot_sch_typical.spef``,               set, so all three hold the same extraction
                 ``arrowroot_sch_fast.spef``
SDC              ``arrowroot_sch_func.sdc``,                   One per mode, written on the built tree
                 ``arrowroot_sch_shift.sdc``
===============  ============================================  ==============================================

The Liberty models carry the clock insertion delay of the built tree. As a
check of the one-corner sessions, the clock-to-output arc of
``xb_cfg_valid`` starts at 651 ps in the slow model, 478 ps in the typical
one and 376 ps in the fast one (first entry of each rising table) in both
of H1's sets, and at 650, 477 and 376 ps in both of E6's.
