.. ----------------------------------------------------------------------------
.. eco.rst
.. ECO revision on the routed base, runs E1 and E2
.. ----------------------------------------------------------------------------

=====================================
Arrowroot-SCH ECO Revision
=====================================

1. Change
=========

The ECO revision ``arrowroot_sch_eco`` holds the grant and accept pointers
and the configuration register on a slot skip, and reissues the held
configuration in the next slot (Arrowroot-SCH Integration Notes, section 8).
In the RTL the loads of the pointer and configuration clock gates become
``slot_end & ~skip``, and the dequeue list still loads at every
``slot_end``. The patch in ``eco/`` is applied to a copy of the frozen
sources by ``make eco-rtl``, and the patched sources pass the testbench,
coverage and mutants (``make eco-bench``).

2. Physical ECO, run E1
=======================

Run E1 is the ECO part of one ``make signoff`` at commit ``d55f8da``. The
ECO stage read run F10's signed-off final database, took the fan-in cones of
the two clock-gate enables from the patched netlist, placed their cells with
every other cell locked, unrouted the changed nets and rerouted the block
incrementally. The stage's report (``eco_route.rpt``) reads as follows.

.. code-block:: text

   cell   eco_cell_1     AO21x1_ASAP7_75t_R     from _111801_
   cell   eco_cell_2     INVx1_ASAP7_75t_L      from _072079_
   leaf   eco_net_2      u_match.skip$_SDFF_PN0_/QN on net net10318, 55.6 um from the cone
   leaf   eco_net_4      u_slot.slot_end$_SDFF_PN1_/QN on net net10145, 31.1 um from the cone
   leaf   eco_net_5      u_reset_core.stage2$_DFF_P_/QN on net net10270, 17.1 um from the cone
   load   eco_net_1      u_match.u_pointer_gate.u_icg/ENA from net net7424
   load   eco_net_1      u_match.u_configuration_gate.u_icg/ENA from net net10774
   place  eco_cell_1     at 100.818 92.070 um
   place  eco_cell_2     at 96.606 102.060 um

The new enable is ``(slot_end & ~skip) | ~reset``, one ``AO21x1`` and one
inverter fed from the existing ``skip``, ``slot_end`` and reset synchronizer
registers. No flip-flop is added, so no clock or scan connection changes,
and the old enable drivers keep other loads, so no cell is removed.

The next table gives the ECO's count against its limit of 300 instances.

.. table:: Instances touched by the ECO

   ================================  ======
   Item                              Count
   ================================  ======
   Cells added                       2
   Cells removed                     0
   Cells resized                     0
   Cells moved                       0
   Nets added                        2
   Nets unrouted for the ECO         5
   Nets whose wires changed          265
   ================================  ======

The router changed the wires of 260 nets beyond the five that the ECO
unrouted, because it rips up neighbours where the new wires cross them.
Its detailed route read the whole block again and took 1 hour 5 minutes at
12 threads with a 31.2 GB peak (markers 344, 243, 238, 1, 1 and 0 after six
passes). The finish stage and the GDS took about 10 minutes.

3. Slack
========

The stage measured the slack with parasitics extracted in a session of its
own, before the change on the base's final database and after it on the
rerouted one. The next table gives the two enables, whose paths close the
pointer loop, and the worst path of the block.

.. table:: Slack before and after the ECO (ps)

   ==========================================  ========  ========  ========  ========
   Endpoint                                    Setup SS  Setup SS  Hold FF   Hold FF
                                               before    after     before    after
   ==========================================  ========  ========  ========  ========
   ``u_match.u_pointer_gate.u_icg/ENA``        52.4      102.3     499.2     265.4
   ``u_match.u_configuration_gate.u_icg/ENA``  379.3     156.4     319.5     220.6
   Worst of the block                          5.7       5.8       9.4       9.7
   ==========================================  ========  ========  ========  ========

The pointer enable gains 49.9 ps and the configuration enable loses
222.9 ps, and both now take the same two-gate cone from three registers. The worst path of
the block is still the grant-to-snapshot path of run F10 and is not on the
changed nets.

4. Sign-off
===========

