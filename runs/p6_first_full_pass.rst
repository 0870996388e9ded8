..
   ===========================================================================
   p6_first_full_pass.rst  Record of the first run to GDS
   ===========================================================================

=======================================
Run p6: scan, clock trees, route, GDS
=======================================

1. What was run
===============

The RTL of commit 7546b2e went through the whole flow with NUM_CORES = 8:
synthesis, floorplan and placement as in run p4, then the new stages of
this run. These are scan stitching after legal placement
(``flow/scan_stitch.tcl``), setup repair, the clock tree with root padding
and SRAM clock pins hung on the register tree (``flow/clock_balance.tcl``,
``flow/sram_clocks.tcl``), global routing with clock nets on M5 and M6
(``flow/pre_grt.tcl``), detailed routing, fill and the GDS.

Synthesis ran on commit c7a0fbb. Commit 7546b2e then only moved five
declarations ahead of their first use, for Icarus. A fresh synthesis of
7546b2e gave the same netlist, apart from source-line attributes, so the
stages were not run again. The flow scripts changed during the run. Each
stage ran with the scripts committed before it started, and the last of
them is commit f772932.

2. Placement and scan
=====================

Placement repaired setup from -83.7 ps (67 endpoints) to +3.4 ps at SS,
on 31,055 um2 of cells and macros (56%).

The stitch step cut the 18,093 placed scan flops into 16 chains of 1,130
and 1,131 flops, with 12 lockup latches where a chain moves between
clock trees. Each of the 14 synchronizer first stages sits directly ahead
of its second stage:

::

   scan_stitch: 18093 scan flops
   scan_stitch: 14 synchronizer pairs kept together
   scan_stitch: 16 chains, 18093 flops, 12 lockup latches
   [INFO RSZ-0038] Inserted 21 buffers in 14 nets.

The floorplan check traced all 16 chains on the placed database. The scan
flush (``make scan``) shifted a pattern through every chain of the
stitched netlist in Verilator, and every chain passed.

Synthesis reported 18,157 flops, but the stitched placement holds 18,093.
The 64 flops were removed before stitching, not left off a chain. Which
step removed them was not looked into.

3. Clock tree
=============

The tree builder took 55 s. Root padding then brought the three smaller
trees to core_clk's mean arrival, as estimated in the flow with the M5
clock wire model:

::

   clock_balance: half_clk 9 root buffers, mean 227.3 -> 411.4 ps, core_clk 403.1 ps
   clock_balance: tod_clk 11 root buffers, mean 180.1 -> 404.9 ps, core_clk 403.1 ps
   clock_balance: ring_clk 13 root buffers, mean 142.8 -> 408.7 ps, core_clk 403.1 ps

Eleven of the twelve SRAM clock pins came 46.6 to 53.3 ps ahead of their
unit's flops. The twelfth, bank 1's second SRAM A, came 32.8 ps ahead,
because the tree net nearest the target lies behind a clock gate's input
buffer.

Repair on the tree met setup except on one scan input, which only the
flow times (-23.2 ps). The flow leaves scan_en free and so times shift
paths against the functional clocks, while sign-off holds scan_en at 0 in
the functional mode. Hold went from -62.8 ps over 3,846 endpoints, most
of them scan inputs, to +10.0 ps with 5,916 buffers, 1.4% of the area.
The stage took 1,552 s.

The clock report on the tree's database (``make -C flow clocks``) uses
placement parasitics with the platform's clock wire model, which is about
2.7 times M5's resistance, so its figures come out higher than the flow's:

======  ==============  ==============  ==================
Corner  core_clk mean   half_clk mean   Skew, both clocks
======  ==============  ==============  ==================
SS      460.0 ps        465.9 ps        105.8 ps
TT      373.4 ps        381.3 ps        97.6 ps
FF      326.9 ps        335.9 ps        95.7 ps
======  ==============  ==============  ==================

