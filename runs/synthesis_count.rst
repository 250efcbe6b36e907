Synthesis instance count
========================

1. Result
---------

The complete RTL was mapped at the slow corner with LVT, RVT and SLVT cells
and DFFHQx4 excluded. The flat netlist that the flow places holds 63,944
instances with 11,267 um2 of cell and macro area, against the estimate of
about 46,000 instances and 9,700 um2 in the design plan (sections 2 and 6.1). SLVT takes 8,402
instances (13.1%). The twelve register files are counted as one instance
each.

The per-unit counts below come from a second mapping of the same sources
with every unit kept as its own module (``make synth-count``). Logic is not
optimized across unit boundaries there, so the total is 66,742, about 4%
above the flat netlist.

.. table:: Instances per unit, hierarchical mapping

   ==================  ======  ==========  ===========  ==========  ===============
   Module              Copies  Per copy    Total cells  Flip-flops  Estimate
   ==================  ======  ==========  ===========  ==========  ===============
   ``sch_match``       1       33,794      33,794       3,491       21,000
   ``sch_request``     1       18,142      18,142       3,072       12,700
   ``sch_qtable``      8       694 to 707  5,621        1,688       5,600
   ``sch_credit``      1       2,334       2,334        352         800
   ``sch_regs``        1       2,080       2,080        360         1,500 with port
   ``sch_bus_stage``   2       1,030       2,060        1,026       1,030
   ``sch_arrival``     4       323 to 327  1,301        592         1,600
   ``sch_depart``      4       186         744          156         500
   ``sch_link``        4       87          348          0           1,200
   ``sch_ctl_port``    1       238         238          82
   ``sch_slot``        1       73          73           16          200
   ``sch_reset_sync``  2       3           6            4
   Top level                               1            0
   Total                                   66,742       10,839      46,000
   ==================  ======  ==========  ===========  ==========  ===============

2. Observations
---------------

The matcher and the request array hold 78% of the instances and are 61%
and 43% above their estimates. The flat netlist has 10,548 flip-flops,
every one of which becomes a scan flip-flop after the floorplan. The link
controllers have no registers of their own, so their channels are sized by
the hold buffers of the register-file inputs alone.

The core outline follows from the flat area, so the larger count moves the
core from the estimated 116 x 174 um to 125.5 x 188.2 um. The four SRAM rows
take 135 um of that height and leave about 53 um for the bus band and the
logic below them.
