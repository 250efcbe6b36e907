# Arrowroot-SCH

Arrowroot-SCH (`arrowroot_sch`) is the crossbar scheduler and VOQ descriptor
manager of a 32-port cell-switched fabric chip, built as one flat block in the
ASAP7 PDK at 800 MHz. It keeps 1,024 virtual output queues in twelve 128 x 64
register files, computes a four-iteration request-grant-accept matching every
eight-cycle slot, issues it as the crossbar configuration, sends four
departure descriptors per cycle and returns per-input credits. A 513-bit
cell-buffer bus crosses the block in two pipeline stages.

![Final layout of run F13](runs/arrowroot_sch_layout.png)

Run F13, final database of the base revision with spare cells: the twelve
register files (dark outlines) in three columns in the west, queue-table
and link registers (blue), the request array (green), the matcher's
registers (red) in the east, departure registers (purple), credit registers
(brown), the two bus stages (orange) in their regions in the south band,
and the 48 spare-cell clusters (cyan) on their 6 x 8 grid. Other cells are
grey and the routing M3 to M7 is drawn faint.

## Status

**Release 1.2 (commit `76ac42e`): both revisions are signed off with
SIGNOFF PASS from one `make signoff` on a clean checkout.** `make signoff`
ran at commit `396d733` in the work area with no local change
(`runs/signoff_release12.txt`); commit `76ac42e` records its figures in
`runs/signoff.csv` and is the release (local tag `release-1.2`).

| Revision | Run | Verdict | Database |
|---|---|---|---|
| `arrowroot_sch` (base, spare cells) | F13 | SIGNOFF PASS, 28 checks passed (release 1.2) | built from commits `ebc90f1` and `ee45842`; every stage reused by content stamp in `make signoff` at `396d733` |
| `arrowroot_sch_eco` (metal-only ECO) | E5 | SIGNOFF PASS, 29 checks passed (release 1.2) | F13's final database with the metal-only ECO of commit `396d733`, built in that `make signoff` |
| `arrowroot_sch_eco` (metal-only ECO) | E4 | SIGNOFF FAIL: slew at the two clock-gate enables, goals named after figures | F13's final database with the ECO of commit `ebc90f1` (`runs/signoff_e4.txt`) |
| `arrowroot_sch` (base) | F11 | SIGNOFF PASS, 28 checks passed (release 1.1) | built from an empty work area, repair stage of commit `30f528e` |
| `arrowroot_sch_eco` (placed ECO) | E2 | SIGNOFF PASS, 29 checks passed (release 1.1) | F11's final database with the ECO of commit `664dd8d` |
| `arrowroot_sch` (base) | F10 | SIGNOFF PASS, 28 checks passed (release 1.0) | routed flow of commit `b07e7e1`, earlier machine |
| `arrowroot_sch_eco` (placed ECO) | E1 | SIGNOFF PASS, 29 checks passed (release 1.0) | F10's final database with the ECO of commit `d55f8da` |

In that command every base stage reported its inputs unchanged and was
reused; the base's own checks and `signoff run --record` ran again and
repeated F13's figures exactly. The ECO's cones were reused, and its
metal-only route, finish, GDS, own checks and `signoff run --record` ran.
`signoff run --release` then ran on both configurations at `76ac42e` in
the same work area, with nothing open, each with its own `--out`:
SIGNOFF PASS for `arrowroot_sch` (29 checks passed, the figures within the
record's bounds of `runs/signoff.csv`) and for `arrowroot_sch_eco` (30
passed), in `runs/signoff_release12_release.txt`. The ECO's `frozen` check
passed with `base_layers` kept, and its goals of 0 cells added, resized
and moved passed.

What changed from release 1.1 (record Eighth pass):

* The base carries spare cells (Design Plan, section 11): 48 clusters on a
  6 x 8 grid over the whole standard-cell area, each with two `INVx1`, two
  `NAND2x1`, two `NOR2x1`, an `AND2x2`, `OR2x2`, `AOI21x1`, `OAI21x1`,
  `AO22x1` and `BUFx2`, a `TIELOx1` that ties every spare input, a
  `TIEHIx1`, and one `SDFHx1` spare flip-flop on the ungated `clk_core`
  tree and in the scan chains: 720 cells, about 1% of the instances, named
  `spare_c<column>_r<row>_*`. Every register lies within 22.1 um of a
  cluster (`make spare-cells`, limit 25 um).
