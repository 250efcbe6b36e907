.. ----------------------------------------------------------------------------
.. integration.rst
.. Notes for integrating the block into the chip
.. ----------------------------------------------------------------------------

==================================
Arrowroot-SCH Integration Notes
==================================

1. Block
========

``arrowroot_sch`` is a flat hard block with its supply pins on the top metal
and its signal pins on the four edges. It takes two clocks and two resets and
needs no other block at run time. The behaviour at the ports is defined by the
interface specification, and the floorplan by the design plan.

2. Clocks and resets
====================

The block expects the following clocks and resets.

=================  =========  ===================================================
Pin                Edge       Requirement
=================  =========  ===================================================
``clk_core``       south      1.25 ns, 40 ps setup and 8 ps hold uncertainty
``clk_ctl``        north      10 ns, asynchronous to ``clk_core``
``rst_core_n``     south      Asynchronous, low for at least 48 ``clk_core`` cycles
``rst_ctl_n``      north      Asynchronous, low for at least 4 ``clk_ctl`` cycles
=================  =========  ===================================================

Both resets are synchronized inside the block, so they may be driven from any
source. In shift mode both clocks run at 10 ns with ``scan_en`` high.

3. Neighbours
=============

The line cards, the crossbar and the control requester each have rules to
follow, as listed below.

* A line card clears its credit count while ``cr_ready`` is low and counts the
  pulses on ``cr_credit`` from then on. It sends input i's arrival on lane
  i / 8 in slot cycle i mod 8, counted from ``cr_slot_start``.
* The crossbar applies ``xb_cfg_en`` and ``xb_cfg_sel`` for the eight cycles
  that begin with ``xb_cfg_valid``, drives ``xb_egress_ready`` for the next
  slot, and raises ``xb_slot_skip`` in slot cycle 6 to discard a matching.
* The control requester follows the four-phase handshake and holds address
  and data while ``ctl_req`` is high.

4. Port budgets
===============

The port delays are counted from the mean clock arrival at the block's
registers, with a ``BUFx4`` driver and a 5 fF load on every pin. The budgets
are listed in the design plan, section 5.1, and in the constraints.

5. Hand-off views
=================

``make views`` writes the GDS, LEF, Liberty (slow and fast), gate-level
netlist, SPEF and the SDC of each mode into ``build/views``. Figures that rest
on the memories are estimates, because the memories have only a typical
Liberty view.
