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
