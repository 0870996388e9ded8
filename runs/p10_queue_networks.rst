..
   ===========================================================================
   p10_queue_networks.rst  Record of run p10: the queue's write networks
   ===========================================================================

==========================================
Run p10: queue write networks, clock rules
==========================================

1. Why
======

Run p9's record left one remedy for the global-route overflow in the two
event queues' area: an RTL change to the queue's column crossbar. Each
queue took all eight lanes' 91-bit events into each of its eight column
write ports and a ninth time into the first-event select, and cell
padding, a density limit and fences had not thinned that wiring enough.

2. RTL change
=============

Commit e5abff6 moves each event to its column through two networks of
2:1 steps (``rtl/event_queue.sv``, "Column write ports"). The first
closes the gaps between the bank's events of the word: lane p moves down
by p - offset[p], in steps of 1, 2 and 4 lanes taken from that shift's
bits, lowest first. The offsets of the bank's events rise by one from
event to event and the shifts never fall, so no two events meet in a
step. The second network rotates the packed events by the write pointer,
in steps of 1, 2 and 4 columns. The first event of the word is the
packed position 0.

The change keeps the queue's behaviour for every word that the extractor
can give. ``tests/test_queue_network.py`` runs the new queue beside the
frozen crossbar queue in Icarus for 10,000 random cycles with offsets
counted as the extractor counts them, and finds no output difference; a
copy with the rotation turned the wrong way differs. Before the commit
the same harness ran 200,000 cycles in Verilator and in Icarus with no
difference. ``signoff run --only lock,design,bench,mutants,coverage`` on
the new RTL passed all five checks (bench 141 s, coverage 158 s,
mutants 414 s).

3. Synthesis and placement
==========================

The flow of commit b46dfc2 synthesized and placed the new RTL in an
empty build area (8 threads).

==========================================  ==============  ==============
Figure                                      Run p9          Run p10
==========================================  ==============  ==============
Instances after synthesis                   126,599         132,512
Standard-cell area, flops as scan flops     17,003.1 um2    17,528.9 um2
Core (53% before taps)                      301.104 x       303.696 x
                                            185.760 um      187.920 um
Placement repair: buffers inserted          5,900           5,121
Placement repair: cells resized             1,339           919
Setup after the placed repair (SS)          -0.1 ps         +0.9 ps
Scan chains, flops, lockup latches          16, 18,093, 14  16, 18,093, 12
==========================================  ==============  ==============

The networks cost 5,913 instances and 525.8 um2 of cell area, since each
queue now has six 2:1 stages of 728 bits where the crossbar had wide
AND-OR gates. The floorplan script sized the core again for 53%.

The quick global route (``scripts/route_estimate.tcl``, flow reserve, no
overflow iterations) reads the overflow that the router must remove:

=============================================  ======  ======  ======  ========
Database                                       M2      M4      M6      Total
=============================================  ======  ======  ======  ========
run p9, trial placement of the floorplan       7,323   4,224   3,521   15,098
run p10, trial placement of the floorplan      435     1,158   1,734   3,328
run p9, placed                                 6,184   5,552   3,029   14,778
run p10, stitched                              470     2,020   2,097   4,590
run p9, clock tree                             10,159  8,573   5,777   24,567
run p10, clock tree                            501     2,325   3,382   6,331
=============================================  ======  ======  ======  ========

(The trial placement is global and detailed placement of the floorplan
with one site of padding and a target of 0.62, on the grid of commit
9ab76ff in both rows.) Of the stitched database's 4,344 of overflow that
the congestion report lists by gcell, 45% lies in bank 1's logic beside
its SRAMs (x 200 to 250 um, y 120 to 160 um). On the tree database the
congested gcells name queue nets 4,850 times and bank nets 17,380 times,
against 101,244 and 18,060 in run p9.

4. Clock tree
=============

The trees were built as in run p9. Root padding:

::

   clock_balance: half_clk 9 root buffers on 1 root copies, mean 256.2 -> 440.2 ps, core_clk 448.0 ps
   clock_balance: tod_clk 11 root buffers on 1 root copies, mean 212.7 -> 437.8 ps, core_clk 448.0 ps
   clock_balance: ring_clk 12 root buffers on 1 root copies, mean 193.4 -> 438.8 ps, core_clk 448.0 ps

``make -C flow clocks`` on the tree database (placement parasitics):

