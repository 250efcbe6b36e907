# Arrowroot-SCH

Arrowroot-SCH (`arrowroot_sch`) is the crossbar scheduler and VOQ descriptor
manager of a 32-port cell-switched fabric chip, built as one flat block in the
ASAP7 PDK at 800 MHz, with an 850 MHz grade of the same layout. It keeps
1,024 virtual output queues in twelve 128 x 64 register files, computes a
four-iteration request-grant-accept matching every eight-cycle slot, issues
it as the crossbar configuration, sends four departure descriptors per cycle
and returns per-input credits. A 513-bit cell-buffer bus crosses the block in
two pipeline stages.

![Final layout of run G1](runs/arrowroot_sch_layout.png)

Run G1, final database of the base revision closed at 850 MHz: the twelve
register files (dark outlines) in three columns in the west, queue-table
and link registers (blue), the request array (green), the matcher's
registers (red) in the east, departure registers (purple), credit registers
(brown), the two bus stages (orange) in their regions in the south band,
and the 48 spare-cell clusters (cyan) on their 6 x 8 grid. Other cells are
grey and the routing M3 to M7 is drawn faint.

## Status

**Base revision, run G1: SIGNOFF PASS at 800 MHz (`arrowroot_sch`, 28
checks) with +82.4 ps of setup at SS, and 850 MHz (`arrowroot_sch_850`)
SIGNOFF PASS (28 checks) with +8.4 ps.** G1 was built from an empty work area by the flow of the
committed files, stage by stage in one work area (record Ninth pass).
Every stage's inputs are those of commit `15382c1` and of the commits
after it, by content stamp. It was signed off at 800 MHz at `15382c1`
(`runs/signoff_g1.txt`), and at 850 MHz again at `f40689e`, after the
850 MHz functional mode took `clk_ctl` at the testbench's period
(`runs/signoff_g1_850.txt`). Both runs recorded their figures in
`runs/signoff.csv` (`--record`). This is not a release: the ECO revision has not been redone
on this base, and release 1.3 (one `make signoff` from an empty work area
building the base and the ECO and signing off all four configurations) is
the next step.

**Release 1.2 (commit `76ac42e`, runs F13 and E5) stays the last release**:
both revisions SIGNOFF PASS at 800 MHz from one `make signoff` on a clean
checkout, the base with +3.8 ps of setup (record Eighth pass). It builds
from its commit.

| Configuration | Database | Limits | `clk_core` | Verdict |
|---|---|---|---|---|
| `arrowroot_sch` | base G1 | the requirements | 1.25 ns | SIGNOFF PASS, 28 checks, setup +82.4 ps, hold +9.0 ps |
| `arrowroot_sch_850` | base G1 | 850 MHz grade | 1.176 ns | SIGNOFF PASS, 28 checks, setup +8.4 ps, hold +9.0 ps |
| `arrowroot_sch_eco` | ECO on G1 | the requirements | 1.25 ns | not built yet (E5 on F13 signed off in release 1.2) |
| `arrowroot_sch_eco_850` | ECO on G1 | 850 MHz grade | 1.176 ns | not built yet; its bench passes at 3,483 Gb/s |

What changed in this pass (record Ninth pass):

* Both grades come from one constraint source, `constraints/grade.tcl`,
  which derives the core period, the port budgets (scaled by 0.9408) and
  every reset and crossing bound from `CORE_PERIOD_PS` (Design Plan,
  section 12). At 1250 the constraints are release 1.2's line for line.
  The 850 MHz functional mode clocks `clk_ctl` at 9.408 ns, the period
  that the testbench applies, because sign-off's power and IR checks read
  the workload against the mode's clocks.
* The flow synthesizes and repairs at 1176 ps, and every stage after the
  tree reports both grades.
* The setup drift from global route to the routed wires (42 to 55 ps in
  F11 and F13) is the estimate's capacitance: long data nets extract 14.5%
  above the platform's per-layer figures. A fitted layer file predicts
  G1's routed setup within 13 ps (stock estimate: 64 ps off). It is used
  in attempt G2, not in G1's flow.
