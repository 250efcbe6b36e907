# Arrowroot-SCH

Arrowroot-SCH (`arrowroot_sch`) is the crossbar scheduler and VOQ descriptor
manager of a 32-port cell-switched fabric chip, built as one flat block in the
ASAP7 PDK at 800 MHz. It keeps 1,024 virtual output queues in twelve 128 x 64
register files, computes a four-iteration request-grant-accept matching every
eight-cycle slot, issues it as the crossbar configuration, sends four
departure descriptors per cycle and returns per-input credits. A 513-bit
cell-buffer bus crosses the block in two pipeline stages.

![Routed layout: register-file columns in the west, matcher in the east](runs/arrowroot_sch_layout.png)

Routing (M3 to M7) of run F2: the three register-file columns in the west,
the matcher in the east half and the bus band in the south.

## Status

The block is **not signed off**. `make signoff` ran once from a clean
checkout of commit `ad11d6c` (later commits to `7d8a78e` were taken before
the stages that read them) as run F2: it built the routed database and GDS
in `build/flow` and ended with SIGNOFF FAIL. Function, equivalence,
crossings, DRC, grid, IR drop and power pass. The figures below come from
run F2 (records First full pass, `runs/signoff.csv`). RTL freeze is declared.
The flow has changed since (runs F4 to F8, records Second pass and Third
pass), and no routed database or sign-off run of the current flow exists
yet.

Open items, each in `signoff/pending`:

* Routing and LVS: F2 left 200 router markers and 28 VDD shorts at the pin
  edge of the four link banks, because the link column was moved 54 nm after
  the power grid was built. The floorplan now places every register-file
  column on the track period before the grid (record Second pass), and in
  run F4 no marker stood at a pin edge. F4's detailed routing instead met
  about 1,450 markers in the 10 x 18 um corner by the west bus pins, where
  hold repair had put 879 hold buffers beside the ports; it fell to 725 by
  iteration 12 and was stopped. Spreading those buffers along their paths
  (F6, F7) only moved the crowding east along the south edge, and F7's
  router converged more slowly than F4's (11,837 markers after iteration 1,
  against 6,915); it was stopped. Hold repair after the tree may now use
  the delay cells HB1xp67 to HB4xp67: in F8 the database held 6,411 hold
  cells (all HB4xp67) after the tree in place of 13,189 BUFx2, global
  routing had no overflow at +31.2 ps setup (commit `7de67a3`), and the
  bus-pin band is no denser than the rest; its router's first iteration left
  27,322 markers against F7's 34,890 (record Third pass). No routed
  database with these fixes exists yet.
* Setup at SS misses on 2 endpoints by 11.9 ps, and 25 pins exceed the slew
  limit at SS (5 at TT, 7 at FF), both in F2. A repair in a fresh session on
  F2's routed database read the same figures and repaired them (46 slew
  buffers, 2 threshold swaps, 8 hold buffers), but its detailed route of the
  124 changed nets counted 1.3 million violations within a third of its
  first iteration and was stopped. The repair now runs inside the
  detailed-route stage, as the router's closing hook, with the router saving
  its guides so that the changed nets are routed again in the same session
  (`flow/route_drt_repair.tcl`); tried on a small block, not yet on this one.
* Clock-pin slew at TT is 88.1 ps on 10 registers of one departure leaf in F2
  (limit 60 ps). The clock-tree stage now moves leaf buffers that stand more
  than 10 um from their registers (62 in F4); not yet judged on a routed
  database. The `clk_core` root input also sees 88 ps at TT from its 110 um
  wire from the south-edge pin.
* The locked limits give the scan ports a port budget only in shift mode and
  the functional ports only in func mode, while the requirements give the
  functional budgets without a mode. The SDC keeps a budget on every port, so
  sign-off lists the ports of the other mode (open `sdc` rows). This is taken
  to be a fault of the limit file.
* The base revision lets a VOQ starve under a repeating pattern of skipped
  slots (design review M1). The ECO revision fixes it and is not yet built.
* Mutant draw 3 leaves three survivors (27 of 30), written down as equivalent
  under the specification (verification record).

## Targets

