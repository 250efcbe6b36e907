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

**Release 1.1 (commit `7cc6258`): both revisions are signed off with
SIGNOFF PASS.** It is the current release. Commit `7cc6258` builds it;
the later commits build the spare-cell base below, whose ECO revision is
not yet built, so release 1.2 is not stated.

**Spare-cell base (run F13): the base revision `arrowroot_sch` with 720
spare cells gives SIGNOFF PASS (28 checks passed), setup +3.8 ps at SS and
hold +9.7 ps at FF** (`runs/signoff_f13.txt`, record Eighth pass). It was
built in the work area from commits `ebc90f1` and `ee45842` and signed
off, with all own checks passing, at `0fb9559`; `runs/signoff.csv` holds
its base figures. Against F11 its clock-pin slew at TT fell from 58.0 to
39.9 ps, its port-register skew from 50.4 to 27.4 ps and its register
skew at SS from 80.1 to 62.1 ps, and the hold exceptions now name their
sending clock. Its setup margin is smaller than F11's (section Open and
weak points).

Spare cells (Design Plan, section 11): 48 clusters on a 6 x 8 grid over the
whole standard-cell area, each with two `INVx1`, two `NAND2x1`, two
`NOR2x1`, an `AND2x2`, `OR2x2`, `AOI21x1`, `OAI21x1`, `AO22x1` (a mux with
an inverter) and `BUFx2`, a `TIELOx1` that ties every spare input, a
`TIEHIx1`, and one `SDFHx1` spare flip-flop on the ungated `clk_core` tree
and in the scan chains: 720 cells, about 1% of the block's instances,
named `spare_c<column>_r<row>_*`. Every register lies within 22.1 um of a
cluster (`make spare-cells`, limit 25 um). A spare flip-flop cannot serve a
gated subtree or `clk_ctl` in metal.