Against run p5 (409.1 and 283.5 ps, skew 182.7 ps at SS), half_clk now
matches core_clk, and the skew over both clocks is that of core_clk alone.

4. Global route
===============

The first global route kept the platform's clock layers (M4 to M7). A
trial global route of the same database with clock nets on M5 and M6 had
no overflow (M5 16%, M6 31% used), so that run was stopped, the layer
range went into ``flow/pre_grt.tcl``, and the stage was run again. That
second attempt was stopped too, during hold repair, on a misreading: the
table showed WNS and TNS both at -3.587 ps for some hundred iterations
while buffers kept being added, which was taken for a stall. The repair
was in fact working on endpoints inside the 10 ps margin, which the TNS
column leaves out. The third attempt repairs setup and hold in turn, with
hold capped at 1% new buffers:

::

   [INFO GRT-0018] Total wirelength: 1733249 um
   Total          8393298       2529549           30.14%             0 /  0 /  0
   [INFO RSZ-0038] Inserted 441 buffers in 264 nets.
   [INFO RSZ-0094] Found 187 endpoints with setup violations.
       final | ... |   -0.178 |       -0.2 |       -0.2 |      1 | u_timestamp/u_acknowledge_sync/stage1$_SDFF_PP0_/SI
   [INFO RSZ-0046] Found 793 endpoints with hold violations.
       final | ... |  10.006 |   0.000 | u_timestamp/tx_stamp[276]$_SDFF_PP0_/SI
   [INFO RSZ-0032] Inserted 1206 hold buffers.

Setup on the routing estimate started at -128.2 ps over 187 endpoints
and ended at -0.2 ps on the same scan input. The stage took 2,117 s,
pin access 343 s of it.

=================  ==========  ==========  ==========
Figure             p5          p6, tree    p6, route
=================  ==========  ==========  ==========
Setup WNS (ps)     +0.4        -23.2       -0.2
Hold WNS (ps)      +10.0       +10.0       +10.0
Hold buffers       1,451       5,916       7,122
GRT overflow       78          --          0
=================  ==========  ==========  ==========

The setup figures after the tree and after global routing are the
flow's, which time the scan inputs against functional clocks.

5. Checks on the globally routed database
=========================================

Sign-off's logic checks and the project's own scripts ran on the database
after global routing, whose netlist holds the chains, the tree and every
repair buffer (``signoff run`` with ``--only``, files.odb pointed at a
copy of ``5_1_grt.odb``):

===========================  ==============================================
Check                        Result on the globally routed database
===========================  ==============================================
structure                    pass, 12 lockup latches listed
equiv                        pass, against the synthesized netlist
crossings                    pass in both modes, 10 of 10 items
gatesim                      pass, 24 of 24 items
scan flush (``make scan``)   pass, 16 chains of 1,130 and 1,131 flops
utilization                  57.2% of the core (no final bar)
SLVT share                   24.0% of cells, 19.5% of cell area (35%)
hold cells                   2.7% of cell area, 7,122 buffers (10%)
TT hold, functional mode     -14.9 ps at 800 endpoints, placement estimate
four-state run               pass, no valid output unknown after reset
===========================  ==============================================

The TT hold figure rests on placement parasitics with the platform's
clock wire model, which overstates the clock wires about 2.7 times, and it
times the scan inputs against functional clocks. It is not a routed
result.

On the stitched placement, before the chains were reordered to end on
core_clk flops, the rtl check failed: 123 registers' next states differed
from the RTL and 4,253 had no partner. The unmatched registers are the
bits of unpacked arrays (``entry_data``, ``raw_payload``, ``build_block``),
which the flow's synthesis names differently from sign-off's reading of the
RTL; the registers that differ read them. Keeping register names through
synthesis, as sign-off advises, needs a new synthesis and was not tried.

6. Detailed route
=================

Detailed routing ran out of memory in its first pass and was killed by the
system after 59.5 minutes:

