Bus stage fences
================

1. Cause
--------

The bus-stage check on run P4 found both stages of the pass-through bus far
west of their planned places, because the placer settles each register
between the pins and the other stage that it connects. The check printed
the following lines.

::

   stage   registers  min x um  max x um  mean x um fraction   target  result
   1             513      1.16     52.68      24.68    0.197    0.333    FAIL
   2             513      3.81    120.07      62.23    0.496    0.667    FAIL

2. Fix
------

``flow/bus_regions.tcl`` places an exclusive fence of 20 x 44 um in the
south band around one third and two thirds of the core width and puts each
stage's 513 registers and its clock gate in it. The first attempt cut the
rows and sites at the fence edges, and detailed placement stopped with
``[WARNING DPL-0008] Region placement check failed (28)`` and
``[ERROR DPL-0033]``. With the edges snapped to the site and row grid the
placement legalizes.

3. Result
---------

Run P6 is the same design with the fences. The figures before and after are
compared below.

.. table:: Bus fences, runs P4 and P6

   =========================  ==========  ==========
   Figure                     P4          P6
   =========================  ==========  ==========
   Stage 1 mean x / width     0.197       0.334
   Stage 2 mean x / width     0.496       0.667
   Setup WNS at SS (ps)       +171.9      +118.3
   Hold WNS at FF (ps)        -11.4       -10.7
   Placed utilization         52%         53%
   SLVT share of instances    7.8%        7.7%
   =========================  ==========  ==========

The worst setup path is still the matcher's grant register to an output
free flag. The longer bus wires add no path near the worst.
