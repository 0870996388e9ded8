..
   ===========================================================================
   p2_two_banks.rst  Record of the two-bank placement
   ===========================================================================

==================================
Run p2: two banks, placed repair
==================================

1. What was run
===============

``make -C flow place`` and ``make -C flow timing`` with NUM_CORES = 8 on the
RTL of commit 1ad63dd, in which NUM_BANKS is 2 and the long paths of run p1
are registered (section 4 of p1's record). Synthesis mapped 120,241 cells,
17,556 of them flip-flops. The floorplan generator sized the die to
299.808 x 187.380 um, and placement ended at 54.8% of the core with 126,312
instances, of which 9,736 are taps and end caps. The stages took 136 s
(synthesis), 64 s (floorplan), 268 s (placement) and 265 s (setup repair).

2. Results before repair
========================

The flow's placement stage ends with slew and load repair only. Its timing
in the functional mode at SS was:

::

   slow  setup WNS   -373.1 ps TNS   -631694.4 ps (7779 ends)
   g_bank[1].u_queue -> g_bank[1].u_queue      18   -373.1    -5166.9
   g_bank[0].u_queue -> g_bank[0].u_bank      110   -324.9   -11396.0
   g_bank[0].u_bank -> u_insert_buffer        147   -219.4    -6947.7
   u_rx_extractor -> g_bank[0].u_queue       2954   -190.1  -382457.9

The worst paths ran through x1 RVT cells at slews near 200 ps, which the
stage leaves at their synthesized size. The scheduler-to-allocation path
of p1 no longer appears.

3. Fix
======

A setup repair step (``flow/place_repair.tcl``) now follows placement. It
sizes, swaps pins, buffers and swaps threshold voltage on the placed
database with the placement parasitics of both corners and the functional
constraints, then legalizes. Plain flip-flops are kept out of it so that the
scan swap stands. The clock tree stage reads the repaired database.

4. Results after repair
=======================

======  ===========  ==========  =========  ==========
Corner  Setup WNS    Setup ends  Hold WNS   Hold ends
======  ===========  ==========  =========  ==========
SS      -23.1 ps     9           +21.6 ps   0
FF      +245.4 ps    0           -16.3 ps   47
======  ===========  ==========  =========  ==========

The repair resized 849 instances (251 of them to a lower threshold
voltage), inserted 92 buffers and removed 24. The worst remaining path runs
from SRAM A's read data of bank 1 into the two-way delay register, 23.1 ps
short. Setup at SS is within the specification's 5% of the period. Hold is
not repaired before the clock tree, so the FF misses stand. Global placement
left 0.97% of its routing tiles over capacity, against 0.31% in p1 on a
larger die, which the first global route must confirm.