::

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 80% with 84592 violations.
       Completing 90% with 84592 violations.
   Command terminated by signal 9
   Elapsed time: 59:31.11[h:]min:sec. ... Peak memory: 46795320KB.

The router had 8 threads. The kill came as sign-off's gate-level
simulation build, the scan flush's Verilator build and a netlist write
were started beside it. The router was then started again alone, with
its memory logged once a minute. It used 37.8 GB at 60% of the first
pass, 44.8 GB at 80% and 47.1 GB at its end, and the system killed it
again as the second pass began:

::

   [INFO DRT-0199]   Number of violations = 120410.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5
   EOL                  0      0   7083      0   3063      0   1611      0    375
   Metal Spacing      485      0   3813      0   4043      0   1507      0    478
   Short                0      2  16472   1026   6441    121   3430    132    939
   eolKeepOut           0      0  31128      0   9988      0   8816      0   2059
   [INFO DRT-0267] cpu time = 06:15:14, elapsed time = 00:48:43, memory = 46386.42 (MB), peak = 47698.11 (MB)
   [INFO DRT-0195] Start 1st optimization iteration.
   Command terminated by signal 9
   Out of memory: Killed process 7581 (openroad.bin) ... anon-rss:48986456kB

So the router at 8 threads does not fit this flat block in the machine's
47 GB, even alone. Most of the first pass's 120,410 violations are on M2
(64,910), where global routing had planned 46% use with the 12% reserve
that cleared its overflow. The next run needs fewer router threads, a
larger reserve on M2 than on the upper layers, and a check of the router's
memory at global route. Nothing of this run has been routed in detail,
filled or streamed to GDS.

7. Not run
==========

Detailed routing, fill, the GDS, the final extraction and every sign-off
check that needs them (placement, macros, grid, routing, antenna, power,
ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc,
constrained, exceptions, goals, record) were not run on this pass. The
clock report from a routed database, the routed TT hold and the SRAM
leads with extracted parasitics are open with them. The port flops' clock
offsets were not placed, so their 0 to 30 ps windows are not met by
construction.

8. Trial of the port flop offsets
=================================

A trial script, not part of the flow, was run on this run's tree database
with the flow's M5 clock wire model. It found the registers within three
gates of the stream ports, buffered the clock of each leaf net's early
output flops and moved late input flops to the net that drives their leaf
buffer:

::

   port_flops: 1232 input and 1222 output port flops, core_clk mean 406.5 ps
   port_flops: before, inputs 0 early 989 late, outputs 298 early 0 late
   port_flops: 0 and 58 offset buffers, 989 and 0 flops hoisted
   port_flops: after, inputs 0 early 108 late, outputs 0 early 162 late

A second round with x4 buffers left 181 input and 195 output flops outside
their windows. Moving flops up loads the upper net and delays all of its
other sinks, and one buffer for a leaf's scattered flops is too slow, so
the offsets need their own leaf nets built for them. The script was not
committed, and the B4 windows stay open.

9. Detailed route, second attempt
=================================

The router was started again on the same globally routed database, with
8 threads, nothing else heavy beside it, and 40 GB of swap on the
machine, which is not part of the flow. Its memory peaked at 47.7 GB
with up to 9 GB in swap, and it ran three passes in 2 hours 40 minutes.
The violations did not converge:

::

   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 120410.
   [INFO DRT-0267] cpu time = 06:49:35, elapsed time = 00:53:15, memory = 41989.19 (MB), peak = 43830.83 (MB)
   [INFO DRT-0195] Start 1st optimization iteration.
   [INFO DRT-0199]   Number of violations = 72445.
   [INFO DRT-0267] cpu time = 07:46:14, elapsed time = 01:00:27, memory = 45270.95 (MB), peak = 47719.49 (MB)
   [INFO DRT-0195] Start 2nd optimization iteration.
   [INFO DRT-0199]   Number of violations = 76647.
   [INFO DRT-0267] cpu time = 05:56:27, elapsed time = 00:46:04, memory = 44012.45 (MB), peak = 47719.49 (MB)