======  ===============  ===============  ==================
Corner  core_clk mean    half_clk mean    Skew, both clocks
======  ===============  ===============  ==================
SS      498.6 ps         478.0 ps         130.6 ps
TT      399.6 ps         382.0 ps         121.1 ps
FF      347.5 ps         331.2 ps         117.3 ps
======  ===============  ===============  ==================

The target of 350 ps within 20 ps at SS and the skew of at most 80 ps are
missed again. The SRAM clock pins lead their units' flops by 27.1 to
63.1 ps in the flow's estimate: eight of twelve within 40 to 60 ps, one
at 39.5 ps, one at 63.1 ps, and bank 1's two SRAM C at 27.1 and 28.5 ps.

Setup repair on the tree ended at -149.4 ps on scan inputs of
``u_timestamp/tod_held`` (72 endpoints). Hold repair stopped at its cap
of 1% new buffers (1,543 inserted), at -72.1 ps (TNS -4,457 ps), on
``u_ring_node/counter[10][4]``'s scan input; its worst slack did not move
after the first ten iterations. The stage took 29 minutes.

5. Global route
===============

The flow's global route started with the clock nets as the tree builder
left them, 153 of them with its non-default rule (double spacing). Its
report after five extra iterations listed 942 overflowing gcells, 592 of
them crossed by clock nets alone and each over by about 180; after ten,
159 gcells and 4,742 of overflow were left. Run p9's report at the same
point had 429 such entries on the old grid. The new grid's M6 straps and
M5-to-M8 stacks stand every 10.574 um, and a double-spaced clock net
finds too few M6 tracks between them.

A global route of the same tree database with the rule taken off the 153
nets (the flow's reserve, 2 threads) ended with no overflow in 356 s. The
flow's route was stopped at its 12th extra iteration, and
``flow/pre_grt.tcl`` now takes the rule off before routing (commit
772a6a2). The clock nets keep M5 and M6 and are routed at the default
width and spacing, which the plan's non-default rule on the trunks does
not allow; that stands as a miss under clock_tree in ``signoff/pending``.

The stage then routed with no overflow in 11 minutes:

::

   [INFO GRT-0018] Total wirelength: 1911927 um
   [INFO GRT-0303] Global routing runtime = 00:11:01

Repair after global routing then ran as in run p9: design repair over all
nets, setup repair, which ended at -72.3 ps on four
scan inputs of ``u_timestamp/tod_held`` (TNS -203.2 ps), and hold repair,
which reached its cap after 1,572 buffers at -48.2 ps (TNS -950.8 ps, on
``u_ring_node/counter[10][26]``'s scan input). Its TNS did not move over
its last 470 iterations, so the cap, at about 1% of the instances, only
bounded the time. The incremental route after repair left no overflow.
The restarted stage took 84 minutes: 11 of global routing, about 23 of
design repair and about 41 of setup and hold repair.

The worst hold path on the global-routed database at FF (global-route
parasitics, one corner loaded) runs from ``scan_in[9]`` through the three
hold buffers that repair gave it into ``u_ring_node/counter[10][26]``'s
scan input: -48.8 ps. The scan inputs' minimum input delay of 0 counts
from the mean register arrival, whose reference flop in the insert
buffer is clocked at 242.5 ps at FF, while this flop is clocked at
317.4 ps. The miss is the core tree's skew (117.3 ps at FF on the tree
database) seen from a port, which a tree within the skew target of 80 ps
would narrow. The ring_clk group's worst hold
endpoints are scan inputs too (-28.0 and -21.5 ps), and half_clk's are
met (+7.6 ps).

``doc/images/placement.png`` shows run p10's placed database (``make -C
flow picture``): the SRAMs along the north edge, cells coloured by unit,
and the port strip along the south edge.

6. Detailed route
=================

The route was started with ``make -C flow final ROUTE_ITERATIONS=8
NUM_CORES=13``, which ends the router after its ninth pass at the latest.
Its first pass took 34 minutes (45.5 GB peak) and left 51,105 violations,
against 120,410 in run p6's first pass and 83,884 in run p8's, with M2 the
most of them:

::

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0    502      0    224      0    150      0     46      0
   EOL                  0      0   3201      0    677      0    449      0     17      0     28      0      5
   Metal Spacing      425      0   1496      0   2051      0    698      0     39      0    328      0     14
   Recheck             30      0   6157      0   3818      0    997      0    378      0    219      0     53
   Short                0      1   6328    258   1095     33   1045     25    159     28    431      7     21
   eolKeepOut           0      0  14991      0   2414      0   2059      0    114      0     74      0     20

