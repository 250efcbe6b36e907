.. ----------------------------------------------------------------------------
.. tenth_pass.rst
.. Tenth pass: control port operands, base H1 and ECO E6
.. ----------------------------------------------------------------------------

=====================================
Arrowroot-SCH Tenth Pass
=====================================

1. Why
======

The control port loaded its operand registers (write flag, address and
write data) from the pins at every ``clk_ctl`` edge. A control reset takes
two edges through its synchronizer, so a request raised in the cycle in
which ``rst_ctl_n`` fell still entered BUSY one edge later, with operands
that the requester had already changed while abandoning the access. The
core then performed a write that no request carried, for example 0 to
OUTPUT_ENABLE, which stops all matching until software rewrites it. The
reference model loaded the operands in the same way, so the testbench
accepted it. The control port now takes the operands with the request
(Interface Specification, section 10.1), which changes the RTL, so the
base revision is laid out again and the skip ECO is redone on it. The same
pass writes the hand-off views at the period of the grade whose name they
bear and gives the reset crossings a true reason.

2. Control port
===============

``sch_ctl_port`` loads the operands only out of reset, while ``ctl_req``
is high, at an edge after which the machine is in IDLE, and holds them
through BUSY, DONE and a control reset. The machine enters BUSY only at
the edge after one that sampled ``ctl_req`` high in that way, so the
operands of an access are loaded at least one ``clk_ctl`` cycle before the
crossing request rises and stay unchanged until the port is idle again.
Loading at the DONE to IDLE edge as well keeps a request that rises as
the previous one ends from entering BUSY with the previous operands.

The reference model takes the operands by the same rule, written from
sections 3.2 and 10.1. The reset run of the testbench gained a case in
which ``rst_ctl_n`` falls at 14 points from 1 to 24 core periods after a
request rises, the requester in reset drops ``ctl_req`` and drives a write
of 0 to INPUT_ENABLE or OUTPUT_ENABLE, and both enables must then read
exactly 0xFFFFFFFF, with traffic running and compared by the model. With
the control port of commit ``4acf60b`` and the new test it fails:

.. code-block:: text

   ERROR enable 0x002 reads 0x0 after a read of 0x008 cut by a control reset at 3.0 core periods, expected 0xffffffff (cycle 3885, 4856000)
   ERROR enable 0x003 reads 0x0 after a write of 0x00f cut by a control reset at 3.0 core periods, expected 0xffffffff (cycle 4189, 5236000)

These are the old model's run, in which the absolute check is the only
failure (12 errors: the three points in the rise's own control cycle, each
with both requests and both enables). With the new model the old RTL fails
on 36,444 mismatches from the first ``xb_cfg_en`` after such a reset. On
the new RTL all twelve runs pass, with the throughput unchanged at
3,276.8 Gb/s.

Coverage is 409 of 411 lines and 157 of 159 branches. The default mutant
draw catches 30 of 30, and 19 of 20 in control logic. The survivor holds
the term ``!reset && ctl_req`` of the operand load at 1, so the registers
also load in reset and with ``ctl_req`` low. With the specified clocks it
cannot change an access: the core samples the operands two to three core
cycles after the crossing request rises, and both designs hold the same
operands from the edge before BUSY until a ``clk_ctl`` edge after the
core has taken them. The reasoning is given in the Verification document,
section 7.3. A test that catches it would need ``clk_ctl`` faster than
specified, so it stands as a listed survivor.

3. Run H1: the base revision
============================

H1 was built from an empty work area at commit ``8ce318d`` with ``make
gds`` at the default thread counts (``FLOW_CORES`` 8, ``ROUTE_CORES`` 10),
with nothing else beside its detailed route. Every stage's inputs are
those of the later commits as well, by content stamp. The flow is G1's,
and only the control port's RTL and a comment of the constraints differ.