* The ECO revision is a metal-only change (`eco/eco_metal.tcl`,
  `ECO_METHOD = metal`, which `make signoff` runs). E5 builds the skip
  cones from four spares of cluster `spare_c3_r1` (an `AOI21x1`, two
  `INVx1` and the `BUFx2` that drives both clock-gate enables), with 0
  cells added, removed, resized or moved. Sign-off keeps `base_layers`
  (160 nets rerouted). Its GDS changes only the M1 to M7 and V1 to V6
  masks, M1 only by via pads (`make eco-layers`, `runs/eco_layers_e5.txt`;
  Integration Notes, section 8.1). The enables' setup slack at SS is
  414.5 and 462.7 ps (E2: 94.1 and 142.9 ps with placed cells).
* The tree stage splits spread leaves, puts buffers along the tree's
  wires every 40 um and moves hold delay cells off setup-critical D inputs;
  a new stage `route-fix` repairs what is still violated after the repair
  stage, by ECO on the routed database. Against F11, clock-pin slew at TT
  fell from 58.0 to 39.9 ps, port-register skew from 50.4 to 27.4 ps and
  register skew at SS from 80.1 to 62.1 ps.
* The hold exceptions into the synchronizers name their sending clock.
* The setup margin fell from +7.0 ps (F11) to +3.8 ps (section Open and
  weak points).

`make signoff` runs the metal-only ECO (`ECO_METHOD = metal`, the
default). Release 1.1's placed ECO stage (`ECO_METHOD = placed`,
`eco/eco_route.tcl`) stays in the flow and still builds on the spare-cell
base: `make eco ECO_METHOD=placed` at `517d6fe` on F13's final database
placed the same two cells as in E2 (an `AO21x1` and an `INVx1`), removed,
resized and moved none, routed with 0 markers after five passes and wrote
its GDS; the stage read +314.5 and +361.0 ps on the enables and +3.9 /
+9.7 ps for the block. It is not a metal-only change: `signoff run --only
frozen,goals` on it failed `base_layers` (21 changes, the fill under the
two cells) and the goal `eco_cells_added` (2 of at most 0), and its GDS
changes the front-end masks too (`runs/eco_layers_placed_f13.txt`). It ran
in the work area, which was then restored to E5; it is no release.

Release 1.1 (commit `7cc6258`, runs F11 and E2) and release 1.0 (commit
`f61db90`, runs F10 and E1) have the same RTL, constraints, testbench, ECO
patch and limits as release 1.2, on a base without spare cells and with the
ECO as two placed cells. Their figures are in the run table and the records
Fifth, Sixth and Seventh pass; run F12 (record Seventh pass) rebuilt
release 1.1 in a fresh clone from an empty work area, and its detailed
route differed from F11's, so the router's result changes from run to run
at a fixed thread count.

Nothing is in `signoff/pending`. Open and weak points:

* Setup margin on F13 is 3.8 ps at SS. The tree stage now moves hold
  delay cells off the D inputs of the 200 worst setup endpoints (24 in
  F13), and the routed setup before repair gained 18 ps on F11's (+2.7
  against -15.5 ps), but the repair stage's hold repair on the routed wires
  put 18 such cells back, one on the worst path (a 112 ps `HB4xp67` on
  `u_request.g_row[26].snapshot_row[19]`); the next endpoints are at
  +17.5 ps. Moving them on the routed database stopped the incremental
  global route (GRT-0703). F11 had 112 such cells among the 200 worst.
* F13 and E5 were not built by one `make signoff` from an empty work area:
  F13's stages were built one by one in the work area from committed
  files, and `make signoff` on a clean checkout reused them by content
  stamp. Because the detailed route does not repeat (next point), a build
  from an empty work area lands a few ps apart, and with 3.8 ps of margin
  it could miss setup.
* The metal-only ECO's wires run about 120 um from its spare cluster to
  the two clock gates, far beyond the 25 um reach that the spare grid
  plans for a change at a register. The skip change's slack allows it; a
  change on a critical path far from a cluster could not be made in metal.
  The stage sets aside candidates over 256 ps of estimated slew; E4's
  unbuffered driver read 295.6 ps estimated and 342 ps routed.
* The metal-only revision changes the M1 mask by via pads (218 polygons,
  0.043 um2) as well as M2 to M7 and V1 to V6.
