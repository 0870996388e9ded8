..
   ===========================================================================
   p5_clock_tree_settings.rst  Record of the clock tree with the new settings
   ===========================================================================

==============================================
Run p5: clock tree with the new tree settings
==============================================

1. What was run
===============

``make -C flow cts`` and then ``make -C flow route`` with NUM_CORES = 8 on
the repaired placement of run p4 (RTL of commit 0a437a7), with the tree
settings of commit 5b17f74: clock wires modelled on M5, SLVT x12 tree
buffers, x2 SLVT clock mux cells, and the flow-side exception that drops
the setup of ``scan_en`` in the functional mode. The stages before the tree
were not run again.

2. Clock tree and repair
========================

The clock tree stage took 317 s, against 6,129 s in run p3:

::

   [INFO CTS-0098] Clock net "core_root_regs"
   [INFO CTS-0099]  Sinks 11734
   [INFO CTS-0102]  Path depth 7 - 8
   [INFO RSZ-0094] Found 150 endpoints with setup violations.
       final |  ...  |    0.383 |        0.0 |        0.0 |      0 |
   [INFO RSZ-0046] Found 1273 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1451 hold buffers.

Setup after the tree started at -53.1 ps over 150 endpoints and was
repaired to +0.4 ps. Hold started at -77.9 ps over 1,273 endpoints, most
of them SRAM inputs, and took 1,451 buffers (0.3% of the area) to reach
the flow's margin of 10 ps. The clock report (``make -C flow clocks``) on
the tree's database, with placement parasitics and the platform's clock
wire model, read:

======  ==============  ==============  ==================
Corner  core_clk mean   half_clk mean   Skew, both clocks
======  ==============  ==============  ==================
SS      409.1 ps        283.5 ps        182.7 ps
TT      326.5 ps        239.1 ps        145.1 ps
FF      282.6 ps        216.0 ps        125.5 ps
======  ==============  ==============  ==================

The skew of core_clk alone is 107.0 ps at SS. The mean misses the 350 ps
target by 59 ps at SS, and half_clk is 126 ps short of core_clk, because
the tree builder balances each clock alone. Padding half_clk at its root,
hanging the SRAM clock pins on the register tree ahead of their bank flops,
and placing the port flops' clock taps remain to be done.

3. Global route
===============

Global routing failed after three rounds of 30 extra iterations and
89 minutes:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1142136        562892           49.28%             1 /  0 /  9
   M4             1204928        543569           45.11%             1 /  0 / 34
   M5             1316340        389684           29.60%             1 /  0 /  1
   M6              991714        353965           35.69%             1 /  0 / 34
   Total          7291091       2736573           37.53%             4 /  0 / 78
   [INFO GRT-0018] Total wirelength: 1890066 um
   [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 12%
   [ERROR GRT-0116] Global routing finished with congestion.

The overflow is horizontal, one track per tile, and lies between 50 and
100 um from the west edge and 25 and 100 um from the south edge, where the
event queue of bank 0 and its write columns sit. The router dropped the
non-default rule of two clock nets on the way. The routed wire length is
28% above that of run p3, and the half-perimeter wire length after the
tree was already 17% above p3's, so the registered paths of the RTL timing
work cost wiring as well as cells.

4. Next
=======

The platform's layer adjustment of 25% reserves more than the grid's own
blockages need, and the router itself points at 12%. A global route of
the same clock-tree database with 12% on every layer, outside the flow,
finished in 262 s with no overflow:

::

   Total          8393188       2483299           29.59%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1696831 um

The flow now sets 12% (``flow/fastroute.tcl``). Because the placer reads
the same setting, the next run starts again from the floorplan. The
detailed route, the GDS and the full sign-off run follow it.
