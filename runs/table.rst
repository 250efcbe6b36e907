Run table
=========

Each row is one run of the flow on the complete RTL. Setup is at SS with
maximum RC estimates and hold at FF, both with ideal clocks, scan
flip-flops, clock gates, 5% OCV and the specified uncertainty. Every figure
rests on the typical-only register-file model, so it is an estimate. DRC
is counted only once a run is routed.

.. table:: Runs

   ===  ===========  ========  ========  ========  ========  ========  ======  ========  =========
   Run  Stage        WNS (ps)  TNS (ps)  Hold WNS  Hold TNS  GP over-  DRC     Core      Placed
                                         (ps)      (ps)      flow              (um2)     area (um2)
   ===  ===========  ========  ========  ========  ========  ========  ======  ========  =========
   P1   placement    +127.4    0         -10.9     -2,204    not kept  --      23,692    12,413
   P4   placement    +171.9    0         -11.4     -2,249    0.099     --      23,617    12,366
   P6   placement    +118.3    0         -10.7     -2,116    not kept  --      23,617    12,426
   F1   global rte   +83.0     0         +13.1     0         0         --      23,617    --
   P5   placement    +171.9    0         -11.4     -2,249    0.099     --      23,617    12,366
   F2   sign-off     -11.9     -12.3     +6.3      0         0         228     23,617    13,758
   F3   global rte   stopped   --        --        --        6 (GRT)   --      23,617    --
   F4   global rte   +36.1     0         --        --        0         725     23,617    --
   F5   global rte   +32.9     0         --        --        0         --      23,617    --
   F6   global rte   +30.6     0         --        --        0         --      23,617    --
   F7   detail rte   +30.6     0         --        --        0         11,837  23,617    --
   F8   global rte   +31.2     0         +15.0     0         0         --      23,617    --
   F9a  global rte   +30.6     0         +9.3      0         0         --      23,617    --
   F9   global rte   +30.2     0         +10.1     0         0         --      23,617    --
   F9   sign-off     -38.1     -666.6    +5.8      0         0         0       23,617    9,542
   F10  global rte   +39.8     0         +10.0     0         0         --      23,617    --
   F10  detail rte   -18.7     --        +1.6      --        0         0       23,617    --
   F10  repair 1     -95.1     -4,674.7  +9.4      0         0         0       23,617    --
   F10  repair 2     +5.7      0         +9.4      0         0         0       23,617    --
   F10  sign-off     +5.7      0         +9.4      0         0         0       23,617    9,529
   F10  release 1.0  +5.7      0         +9.4      0         0         0       23,617    9,529
   E1   ECO route    +5.8      0         +9.7      0         0         0       23,617    --
   E1   release 1.0  +5.8      0         +9.7      0         0         0       23,617    9,530
   F11  global rte   +39.8     0         +10.0     0         0         --      23,617    --
   F11  detail rte   -15.5     --        +2.7      --        0         0       23,617    --
   F11  repair 1     stopped   --        --        --        0         581     23,617    --
   F11  repair 2     stopped   --        --        --        0         591     23,617    --
   F11  repair 3     +7.0      0         +9.6      0         0         0       23,617    --
   F11  sign-off     +7.0      0         +9.6      0         0         0       23,617    9,527
   E2   ECO route    +7.2      0         +7.8      0         0         0       23,617    --
   F11  release 1.1  +7.0      0         +9.6      0         0         0       23,617    9,527
   E2   release 1.1  +7.2      0         +7.8      0         0         0       23,617    9,527
   F12  global rte   +39.8     0         +10.0     0         0         --      23,617    --
   F12  detail rte   -18.1     --        +0.7      --        0         0       23,617    --
   F12  repair       +9.3      0         +9.6      0         0         0       23,617    --
   F12  sign-off     +9.3      0         +9.6      0         0         0       23,617    9,529
   E3   ECO route    +9.3      0         +9.7      0         0         0       23,617    --
   E3   sign-off     +9.3      0         +9.7      0         0         0       23,617    9,529
   F13  tree stage   +46.4     0         +8.9      0         --        --      23,617    --
   F13  global rte   +45.2     0         +10.0     0         0         --      23,617    --
   F13  detail rte   +2.7      --        +1.4      --        0         0       23,617    --
   F13  repair       +3.4      0         -8.4      --        0         0       23,617    --
   F13  route-fix    +3.8      0         +9.7      0         0         0       23,617    --
   F13  sign-off     +3.8      0         +9.7      0         0         0       23,617    9,555
   E4   ECO route    +3.8      0         +9.7      0         0         0       23,617    --
   E4   sign-off     +3.8      0         +9.7      0         0         0       23,617    9,555
   E5   ECO route    +3.8      0         +9.7      0         0         0       23,617    --
   F13  release 1.2  +3.8      0         +9.7      0         0         0       23,617    9,555
   E5   release 1.2  +3.8      0         +9.7      0         0         0       23,617    9,555
   G1   placement    -14.6     -14.6     -11.6     -2,219    --        --      23,617    --
   G1   tree stage   +32.1     0         +9.6      0         --        --      23,617    --
   G1   global rte   +37.6     0         +10.0     0         0         --      23,617    --
   G1   detail rte   -26.8     --        +5.8      --        0         0       23,617    --
   G1   repair       -24.7     -24.7     +9.0      0         0         0       23,617    --
   G1   route-fix    +8.4      0         +9.0      0         0         0       23,617    --
   G1   sign-off     +8.4      0         +9.0      0         0         0       23,617    9,573
   G1   800 MHz      +82.4     0         +9.0      0         0         0       23,617    9,573
   G2   tree stage   +37.1     0         +9.8      0         --        --      23,617    --
   G2   global rte   +31.2     0         +10.0     0         0         --      23,617    --
   H1   tree stage   +29.2     0         +9.4      0         --        --      23,617    --
   H1   global rte   +33.8     0         +10.0     0         0         --      23,617    --
   H1   detail rte   -28.7     --        +3.0      --        0         0       23,617    --
   H1   repair       +1.4      0         +7.4      0         0         0       23,617    --
   H1   route-fix    +8.1      0         +7.4      0         0         0       23,617    --
   H1   release 1.3  +8.1      0         +7.4      0         0         0       23,617    9,591
   H1   800 MHz      +82.1     0         +7.4      0         0         0       23,617    9,591
   E6   ECO route    +7.3      0         +6.3      0         0         0       23,617    --
   E6   release 1.3  +7.3      0         +6.3      0         0         0       23,617    9,591
   E6   800 MHz      +81.3     0         +6.3      0         0         0       23,617    9,591
   ===  ===========  ========  ========  ========  ========  ========  ======  ========  =========

