.. ----------------------------------------------------------------------------
.. checks.rst
.. Project checks beyond the sign-off command
.. ----------------------------------------------------------------------------

==============================
Arrowroot-SCH Project Checks
==============================

1. Scope
========

The sign-off command judges the function, logic, timing and layout of
``arrowroot_sch``. Five short scripts of the project cover what it does not
measure: that no control output is unknown after reset, that every scan chain
shifts in its recorded order, that SLVT cells stay within their share, that
the pass-through bus crosses with two register stages at the planned places,
and that the clock trees meet their insertion delay and skew targets. Each
script prints one closing line, ``PASS`` or ``FAIL``, and exits non-zero on a
failure.

The floorplan check (``make check-floorplan``, ``scripts/check_floorplan.tcl``)
holds the placed or final database and the flow's settings to the floorplan
and scan targets: starting utilization, aspect ratio and the frozen outline,
keep-outs, pin edges, macro orientation, the nine chains and the routing
layers. Its companion ``check-floorplan-fails`` moves one pin to the wrong
edge and gives a wrong frozen outline.

``make signoff`` runs these checks on ``6_final.odb`` and then the sign-off
command. The block is flat, so no timing across a hierarchy is needed: sign-off
times the whole layout in one piece. The constraints set no slew limit on
clock paths, so no own clock-slew check is needed either (section 6).

The make targets are listed in the table. The run times are for the full
design on one thread, except ``clock-tree``, which runs two sessions at a time.