* Threshold swaps to faster flavours of the same layout repair setup on
  the routed database without routing (`flow/vt_assign.tcl`): 9 swaps in
  G1's repair stage and 2 in its route-fix stage, which then routed
  nothing. SLVT stays at 7.98%.
* Hold repair after routing spends setup slack only down to its margin at
  1250 ps and keeps its cells off the D inputs of the worst setup
  endpoints (`flow/hold_repair.tcl`): G1 carries 2 hold delay cells on
  the D inputs of its 200 worst setup endpoints at either grade, both from
  the tree stage, whose 200 worst endpoints were others (F13: 18, one on
  the worst path).
* Every clock-tree pin is held to 120 ps of transition at every corner
  (Design Plan, section 12.4); the repair stage upsized four clock
  drivers, and G1's worst tree pin is 112.7 ps at SS, 101.4 ps at TT
  (F13: 132.3 ps at TT).
* `make -n signoff` starts nothing: the flow's make is called by name and
  no recipe line that runs a tool holds `$(MAKE)`. The two grades of the
  base are signed off side by side (`make signoff-base`).

Open and weak points:

* The ECO revision on G1 and release 1.3 are not done. The metal-only ECO
  of release 1.2 reached its clock-gate enables over about 120 um from one
  spare cluster, beyond the grid's 25 um reach; it is to be redone on this
  base.
* G1's margin at 850 MHz is +8.4 ps, set by the route-fix stage's swap
  target of 8 ps. The router lands a few ps apart from run to run, so a
  rebuild can land under it; its route-fix stage then swaps again.
* The tree stage of G1 is release 1.2's: the gated subtrees are padded to
  a target of 398.2 ps with 174 chain buffers, and mean insertion at SS is
  380.2 ps (F13: 377.0 ps). Attempt G2 re-taps the latest subtrees (target
  357.5 ps, 21 chain buffers) and uses the fitted layer capacitance, and
  reads +31.2 ps at 1176 ps at global route with the fitted estimate
  against G1's -13.9 ps; it was not routed, and its changes are not in the
  committed flow.
* The repair stage's hold repair, bounded at 1250 ps, left one path at
  -24.7 ps at 1176 ps, which the route-fix stage's swaps repaired.
* The tree stage's hold repair knows only the worst endpoints of that
  stage, so 2 of its delay cells sit on D inputs of the final 200 worst
  endpoints (neither on the worst path).
* G1's detailed route took 1 h 38 min with other runs beside it; stage
  times for planning are in the record (section 7).
* The detailed route does not repeat from run to run, so every rebuild
  lands a few ps apart.
* Every figure that rests on the register files is an estimate, because
  they have only a typical Liberty view.

## Targets

Figures are from run G1's sign-off at commits `15382c1` (800 MHz) and
`f40689e` (850 MHz), from `make clock-tree`, `make slvt-share`, `make
scan-shift`, `make spare-cells` and `make report-critical` on G1's final
database, and
from run F13's and run E5's sign-off in `make signoff` at `396d733`
(release 1.2), unless the row names another source. Earlier releases'
figures are in the run table.

