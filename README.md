# Arrowroot-SCH

Arrowroot-SCH (`arrowroot_sch`) is the crossbar scheduler and VOQ descriptor
manager of a 32-port cell-switched fabric chip, built as one flat block in the
ASAP7 PDK at 800 MHz, with an 850 MHz grade of the same layout. It keeps
1,024 virtual output queues in twelve 128 x 64 register files, computes a
four-iteration request-grant-accept matching every eight-cycle slot, issues
it as the crossbar configuration, sends four departure descriptors per cycle
and returns per-input credits. A 513-bit cell-buffer bus crosses the block in
two pipeline stages.

![Final layout of run H1](runs/arrowroot_sch_layout.png)

Run H1, final database of the base revision of release 1.3, closed at
850 MHz: the twelve register files (dark outlines) in three columns in the
west, queue-table and link registers (blue), the request array (green), the
matcher's registers (red) in the east, departure registers (purple), credit
registers (brown), the two bus stages (orange) in their regions in the
south band, and the 48 spare-cell clusters (cyan) on their 6 x 8 grid.
Other cells are grey and the routing M3 to M7 is drawn faint.

## Status

**Release 1.3 (runs H1 and E6): both revisions SIGNOFF PASS at 800 MHz
(`arrowroot_sch`, `arrowroot_sch_eco`) and at 850 MHz (`arrowroot_sch_850`,
`arrowroot_sch_eco_850`), and every own check passes on both final
databases (record Tenth pass).** The release is the base revision H1,
built from an empty work area, and the metal-only skip ECO E6 on it.

How the figures were made. H1 was built by `make gds` from an empty work
area at commit `8ce318d`, and every stage's inputs are those of commit
`a61ecf8` (the last commit before the records that changes a script) as
well, by content stamp. In the same work area, `make signoff-checks`,
`make eco` (E6) and `make signoff-eco-checks` ran at later commits with
the same stage inputs. `signoff run` with `--record` then signed off the
four configurations on that work area's results (`-D results=...`), each
with its own `--out`, from the project's checkout at `86c3fb8` (ECO) and
`a61ecf8` (base), whose sign-off inputs are those of `f0444dc`. The
commands and outputs are in `runs/signoff_h1*.txt` and
`runs/signoff_e6*.txt`. These are the steps of `make signoff`, run one by
one so that the ECO's route could run beside the base's sign-off; `make
signoff` itself was not run end to end for this release. The function
checks (lock, design, bench, and coverage and mutants at 800 MHz) of all
four configurations ran again on the testbench of commit `2148008`, with
the same figures (record Tenth pass, section 9).

| Configuration | Database | Limits | `clk_core` | Verdict |
|---|---|---|---|---|
| `arrowroot_sch` | base H1 | the requirements | 1.25 ns | SIGNOFF PASS, 28 checks, setup +82.1 ps, hold +7.4 ps |
| `arrowroot_sch_850` | base H1 | 850 MHz grade | 1.176 ns | SIGNOFF PASS, 28 checks, setup +8.1 ps, hold +7.4 ps |
| `arrowroot_sch_eco` | ECO E6 on H1 | the requirements | 1.25 ns | SIGNOFF PASS, 29 checks, setup +81.3 ps, hold +6.3 ps |
| `arrowroot_sch_eco_850` | ECO E6 on H1 | 850 MHz grade | 1.176 ns | SIGNOFF PASS, 29 checks, setup +7.3 ps, hold +6.3 ps |

The 850 MHz functional mode clocks `clk_ctl` at 9.408 ns (Design Plan,
section 12), the period that the testbench applies. This is tighter than
the specified 10 ns for every path on that clock, and the crossing bounds
do not depend on it.

Open and weak points:

* One mutant of the control port's operand load survives (the term
  `!reset && ctl_req` held at 1). With the specified clocks it cannot change an
  access (Verification document, section 7.3); a test that catches it
  would need `clk_ctl` faster than specified.
* H1's margin at 850 MHz is +8.1 ps after the route-fix stage's swaps
  (target 8 ps), and E6's is +7.3 ps. The router lands a few ps apart
  from run to run, so a rebuild can land under the target; route-fix then
  swaps again.
* One clock net of the matcher's stage gate reads 115.9 ps of transition
  at SS with the largest buffer, against the tree's 120 ps limit (Design
  Plan, section 12.4); a split of such a net needs the subtree balanced
  again and is not in the flow.
* H1 carries 9 hold delay cells on the D inputs of its 200 worst setup
  endpoints at either grade (`make report-critical`; G1: 2). The tree
  stage left 10 on such inputs before the repair stage, whose own hold
  repair bars the D nets of 2,516 endpoints; the tree stage's repair knows
  only that stage's worst endpoints.
* E6 takes its four cells from cluster `spare_c3_r4`, the one with the
  most setup slack among the three nearest. Its pins lie 312.7 um from
  the cluster in sum, one input 33.2 um away, beyond the 25 um that the
  spare grid gives each register; the enables' slew is 90 ps at SS.
