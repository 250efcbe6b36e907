# Arrowroot-SCH

Arrowroot-SCH (`arrowroot_sch`) is the crossbar scheduler and VOQ descriptor
manager of a 32-port cell-switched fabric chip, built as one flat block in the
ASAP7 PDK at 800 MHz. It keeps 1,024 virtual output queues in twelve 128 x 64
register files, computes a four-iteration request-grant-accept matching every
eight-cycle slot, issues it as the crossbar configuration, sends four
departure descriptors per cycle and returns per-input credits. A 513-bit
cell-buffer bus crosses the block in two pipeline stages.

![Final layout of run F10](runs/arrowroot_sch_layout.png)

Run F10, final database (commit `b07e7e1`): the twelve register files (dark
outlines) in three columns in the west, queue-table and link registers
(blue), the request array (green), the matcher's registers (red) in the
east, departure registers (purple), credit registers (brown), and the two
bus stages (orange) in their regions in the south band. Other cells are
grey and the routing M3 to M7 is drawn faint.

## Status

**The base revision `arrowroot_sch` is signed off: SIGNOFF PASS** (run F10,
commit `b07e7e1`, record Fifth pass, `runs/signoff_f10.txt`). The figures
come from the two sign-off commands of `make signoff` for the base revision,
`make signoff-checks` and `signoff run signoff/arrowroot_sch.toml --record`
(here with `-j 14`), run in the work area on a checkout with no local
change. Every flow stage in that work area was built from committed files
and reused only where the content of its inputs was unchanged. They are not
one `make signoff` from an empty work area: that command also builds and
signs off the ECO revision, which is still open, and it has not been run
since run F2. `runs/signoff.csv` holds F10's figures. All 28 applicable
checks passed, and the project's own checks passed on the same database.

Open:

* **ECO revision `arrowroot_sch_eco`: not signed off.** Its patch, bench
  cases (passing, with coverage and mutants), synthesis and physical ECO
  stage exist. On F10's final database the ECO stage added its two cells
  with no other cell moved, but its detailed route was stopped in its first
  pass (292 markers at 90% of that pass, after 25 minutes) to free the cores for the base
  sign-off. It has no routed database, GDS, views or sign-off.
* **Release 1.0 is not made.** `signoff run --release` has not been run,
  because the ECO revision is open.
* Hand-off views exist for the base revision only (`make views`, below).

Closed in F10: setup at SS (F9 -38.1 ps on 58 endpoints), slew (F9 9 pins),
port-register skew (F9 74.6 ps on 12 registers) and the clock tree's skew
(F9 140.7 ps at SS). The cause was the tree builder's delay buffers in front
of the clock gates; the tree stage now balances the gated subtrees itself,
and a repair stage on the routed database fixes the last setup and slew
misses with the routed wires' delays.

## Targets

Figures are from run F10's sign-off unless the row names another source.
Every figure that rests on the register files is an estimate, because they
have only a typical Liberty view.