=================  ======================================  ==============================  ========
Target             Script                                  Input                           Run time
=================  ======================================  ==============================  ========
``fourstate``      ``scripts/fourstate.sh``                ``rtl/*.sv``                    2 s
``scan-shift``     ``scripts/scan_shift.sh``               placed database, chain files    3 min
``slvt-share``     ``scripts/slvt_share.tcl``              final or placed database        2 s
``bus-stages``     ``scripts/bus_stages.tcl``              final or placed database        2 s
``clock-tree``     ``scripts/clock_tree.tcl``              final database and its SPEF     3 min
``spare-cells``    ``scripts/spare_cells.tcl``             final or placed database        10 s
=================  ======================================  ==============================  ========

``make checks`` runs all six. Every target has a companion ending in
``-fails`` that runs the script on a bad input from ``tests/cases/`` and
passes only if the script fails with the expected message. ``make
checks-fail`` runs all six companions.

The database is ``6_final.odb`` of the flow when it exists, else
``3_place.odb`` (``CHECKS_DATABASE`` overrides it). ``make place`` runs first
only when the database is missing, so an existing one is checked as it stands.

A check that cannot run fails. A missing tool, file, chain or port, a line of
a chain file that cannot be read, a compile error, a crash and a time-out all
end in ``FAIL`` with the cause.

2. Four-state reset simulation
==============================

2.1 Method
----------

Icarus Verilog (``-g2012``, four-state) simulates the RTL with the register
file model from ``tb/models`` and the ASAP7 ``ICGx1`` model of the PDK. The
bench ``scripts/fourstate_tb.sv`` is its own and leaves every flip-flop at X
from power-up. Both resets are low from time zero, ``rst_core_n`` for exactly
48 ``clk_core`` cycles and ``rst_ctl_n`` for exactly 4 ``clk_ctl`` cycles, the
minimum lengths of the Arrowroot-SCH Interface Specification, section 3.3.
``clk_ctl`` starts 3.3 ns off the ``clk_core`` grid.

After the resets the bench idles until ``cr_ready`` rises and 40 cycles more,
reads ``ID``, then sends 12 slots of arrivals on all four lanes (one per input
per slot, to a rotating output), a bus beat every second cycle and one slot
skip. It writes ``OUTPUT_ENABLE``, reads ``ARRIVAL_COUNT`` and idles 100
cycles. About 600 ``clk_core`` and 70 ``clk_ctl`` cycles are checked.

2.2 Checked outputs
-------------------

Each output is sampled at every falling edge of its clock, from the third
rising edge in reset onwards. Two edges pass the reset synchronizer and the
third loads the reset values, so from then on every output must be 0 or 1.
The table lists the outputs.

=================================================================  ========  ===========================================
Output                                                             Clock     Checked
=================================================================  ========  ===========================================
``cr_credit``, ``cr_slot_start``, ``cr_ready``, ``bus_out_valid``  core      every cycle from the third edge in reset
``xb_cfg_valid``, ``xb_cfg_en``, ``xb_cfg_sel``, ``dep_valid``     core      every cycle from the third edge in reset
``ctl_ack``, ``ctl_rdata``                                         control   every cycle from the third edge in reset
``bus_out_data``, ``dep_desc``                                     core      never, no reset by design (section 3.4)
``scan_out``                                                       scan      never, defined only in shift mode
=================================================================  ========  ===========================================

2.3 Failure and limits
----------------------

The check fails on any X or Z sample, on an RTL assertion (``$error``), when
``cr_ready`` does not rise within 400 cycles of reset release, when an access
gets no acknowledge within 20 ``clk_ctl`` cycles, when the traffic produces no
departure, credit, bus beat or configuration, or after 300 s. If Icarus cannot
parse the RTL, its messages name the file, line and construct.

RTL simulation is X-optimistic. An ``if`` or ``case`` on an unknown value takes
the ``else`` or ``default`` branch, so a register that lost its reset but is
loaded through such a branch can look defined here. The sign-off gate-level
runs from random and all-ones starts cover that case. Only one reset sequence
is run, both resets together from power-up.

The bad input ``tests/cases/fourstate_slot_start_no_reset.patch`` removes the
reset of ``cr_slot_start``. ``make fourstate-fails`` applies it to a copy of
``rtl/`` in ``build/checks`` and expects ``cr_slot_start`` to be reported
unknown at ``clk_core`` cycle 3.

3. Scan shift simulation
========================

3.1 Method
----------

OpenROAD writes the netlist of ``3_place.odb``, which holds the nine stitched
chains. Icarus simulates it with the PDK's cell models, whose RVT text serves
the LVT and SLVT cells under their own names because the three have the same
functions. ``scan_en`` is 1, and ``clk_core`` and ``clk_ctl`` run from one
10 ns source. The chain lengths and orders are read from ``chains.txt`` and
``chain_N.txt`` in the flow's scan folder.

Every chain gets its own phase of the 16-bit maximal-length sequence of
x^16 + x^14 + x^13 + x^11 + 1 and is shifted for 1,328 edges (the longest
chain plus 20). Each SDFH inverts, so the flip-flop at position p holds the
bit applied p - 1 edges earlier, inverted p times.

3.2 Checks
----------

The simulation checks the following.

=============================  ================================================================
Item                           Rule
=============================  ================================================================
Coverage                       The chain files hold exactly the SDFH cells of the netlist
Chain count                    Nine chains, 0 to 7 on ``clk_core`` and 8 on ``clk_ctl``
Scan output before length L    ``scan_out[k]`` is X after each of the first L - 1 edges
Scan output from length L on   ``scan_out[k]`` equals the input of L - 1 edges before, inverted
                               when L is odd, after every edge
Order                          In the last 20 edges every flip-flop's QN equals the value due at
                               its position in the order file
=============================  ================================================================

A broken or shortened link changes the first defined output or the sequence.
Two flip-flops that trade places keep the length and the scan output of their
chain, so only the order check finds them. Any
run of 17 bits of the sequence occurs once per period and never as the
complement of another, so two positions always differ within the 20 edges.

3.3 Failure and limits
----------------------

The check fails on any mismatch, a count that differs, or after 1,200 s of
simulation. The chain files are written at global placement, so a global
placement run without the later placement steps leaves them out of step with
``3_place.odb``, and the check then fails until ``make place`` has run. The simulation has zero delay. On a database with a clock tree, a
flip-flop whose clock arrives later than its neighbour's data could take two
bits in one edge, which fails the check and never passes it. Capture mode and
the clock-gate enables in functional mode are not simulated.

Two bad inputs edit the database before the netlist is written.
``tests/cases/scan_cells_swapped.tcl`` swaps positions 600 and 601 of chain 3,
and ``tests/cases/scan_link_broken.tcl`` leaves the scan input of position 700
of chain 5 open. ``make scan-shift-fails`` simulates both in one run and
expects an order failure at position 600 or 601 of chain 3 and an unknown
``scan_out[5]`` after edge 1,308.

4. SLVT share
=============

The script counts the standard-cell instances by threshold from the master
name (``_L``, ``_R`` or ``_SL``). Well taps, fillers, decaps, endcaps and
macros carry no logic or no threshold and are left out of the count, which
gives the higher of the two readings of the share. A cell of no known
threshold stops the check.

The limit is 30% (``SLVT_LIMIT``), the base revision's own target, which
leaves two points under the requirement's 32% for the ECO. For the ECO
revision the limit is 32% (``SLVT_LIMIT=32``). The check fails when the share
is above the limit.

The bad input ``tests/cases/slvt_all_swapped.tcl`` moves every logic cell to
its SLVT master in memory. ``make slvt-share-fails`` expects the check to fail.

5. Pass-through bus stages
==========================

5.1 Structure
-------------

For each of the 513 bus bits the script traces forward from ``bus_in_*``
through combinational cells to the next registers, then from the output of
each stage in turn. Scan inputs and scan outputs are not bus loads. The rules
are given in the table.

=====================  ========================================================================
Segment                Rule
=====================  ========================================================================
Pin to stage 1         Reaches the D pin of exactly one flip-flop and nothing else
Stage 1 to stage 2     Reaches the D pin of exactly one other flip-flop and nothing else
Stage 2 to pin         Reaches only the ``bus_out_*`` port of the same bit
Data bits, passed      Cells of one input only (buffers and inverters)
Valid bit, passed      Any combinational cell, and clock-gate enables may be loads
Registers              Each of the 1,026 registers serves one bit and one stage
=====================  ========================================================================

Inverters are passed because an SDFH has only ``QN``, so each data stage has
one. The valid bit carries the reset gating and feeds the clock-gate enables of
the data, so its segments may hold logic, but still exactly one register each.

5.2 Placement
-------------

The x coordinate of each register is its centre relative to the core's west
edge. The mean over each stage, divided by the core width, must lie within
0.10 of 1/3 for stage 1 and of 2/3 for stage 2. The script also prints the
smallest and largest x of each stage.

5.3 Failure
-----------

The check fails on any broken rule above. Two bad inputs are edits of the
database in memory. ``tests/cases/bus_stage_bypassed.tcl`` moves the loads of
the stage-2 register of bit 100 to its stage-1 register, and
``tests/cases/bus_stage1_moved.tcl`` places every stage-1 register at the east
edge. ``make bus-stages-fails`` expects the first to be reported as
``bus_out_data[100]`` reached from stage 1 and the second as stage 1 lying at
0.9 of the width or more.

6. Clock tree
=============

6.1 Method
----------

Each mode (``func``, ``shift``) is timed at each corner (SS, TT, FF) in an
openroad session of its own, two sessions at a time. A session reads the
ASAP7 NLDM Liberty of its corner for the LVT, RVT and SLVT cells and the
``fakeregfile_128x64`` model, then the database, the mode's constraints with
the tree marked as built, and the SPEF of the same name beside the database.
Every clock is propagated.

The trees of ``clk_core`` and ``clk_ctl`` are followed from their ports
through cells of one input (buffers, inverters and the dummy loads of the
tree) and through the clock gates. Register and SRAM clock pins are the
sinks. The ``CLK`` pins of the clock gates are not sinks and get a line of
their own. Every register clock pin known to the timer must be a sink of one
of the two trees.

The arrival at a pin is that of the rising edge, midway between the early and
the late analysis. Because the derates are symmetric, this is the nominal
arrival. Insertion delay is the least, mean and greatest arrival over the
sinks, and skew is the greatest less the least. The slew figure is the worst
slew of the late analysis over every pin of the tree: inputs and outputs of
buffers, inverters and clock gates, and the register and SRAM clock pins.

The shift constraints hold ``scan_en`` at 1. With its ``SE`` pin constant,
the ASAP7 clock gate keeps only its conditional falling ``CLK`` to ``GCLK``
arc in OpenSTA, and the gated registers see no rising edge. In the ``shift``
session the case analysis is therefore removed from the port and set to 1 on
the ``SE`` pins of the scan flip-flops, which are with the clock gates the
only loads of ``scan_en``. The ``SE`` pins of the clock gates are left free,
and every sink is timed in both modes.

6.2 Limits
----------

The limits are given in the table and hold in both modes. Every other figure
is printed only.

============  ======================  ======  ========
Clock         Figure                  Corner  Limit
============  ======================  ======  ========
``clk_core``  mean insertion delay    SS      450 ps
``clk_core``  skew                    SS      100 ps
``clk_core``  skew                    FF      60 ps
``clk_ctl``   mean insertion delay    SS      450 ps
``clk_ctl``   skew                    SS      60 ps
both          slew at every tree pin  all     120 ps
============  ======================  ======  ========

The slew limit is the Design Plan's tree transition limit (section 12.4).
It holds at every pin of the tree, not only at the register clock pins,
whose 60 ps at TT the sign-off ``clocks`` check judges. A slew failure
names the worst pin and the number of tree pins over the limit.
``CHECK_SLEW_LIST=N`` prints the N worst tree pins of each session.

6.3 Output and failure
----------------------

Each session prints one line per clock, which a run record can quote::

  CLOCK clk_core func  SS sinks=10488 min=331.7 mean=368.5 max=418.7 skew= 87.0 slew=113.3

A ``GATES`` line gives the same arrivals for the clock-gate pins, and a
``SLEW`` line names the pin of the worst slew. The check fails on a figure
over its limit, on a sink with no rising clock edge, on a register clock pin
that neither tree reaches, and on a clock that reaches any other cell or a
clock-gate enable. A skew failure names the earliest and the latest sink. A
missing SPEF, a session that stops with an error or prints no line for a
clock, and a session that runs past 900 s also fail.

``CHECK_MODES`` and ``CHECK_CORNERS`` narrow the run. The bad input
``tests/cases/clock_tree_sram_late.tcl`` puts four ``HB4xp67`` hold buffers in
front of the driver of the ``rclk`` pin of the first SRAM by name. The new
nets have no parasitics. ``make clock-tree-fails`` times ``func`` at SS and FF
and expects a skew failure at both corners with that ``rclk`` pin as the
latest sink. The bad input ``tests/cases/clock_tree_leaf_weak.tcl`` gives
the clock buffer that drives the most register clock pins the master
``HB1xp67``, a delay cell of weak drive, and the same target expects a slew
failure at SS (214.7 ps on run G1's final database, which itself passes
with 112.7 ps; G1's global-routed database failed the limit at 144.8 ps
before the repair stage's upsizing).

7. Spare cells
==============

``make spare-cells`` (``scripts/spare_cells.tcl``) reads a placed or final
database of the base revision and checks the spare cells against the
Design Plan, section 11, with the grid, mix and masters of the flow's
settings (``SPARE_*`` in ``flow/config.mk``):

* ``SPARE_COLUMNS`` x ``SPARE_ROWS`` clusters named ``spare_c<column>_r<row>_``,
  each with exactly the mix of logic spares, one TIELO, one TIEHI and one
  spare flip-flop, every cell placed;
* every logic spare input and each flip-flop's D on the cluster's TIELO net,
  and no load on a logic spare's output;
* each spare flip-flop's ``CLK`` reaching the ``clk_core`` port through
  buffers only (the ungated tree), ``SE`` reaching ``scan_en``, and ``SI``
  and ``QN`` joined to other pins (a chain);
* every register of the design within ``SPARE_REACH`` (25 um, Manhattan) of
  a cluster's centre, the mean place of its cells.

It prints a ``REACH`` line with the largest and median distance and a
``SPARES`` line with the cell count and area. A used spare fails the check,
so it is not run on the ECO revision. The bad input
``tests/cases/spare_output_loaded.tcl`` joins the output of
``spare_c3_r4_nand2x1_0`` to its cluster's scan link; ``make
spare-cells-fails`` expects the check to name that output. CI runs both on
the globally placed database.

8. Hand-off view period
=======================

Each view target (``make views``, ``views-850``, ``views-eco`` and
``views-eco-850``) ends with ``scripts/views_period.py``, which reads the
``clk_core`` definition of the written functional constraints and fails
unless its period is that of the view set's grade: 1250 ps for
``arrowroot_sch`` and ``arrowroot_sch_eco``, 1176 ps for the two ``_850``
sets. Shift mode runs both clocks at 10 ns at either grade. A file with no
definition, or more than one, fails. The bad input
``tests/cases/views_func_wrong_period.sdc`` defines ``clk_core`` at 1176 ps,
and ``make views-period-fails`` expects the check to reject it for an
800 MHz set. CI runs the companion.