* `eco/eco_route.tcl` (`ECO_METHOD=placed`), the placed-cell ECO of
  release 1.1, is not used by this release; it last ran at commit `855ce12`.
* Every figure that rests on the register files is an estimate, because
  they have only a typical Liberty view.

## Targets

Figures are from the sign-off runs of release 1.3 named above and from the
own checks on H1's and E6's final databases, unless the row names another
source. Earlier releases' figures are in the run table.

| Target | Limit | Base H1, 800 MHz | Base H1, 850 MHz | ECO E6, 800 MHz | ECO E6, 850 MHz | Source |
|---|---|---|---|---|---|---|
| Sustained throughput | 3,276 Gb/s (800), 3,482 Gb/s (850) | 3,276.8 Gb/s | 3,483 Gb/s | 3,276.8 Gb/s | 3,483 Gb/s | sign-off bench |
| Arrival to configuration | at most 19 cycles | 18 cycles | 18 cycles | 18 cycles | 18 cycles | sign-off bench |
| Setup, routed, both modes, SS/TT/FF | no negative slack | +82.1 ps (func, SS) | +8.1 ps (func, SS) | +81.3 ps (func, SS) | +7.3 ps (func, SS) | sign-off |
| Hold, routed, both modes, SS/TT/FF | no negative slack | +7.4 ps (FF) | +7.4 ps (FF) | +6.3 ps (FF) | +6.3 ps (FF) | sign-off |
| Slew, capacitance | Liberty and SDC limits | 0 pins over | 0 pins over | 0 pins over | 0 pins over | sign-off |
| Clock-pin slew at TT | at most 60 ps | 39.9 ps | same tree | 39.9 ps | same tree | sign-off |
| Port-register skew | at most 62.5 ps (800), 58.8 ps (850) | 20.0 ps (SS) | same tree | 20.2 ps (SS) | same tree | sign-off |
| Clock tree transition, every tree pin | at most 120 ps at SS, TT, FF | 115.9 ps (SS), 109.7 ps (TT) | same tree | 115.9 ps (SS), 109.8 ps (TT) | same tree | `make clock-tree` |
| Clock skew, insertion (`clk_core`, SS) | 100 ps, 450 ps | 71.4 ps, mean 382.9 ps | same tree | 70.8 ps, mean 382.8 ps | same tree | `make clock-tree` |
| Clock skew (`clk_core`, FF) | 60 ps | 44.4 ps | same tree | 44.3 ps | same tree | `make clock-tree` |
| Hold delay cells on D of the 200 worst setup endpoints | none planned | 9 | 9 | not counted | not counted | `make report-critical` |
| Outline (frozen) | die 24,990 to 24,992 um2 | 24,991 um2 | 24,991 um2 | 24,991 um2 | 24,991 um2 | sign-off goals |
| SLVT share | at most 30% (base), 32% (ECO) | 5.97% | same database | 5.97% | same database | `make slvt-share` |
| Static IR drop | at most 3% | 0.82% | 0.87% | 0.82% | 0.87% | sign-off |
| Power (workload, TT) | none set | 96.4 mW | 100.8 mW | 96.4 mW | 100.8 mW | sign-off |
| Routing layers | M1 to M7 | none above M7 | same database | none above M7 | same database | sign-off routing |
| DRC | no error beyond a stock block's | passes | passes | passes | passes | sign-off |
| Routing, LVS | clean | clean | clean | clean | clean | sign-off |
| Equivalence | final netlist to synthesized RTL | proved | proved | proved (patched RTL) | proved (patched RTL) | sign-off |
| Line and branch coverage | at least 90% | 99.5%, 98.7% | 99.5%, 98.7% | 99.5%, 98.7% (patched RTL) | 99.5%, 98.7% (patched RTL) | sign-off |
| Mutants caught | at least 85% of all, 70% of control | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 (patched RTL) | 30 of 30, 19 of 20 (patched RTL) | sign-off |
| Synthesized instances | limits file 100,000 | 63,730 | same netlist | 63,328 | same netlist | sign-off |
| Routed instances | plan: about 72,000 | 70,612 placed cells (720 spare cells among them) | same database | 70,612 | same database | `make slvt-share` |
| Scan | nine chains | 9 chains, 10,596 flip-flops shift | same database | same | same database | `make scan-shift` |
| Spare cells | about 1% of instances | 720 in 48 clusters | same database | H1's, 4 used | same database | `make spare-cells` |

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
| `runs/` | Run table, run records (First full pass, Second to Tenth pass, ECO revision), sign-off output of F9, F10, release 1.0, F11, release 1.1, F12, F13, E4, release 1.2, G1 at both grades and release 1.3 (H1 and E6 at both grades), worst paths of F9, F10, E1, F11, E2, F12, F13, E5, G1, H1 and E6, the ECO layer reports of E2, E5, E6 and the placed stage on F13, layout picture |

## Tools