P2 and P3 were rebuilt on RTL edits of ``sch_request`` and
``sch_rr_arbiter`` and were not reported. P4 and P5 are described in the
record Placement at full size. P5 differs from P4 only in the supply
connection of repair buffers. Hold is repaired after the clock tree is built, so the
placed hold figures are not a target.

P6 adds the bus-stage fences (record Bus stage fences) and is the placed
design of commit ``f3594f6`` and later.

F1 is the first pass through the clock tree and global route (record First
full pass). Its setup and hold figures are from the clock-tree stage with
propagated clocks; detailed routing did not complete.

F2 is ``make signoff`` from a clean checkout (record First full pass). Its
figures are sign-off's on the routed layout with extracted parasitics and
propagated clocks; DRC counts the 200 router markers and 28 shorts. F3
placed the link column on the M5 track period before the grid and stopped
in global routing with 6 overflows.

F4 and F5 are described in the record Second pass. F4's figures are the
flow's at global route; its DRC figure is the router's marker count when it
was stopped at iteration 12. F5 was stopped before detailed routing. F6 was
lost in detailed routing when its machine was replaced. F7 repeated F6 from
an empty work area and F8 adds delay cells to hold repair (record Third
pass); their figures are the flow's at global route, and F7's DRC figure is
the router's marker count after iteration 1, when it was stopped.

F9a and F9 spread the bus pins over every second track, size the bus
stage regions to their cells, stitch the scan chains by clock gate and
reorder them by leaf after the tree, and repair hold to a 10 ps margin
(record Fourth pass). F9 also spreads the bus inputs' delay cells. Their
first rows are the flow's figures at global route. F9's sign-off row is
``signoff run`` on its routed database in the work area, not recorded;
its DRC figure is the router's marker count, and the deck passed.

F10 balances the clock gates' subtrees after the tree and adds the repair
stage on the routed database (record Fifth pass). Its detail-route row is
the repair stage's own reading of the routed database before repair, with
parasitics extracted in a session of their own; its DRC figure is the
router's marker count. The rows repair 1 and repair 2 are the repair
stage's own readings after its detailed route, in its first run (delay
cells taken as long-wire buffers) and its second (commit ``0729b70``).
F10's sign-off row is the sign-off commands of ``make signoff`` for the
base revision (the own checks, then ``signoff run`` with ``--record``) on
its final database in the work area at commit ``b07e7e1``: SIGNOFF PASS,
recorded in ``runs/signoff.csv``. Its hold figure is at FF, and its DRC
figure is the deck's, which passed.

The rows release 1.0 are one ``make signoff`` at commit ``d55f8da`` in the
work area, on a checkout with no local change (record ECO revision). It
reused every base stage from its content stamp and signed off F10's final
database again with the same figures, then ran the ECO stage E1 on that
database and signed it off. Both verdicts were SIGNOFF PASS, and commit
``f61db90`` records both revisions' figures in ``runs/signoff.csv``. E1's
ECO route row is the ECO stage's own reading after its detailed route, with
parasitics extracted in a session of its own; its DRC figure is the
router's marker count.

