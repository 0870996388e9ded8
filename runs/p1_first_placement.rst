..
   ===========================================================================
   p1_first_placement.rst  Record of the first placement
   ===========================================================================

===========================
Run p1: first placement
===========================

1. What was run
===============

``make -C flow place`` and ``make -C flow timing`` with NUM_CORES = 7 on the
RTL of commit 6294f7e (NUM_BANKS = 4), with the flow scripts that were
committed in ce244e9. Synthesis mapped 135,980 cells. The floorplan
generator sized the die to 313.200 x 195.750 um (1.6:1) for 53.2% use of the
core, and placement ended at 54.5% with 141,472 instances, of which 23,158
are scan flops and 10,174 are taps and end caps. The stages took 150 s
(synthesis), 109 s (floorplan) and about 250 s (placement).

2. Results
==========

The placed timing in the functional mode, with ideal clocks and ``scan_en``
held at 0, is given below.

======  ===========  ============  =========  ==========
Corner  Setup WNS    Setup ends    Hold WNS   Hold ends
======  ===========  ============  =========  ==========
SS      -1105.3 ps   5,409         +29.5 ps   0
FF      -290.5 ps    2,089         -13.0 ps   475
======  ===========  ============  =========  ==========

The worst path groups at SS, from ``flow/report_timing.tcl``:

::

   start unit -> end unit                    ends   worst ps     TNS ps
   g_bank[3].u_scheduler -> u_insert_buffer  3094    -1105.3 -2052336.6
   g_bank[3].u_scheduler -> u_ring_node         8     -650.5    -5002.2
   g_bank[3].u_scheduler -> u_tx_inserter     112     -480.4   -46309.5
   u_ring_node -> g_bank[3].u_queue           346     -286.7   -84172.8
   g_bank[3].u_queue -> g_bank[3].u_bank      101     -284.3    -7480.3
   g_bank[1].u_bank -> g_bank[1].u_bank         4     -203.5     -610.1
   u_core_reset -> u_timestamp                156     -116.1    -6846.5

3. Cause
========

The sweep-busy flop of one scheduler fans out, through the top's engine
enable and the Tx inserter's match, into the insert buffer's allocation in
the same cycle, about 35 logic levels. It carries 89% of the TNS. The other
groups are the ring node's register request decoded into the queue's write
masks, the queue head decoded into the SRAM address, the bank's row select,
and the fan-out of the synchronized core reset.

4. Fix
======

The fix is in the RTL: the sweep-done and engine-enable signals are
registered and duplicated per unit, the inserter's match no longer feeds
the allocation in the same cycle, the register request and the queue head
are registered before their decoders, and the core reset is registered
again near each unit. The run that follows NUM_BANKS = 2 and these changes
is recorded as p2.