The project needs the machine's sign-off command `signoff` (its verdict
SIGNOFF PASS is the only sign-off), OpenROAD-flow-scripts with OpenROAD and
Yosys (`read_slang`), Verilator, Icarus Verilog and KLayout, with its Python
module for `make eco-layers` (`PYTHON_EXE`). `make model`
also needs Debian's `rumur`.

## Use

| Command | Result |
|---|---|
| `make ci` | The test command: function checks with mutants and coverage, the flow through global placement with its checks, the early sign-off run and the own checks |
| `make signoff` | Both revisions from a clean checkout to GDS: for the base, the own checks on the final database (`make signoff-checks`) and `signoff run` with `--record` at both grades side by side (`make signoff-base`, figures in `runs/signoff.csv`); then the ECO revision, its own checks and both grades side by side (`make signoff-eco`). Misses are collected in `build/signoff/status.txt` and fail the command at its end; `make -n signoff` runs nothing |
| `make bench` | Testbench, coverage and mutants through `signoff` |
| `make place` | Synthesis, floorplan, power grid, scan and placement in `build/flow` |
| `make cts`, `global-route`, `route`, `route-repair`, `route-fix`, `finish`, `gds` | The later stages, each from the saved database of the one before; the tree stage splits spread leaves, balances the gated subtrees, reorders the scan chains by clock leaf before hold repair and moves hold delay cells off setup-critical D inputs, `route-repair` repairs on the routed wires, and `route-fix` repairs what is still violated by ECO on the routed database |
| `make eco-rtl`, `eco-bench`, `eco`, `signoff-eco` | The ECO revision: patched sources, their function checks, the physical ECO on the routed base (`ECO_METHOD=metal`, the default: spare cells rewired in metal; `ECO_METHOD=placed`: release 1.1's placed cells) and its sign-off |
| `make eco-layers` | The GDS layers and masks that the ECO revision changes against the base (`scripts/gds_layer_diff.py`, a report; sign-off's `frozen` judges) |
| `make density-map` | Cell area per 10 um bin of a database |
| `make layout-picture` | The layout picture from the final database |
| `make views`, `views-850`, `views-eco`, `views-eco-850` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF per corner and SDC per mode of each revision at each grade, in `build/views`, `build/views_850` and their `eco` folders (section Hand-off views) |
| `make checks` | Four-state reset simulation, scan shift, SLVT share, bus stages, clock tree (with the 120 ps transition limit on every tree pin) and spare cells |
| `make report-critical` | Hold delay cells on the D inputs of the 200 worst setup endpoints and the worst path's threshold mix, at both grades, on the final database |
| `make check-floorplan` | Outline, keep-outs, pin edges, macro rows, chains and layers |
| `make model` | Both Murphi models (outside CI) |

Each flow stage restarts from the saved database of the stage before and is
rebuilt only when the content of its inputs changes. The thread counts are
part of each stage's command and so of its stamp: H1 was built with the
defaults (`FLOW_CORES` 8, `ROUTE_CORES` 10), and another count builds the
stage again. H1's stages took, with nothing beside them: synthesis to
placement 14 minutes, the tree stage 7 minutes (2.0 GB), global route
10 minutes (3.1 GB), detailed route 1 hour 6 minutes (28.0 GB), the repair
stage 40 minutes (30.8 GB), the route-fix stage with swaps only 3 minutes,
finish and GDS 6 minutes (4.2 GB), so 2 hours 27 minutes to GDS. The own
checks took about 5 minutes and a sign-off run about 30 minutes. E6's ECO
stage took 34 minutes (29.8 GB) and its finish 7 minutes. No two detailed
routes should run at once on a 48 GB machine, and a detailed route leaves
room for about two sign-off runs beside it.

## Hand-off views

The views are built, not committed. Each Liberty model is written in an
OpenROAD session with one corner loaded, from the functional constraints
of its grade without their driving cells (Arrowroot-SCH Integration Notes,
section 10). Each set's functional constraints carry its grade's period,
which the view target checks.

| Configuration | Command | Database | `clk_core` | Folder |
|---|---|---|---|---|
| `arrowroot_sch` | `make views` | H1's final database (release 1.3) | 1.25 ns | `build/views` |
| `arrowroot_sch_850` | `make views-850` | the same | 1.176 ns | `build/views_850` |
| `arrowroot_sch_eco` | `make -o eco views-eco` | E6's final database (release 1.3) | 1.25 ns | `build/views/eco` |
| `arrowroot_sch_eco_850` | `make -o eco views-eco-850` | the same | 1.176 ns | `build/views_850/eco` |

All four were run in the work area after the sign-off runs, the ECO's
with the target `eco` held, so that the patched sources were not written
again. The clock-to-output arc of `xb_cfg_valid` starts at 651 ps in the
slow model, 478 ps in the typical one and 376 ps in the fast one in both
of H1's sets (first entry of the rising table), and at 650, 477 and 376 ps
in E6's. Release 1.2's views of F13 read 611, 448 and 353 ps; the output's
setup slack at SS is 206.8 ps on H1 against 253.5 ps on F13.