The ECO revision on this base is to be a metal-only change built from
spare cells (`eco/eco_metal.tcl`, `ECO_METHOD = metal`, which `make
signoff` runs), signed off with `base_layers` kept and goals of 0 cells
added, resized and moved. On F13's final database (run E4, `make
eco-route`) it built the skip cones from three spare cells of cluster
`spare_c3_r1` (an `AOI21x1` and two `INVx1`), with 0 cells added,
removed, resized or moved; its route ended with 0 markers and changed the
wires of 97 nets, and the stage read +352.1 and +402.3 ps of setup on the
pointer and configuration enables and +3.8 / +9.7 ps for the block (record
Eighth pass, section 5). E4's finish, GDS, own checks and sign-off have not
run, so there is no E4 verdict. Release 1.1's placed ECO stage (`ECO_METHOD =
placed`) has not been run on the new base; it adds two cells, so it would
fail the configuration's goals of no added cell.

| Revision | Run | Verdict | Database |
|---|---|---|---|
| `arrowroot_sch` (base, spare cells) | F13 | SIGNOFF PASS, 28 checks passed | built from commits `ebc90f1` and `ee45842` in the work area |
| `arrowroot_sch` (base) | F11 | SIGNOFF PASS, 28 checks passed (release 1.1) | built from an empty work area, repair stage of commit `30f528e` |
| `arrowroot_sch_eco` (ECO) | E2 | SIGNOFF PASS, 29 checks passed (release 1.1) | F11's final database with the ECO of commit `664dd8d` |
| `arrowroot_sch` (base) | F10 | SIGNOFF PASS, 28 checks passed (release 1.0) | routed flow of commit `b07e7e1`, earlier machine |
| `arrowroot_sch_eco` (ECO) | E1 | SIGNOFF PASS, 29 checks passed (release 1.0) | F10's final database with the ECO of commit `d55f8da` |

Release 1.1's figures come from one `make signoff` at commit `855ce12`,
run in the work area on a checkout with no local change
(`runs/signoff_release11.txt`). Every flow stage there had been built
from committed files and was reused only where the content of its inputs
matched its stamp; the base sign-off repeated F11's figures and worst paths
exactly, and the ECO's finish stage, GDS and sign-off ran in this command.
Commit `7cc6258` records both revisions' figures in `runs/signoff.csv`.
Its flow and sign-off inputs are those of `855ce12`; it also gives the
ECO's own SLVT check the ECO's 32% limit (run again at `7cc6258`, passing)
and draws the layout picture without the register files' cell names.

`signoff run --release` then ran on both configurations at `7cc6258` in
the same work area, with nothing open, each with its own `--out`:
SIGNOFF PASS for `arrowroot_sch` (29 checks passed, the figures within the
record's bounds of `runs/signoff.csv`) and for `arrowroot_sch_eco` (30
passed), in `runs/signoff_release11.txt`.

How the databases were built (record Sixth pass): run F11 is `make
signoff` from an empty work area on a replaced machine, started at commit
`07d069c`. Its stages up to global route gave F10's figures exactly, but
its detailed route differed from F10's, and the repair stage's route then
stopped twice with the router's error DRT-1231 on one scan flop's `SE`
pin. The cause was a wire of that pin's net cut on a global-routing cell
line on the pin, just short of its access point; since commit `30f528e`
the repair stage routes every such net again (67 nets), and since
`664dd8d` the ECO stage does the same (43 nets, clock nets left alone).
The command was stopped once more after the ECO route to end a session,
so F11's own command did not run from an empty work area to both verdicts.

Run F12 (record Seventh pass) is one `make signoff` at release 1.1's
commit `7cc6258` in a fresh clone in another folder, with an empty work
area, on F11's machine; its stages up to global route were run first by
`make global-route` in the same clone. They gave F11's figures exactly,
but the detailed route again differed, so the router's result changes from
run to run at a fixed thread count. F12's base sign-off gave SIGNOFF PASS
(27 checks passed; the clone's folder has no locked limits beside it, so
`lock` was not applicable) with setup +9.3 ps at SS and hold +9.6 ps at FF
(`runs/signoff_f12.txt`, `runs/worst_paths_f12.txt`). The ECO stage on
F12's database (run E3) placed the same two cells at the same places, and its sign-off gave SIGNOFF PASS (28 checks passed) with
setup +9.3 ps and hold +9.7 ps. F12 and E3 are a rebuild check, not a
release: release 1.1's figures stay F11's and E2's.

Release 1.0 (commit `f61db90`, runs F10 and E1 on the earlier machine) has
the same RTL, constraints, testbench, ECO patch and sign-off
configurations as release 1.1; its flow lacks the cell-line step of the
repair and ECO stages. Its figures are in the run table and the records.

Nothing is in `signoff/pending`. Open and weak points:

* Setup margin on F13 is 3.8 ps at SS. The tree stage now moves hold
  delay cells off the D inputs of the 200 worst setup endpoints (24 in
  F13), and the routed setup before repair gained 18 ps on F11's (+2.7
  against -15.5 ps), but the repair stage's hold repair on the routed wires
  put 18 such cells back, one on the worst path (a 112 ps `HB4xp67` on
  `u_request.g_row[26].snapshot_row[19]`); the next endpoints are at
  +17.5 ps. Moving them on the routed database stopped the incremental
  global route (GRT-0703). F11 had 112 such cells among the 200 worst.
* E4's finish, GDS, own checks and sign-off, the hand-off views of F13
  and E4, one `make signoff` from a clean checkout and release 1.2 are not
  done.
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
* The ECO stage rereads the whole block in detailed routing (34 minutes
  for two cells in E2).

## Targets

Figures are from run F13's sign-off at `0fb9559` (the spare-cell base,
not a release) and from run F11's and run E2's sign-off in `make signoff`
at `855ce12` (release 1.1), unless the row names another source. Release
1.0's figures (F10, E1) are in the run table.

| Target | Limit | Base (F13) | Base (F11) | ECO (E2) | Source |
|---|---|---|---|---|---|
| Sustained throughput | at least 3,276 Gb/s | 3,276.8 Gb/s | 3,276.8 Gb/s | 3,276.8 Gb/s | sign-off bench |
| Arrival to configuration | at most 19 cycles | 18 cycles | 18 cycles | 18 cycles | sign-off bench |
| Setup, routed, both modes, SS/TT/FF | no negative slack | +3.8 ps (func, SS) | +7.0 ps (func, SS) | +7.2 ps (func, SS) | sign-off |
| Hold, routed, both modes, SS/TT/FF | no negative slack | +9.7 ps (FF) | +9.6 ps (FF) | +7.8 ps (FF) | sign-off |
| Slew, capacitance | Liberty and SDC limits | 0 pins over (worst 271.8 of 320 ps at SS) | 0 pins over (worst 271.6 of 320 ps at SS) | 0 pins over (271.2 ps) | sign-off |
| Clock-pin slew at TT | at most 60 ps | 39.9 ps | 58.0 ps | 58.0 ps | sign-off |
| Port-register skew | at most 62.5 ps | 27.4 ps (SS) | 50.4 ps (SS) | 50.4 ps (SS) | sign-off |
| Clock skew, insertion (`clk_core`, SS) | 100 ps, 450 ps | 62.1 ps, mean 377.0 ps | 80.1 ps, mean 379.2 ps | 80.3 ps, mean 379.3 ps | `make clock-tree` |
| Clock skew (`clk_core`, FF) | 60 ps | 40.4 ps | 50.1 ps | 50.1 ps | `make clock-tree` |
| Starting utilization, aspect | 48%, 1.5 | 48.0%, 1.500 | 48.0%, 1.500 | same outline | floorplan check |
| Outline (frozen) | die 24,990 to 24,992 um2 | 24,991 um2 | 129.816 x 192.510 um, 24,991 um2 | 24,991 um2 | sign-off goals |
| ECO instances added, resized or moved | at most 300 | -- | -- | 2 added, 0 resized, 0 moved | sign-off goal `eco_instances` |
| Ports, pins, outline, macros, clock tree, placement | frozen on the base | -- | -- | 0 changes | sign-off `frozen` |
| SLVT share | at most 30% (base), 32% (ECO) | 8.00% | 8.04% | 8.04% | `make slvt-share` |
| Static IR drop | at most 3% | 0.88% (VSS), 0.97% (VDD) | 0.95% (VSS), 0.87% (VDD) | 0.95% (VSS), 0.87% (VDD) | sign-off |
| Power (workload, TT) | none set | 96.3 mW | 96.0 mW | 96.0 mW | sign-off |
| Routing layers | M1 to M7 | none above M7 | none above M7 | none above M7 | sign-off routing |
| DRC | no error beyond a stock block's | passes | passes | passes | sign-off |
| Routing, LVS | clean | clean | clean | clean | sign-off |
| Equivalence | final netlist to synthesized RTL | proved | proved | proved (patched RTL) | sign-off |
| Line and branch coverage | at least 90% | 99.5%, 98.7% | 99.5%, 98.7% | 99.5%, 98.7% (patched RTL) | sign-off |
| Mutants caught | at least 85% of all, 70% of control | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 (patched RTL) | sign-off |
| Synthesized instances | limits file 100,000, sign-off ceiling 150,000 (plan: about 64,000) | 63,932 (59,435 without buffers and ties) | 63,932 (59,435 without buffers and ties) | 63,643 (59,342) | sign-off |
| Routed instances | plan: about 72,000 | 70,228 placed cells (720 spare cells among them) | 70,039 placed cells | 70,041 placed cells | `make slvt-share` |
| Scan | nine chains | 9 chains, 10,596 flip-flops shift (48 spare) | 9 chains, 10,548 flip-flops shift | same | `make scan-shift` |
| Spare cells | about 1% of instances (Design Plan, section 11) | 720 in 48 clusters, every register within 22.1 um (limit 25 um) | none | none | `make spare-cells` |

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
| `runs/` | Run table, run records (First full pass, Second to Eighth pass, ECO revision), sign-off output of F9, F10, release 1.0, F11, release 1.1, F12 and F13, worst paths of F9, F10, E1, F11, E2, F12 and F13, layout picture |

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
| `make cts`, `global-route`, `route`, `route-repair`, `route-fix`, `finish`, `gds` | The later stages, each from the saved database of the one before; the tree stage splits spread leaves, balances the gated subtrees, reorders the scan chains by clock leaf before hold repair and moves hold delay cells off setup-critical D inputs, `route-repair` repairs on the routed wires, and `route-fix` repairs what is still violated by ECO on the routed database |
| `make eco-rtl`, `eco-bench`, `eco`, `signoff-eco` | The ECO revision: patched sources, their function checks, the physical ECO on the routed base (`ECO_METHOD=metal`, the default: spare cells rewired in metal; `ECO_METHOD=placed`: release 1.1's placed cells) and its sign-off |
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
its sign-off took 18 minutes at 12 threads.

## Hand-off views

The views are built, not committed. Each Liberty model is written in an
OpenROAD session with one corner loaded, from the functional constraints
without their driving cells (Arrowroot-SCH Integration Notes, section 10).

| Revision | Command | Database | Folder |
|---|---|---|---|
| `arrowroot_sch` | `make views` | F11's final database, the one that `make signoff` at `855ce12` signed off (release 1.1) | `build/views` |
| `arrowroot_sch_eco` | `make -o eco views-eco` | E2's final database from `make signoff` at `855ce12` (release 1.1) | `build/views/eco` |

They have not been rebuilt from F13. Both were run in the work area beside and after that `make signoff`; the
ECO's with the target `eco` held, because its sign-off was reading the
patched sources that `eco` writes again. In both, the clock-to-output arc
of `xb_cfg_valid` starts at 656 ps in the slow model, 481 ps in the typical
one and 379 ps in the fast one (release 1.0's views from F10 and E1: 653,
480 and 378 ps).
