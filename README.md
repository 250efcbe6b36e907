# Arrowroot-SCH

Arrowroot-SCH (`arrowroot_sch`) is the crossbar scheduler and VOQ descriptor
manager of a 32-port cell-switched fabric chip, built as one flat block in the
ASAP7 PDK at 800 MHz. It keeps 1,024 virtual output queues in twelve 128 x 64
register files, computes a four-iteration request-grant-accept matching every
eight-cycle slot, issues it as the crossbar configuration, sends four
departure descriptors per cycle and returns per-input credits. A 513-bit
cell-buffer bus crosses the block in two pipeline stages.

![Placed layout: register-file columns in the west, matcher in the east, bus-stage fences in the south band](runs/arrowroot_sch_placed.png)

Placed design of run P6: the three register-file columns hold the four
memory rows in the west, the matcher fills the east half, and the two
bus-stage fences sit in the south band.

## Status

The block is **not signed off**. The full-size RTL passes its testbench,
coverage and mutants, and the design is placed at 1.25 ns on its floorplan
with positive setup slack at the slow corner. The clock tree, routing, GDS
and the full `signoff` run are not yet part of the landed flow, so every
layout, IR, DRC and LVS item of sign-off is open. RTL freeze is not yet
declared. The figures below come from commit `f3594f6` and the runs named
in the table (run records in `runs/`).

Open items:

* Clock tree, routing, GDS, hand-off views and the full sign-off run. The
  first pass (run F1, record First full pass) built the clock tree with every
  register-file clock pin on its own driver (setup +83 ps, hold +13 ps) and
  routed globally without overflow, but detailed routing cannot yet connect
  the link-bank column, so no GDS exists.
* The early sign-off run lists the scan ports' budgets in functional mode and
  the functional ports' budgets in shift mode as pending, because the locked
  limits give each group a budget in one mode only (`signoff/pending`).
* The base revision lets a VOQ starve under a repeating pattern of skipped
  slots (design review M1). The ECO revision, which holds the pointers on a
  skip, fixes it and is not yet built.
* Some mutants survive other draws than the default one (design review and
  verification record).

The table compares the targets with the measured figures. Every figure that
rests on the register files is an estimate, because they have only a typical
Liberty view.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sustained throughput | at least 3,276 Gb/s | 3,276.8 Gb/s | bench run `workload` |
| Arrival to configuration | at most 19 cycles | 18 cycles | bench run `latency` |
| Setup at SS, placed, `func` | within 62 ps of 1.25 ns | +118.3 ps | run P6 |
| Setup and hold at SS and FF, routed | no negative slack | not yet measured | |
| Starting utilization, aspect | 48%, 1.5 | 48.0%, 1.500 | run P6 |
| Core outline | fixed at RTL freeze | 125.5 x 188.2 um | run P6 |
| SLVT share | at most 32% (base 30%) | 7.7% | run P6 |
| Static IR drop per rail | at most 3% | 1.6% VDD, 1.4% VSS (estimate at placement) | `make ir-estimate`, run P4 |
| Routing layers | M1 to M7 | M1 to M7 (settings) | floorplan check |
| Line and branch coverage | at least 90% | 99.5%, 98.7% | `make bench` |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | `make bench` |
| Synthesized instances | 100,000 planned size | 63,944 | run P5 |
| DRC, LVS, antennas | clean | not yet run | |

## Documents

| Document | Contents |
|---|---|
| `doc/interface.rst` | Ports, slot schedule, registers, resets and collisions |
| `doc/plan.rst` | Units, memories, clocking, budgets and floorplan |
| `doc/design_review.rst` | Review findings, fixes and covering tests |
| `doc/integration.rst` | Rules for the chip integration |
| `doc/models.rst` | Murphi models of the credit messages and the queue pipeline |
| `doc/verification.rst` | Reference model and test plan |
| `doc/checks.rst` | The project's own checks |
| `runs/` | Run table, run records, layout picture |

## Tools

The project needs the machine's sign-off command `signoff` (its verdict
SIGNOFF PASS is the only sign-off), OpenROAD-flow-scripts with OpenROAD and
Yosys (`read_slang`), Verilator, Icarus Verilog and KLayout. `make model`
also needs Debian's `rumur`.

## Use

| Command | Result |
|---|---|
| `make ci` | The test command: function checks with mutants and coverage, the flow through global placement with its checks, the early sign-off run and the own checks |
| `make bench` | Testbench, coverage and mutants through `signoff` |
| `make place` | Synthesis, floorplan, power grid, scan and placement in `build/flow` |
| `make gds` | Clock tree, routing, fill and GDS (detailed routing does not yet complete) |
| `make views` | GDS, LEF, Liberty, netlist, SPEF and SDC in `build/views` (needs the GDS) |
| `make checks` | Four-state reset simulation, scan shift, SLVT share and bus stages |
| `make model` | Both Murphi models (outside CI) |

Each flow stage restarts from the saved database of the stage before and is
rebuilt only when the content of its inputs changes.
