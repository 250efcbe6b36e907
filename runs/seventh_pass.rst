.. ----------------------------------------------------------------------------
.. seventh_pass.rst
.. Seventh pass: a second build from an empty work area (runs F12 and E3)
.. ----------------------------------------------------------------------------

=====================================
Arrowroot-SCH Seventh Pass
=====================================

1. Why
======

Release 1.1's databases (runs F11 and E2, record Sixth pass) were built
from an empty work area, but over three commands: F11's command stopped
twice in the repair stage and once after the ECO route, and the rest ran
on the stamped stages. Run F12 is one ``make signoff`` at release 1.1's
commit ``7cc6258`` in a fresh clone in another folder, with ``build/`` a
new empty folder, on the machine of F11. A clone in another folder changes
every stage's command line, so every stage ran again. The stages up to
global route were run first by ``make global-route`` in the same clone,
beside release 1.1's release runs and a local CI run, so that the detailed
route would run alone; ``make signoff`` then reused them by their stamps.

2. Stages before detailed routing
=================================

Synthesis to global route gave F11's figures exactly: after the tree
stage's repair +37.57 ps of setup at SS and +8.67 ps of hold at FF, and
after global route 888,258 um of wire and 675,289 vias with no overflow.

3. Detailed route
=================

With the same inputs, tool version and 12 threads on the same machine,
the detailed route did not repeat F11's:

.. code-block:: text

   F11   29,055   5,070   3,651   95    21   21   0   59 min   37.0 GB   761,180 um
   F12   28,869   4,950   3,720   103   5    0        52 min   28.7 GB   761,384 um

So the router's result changes from run to run at a fixed thread count,
and not only between machines as the record Sixth pass left open. Every
later figure of F12 therefore differs a little from F11's.

4. Repair stage
===============

On F12's routed wires the repair stage read -18.1 ps of setup at SS,
+0.7 ps of hold and 15 slew pins (F11: -15.5 ps, +2.7 ps, 4). It added 241
cells, resized 3, swapped 4 to another threshold and moved no other cell,
unrouted 239 nets for new pins and routed 65 nets again for the cell-line
step. Its detailed route ended with 0 markers after eight passes (2,659,
628, 562, 13, 3, 1, 1 and 0) in 31 minutes with a 31.2 GB peak, and the
stage read +9.3 ps of setup, +9.6 ps of hold and no slew or capacitance pin
over.

5. Sign-off
===========

The finish stage, the GDS, the project's own checks (all passing) and
``signoff run signoff/arrowroot_sch.toml --record -j 8`` followed in the
same command. The verdict was SIGNOFF PASS with 27 checks passed
(``runs/signoff_f12.txt``, ``runs/worst_paths_f12.txt``). The clone's
folder has no locked limits beside it, so the ``lock`` check had nothing to
compare and was not applicable; F11's sign-off in the project's folder
passed it with the same limits files. F12's ``--record`` wrote the clone's
own ``runs/signoff.csv``, which is not committed.

.. table:: F11 and F12 at sign-off

   ==================================  ==================  ====================
   Figure                              F11                 F12
   ==================================  ==================  ====================
   Setup at SS, func                   +7.0 ps             +9.3 ps
   Hold, worst corner (FF)             +9.6 ps             +9.6 ps
   Slew pins over; worst at SS         0; 271.6 ps         0; 271.8 ps
   Port-register skew at SS            50.4 ps             51.5 ps
   Clock-pin slew at TT                58.0 ps             56.5 ps
   Register skew at SS, FF             80.1 ps, 50.1 ps    81.2 ps, 51.9 ps
   Mean insertion at SS                379.2 ps            380.4 ps
   Placed cells (SLVT share)           70,039 (8.04%)      70,061 (8.04%)
   Cell area                           9,526.6 um2         9,529.0 um2
   Wire length                         761,309 um          761,550 um
   Static IR drop (VSS)                0.95%               0.95%
   Power (workload, TT)                96.0 mW             96.0 mW
   ==================================  ==================  ====================

The register skew, insertion and SLVT figures are the project's checks,
and the others are sign-off's. The worst setup path is again a grant
register to a request snapshot register through an ``HB4xp67`` hold cell
on the snapshot register's D input, in row 20. The spread between F11 and
F12 (2.3 ps of setup, 1.1 ps of port skew, 1.5 ps of clock-pin slew) is
what the router's run-to-run variation gives at the end of the flow.

6. ECO revision
===============

The ECO stage then ran on F12's final database in the same command (run
E3). It placed the same two cells at the same places as E1 and E2, with no
other cell resized or moved, routed 38 nets again for the cell-line step,
and ended its detailed route with 0 markers after five passes (567, 230,
216, 1 and 0) in 27 minutes with a 30.8 GB peak; 287 nets have changed
wires. On the rerouted wires the stage read +9.3 ps of setup at SS and
+9.7 ps of hold at FF for the block; the pointer enable went from 53.2 to
91.5 ps of setup slack and the configuration enable from 373.8 to
140.9 ps.

The project's own checks on the ECO database passed (SLVT 8.04% of 70,063
against the ECO's 32%; register skew 80.5 ps at SS and 51.7 ps at FF), and
``signoff run signoff/arrowroot_sch_eco.toml --record -j 8`` gave SIGNOFF
PASS with 28 checks passed, ``lock`` not applicable as for F12
(``runs/signoff_f12.txt``): setup +9.3 ps at SS, hold +9.7 ps at FF, port-
register skew 51.4 ps, clock-pin slew at TT 56.5 ps, and the goal
``eco_instances`` of 2 against at most 300. So one ``make signoff`` from an
empty work area, apart from its stages up to global route run just before
by ``make global-route``, gave both verdicts.