``make signoff-eco`` ran the project's own checks on the ECO database and
then ``signoff run signoff/arrowroot_sch_eco.toml --record -j 8``. The
verdict was SIGNOFF PASS with 29 checks passed, including ``frozen``
(ports, pins, pin order, outline, clock tree and placement unchanged
against F10's final database) and the goal ``eco_instances`` of 2 against at
most 300 (``runs/signoff_release1.txt``, ``runs/worst_paths_e1.txt``).
After commit ``f61db90`` recorded the figures, ``signoff run --release`` on
the same database also gave SIGNOFF PASS, with 30 checks passed.

.. table:: F10 and E1 at sign-off

   ==================================  ==================  ====================
   Figure                              F10 (base)          E1 (ECO)
   ==================================  ==================  ====================
   Setup at SS, func                   +5.7 ps             +5.8 ps
   Hold, worst corner (FF)             +9.4 ps             +9.7 ps
   Slew pins over at SS                0                   0
   Port-register skew at SS            50.6 ps             50.6 ps
   Clock-pin slew at TT                55.6 ps             55.6 ps
   Register skew at SS, FF             80.6 ps, 50.5 ps    80.1 ps, 50.7 ps
   Cell area                           9,529.4 um2         9,529.5 um2
   Wire length                         761,313 um          761,363 um
   Power (workload, TT)                96.0 mW             96.0 mW
   SLVT share                          8.04%               8.04%
   Static IR drop (VSS)                0.95%               0.95%
   ==================================  ==================  ====================

The register skew and SLVT figures are the project's clock-tree and
SLVT-share checks, and the others are sign-off's. The SLVT check ran with
the base revision's limit of 30%, which is tighter than the ECO's 32%.
Equivalence proved every output, register and macro input of the ECO
database equal to the resynthesized patched netlist, and the gate-level
bench ran the patched testbench's 12 tests on the patched synthesized
netlist and on the ECO's final netlist, each from four start states, and
all passed.

5. Not done
===========

* The patched netlist has 63,643 cells against the base's 63,932, because
  synthesis of the patched RTL mapped some logic differently. The ECO copies
  only the enable cones from it, so the difference does not reach the
  layout, and equivalence is proved against that netlist.
* The detailed route rereads the whole block, so the ECO stage takes about
  75 minutes for two cells. Routing only the changed nets in a scratch
  session was not tried.

6. Run E2 on run F11
====================

6.1 Stage
---------

Run E2 is the ECO stage on run F11's final database (record Sixth pass).
Before its route the stage now removes the wire of every unchanged signal
net that has a wire point on a global-routing cell line inside a pin shape
of its own net, so that the router routes it again from its guides (commit
``664dd8d``). This is the repair stage's step against the router's stop
DRT-1231 (record Sixth pass, section 4); clock nets are left as they are,
because the tree is frozen. The stage's report (``eco_route.rpt``) reads
as follows, with the 43 lines of the rerouted nets left out.

.. code-block:: text

   cell   eco_cell_1     AO21x1_ASAP7_75t_R     from _111801_
   cell   eco_cell_2     INVx1_ASAP7_75t_L      from _072079_
   leaf   eco_net_2      u_match.skip$_SDFF_PN0_/QN on net net10318, 55.6 um from the cone
   leaf   eco_net_4      u_slot.slot_end$_SDFF_PN1_/QN on net net10145, 31.1 um from the cone
   leaf   eco_net_5      u_reset_core.stage2$_DFF_P_/QN on net net10270, 17.1 um from the cone
   load   eco_net_1      u_match.u_pointer_gate.u_icg/ENA from net net7424
   load   eco_net_1      u_match.u_configuration_gate.u_icg/ENA from net net10774
   place  eco_cell_1     at 100.818 92.070 um
   place  eco_cell_2     at 96.606 102.060 um
   nets routed again for a pin at a cell line: 43

   slack (ps)                                               setup at SS          hold at FF
                                                       before     after    before     after
   u_match.u_pointer_gate.u_icg/ENA                      55.1      94.1     498.1     264.7
   u_match.u_configuration_gate.u_icg/ENA               382.1     142.9     320.9     224.1
   worst of the block                                     7.0       7.2       9.6       7.8

   cells added                           2
   cells removed                         0
   cells resized                         0
   cells moved                           0
   nets added                            2
   nets unrouted for the ECO             5
   nets with changed wires             289

The two cells, their inputs and their places are E1's. The pointer enable
gains 39.0 ps of setup slack and the configuration enable loses 239.2 ps;
the worst path of the block is F11's grant-to-snapshot path and is not on
the changed nets. The detailed route ended with 0 markers after five passes
(757, 294, 253, 3 and 0) in 34 minutes at 12 threads with a 31.0 GB peak,
and the finish stage and the GDS took about 10 minutes.

6.2 Sign-off
------------

``make signoff`` at commit ``855ce12``, in the work area on a checkout with
no local change, reused every stage of F11 and E2 from its content stamp.
It signed off F11's final database again, with the figures and worst paths
of F11's own sign-off, ran the ECO's finish stage and GDS, then the
project's own checks on the ECO database and ``signoff run
signoff/arrowroot_sch_eco.toml --record -j 8``. The verdict was SIGNOFF
PASS with 29 checks passed, including ``frozen`` against F11's final
database and the goal ``eco_instances`` of 2 against at most 300
(``runs/signoff_release11.txt``, ``runs/worst_paths_e2.txt``). Commit
``7cc6258`` records both revisions' figures in ``runs/signoff.csv`` and is
release 1.1.

.. table:: F11 and E2 at sign-off

   ==================================  ==================  ====================
   Figure                              F11 (base)          E2 (ECO)
   ==================================  ==================  ====================
   Setup at SS, func                   +7.0 ps             +7.2 ps
   Hold, worst corner (FF)             +9.6 ps             +7.8 ps
   Slew pins over; worst at SS         0; 271.6 ps         0; 271.2 ps
   Port-register skew at SS            50.4 ps             50.4 ps
   Clock-pin slew at TT                58.0 ps             58.0 ps
   Register skew at SS, FF             80.1 ps, 50.1 ps    80.3 ps, 50.1 ps
   Mean insertion at SS                379.2 ps            379.3 ps
   Placed cells (SLVT share)           70,039 (8.04%)      70,041 (8.04%)
   Cell area                           9,526.6 um2         9,526.7 um2
   Wire length                         761,309 um          761,356 um
   Static IR drop (VSS, VDD)           0.95%, 0.87%        0.95%, 0.87%
   Power (workload, TT)                96.0 mW             96.0 mW
   ==================================  ==================  ====================

The register skew, insertion and SLVT figures are the project's checks, and
the others are sign-off's. E2's worst hold path, at +7.8 ps, runs from a
VOQ class register to a request snapshot register in row 27, as F11's does
in row 20; hold stays above zero but below F11's 9.6 ps, because the router
changed the wires of 289 nets. In ``make signoff`` the ECO's SLVT check ran
with the base revision's limit of 30%; since commit ``7cc6258`` it uses the
ECO's 32% (``ECO_SLVT_LIMIT``), and ``make -o eco signoff-eco-checks`` at
that commit passed with the same share.
