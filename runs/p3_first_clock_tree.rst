..
   ===========================================================================
   p3_first_clock_tree.rst  Record of the first clock tree and global route
   ===========================================================================

===============================================
Run p3: first clock tree and global route
===============================================

1. What was run
===============

``make -C flow grt`` with NUM_CORES = 6 on the repaired placement of run p2
(RTL of commit 1ad63dd), with the flow's stock tree settings and
``flow/post_cts.tcl``. The run was stopped during the setup repair that
follows global routing, after 2 h 50 min. It reached no detailed route.

2. Clock tree
=============

The tree builder took 33 s. It put the 12 SRAMs and the 67 clock gates on
a separate tree of ``core_root`` and built the register tree below them:

::

   [INFO CTS-0098] Clock net "core_root"
   [INFO CTS-0099]  Sinks 79
   [INFO CTS-0098] Clock net "core_root_regs"
   [INFO CTS-0099]  Sinks 10806
   [INFO CTS-0102]  Path depth 6 - 7

``scripts/clock_report.tcl`` read the tree at SS with placement parasitics:

::

   SS  core_clk  registers  17135  mean   633.3 ps  min   490.5  max   715.3  skew  224.9 ps
   SS  half_clk  registers     75  mean   349.3 ps  min   332.5  max   355.4  skew   22.8 ps
   SS  both      skew  382.8 ps (parasitics estimated from placement)

The specification asks for a mean of 350 ps within 20 ps and a skew of at
most 80 ps over both clocks.

3. Repair after the tree
========================

Setup repair found 26,168 violating endpoints at -939 ps, led by the
scan-enable pins, and stopped at -537 ps. The flow's constraints timed
``scan_en`` against core_clk in the functional mode, so the enable tree of
18,000 loads had to settle within one core period, which sign-off never
asks for, since it holds the enable at 0 in that mode. Hold repair then
found 6,884 endpoints at -261 ps and took 98 minutes and 8,700 buffers
(2.1% of the area) to reach +10 ps, one endpoint at a time. The hold misses
follow from the skew above.

4. Global route
===============

Global routing finished with no overflow in 135 s:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1113156        498116           44.75%             0 /  0 /  0
   M3             1530660        640015           41.81%             0 /  0 /  0
   M4             1169432        453138           38.75%             0 /  0 /  0
   M5             1283091        207626           16.18%             0 /  0 /  0
   M6              969888        330242           34.05%             0 /  0 /  0
   M7             1032243         21007            2.04%             0 /  0 /  0
   Total          7098470       2150144           30.29%             0 /  0 /  0

The setup repair that follows met the scan-enable paths again (-425 ps
over 27,145 endpoints) and was stopped.

5. Fixes that followed
======================

The flow's constraints now drop the setup of ``scan_en`` in the functional
mode, keeping its hold, since only shift times the enable. Trial trees on
the placed database of run p4, each read the same way, chose the tree
settings:

=======================================  ============  ============  ============
Trial                                    core mean ps  core skew ps  half mean ps
=======================================  ============  ============  ============
Stock settings                           552.7         137.4         321.4
Clock wires modelled on M5               486.7         75.7          283.1
And BUFx12 LVT tree buffers              473.4         84.9          275.3
And BUFx12 SLVT tree buffers             421.7         67.6          260.3
And x2 SLVT clock mux cells              374.9         67.5          227.1
=======================================  ============  ============  ============

The last row's settings are the flow's (``flow/pre_cts.tcl`` and
``CTS_BUF_LIST``). The mean is still 25 ps over the target, half_clk is
148 ps short of core_clk and must be padded at its root, and the SRAMs are
still clocked from the separate tree (336 to 388 ps) rather than 40 to 60
ps ahead of their bank flops. These remain open.