| Target | Limit | Measured (F10, `b07e7e1`) | Source |
|---|---|---|---|
| Sustained throughput | at least 3,276 Gb/s | 3,276.8 Gb/s | sign-off bench |
| Arrival to configuration | at most 19 cycles | 18 cycles | sign-off bench |
| Setup, routed, both modes, SS/TT/FF | no negative slack | +5.7 ps (func, SS) | sign-off |
| Hold, routed, both modes, SS/TT/FF | no negative slack | +9.4 ps (FF) | sign-off |
| Slew, capacitance | Liberty and SDC limits | 0 pins over (worst 271.7 ps of 320 ps at SS) | sign-off |
| Clock-pin slew at TT | at most 60 ps | 55.6 ps | sign-off |
| Port-register skew | at most 62.5 ps | 50.6 ps (SS) | sign-off |
| Clock skew, insertion (`clk_core`, SS) | 100 ps, 450 ps | 80.6 ps, mean 380.1 ps | `make clock-tree` |
| Clock skew (`clk_core`, FF) | 60 ps | 50.5 ps | `make clock-tree` |
| Starting utilization, aspect | 48%, 1.5 | 48.0%, 1.500 | floorplan check |
| Outline (frozen) | die 24,990 to 24,992 um2 | 129.816 x 192.510 um, 24,991 um2 | sign-off goals |
| SLVT share | at most 32% (base 30%) | 8.04% | `make slvt-share` |
| Static IR drop | at most 3% | 0.95% (VSS), 0.87% (VDD) | sign-off |
| Power (workload, TT) | none set | 96.0 mW | sign-off |
| Routing layers | M1 to M7 | M2 to M7 | sign-off routing |
| DRC | no error beyond a stock block's | passes | sign-off |
| Routing, LVS | clean | clean | sign-off |
| Line and branch coverage | at least 90% | 99.5%, 98.7% | sign-off |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | sign-off |
| Synthesized instances | sign-off ceiling 100,000 (plan: about 64,000) | 63,932 | sign-off |
| Routed instances | plan: about 72,000 | 70,065 placed cells | sign-off |
| Scan | nine chains | 9 chains, 10,548 flip-flops shift | `make scan-shift` |

The ECO revision's targets (at most 300 instances added, resized or moved;
SLVT at most 32%) are not yet measured.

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
| `doc/integration.rst` | Rules for the chip integration, both revisions |
| `doc/restructuring.rst` | RTL restructurings for timing and their slack |
| `doc/models.rst` | Murphi models of the credit messages and the queue pipeline |
| `doc/verification.rst` | Reference model, test plan, coverage and mutants |
| `doc/checks.rst` | The project's own checks |
| `runs/` | Run table, run records (First full pass, Second to Fifth pass), sign-off figures of F9 and F10, worst paths of F9 and F10, layout picture |

## Tools

The project needs the machine's sign-off command `signoff` (its verdict
SIGNOFF PASS is the only sign-off), OpenROAD-flow-scripts with OpenROAD and
Yosys (`read_slang`), Verilator, Icarus Verilog and KLayout. `make model`
also needs Debian's `rumur`.

## Use

| Command | Result |
|---|---|
| `make ci` | The test command: function checks with mutants and coverage, the flow through global placement with its checks, the early sign-off run and the own checks |
| `make signoff` | Both revisions from a clean checkout to GDS: for the base, the own checks on the final database (`make signoff-checks`) and `signoff run` with `--record` (figures in `runs/signoff.csv`); then the same for the ECO revision (`make signoff-eco`) |
| `make bench` | Testbench, coverage and mutants through `signoff` |
| `make place` | Synthesis, floorplan, power grid, scan and placement in `build/flow` |
| `make cts`, `global-route`, `route`, `route-repair`, `finish`, `gds` | The later stages, each from the saved database of the one before; the tree stage balances the gated subtrees and reorders the scan chains by clock leaf before hold repair, and `route-repair` repairs on the routed wires |
| `make eco-rtl`, `eco-bench`, `eco`, `signoff-eco` | The ECO revision: patched sources, their function checks, the physical ECO on the routed base and its sign-off |
| `make density-map` | Cell area per 10 um bin of a database |
| `make layout-picture` | The layout picture from the final database |
| `make views`, `views-eco` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF per corner and SDC per mode in `build/views` (and `build/views/eco`). `make views` was run on F10's signed-off final database at `b07e7e1`; `views-eco` has not run |
| `make checks` | Four-state reset simulation, scan shift, SLVT share, bus stages and clock tree |
| `make check-floorplan` | Outline, keep-outs, pin edges, macro rows, chains and layers |
| `make model` | Both Murphi models (outside CI) |

Each flow stage restarts from the saved database of the stage before and is
rebuilt only when the content of its inputs changes. Detailed routing takes
most of a full build (about 2 hours at its own 12 threads, 30 GB). The
repair stage's and the ECO's detailed routes each read the whole block again
(about 1 hour 20 minutes for F10's repair stage, 31.5 GB), so no two detailed
routes should run at once on a 48 GB machine.
