.. ----------------------------------------------------------------------------
.. rtl_periph_notes.rst
.. Control port, register file and bus stage structure
.. ----------------------------------------------------------------------------

=================================================
Arrowroot-SCH Control Port and Bus Stage Notes
=================================================

1. Design
=========

Three units sit outside the scheduling path. ``sch_ctl_port`` runs on
``clk_ctl`` and terminates the four-phase handshake at the pins.
``sch_regs`` runs on ``clk_core`` and holds the register map of the interface
specification, section 10.2. Two copies of ``sch_bus_stage`` form the
pass-through bus (``u_bus_stage1`` and ``u_bus_stage2``). The behaviour at the
ports is given in the interface specification, sections 9 and 10. These notes
give the structure behind it.

2. Control crossing
===================

2.1 Structure
-------------

The control side registers ``ctl_req`` on every ``clk_ctl`` edge and takes
``ctl_we``, ``ctl_addr`` and ``ctl_wdata`` with the request (3.1). The machine
has two state flip-flops, and each drives a crossing or a pin directly.
``state[0]`` is high in BUSY and is the crossing request, and ``state[1]`` is
high in DONE and is ``ctl_ack``. The request therefore falls at the same edge at which
``ctl_ack`` rises, and neither can glitch.

On the core side the acknowledge register simply follows the synchronized
request. The access is the one cycle in which the synchronized request is high
and the acknowledge is still low, and it is masked during a core reset. The
read-data register loads only at an access, with 0 for a write.

The signals that cross between the clocks are listed below.

====================  ============  ===============  =============================================
Signal                From          To               Scheme
====================  ============  ===============  =============================================
``request``           ``clk_ctl``   ``clk_core``     ``u_regs.u_request_sync``, two stages
``core_acknowledge``  ``clk_core``  ``clk_ctl``      ``u_ctl_port.u_acknowledge_sync``, two stages
``write``             ``clk_ctl``   ``clk_core``     Held data, used only at an access
``address``           ``clk_ctl``   ``clk_core``     Held data, used only at an access
``write_data``        ``clk_ctl``   ``clk_core``     Held data, used only at an access
``core_read_data``    ``clk_core``  ``clk_ctl``      Held data, loaded when the acknowledge arrives
====================  ============  ===============  =============================================

The held data paths are qualified by the synchronizer of the receiving side
and are timed with a maximum delay of one ``clk_core`` period. The operand
registers load with the request at least one ``clk_ctl`` cycle before the
crossing request rises and hold until the port is idle again (3.1), so the
write flag, address and write data never change while the core can still
perform the access.

2.2 Access timing
-----------------

The sequence of one access in the absence of resets is given in the next
table.

=====  ============  ===========================================================
Step   Clock         Event
=====  ============  ===========================================================
1      ``clk_ctl``   Registered request is high in IDLE, crossing request rises
2      ``clk_core``  Synchronized request is high two edges later
3      ``clk_core``  Access cycle, acknowledge and read data load at its end
4      ``clk_ctl``   Synchronized acknowledge is high two edges later
5      ``clk_ctl``   ``ctl_ack`` rises, ``ctl_rdata`` loads, crossing request falls
6      ``clk_core``  Acknowledge falls at the third edge after the request falls
7      ``clk_ctl``   Registered request is low, ``ctl_ack`` falls one edge later
=====  ============  ===========================================================

IDLE accepts a new request only while its synchronized acknowledge is low, so
a core acknowledge left over from an abandoned access is never taken for the
next one.

3. Registers
============

3.1 Control side
----------------

The flip-flops of ``sch_ctl_port`` are listed below. All run on ``clk_ctl``,
and those with a reset value reset with the control reset. The operand
registers load only out of reset, while ``ctl_req`` is high, at an edge after
which the machine is in IDLE, and hold through BUSY, DONE and a control reset.

==========================  =====  =========  ======================================
Register                    Bits   Reset      Loads
==========================  =====  =========  ======================================
``port_request``            1      0          ``ctl_req``, every edge
``write``                   1      none       ``ctl_we``, with the request
``address``                 12     none       ``ctl_addr``, with the request
``write_data``              32     none       ``ctl_wdata``, with the request
``state``                   2      IDLE       IDLE, BUSY, DONE
``u_acknowledge_sync``      2      0          Core acknowledge
``ctl_rdata``               32     0          ``core_read_data`` on leaving BUSY
==========================  =====  =========  ======================================

3.2 Core side
-------------

The flip-flops of ``sch_regs`` are listed below. All run on ``clk_core`` and
reset with the core reset.

==========================  =====  ===========  ===========================================
Register                    Bits   Reset        Loads
==========================  =====  ===========  ===========================================
``u_request_sync``          2      0            Crossing request
``acknowledge``             1      0            Synchronized request
``read_data``               32     none         Read value or 0, at an access
``input_enable``            32     all ones     INPUT_ENABLE write
``output_enable``           32     all ones     OUTPUT_ENABLE write
``error_status``            5      0            Drop reasons set, write of ones clears
``g_counter[k].count``      8x32   0            Write, else events added, gated
==========================  =====  ===========  ===========================================

The counters are placed in address order. Each has its own clock gate
(``g_counter[k].u_counter_gate``) whose enable is any of its events, a write
to it, or the core reset. The next table gives the events that each one adds.

=====  =======  =================  ==============================================
k      Address  Name               Events added per cycle
=====  =======  =================  ==============================================
0      0x008    ARRIVAL_COUNT      ``decided_accept`` bits
1      0x009    DEPARTURE_COUNT    ``dep_valid`` bits
2      0x00A    SKIP_COUNT         ``skip_event``
3      0x00B    DROP_NOTREADY      ``decided_drop[5g]`` over the four lanes
4      0x00C    DROP_CREDIT        ``decided_drop[5g+1]`` over the four lanes
5      0x00D    DROP_LANE          ``decided_drop[5g+2]`` over the four lanes
6      0x00E    DROP_GROUP         ``decided_drop[5g+3]`` over the four lanes
7      0x00F    DROP_ROW           ``decided_drop[5g+4]`` over the four lanes
=====  =======  =================  ==============================================

STATUS reads ``ready`` and ``sweep_active`` directly and gives the cells per
input as ``LINK_DEPTH / 8`` from the parameter of ``sch_regs``.

3.3 Bus stage
-------------

Each stage has an ungated valid flip-flop (``out_valid``) with a reset and 512
data flip-flops (``out_data``) without one. The data flip-flops sit behind one
clock gate (``u_data_gate``) whose enable is the incoming valid with the core
reset masked out, so a stage keeps its last beat between valids and through a
reset.

4. Resets
=========

The effect of each reset on these units is given in the table.

===============  =================================================================
Reset            Effect
===============  =================================================================
Core reset       Request synchronizer, acknowledge, enables, error status and
                 counters take their reset values. No access is made while the
                 reset lasts, so a pending request waits and is performed after
                 it. Bus valids clear, and bus data and ``read_data`` are kept.
Control reset    ``port_request``, the state, the acknowledge synchronizer and
                 ``ctl_rdata`` clear. The crossing request and ``ctl_ack`` fall at
                 the end of the first reset cycle. The registered ``write``,
                 ``address`` and ``write_data`` keep their contents.
===============  =================================================================

``read_data`` has no reset, and this adds to the registers without a reset
named in the interface specification, section 3.4. A core reset can begin
after an access, while the control side is still synchronizing its
acknowledge. The control side then still completes the access and loads
``ctl_rdata``, and a reset value at that point would return 0 for an
acknowledged read. The register is seen only through ``ctl_rdata``, which
loads it after an access, so its power-up value never reaches a pin.