The second pass took 40 minutes (47.6 GB peak, with swap, while the
function checks ran beside it on two and three cores) and left 10,322
violations, against 72,445 in run p6's second pass:

::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    229      0    113      0     25      0      8      0
   EOL                  0    761      0    147      0    235      0     11      0      5      0      0
   Metal Spacing      299    220      0    981      0    228      0     10      0    153      0      2
   Recheck              7    477      0    354      0     42      0      1      0      0      0      0
   Short                0    763     27    179      3    327      0      5      1     24      0      0
   eolKeepOut           0   2964      0    551      0   1071      0     69      0     24      0      6

7. Function checks on the new queue
===================================

The first mutant draw on the new RTL (``signoff run --only
lock,design,bench,mutants,coverage``) caught 27 of 30 and 20 of 20 in
control logic. The new survivor was mutant 4:

::

   survivor 4 (all): rtl/event_queue.sv:99: '~pack_shift[i][s]' stuck at 1 in
   'pack_valid[i] & ~pack_shift[i][s]', in the logic of g_bank[1].u_queue.keep

An event that moves in a step then also stays where it was, and its copy
is ORed into the place of the event that arrives there later. The bench
offered no word with two events of one bank behind a gap. Its queue run
gained eight words whose banks' events sit at interleaved positions
(commit 85bbc85), each pair to complete once with its own delay and no
drop or tag mismatch. With the step mutated in the RTL source (both
queues), the queue run failed (``0 records for the pair on path 364``),
but the draw's mutant, which sits in one step of bank 1's queue, still
survived.

A model of the network over all 256 lane patterns of one bank showed
which steps can put a moving event on a later one's place at all: the
step of 1 at positions 1 to 6 and the step of 2 at positions 2 to 5. The
step of 4, and the other positions, cannot, since the copy then lands
beyond the word's last event, where no column is written. Two patterns
reach every step that can: events at positions 3 to 7, and at 1, 2, 3, 5,
6 and 7. The queue run now gives each of them to each of two banks in
turn (four more words, commit e76fe63), and the draw caught 28 of 30 and
20 of 20 in control logic, mutant 4 by the queue run. Bench and coverage
passed (lines 99.3%, branches 98.8%).

8. End of the route
===================

The router ended its nine passes with 2 violations (51,105, 10,322,
7,951, 332, 7, 3, 3, 2 and 2 after each pass), and the final stage wrote
the database, netlist, SPEF and GDS.

9. Sign-off
===========

A whole ``signoff run signoff/skinkor_oam.toml --record -j 10`` on these
files (flow of commit 772a6a2, configuration and pending rows of commit
6a5ffc4) took 2 hours 4 minutes and ended:

::

   SIGNOFF FAIL skinkor_oam (not signed off): 20 passed; failed: drc, lvs;
   open: rtl, routing, ir, slack, clocks, electrical; not applicable:
   frozen, antenna, rebuilt, levels, faults, record

drc and lvs failed only on their own pending rows, under which nothing
failed any more (``nothing fails under the pending row skinkor_oam:lvs:
remove the row``); the rows were written for run p6's unfinished route
(3,538 DRC markers, 995 shorts) and are removed. The open items, with the
check's lines:

- routing, 4 of 5 items: ``rules/Metal_Spacing/M4: 2``, between
  ``sram_rdata[32]`` and the pin of SRAM C of each bank's scheduler
  (113.255, 146.976 and 196.617, 146.976 um). Run p6's route failed 37 of
  40 rule items.
- ir: ``drop/VDD: 3.5327 % (at most 3), 24.7 mV at clkload34 (29.646,
  134.73)`` and ``drop/VSS: 3.2374 %`` at an SRAM input wire of bank 0 at
  (29.646, 139.32), both at the west end of the SRAM band, with the bumps
  of the specification as 24 M9 points a rail. The grid of commit 9ab76ff
  took the drop from run p6's 11.67% and 10.87% to just over the limit;
  the estimate on run p9's placement had read 2.27% and 2.42%.