| Target | Limit | Base G1, 800 MHz | Base G1, 850 MHz | Base F13 (release 1.2) | ECO E5 (release 1.2) | Source |
|---|---|---|---|---|---|---|
| Sustained throughput | 3,276 Gb/s (800), 3,482 Gb/s (850) | 3,276.8 Gb/s | 3,483 Gb/s | 3,276.8 Gb/s | 3,276.8 Gb/s | sign-off bench |
| Arrival to configuration | at most 19 cycles | 18 cycles | 18 cycles | 18 cycles | 18 cycles | sign-off bench |
| Setup, routed, both modes, SS/TT/FF | no negative slack | +82.4 ps (func, SS) | +8.4 ps (func, SS) | +3.8 ps (func, SS) | +3.8 ps (func, SS) | sign-off |
| Hold, routed, both modes, SS/TT/FF | no negative slack | +9.0 ps (FF) | +9.0 ps (FF) | +9.7 ps (FF) | +9.7 ps (FF) | sign-off |
| Slew, capacitance | Liberty and SDC limits | 0 pins over | 0 pins over | 0 pins over | 0 pins over | sign-off |
| Clock-pin slew at TT | at most 60 ps | 39.5 ps | same tree | 39.9 ps | 39.9 ps | sign-off |
| Port-register skew | at most 62.5 ps (800), 58.8 ps (850) | 36.7 ps (SS) | same tree | 27.4 ps (SS) | 27.6 ps (SS) | sign-off |
| Clock tree transition, every tree pin | at most 120 ps at SS, TT, FF | 112.7 ps (SS), 101.4 ps (TT) | same tree | 132.3 ps at TT, no limit then | same | `make clock-tree` |
| Clock skew, insertion (`clk_core`, SS) | 100 ps, 450 ps | 57.8 ps, mean 380.2 ps | same tree | 62.1 ps, mean 377.0 ps | 62.1 ps, mean 377.1 ps | `make clock-tree` |
| Clock skew (`clk_core`, FF) | 60 ps | 47.0 ps | same tree | 40.4 ps | 40.4 ps | `make clock-tree` |
| Hold delay cells on D of the 200 worst setup endpoints | none planned | 2 | 2 | 18 | 18 | `make report-critical` (F13: run record) |
| Outline (frozen) | die 24,990 to 24,992 um2 | 24,991 um2 | 24,991 um2 | 24,991 um2 | 24,991 um2 | sign-off goals |
| SLVT share | at most 30% (base), 32% (ECO) | 7.98% | same database | 8.00% | 8.00% | `make slvt-share` |
| Static IR drop | at most 3% | 0.90% | 0.94% | 0.97% | 0.97% | sign-off |
| Power (workload, TT) | none set | 96.2 mW | 100.7 mW | 96.3 mW | 96.3 mW | sign-off |
| Routing layers | M1 to M7 | none above M7 | same database | none above M7 | none above M7 | sign-off routing |
| DRC | no error beyond a stock block's | passes | passes | passes | passes | sign-off |
| Routing, LVS | clean | clean | clean | clean | clean | sign-off |
| Equivalence | final netlist to synthesized RTL | proved | proved | proved | proved (patched RTL) | sign-off |
| Line and branch coverage | at least 90% | 99.5%, 98.7% | 99.5%, 98.7% | 99.5%, 98.7% | 99.5%, 98.7% (patched RTL) | sign-off |
| Mutants caught | at least 85% of all, 70% of control | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 (patched RTL) | sign-off |
| Synthesized instances | limits file 100,000 | 63,932 | same netlist | 63,932 | 63,643 | sign-off |
| Routed instances | plan: about 72,000 | 70,428 placed cells (720 spare cells among them) | same database | 70,228 | 70,228 | sign-off, `make slvt-share` |
| Scan | nine chains | 9 chains, 10,596 flip-flops shift | same database | same | same | `make scan-shift` |
| Spare cells | about 1% of instances | 720 in 48 clusters | same database | 720 in 48 clusters | F13's, 4 used | `make spare-cells` |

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
| `runs/` | Run table, run records (First full pass, Second to Ninth pass, ECO revision), sign-off output of F9, F10, release 1.0, F11, release 1.1, F12, F13, E4, release 1.2 and G1 at both grades, worst paths of F9, F10, E1, F11, E2, F12, F13, E5 and G1 at both grades, the ECO layer reports of E2, E5 and the placed stage on F13, layout picture |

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
| `make signoff` | Both revisions from a clean checkout to GDS: for the base, the own checks on the final database (`make signoff-checks`) and `signoff run` with `--record` at both grades side by side (`make signoff-base`, figures in `runs/signoff.csv`); then the ECO revision (`make signoff-eco`). Misses are collected in `build/signoff/status.txt` and fail the command at its end; `make -n signoff` runs nothing |
| `make bench` | Testbench, coverage and mutants through `signoff` |
| `make place` | Synthesis, floorplan, power grid, scan and placement in `build/flow` |
| `make cts`, `global-route`, `route`, `route-repair`, `route-fix`, `finish`, `gds` | The later stages, each from the saved database of the one before; the tree stage splits spread leaves, balances the gated subtrees, reorders the scan chains by clock leaf before hold repair and moves hold delay cells off setup-critical D inputs, `route-repair` repairs on the routed wires, and `route-fix` repairs what is still violated by ECO on the routed database |
| `make eco-rtl`, `eco-bench`, `eco`, `signoff-eco` | The ECO revision: patched sources, their function checks, the physical ECO on the routed base (`ECO_METHOD=metal`, the default: spare cells rewired in metal; `ECO_METHOD=placed`: release 1.1's placed cells) and its sign-off |
| `make eco-layers` | The GDS layers and masks that the ECO revision changes against the base (`scripts/gds_layer_diff.py`, a report; sign-off's `frozen` judges) |
| `make density-map` | Cell area per 10 um bin of a database |
| `make layout-picture` | The layout picture from the final database |
| `make views`, `views-eco` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF per corner and SDC per mode in `build/views` and `build/views/eco` (section Hand-off views) |
| `make checks` | Four-state reset simulation, scan shift, SLVT share, bus stages, clock tree (with the 120 ps transition limit on every tree pin) and spare cells |
| `make report-critical` | Hold delay cells on the D inputs of the 200 worst setup endpoints and the worst path's threshold mix, at both grades, on the final database |
| `make check-floorplan` | Outline, keep-outs, pin edges, macro rows, chains and layers |
| `make model` | Both Murphi models (outside CI) |

Each flow stage restarts from the saved database of the stage before and is
rebuilt only when the content of its inputs changes. The thread counts are
part of each stage's command and so of its stamp: G1 was built with the
defaults (`FLOW_CORES` 8, `ROUTE_CORES` 10), and another count builds the
stage again. G1's stages took, with other runs beside some of them:
synthesis to placement 23 minutes, the tree stage 13 minutes (1.9 GB),
global route 17 minutes (3.0 GB), detailed route 1 hour 38 minutes
(27.3 GB), the repair stage 63 minutes (30.8 GB), the route-fix stage with
swaps only about 5 minutes, finish and GDS 10 minutes (4.0 GB), the own
checks 11 minutes and both grades' sign-off side by side about 33 minutes.
No two detailed routes should run at once on a 48 GB machine.

## Hand-off views

The views are built, not committed. Each Liberty model is written in an
OpenROAD session with one corner loaded, from the functional constraints
without their driving cells (Arrowroot-SCH Integration Notes, section 10).

| Revision | Command | Database | Folder |
|---|---|---|---|
| `arrowroot_sch` | `make views` | F13's final database, the one that `make signoff` at `396d733` signed off (release 1.2); not yet rebuilt from G1 | `build/views` |
| `arrowroot_sch_eco` | `make -o eco views-eco` | E5's final database from that `make signoff` (release 1.2) | `build/views/eco` |

Both were run in the work area after that `make signoff`, beside the
release runs; the ECO's with the target `eco` held, because the ECO's
release run was reading the patched sources that `eco` writes again. The
clock-to-output arc of `xb_cfg_valid` starts at 611 ps in the slow model,
448 ps in the typical one and 353 ps in the fast one in the base's views
(first entry of the rising table); in the ECO's views it
starts at 611, 447 and 353 ps. Release 1.1's views from F11
and E2 read 656, 481 and 379 ps. The slow arc is 45 ps shorter in F13,
in line with the output's setup slack at SS, which rose from 202.0 ps (F11)
to 253.5 ps (F13).