F11 is one ``make signoff`` from an empty work area on a replaced machine
(record Sixth pass). Its stages up to global route gave F10's figures, and
its global-route row repeats F10's; its detailed route differed from
F10's. Its detail-route and repair rows are the repair stage's own readings
with parasitics extracted in a session of their own. The rows repair 1
and repair 2 are the record's runs F11a and F11b, whose routes stopped
with DRT-1231; their DRC figures are the router's marker counts after the
pass before. Repair 3 is the stage with the cell-line step of commit
``30f528e``, and its DRC figure is the router's count after its last pass.
F11's sign-off row is ``signoff run`` with ``--record`` in ``make signoff``
at commit ``30f528e``: SIGNOFF PASS, recorded in ``runs/signoff.csv``. E2
is the ECO stage on F11's final database in the same command, at commit
``664dd8d``; its row is the stage's own reading after its detailed route,
and the command was stopped before the ECO's sign-off.

The rows release 1.1 are one ``make signoff`` at commit ``855ce12`` in the
work area, on a checkout with no local change (record ECO revision,
section 6). It reused every stage of F11 and E2 from its content stamp,
signed off F11's final database again with the same figures and worst
paths, ran the ECO's finish stage and GDS, and signed off E2. Both verdicts
were SIGNOFF PASS (``runs/signoff_release11.txt``), and commit ``7cc6258``
records both revisions' figures in ``runs/signoff.csv``; it is release
1.1. Their DRC figures are the deck's, which passed.

F12 is one ``make signoff`` at commit ``7cc6258`` in a fresh clone in
another folder with an empty work area, on F11's machine (record Seventh
pass); its stages up to global route were run first by ``make
global-route`` in the same clone. They gave F11's figures, and its
global-route row repeats F11's; its detailed route differed from F11's.
The detail-route and repair rows are the repair stage's own readings, and
the sign-off row is ``signoff run`` with ``--record`` in that command:
SIGNOFF PASS. Its DRC figure is the deck's, which passed. E3 is the ECO
stage on F12's final database in the same command: its ECO-route row is the
stage's own reading, and its sign-off row is ``signoff run`` with
``--record``, SIGNOFF PASS.

F13 is the base revision with spare cells (record Eighth pass), built in
the work area by ``make global-place``, ``cts``, ``global-route``,
``route`` and ``gds`` at commits ``ebc90f1`` and ``ee45842``; every stage
ran again. Its tree-stage row is the stage's own reading after repair with
placement parasitics, and its global-route row the flow's report. The
detail-route, repair and route-fix rows are the repair and route-fix
stages' own readings with parasitics extracted in a session of their own;
the repair row's hold figure is one scan link, which the route-fix stage
repaired. Their DRC figures are the router's marker counts after their
last pass. The sign-off row is ``make signoff-checks`` and ``signoff run``
with ``--record`` on its final database at commit ``0fb9559``: SIGNOFF
PASS, recorded in ``runs/signoff.csv``; its DRC figure is the deck's,
which passed.

E4 is the metal-only ECO stage (``eco/eco_metal.tcl``) on F13's final
database, ``make eco-route`` at commit ``fa6ff9c`` (record Eighth pass,
section 5): three spare cells rewired, no cell added, removed, resized or
moved. Its row is the stage's own reading after its detailed route, with
parasitics extracted in a session of their own; its DRC figure is the
router's marker count. Its sign-off row is ``signoff run`` with
``--record`` in ``make signoff`` at commit ``70890e0``: SIGNOFF FAIL, on
slew at the two clock-gate enables (342.1 and 340.1 ps at SS against 320
ps) and on goals named after the frozen check's own figures; its timing
and DRC figures passed (``runs/signoff_e4.txt``).

E5 is the metal-only ECO stage of commit ``396d733`` on F13's final
database (record Eighth pass, section 7): four spare cells rewired, the
clock-gate enables driven by the cluster's ``BUFx2``, no cell added,
removed, resized or moved. Its ECO-route row is the stage's own reading,
as E4's. The rows release 1.2 are one ``make signoff`` at commit
``396d733`` in the work area with no local change, which reused every
base stage by content stamp and ran E5's route, finish and GDS: ``signoff
run`` with ``--record`` gave SIGNOFF PASS for both, recorded by commit
``76ac42e`` (release 1.2).

G1 and G2 are the 850 MHz pass (record Ninth pass). Their setup figures are
at 1176 ps, except the row "800 MHz", which is G1's sign-off in the
configuration ``arrowroot_sch`` at 1250 ps; hold does not depend on the
period. G1's global-route figure is the stock estimate; with the fitted
layer capacitance it reads -13.9 ps. G2's global route takes the fitted
estimate. G1's sign-off row at 1176 ps is ``arrowroot_sch_850``'s.

H1 and E6 are release 1.3 (record Tenth pass), on the control port that
takes its operands with the request. Their setup figures are at 1176 ps,
except the rows "800 MHz", which are the configurations ``arrowroot_sch``
and ``arrowroot_sch_eco`` at 1250 ps. H1 was built by ``make gds`` from an
empty work area at commit ``8ce318d``. Its rows up to route-fix are the
flow's own readings; its row "detail rte" is the repair stage's reading of
the routed, extracted database before its repair. E6 is the metal-only ECO
stage on H1's final database (four spare cells rewired, no cell added,
removed, resized or moved); its ECO-route row is the stage's own reading.
The release rows are ``signoff run`` with ``--record`` on that work area's
results: SIGNOFF PASS for all four configurations.
