# Arrowroot-SCH

Arrowroot-SCH (`arrowroot_sch`) is the crossbar scheduler and VOQ descriptor
manager of a 32-port cell-switched fabric chip, built as one flat block in the
ASAP7 PDK at 800 MHz. It keeps 1,024 virtual output queues in twelve 128 x 64
register files, computes a four-iteration request-grant-accept matching every
eight-cycle slot, issues it as the crossbar configuration, sends four
departure descriptors per cycle and returns per-input credits. A 513-bit
cell-buffer bus crosses the block in two pipeline stages.

LAYOUT_PICTURE

## Status

STATUS_TEXT

The table compares the targets with the measured figures. Every figure that
rests on the register files is an estimate, because they have only a typical
Liberty view.

TARGET_TABLE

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
| `make gds` | Clock tree, routing, fill and GDS |
| `make views` | GDS, LEF, Liberty, netlist, SPEF and SDC in `build/views` |
| `make checks` | Four-state reset simulation, scan shift, SLVT share and bus stages |
| `make model` | Both Murphi models (outside CI) |

Each flow stage restarts from the saved database of the stage before and is
rebuilt only when the content of its inputs changes.