.. table:: Run H1 stage by stage (setup at SS, hold at FF, flow's own timing)

   ==============================  ==========  ==========  ========  ===============================
   Stage                           1176 ps     1250 ps     Hold      Notes
   ==============================  ==========  ==========  ========  ===============================
   Tree stage, after its repair    +29.2       +103.2      +9.4      balance target 406.8 ps,
                                                                     203 chain buffers
   Global route                    +33.8       +104.1      +10.0     no overflow, 38.5% used
   Routed, extracted               -28.7       +45.3       +3.0      26 slew pins
   Repair stage                    +1.4        --          +7.4      no slew pin
   Route-fix stage                 +8.1        --          +7.4      4 swaps, nothing routed
   Finish                          +8.1        +82.1       +7.4
   ==============================  ==========  ==========  ========  ===============================

G1 read +37.6 ps at global route and -26.8 ps routed at 1176 ps, so the
drift from the stock estimate (62.5 ps) is as before. Detailed route ended
with 0 violations after its 7th pass (29,845, 4,700 and 3,987 after the
first three) in 1 h 6 min at 10 threads, 28.0 GB at its peak.

The repair stage upsized three clock drivers, repaired 26 slew pins,
swapped 20 cells to faster flavours (-22.1 to +10.1 ps at 1176 ps, SLVT
unchanged) and put 148 hold delay cells on 160 endpoints with none of the
2,516 barred endpoints short. It added 210 cells, resized 3 and moved no
other cell. Its detailed route took 32 minutes (30.8 GB peak), and it then
read +1.4 ps at 1176 ps. The route-fix stage swapped 4 cells, which took
setup to +8.1 ps, and routed nothing.

One clock net stayed over the repair stage's 110 ps target on the old
wires: ``clknet_1_0__leaf_u_match.stage_clock``, 19 leaf buffers of the
matcher's stage gate spread over about 60 x 80 um, read 171.9 ps with its
``BUFx8`` driver and 130.5 ps with ``BUFx24``, the largest of the ladder.
Once routed again with the larger driver it read 115.9 ps at SS, inside
the tree's 120 ps limit (Design Plan, section 12.4). Splitting such a net
between its driver and a copy of it was tried on the routed database in a
scratch session and set aside: with the changed nets estimated from
placement, the stage gate's leaf arrivals moved 83 ps earlier and hold
fell to -55 ps, so a split needs the subtree balanced again.

The own checks (``make signoff-checks``) passed on H1's final database in
about 5 minutes:

.. code-block:: text

   FOURSTATE PASS: no unknown control output after reset
   SCAN SHIFT PASS: 9 chains, 10596 flip-flops, 1334 edges
   SLVT SHARE PASS: 5.97% of 70612 instances, limit 30%
   BUS STAGES PASS: 513 bits, two register stages each
   CLOCK clk_core func  SS sinks=10536 min=334.9 mean=382.9 max=406.3 skew= 71.4 slew=115.9
   CLOCK clk_core func  FF sinks=10536 min=203.4 mean=233.4 max=247.8 skew= 44.4 slew=108.8
   CLOCK TREE PASS: 6 sessions of 2 clocks, 125 s
   REACH 10548 registers: nearest cluster at most 22.3 um (u_request.g_row[24].voq_class[22]$_SDFFE_PN0P_), median 10.8 um, limit 25.0 um
   SPARE CELLS PASS
   check_floorplan: floorplan and scan targets met

4. Run E6: the ECO revision on H1
=================================

``make eco`` ran the metal-only ECO stage (``eco/eco_metal.tcl``) on H1's
final database in the same work area. Its first run stopped in the cone
step: the ECO netlist's constraints source ``grade.tcl`` from their own
folder, and the ECO's synthesis had not put it there. The recipe now
copies it, as the base's synthesis does, and the ECO netlist stage kept
its stamp. The stage compared the three nearest clusters on the routed
wires and took the one with the most setup slack:

.. code-block:: text

   ECO: cluster         distance_um   setup_ps    slew_ps  spares
   ECO: spare_c4_r4           297.0      204.1      115.3  spare_c4_r4_aoi21x1_0+spare_c4_r4_invx1_0+spare_c4_r4_bufx2_0, spare_c4_r4_invx1_1
   ECO: spare_c3_r4           312.7      303.7      161.0  spare_c3_r4_aoi21x1_0+spare_c3_r4_invx1_0+spare_c3_r4_bufx2_0, spare_c3_r4_invx1_1
   ECO: spare_c4_r5           321.0      271.2      120.1  spare_c4_r5_aoi21x1_0+spare_c4_r5_invx1_0+spare_c4_r5_bufx2_0, spare_c4_r5_invx1_1
   ECO: chosen spare_c3_r4 (4 spare cells, slew bound 256 ps)

After its detailed route (0 violations, 30 minutes, 29.8 GB peak) and a
separate extraction it read:

.. code-block:: text

   ECO: slack (ps)                                               setup at SS          hold at FF
   ECO:                                                     before     after    before     after
   ECO: u_match.u_pointer_gate.u_icg/ENA                     186.7     280.2     390.6     292.0
   ECO: u_match.u_configuration_gate.u_icg/ENA               282.4     345.7     301.2     250.2
   ECO: worst of the block                                     8.1       7.3       7.4       6.3
   ECO: spare cells used                      4
   ECO: cells added                           0
   ECO: cells removed                         0
   ECO: cells resized                         0
   ECO: cells moved                           0
   ECO: nets unrouted for the ECO             6
   ECO: nets with changed wires             286

The slacks are at the flow's 1176 ps. ``make eco-layers`` found only
metal and via masks changed, M1 only by via pads (``runs/eco_layers_e6.txt``).
The own checks of the ECO revision (``make signoff-eco-checks``) passed:
four-state on the patched RTL, scan shift, SLVT share (5.97%, limit 32%),
bus stages, clock tree and the floorplan check.

5. Sign-off of the four configurations
======================================

``signoff run`` with ``--record`` ran for each configuration on the work
area's results (``-D results=...``, for the ECO also ``-D base=...``), each
with its own ``--out``. The base's first 800 MHz run was ``make
signoff-base`` in the work area's own checkout, which has no lock beside
it, so its lock check read N/A (SIGNOFF PASS, 27 checks, the same figures).
The runs recorded here ran from the project's checkout, where the lock is
compared. Three sign-off runs beside the ECO's detailed route and a view
session ran the machine out of memory: the kernel stopped a routing-check
session of the first 850 MHz run (``openroad exited with -9``), whose
verdict was therefore FAIL on routing alone. It was run again with at most
two other sign-off runs beside it.

.. code-block:: text

   SIGNOFF PASS arrowroot_sch: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS arrowroot_sch_850: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS arrowroot_sch_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS arrowroot_sch_eco_850: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. table:: Release 1.3 against G1 (setup at SS, hold at FF)

   ==========================================  ==============  ==============  ==============
   Figure                                      G1              H1              E6
   ==========================================  ==============  ==============  ==============
   Setup at 1250 ps                            +82.4 ps        +82.1 ps        +81.3 ps
   Setup at 1176 ps                            +8.4 ps         +8.1 ps         +7.3 ps
   Hold                                        +9.0 ps         +7.4 ps         +6.3 ps
   Power at 800 MHz, 850 MHz (workload, TT)    96.2, 100.7 mW  96.4, 100.8 mW  96.4, 100.8 mW
   Static IR drop at 800 MHz, 850 MHz          0.90%, 0.94%    0.82%, 0.87%    0.82%, 0.87%
   Worst clock-tree pin at SS                  112.7 ps        115.9 ps        115.9 ps
   Register skew at SS, mean insertion         57.8, 380.2 ps  71.4, 382.9 ps  70.8, 382.8 ps
   SLVT share                                  7.98%           5.97%           5.97%
   Placed cells                                70,428          70,612          70,612
   Synthesized cells                           63,932          63,730          63,328
   ==========================================  ==============  ==============  ==============

The worst setup path at both grades ends at ``u_match.xb_cfg_sel[59]``,
launched from ``u_match.g_grant[9].grant_q[11]``, with 16 RVT, 6 LVT and
8 SLVT pins on it (``make report-critical``). Worst paths:
``runs/worst_paths_h1.txt``, ``runs/worst_paths_h1_850.txt``,
``runs/worst_paths_e6.txt`` and ``runs/worst_paths_e6_850.txt``.

6. Hand-off views
=================

``make views``, ``views-850``, ``make -o eco views-eco`` and ``views-eco-850``
wrote the four sets in the work area after the sign-off runs. The first
``make views`` stopped twice: the timing model's copy of the functional
constraints did not find ``grade.tcl`` beside it, and the new period check
read the shift constraints, whose ``clk_core`` is 10 ns at either grade.
Both were fixed, and every set then passed its period check:

.. code-block:: text

   views_period: build/views/arrowroot_sch_func.sdc: clk_core 1250 ps, expected 1250 ps, ok
   views_period: build/views_850/arrowroot_sch_850_func.sdc: clk_core 1176 ps, expected 1176 ps, ok
   views_period: build/views/eco/arrowroot_sch_eco_func.sdc: clk_core 1250 ps, expected 1250 ps, ok
   views_period: build/views_850/eco/arrowroot_sch_eco_850_func.sdc: clk_core 1176 ps, expected 1176 ps, ok

The 800 MHz functional constraints give ``xb_cfg_valid`` its 680 ps budget
and the 850 MHz ones 640 ps with ``clk_ctl`` at 9.408 ns. The clock-to-output
arc of ``xb_cfg_valid`` starts at 651, 478 and 376 ps in H1's slow, typical
and fast models and at 650, 477 and 376 ps in E6's.

7. Stage times
==============

.. table:: Run time and memory of release 1.3

   =======================================  ============  ==========
   Step                                     Time          Peak
   =======================================  ============  ==========
   Synthesis to placement                   14 min        1.7 GB
   Tree stage                               7 min         2.0 GB
   Global route                             10 min        3.1 GB
   Detailed route (10 threads)              1 h 6 min     28.0 GB
   Repair stage with its route              40 min        30.8 GB
   Route-fix stage, swaps only              3 min         --
   Finish and GDS                           6 min         4.2 GB
   Own checks of the base                   5 min         --
   ECO stage with its route                 34 min        29.8 GB
   ECO finish and GDS                       7 min         --
   Own checks of the ECO                    7 min         --
   One sign-off run                         about 30 min  up to 9 GB
   One view set                             about 8 min   --
   =======================================  ============  ==========

The base took 2 h 27 min to GDS with nothing beside it (G1: 4 h 10 min to
sign-off with other runs beside it). A sign-off run's routing check holds
about 9 GB in a session, so no more than two sign-off runs should run
beside a detailed route.

8. Not run and open
===================

* ``make signoff`` did not run end to end for this release. Its steps ran
  one by one in the same work area, the ECO's route beside the base's
  sign-off, and the sign-off runs from the project's checkout.
* The control port's surviving mutant stands (section 2).
* H1's 850 MHz margin is +8.1 ps and E6's +7.3 ps, near the route-fix
  target of 8 ps; the ECO's reroute took 0.8 ps.
* The clock net split of section 3 is not in the flow.

9. Reference model's acknowledge synchronizer
=============================================

Interface Specification, section 3.2, clears the acknowledge synchronizer
at the end of each control reset cycle, and ``sch_ctl_port`` does so. The
reference model had loaded its two stages on every ``clk_ctl`` edge; it now
clears them in a control reset cycle as well. At the specified clocks and
minimum reset length no port shows the difference. The function checks
were run again on the changed model, from the project's checkout, with
their own ``--out`` folders:

.. table:: Function checks on the changed reference model

   =========================  ================================  ==========================================
   Configuration              Checks run                        Result
   =========================  ================================  ==========================================
   ``arrowroot_sch``          lock, design, bench, coverage,    PASS; 3,276.8 Gb/s, 18 cycles; lines
                              mutants                           99.5%, branches 98.7%; mutants 30 of 30,
                                                                control 19 of 20 (survivor 109)
   ``arrowroot_sch_850``      lock, design, bench               PASS; 3,483 Gb/s, 18 cycles
   ``arrowroot_sch_eco``      lock, design, bench, coverage,    PASS on the patched RTL; 3,276.8 Gb/s,
                              mutants                           18 cycles; lines 99.5%, branches 98.7%;
                                                                mutants 30 of 30, control 19 of 20
                                                                (survivor 109)
   ``arrowroot_sch_eco_850``  lock, design, bench               PASS on the patched RTL; 3,483 Gb/s,
                                                                18 cycles
   =========================  ================================  ==========================================

The sign-off runs of section 5 ran the bench with the model as it was
before this change and were not run again in full; their layout checks do
not read the model, and H1 and E6 are unchanged.