- slack, 29 of 36 items: ``setup/func/SS: -0.091996 ns``,
  ``u_rx_extractor/ev_bank_valid[11]`` to
  ``g_bank[1].u_queue/g_entry[10].entry_data[21]``, ``760 of 37490
  endpoints miss, by 16.79 ns in all``; ``hold/shift/SS: -0.048152 ns``,
  122 of 55,627 endpoints, worst ``u_timestamp/request`` into its
  synchronizer's first stage. The worst hold is -55.7 ps in shift at FF;
  in func at FF it is -48.3 ps from ``scan_in[9]`` to the scan input of
  ``u_ring_node/counter[10][26]``, where the port budget's reference flop
  is clocked at 252.1 ps and the capture flop at 324.7 ps. TT and FF setup
  pass in both modes.
- clocks, 14 of 19 items: clock slew 111.6 ps at TT (at most 60) at 42 of
  18,105 clock pins, worst ``u_insert_buffer/g_entry[7].entry_first[34]``;
  port register skew 53.2 ps at SS (at most 44.4) at 2 of 2,485 port
  registers, worst ``g_bank[1].u_bank/r_row_b[88]``.
- electrical, 6 of 13 items: slew over 0.32 ns at 62 pins at SS, 3 at TT
  and 1 at FF, worst 0.4998 ns at ``g_bank[0].u_bank/g_sram[0].u_sram_a/
  wire4333/A``, on the long wires from bank 0's logic to its SRAM pins.
  Run p6's files had 1,148 such pins at SS.
- rtl, 6 of 7 items: ``2 differences from the RTL in 64 random runs of
  20000 cycles: result_data[62] in cycle 0, result_data[63] in cycle 0``,
  as on run p6's files; 112 of 57,508 compare points rest on random runs.
  The cause is not yet traced.

The other 20 checks passed, among them equiv, gatesim, mutants (28 of 30;
survivors 11 and 25 as listed in the README), coverage, crossings,
structure, placement, grid, macros, parasitics, corners, power, sdc,
constrained and exceptions. The run recorded its figures in
``runs/signoff.csv``: 132,500 synthesized cells, die 58,467 um2, core
57,071 um2, cells 19,675 um2, wire 1,655,400 um, 117.5 mW.

The project's own checks on the final database (``make own``, ``make
scan``, the clock report), run beside the sign-off:

=============================================  ==============================  ======
Check                                          Result                          Status
=============================================  ==============================  ======
utilization (cells and macros over the core)   56.6% routed, 53% at sizing     pass
SLVT share of cells                            25.3% (37,572 of 148,660)       pass
hold cells of standard-cell area               1.2% (3,115 buffers)            pass
TT hold, func, final stage's extraction        -48.0 ps at 46 endpoints        miss
four-state run after reset                     no unknown valid output         pass
scan flush through 16 chains                   18,093 flops, 12 lockups        pass
core_clk mean arrival at SS                    448.0 ps (350 within 20)        miss
skew over core_clk and half_clk at SS          113.9 ps (at most 80)           miss
=============================================  ==============================  ======

The clock report read half_clk at 425.4 ps at SS, and at TT and FF core_clk
345.7 and 289.5 ps with 102.2 and 97.2 ps of skew.

10. ECO attempt
===============

The last violations were to be fixed on the routed database by a scripted
stage, ``flow/eco.tcl`` (``make -C flow eco``): the final database and the
final stage's SPEF for all three corners, fill and decap taken out,
``global_route -start_incremental``, setup then hold repair, legalization
of new and resized cells only, the wiring of every net whose pins changed
or moved removed, ``global_route -end_incremental``, ``detailed_route`` and
fill again. With the flow's constraints it read setup -92.0 ps (TNS
-16,752.6 ps, 760 endpoints) and hold -52.2 ps (152 endpoints), in line
with the sign-off. Setup repair then ran 151 iterations without moving the
worst slack (-65.0 ps on the scan input of ``u_timestamp/tod_held[30]`` in
its own view) and stopped:

::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin
   'u_tx_inserter/_23992_/Y' and net 'u_tx_inserter/_03924_' at grid
   (215745, 82935): found route to 1 pins, expected 5

On a routed database the resizer re-estimates the nets it changes from
the incremental global router's routes, and this net's route reached one
of its five pins. A trial of the same script with a full ``global_route
-allow_congestion`` ahead of ``-start_incremental`` (a scratch copy that
stopped after repair, not committed) reached the same error on the same
net at the same point, so the net's route is not merely stale from the
routed database. The cause is not yet traced. No database was written,
and the signed-off files are the route's.