* The detailed route does not repeat from run to run, even on one machine
  with the same inputs, tool version and 12 threads (F11 and F12), so each
  build ends with slightly different figures (setup +5.7, +7.0, +9.3 and
  +5.1 ps for rebuilds of release 1.1's inputs). The cause in the router was
  not found.
* The repair stage estimates a net that its design repair splits with the
  parasitics of the whole net from before; in F13 that left one scan link
  8.4 ps short of hold, which the new `route-fix` stage repaired. That
  stage's detailed route rereads the whole block (40 minutes for 10 cells).
* The worst clock-tree pin at TT is a leaf buffer's input in the matcher
  stage gate's subtree, 132.3 ps (F13); no limit applies to it.
* The cell-line step in the repair, route-fix and ECO stages works around
  a router fault (DRT-1231); the new routes of the rerouted nets could in
  principle recreate the condition.
* Every figure that rests on the register files is an estimate, because
  they have only a typical Liberty view.
* The ECO stage rereads the whole block in detailed routing (36 minutes
  for four spares in E5).

## Targets

Figures are from run F13's and run E5's sign-off in `make signoff` at
`396d733` (release 1.2) and from run F11's and run E2's sign-off in `make
signoff` at `855ce12` (release 1.1), unless the row names another source.
Release 1.0's figures (F10, E1) are in the run table.

| Target | Limit | Base (F13) | ECO (E5) | Base (F11) | ECO (E2) | Source |
|---|---|---|---|---|---|---|
| Sustained throughput | at least 3,276 Gb/s | 3,276.8 Gb/s | 3,276.8 Gb/s | 3,276.8 Gb/s | 3,276.8 Gb/s | sign-off bench |
| Arrival to configuration | at most 19 cycles | 18 cycles | 18 cycles | 18 cycles | 18 cycles | sign-off bench |
| Setup, routed, both modes, SS/TT/FF | no negative slack | +3.8 ps (func, SS) | +3.8 ps (func, SS) | +7.0 ps (func, SS) | +7.2 ps (func, SS) | sign-off |
| Hold, routed, both modes, SS/TT/FF | no negative slack | +9.7 ps (FF) | +9.7 ps (FF) | +9.6 ps (FF) | +7.8 ps (FF) | sign-off |
| Slew, capacitance | Liberty and SDC limits | 0 pins over (worst 271.8 of 320 ps at SS) | 0 pins over (worst 271.7 of 320 ps at SS) | 0 pins over (worst 271.6 of 320 ps at SS) | 0 pins over (271.2 ps) | sign-off |
| Clock-pin slew at TT | at most 60 ps | 39.9 ps | 39.9 ps | 58.0 ps | 58.0 ps | sign-off |
| Port-register skew | at most 62.5 ps | 27.4 ps (SS) | 27.6 ps (SS) | 50.4 ps (SS) | 50.4 ps (SS) | sign-off |
| Clock skew, insertion (`clk_core`, SS) | 100 ps, 450 ps | 62.1 ps, mean 377.0 ps | 62.1 ps, mean 377.1 ps | 80.1 ps, mean 379.2 ps | 80.3 ps, mean 379.3 ps | `make clock-tree` |
| Clock skew (`clk_core`, FF) | 60 ps | 40.4 ps | 40.4 ps | 50.1 ps | 50.1 ps | `make clock-tree` |
| Starting utilization, aspect | 48%, 1.5 | 48.0%, 1.500 | same outline | 48.0%, 1.500 | same outline | floorplan check |
| Outline (frozen) | die 24,990 to 24,992 um2 | 24,991 um2 | 24,991 um2 | 129.816 x 192.510 um, 24,991 um2 | 24,991 um2 | sign-off goals |
| ECO instances added, resized or moved | at most 300; metal-only: 0 | -- | 0 added, 0 resized, 0 moved | -- | 2 added, 0 resized, 0 moved | sign-off goals `eco_cells_added`, `eco_cells_resized`, `eco_cells_moved` (E2: `eco_instances`) |
| Ports, pins, outline, macros, clock tree, placement; base layers (metal-only) | frozen on the base | -- | 0 changes, `base_layers` kept, 160 nets rerouted | -- | 0 changes (no `base_layers`) | sign-off `frozen` |
| SLVT share | at most 30% (base), 32% (ECO) | 8.00% | 8.00% | 8.04% | 8.04% | `make slvt-share` |
| Static IR drop | at most 3% | 0.88% (VSS), 0.97% (VDD) | 0.88% (VSS), 0.97% (VDD) | 0.95% (VSS), 0.87% (VDD) | 0.95% (VSS), 0.87% (VDD) | sign-off |
| Power (workload, TT) | none set | 96.3 mW | 96.3 mW | 96.0 mW | 96.0 mW | sign-off |
| Routing layers | M1 to M7 | none above M7 | none above M7 | none above M7 | none above M7 | sign-off routing |
| DRC | no error beyond a stock block's | passes | passes | passes | passes | sign-off |
| Routing, LVS | clean | clean | clean | clean | clean | sign-off |
| Equivalence | final netlist to synthesized RTL | proved | proved (patched RTL) | proved | proved (patched RTL) | sign-off |
| Line and branch coverage | at least 90% | 99.5%, 98.7% | 99.5%, 98.7% (patched RTL) | 99.5%, 98.7% | 99.5%, 98.7% (patched RTL) | sign-off |
| Mutants caught | at least 85% of all, 70% of control | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 (patched RTL) | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 (patched RTL) | sign-off |
| Synthesized instances | limits file 100,000, sign-off ceiling 150,000 (plan: about 64,000) | 63,932 (59,435 without buffers and ties) | 63,643 (59,342) | 63,932 (59,435 without buffers and ties) | 63,643 (59,342) | sign-off |
| Routed instances | plan: about 72,000 | 70,228 placed cells (720 spare cells among them) | 70,228 placed cells (4 spare cells used) | 70,039 placed cells | 70,041 placed cells | `make slvt-share` |
| Scan | nine chains | 9 chains, 10,596 flip-flops shift (48 spare) | same as F13 | 9 chains, 10,548 flip-flops shift | same | `make scan-shift` |
| Spare cells | about 1% of instances (Design Plan, section 11) | 720 in 48 clusters, every register within 22.1 um (limit 25 um) | F13's, 4 used (cluster `spare_c3_r1`) | none | none | `make spare-cells` |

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
| `runs/` | Run table, run records (First full pass, Second to Eighth pass, ECO revision), sign-off output of F9, F10, release 1.0, F11, release 1.1, F12, F13, E4 and release 1.2, worst paths of F9, F10, E1, F11, E2, F12, F13 and E5, the ECO layer reports of E2, E5 and the placed stage on F13, layout picture |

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
| `make signoff` | Both revisions from a clean checkout to GDS: for the base, the own checks on the final database (`make signoff-checks`) and `signoff run` with `--record` (figures in `runs/signoff.csv`); then the same for the ECO revision (`make signoff-eco`) |
| `make bench` | Testbench, coverage and mutants through `signoff` |
| `make place` | Synthesis, floorplan, power grid, scan and placement in `build/flow` |
| `make cts`, `global-route`, `route`, `route-repair`, `route-fix`, `finish`, `gds` | The later stages, each from the saved database of the one before; the tree stage splits spread leaves, balances the gated subtrees, reorders the scan chains by clock leaf before hold repair and moves hold delay cells off setup-critical D inputs, `route-repair` repairs on the routed wires, and `route-fix` repairs what is still violated by ECO on the routed database |
| `make eco-rtl`, `eco-bench`, `eco`, `signoff-eco` | The ECO revision: patched sources, their function checks, the physical ECO on the routed base (`ECO_METHOD=metal`, the default: spare cells rewired in metal; `ECO_METHOD=placed`: release 1.1's placed cells) and its sign-off |
| `make eco-layers` | The GDS layers and masks that the ECO revision changes against the base (`scripts/gds_layer_diff.py`, a report; sign-off's `frozen` judges) |
| `make density-map` | Cell area per 10 um bin of a database |
| `make layout-picture` | The layout picture from the final database |
| `make views`, `views-eco` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF per corner and SDC per mode in `build/views` and `build/views/eco` (section Hand-off views) |
| `make checks` | Four-state reset simulation, scan shift, SLVT share, bus stages, clock tree and spare cells |
| `make check-floorplan` | Outline, keep-outs, pin edges, macro rows, chains and layers |
| `make model` | Both Murphi models (outside CI) |

Each flow stage restarts from the saved database of the stage before and is
rebuilt only when the content of its inputs changes. Detailed routing takes
most of a full build at its own 12 threads: 2 hours 14 minutes and 29.4 GB
for F10, 59 minutes and 37.0 GB for F11 on another machine. The repair
stage's and the ECO's detailed routes each read the whole block again
(1 hour 19 minutes and 31.5 GB for F10's repair stage, 33 minutes and
31.3 GB for F11's, 1 hour 5 minutes and 31.2 GB for the ECO E1, 34
minutes and 31.0 GB for E2), so no two detailed routes should run at once
on a 48 GB machine. F11's whole base build and sign-off, from an empty work
area, took about 2 hours 50 minutes of run time on that machine, without
its two stopped repair routes; the ECO's cones, route, finish and GDS took
about 50 minutes more, and its sign-off about 30. F13's detailed route took
1 hour 7 minutes and 29.6 GB, its repair stage's route 39 minutes and
31.8 GB, and its route-fix stage's 40 minutes and 31.1 GB (for 10 cells);
its sign-off took 18 minutes at 12 threads. In `make signoff` at
`396d733`, with every base stage reused, the base's own checks and
sign-off took 21 minutes at 14 threads, the metal-only ECO's route 36
minutes and 31.0 GB (E5), and the ECO's finish, GDS, own checks and
sign-off about 35 minutes: about 2 hours in all.

## Hand-off views

The views are built, not committed. Each Liberty model is written in an
OpenROAD session with one corner loaded, from the functional constraints
without their driving cells (Arrowroot-SCH Integration Notes, section 10).

| Revision | Command | Database | Folder |
|---|---|---|---|
| `arrowroot_sch` | `make views` | F13's final database, the one that `make signoff` at `396d733` signed off (release 1.2) | `build/views` |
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