The table compares the targets with the measured figures. Every figure that
rests on the register files is an estimate, because they have only a typical
Liberty view.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sustained throughput | at least 3,276 Gb/s | 3,276.8 Gb/s | sign-off bench, run F2 |
| Arrival to configuration | at most 19 cycles | 18 cycles | sign-off bench, run F2 |
| Setup at SS, routed, both modes | no negative slack | -11.9 ps on 2 endpoints | sign-off, run F2 |
| Hold at SS, TT and FF, routed | no negative slack | +6.3 ps | sign-off, run F2 |
| Slew, capacitance | Liberty and SDC limits | 25 pins over slew at SS | sign-off, run F2 |
| Clock-pin slew at TT | at most 60 ps | 88.1 ps on 10 pins | sign-off, run F2 |
| Clock skew, insertion (`clk_core`, SS) | 100 ps, 450 ps | 86.5 ps, 387.5 ps | `make clock-tree`, run F2 |
| Starting utilization, aspect | 48%, 1.5 | 48.0%, 1.500 | floorplan check |
| Outline (frozen) | fixed at RTL freeze | die 129.816 x 192.510 um, 24,991 um2 | sign-off, run F2 |
| SLVT share | at most 32% (base 30%) | 7.35% | `make slvt-share`, run F2 |
| Static IR drop | at most 3% | 0.81% | sign-off, run F2 |
| Routing layers | M1 to M7 | M1 to M7 | floorplan check |
| DRC | no error beyond a stock block's | 0 | sign-off, run F2 |
| Routing, LVS | clean | 200 markers, 28 VDD shorts | sign-off, run F2 |
| Line and branch coverage | at least 90% | 99.5%, 98.7% | sign-off, run F2 |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | sign-off, run F2 |
| Synthesized instances | sign-off ceiling 100,000 (plan: about 64,000) | 63,932 | sign-off, run F2 |
| Scan | nine chains | 9 chains, 10,548 flip-flops shift | `make scan-shift`, run F2 |

## RTL freeze

The RTL is frozen at the netlist of run F2. Its outline is fixed at a core of
125.496 x 188.190 um (48.0% starting utilization, aspect 1.500) and a die of
129.816 x 192.510 um, 24,991 um2 (Arrowroot-SCH Design Plan, section 6.1.1).
Later RTL changes need a reason from a report, a review or a failing test.

## Documents

| Document | Contents |
|---|---|
| `doc/interface.rst` | Ports, slot schedule, registers, resets and collisions |
| `doc/plan.rst` | Units, memories, clocking, budgets, floorplan and RTL freeze |
| `doc/design_review.rst` | Review findings, fixes and covering tests |
| `doc/integration.rst` | Rules for the chip integration |
| `doc/models.rst` | Murphi models of the credit messages and the queue pipeline |
| `doc/verification.rst` | Reference model, test plan, coverage and mutants |
| `doc/checks.rst` | The project's own checks |
| `runs/` | Run table, run records (First full pass, Second pass, Third pass), sign-off figures, layout picture |

## Tools

The project needs the machine's sign-off command `signoff` (its verdict
SIGNOFF PASS is the only sign-off), OpenROAD-flow-scripts with OpenROAD and
Yosys (`read_slang`), Verilator, Icarus Verilog and KLayout. `make model`
also needs Debian's `rumur`.

## Use

| Command | Result |
|---|---|
| `make ci` | The test command: function checks with mutants and coverage, the flow through global placement with its checks, the early sign-off run and the own checks |
| `make signoff` | The level from a clean checkout to GDS, the own checks on the final database, then `signoff run` with `--record` (figures in `runs/signoff.csv`) |
| `make bench` | Testbench, coverage and mutants through `signoff` |
| `make place` | Synthesis, floorplan, power grid, scan and placement in `build/flow` |
| `make cts`, `global-route`, `route`, `finish`, `gds` | The later stages, each from the saved database of the one before; `route` ends with a slew, setup and hold repair on parasitics extracted from the routed wires and a second detailed route of what changed |
| `make views` | GDS, LEF, Liberty, netlist, SPEF and SDC in `build/views` |
| `make checks` | Four-state reset simulation, scan shift, SLVT share, bus stages and clock tree |
| `make check-floorplan` | Outline, keep-outs, pin edges, macro rows, chains and layers |
| `make model` | Both Murphi models (outside CI) |

Each flow stage restarts from the saved database of the stage before and is
rebuilt only when the content of its inputs changes. Detailed routing takes
most of a full build (about 3 hours on 8 threads, 28 GB).