At 45 to 60 minutes a pass and no fall from the second pass to the third,
the router could not finish within the time left, and it was stopped in
its fourth pass. The router writes no database between passes, so
nothing of it was kept. The cause lies in global routing: the 12% reserve
that cleared the overflow leaves M2 planned at 46% with pin access
taking most of what remains, and the first pass's violations sit on M2
(eolKeepOut 31,128, shorts 16,472 of 64,910). The next global route
needs a larger reserve on M2 than on M3 to M7 (M7 is 3% used), judged by
the first pass's violation count before a full route is started.

10. Two-pass route
==================

To have a routed layout for the sign-off checks, the
router was then run for its first two passes only, with the violations left in
place and no antenna repair (``make -C flow route ROUTE_ITERATIONS=1
NUM_CORES=12``, 12 threads since nothing else ran beside it).
The two passes took 73 minutes and left the same count as before:

::

   [INFO DRT-0199]   Number of violations = 72445.
   Short                0   7431    525   4630     95   3524    139   1036     26    458     11     32
   eolKeepOut           0  13959      0   7466      0   9300      0   3124      0    774      0    105
   [INFO ANT-0002] Found 0 net violations.

The final stage then renamed the packed array flops (794 checked, 694
renamed), filled, extracted and wrote the GDS in 9 minutes.

11. Checks on the routed layout
===============================

Every check of ``signoff run`` ran on the final database, GDS and netlist,
in five ``--only`` groups side by side (timing, layout, decks, logic and
gatesim, and the function checks before them), not as one whole run. The
project's own checks ran beside them.

==========================  ===================================================
Check                       Result on the two-pass route
==========================  ===================================================
function checks             pass (lock, design, bench, coverage, mutants)
gatesim, equiv, rtl         pass (rtl: 18,434 of 18,544 registers proved)
size, structure, crossings  pass
placement, macros, grid     pass
antenna, power              pass
corners, parasitics         pass
routing                     37 of 40 rule items fail (cut shorts, spacing)
drc                         3,538 markers in 17 rules that stock blocks keep
lvs                         995 shorts, VDD to VSS among them
ir                          6.43% on VDD, 6.65% on VSS at bank 1's SRAM C (3%)
electrical                  slew over 0.32 ns at 1,148 pins at SS, worst 0.669 ns
slack, setup                func SS -68.0 ps (196 endpoints)
slack, hold                 func FF -9.6 ps (61), shift SS -90.8 ps (672)
clocks                      clock slew 98.8 ps at TT at 18 pins (60 ps)
sdc, constrained            pass
exceptions                  pass
scan flush                  pass, 16 chains, 18,093 flops, 12 lockups
hold cells, TT hold         2.7% of cell area; TT hold +1.7 ps
SLVT share                  24.0% of cells
four-state run              pass
==========================  ===================================================

The project's clock report on the routed database, with the flow's
extraction (one set of RC rules at every corner):

======  ==============  ==============  ==================
Corner  core_clk mean   half_clk mean   Skew, both clocks
======  ==============  ==============  ==================
SS      388.9 ps        444.0 ps        129.9 ps
TT      302.1 ps        358.1 ps        117.1 ps
FF      255.3 ps        310.6 ps        109.6 ps
======  ==============  ==============  ==================

With routed wires on M5 and M6, core_clk came 71 ps earlier than the
placement estimate, while half_clk's root padding, sized on the flow's
estimate, now puts it 55 ps behind core_clk. The skew over both clocks is
the larger for it. The padding needs sizing on extracted arrivals.

The shift-mode hold misses start at scan inputs, and the functional
setup misses come from the unfinished route's detours. The slew misses
sit on the time-of-day reset synchronizers' output buffers, whose nets
span the die. None of these was repaired on this layout, since the route
itself must be made again.
