..
   ===========================================================================
   p4_registered_paths.rst  Record of the placement after the RTL timing work
   ===========================================================================

=======================================
Run p4: placement with registered paths
=======================================

1. What was run
===============

``make -C flow place`` and ``make -C flow timing`` with NUM_CORES = 6 on the
RTL of commit 0a437a7 (NUM_BANKS = 2), with the setup repair step of run p2.
The synthesis and floorplan steps read the constraints as they stood before
that commit, which adds only a flow-side exception on ``scan_en`` that has
no effect before the clock tree. Synthesis mapped 126,624 cells, 18,157 of
them flip-flops. The die is 303.264 x 189.540 um and placement ended at
55.6% of the core. The stages took 163 s (synthesis), 80 s (floorplan),
577 s (placement) and 95 s (setup repair).

2. Cause of the change
======================

Run p2 met the placed target only through its repair step, which left a
3,000-endpoint group between the Rx extractor and the event queues and the
queue's own count loop close to the limit. The RTL now registers the
queue's event placement and head, splits the stale-mark and pending-reply
lookups over two cycles, makes the scheduler's due check a cycle early,
saturates one-way and DMR-1 differences in the bank rather than in each
extractor lane, registers the grants, and checks the time-of-day jump
against bounds formed with the sample. No port latency moved. The result
merge sees the FIFO fill one core cycle later, as the specification's
section 8 states.

3. Results
==========

==========================  =============  =============
Figure                      p2             p4
==========================  =============  =============
SS setup WNS before repair  -373.1 ps      -158.3 ps
SS setup TNS before repair  -631.7 ns      -4.5 ns
SS setup WNS after repair   -23.1 ps       -4.3 ps
SS setup TNS after repair   -50.9 ps       -17.9 ps
SS violating endpoints      9              9
FF hold WNS (ideal clocks)  -16.3 ps       -15.8 ps
Synthesized cells           120,241        126,624
Utilization                 54.8%          55.6%
Overflowed GPL tiles        0.97%          1.03%
==========================  =============  =============

The repair step now resized ten instances and inserted three buffers. The
worst remaining paths run from an insert-buffer entry into the Tx
inserter's block build (-4.3 ps, 8 endpoints) and from the Tx enable into
the inserter's idle match (-0.8 ps). Hold at FF is repaired after the
clock tree. The synthesized count grew by 6,383 cells, mostly pipeline
flops of the queue and bank.
