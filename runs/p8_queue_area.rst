..
   ===========================================================================
   p8_queue_area.rst  Record of runs p7 and p8: routing reserve and queue area
   ===========================================================================

=================================================
Runs p7 and p8: routing reserve and queue area
=================================================

1. Why
======

Run p6's detailed route did not converge (120,410, 72,445 and 76,647
violations over three passes). Its report of 40,606 markers was read by
place: 84% of them lay in one area of about 100 x 40 um, x 25 to 125 um
and y 40 to 80 um, on M2 to M4 for the most part (shorts 4,600 and
end-of-line keep-out 4,317 on M2 alone). The nets named in those markers
were the two event queues' (33,930 entries), buffers added by repair
(``netN``, 30,417) and the queues' lane inputs ``ev_a`` and ``ev_b``
(4,266). The cell density of the tree database in that area was 55 to 80%,
of which the queues' own cells were 45 to 62%, against 50 to 60% over the
rest of the logic.

Each queue is a crossbar: eight lane inputs of 91 bits reach eight
columns, and sixteen entries reach the read port, so its wires are dense
where its cells are. Global routing had reserved 12% of every layer and
ended without overflow, so it did not show the area as full.

The same sign-off run showed four more faults that this pass took up:

- ``test_mode`` reached the ten reset synchronizers and four clock muxes
  unbuffered (0.669 ns of slew at SS against 0.32). The resizer leaves a
  net under case analysis alone: a trial on run p6's tree database
  buffered it only once the case analysis was lifted (84 to 90 ps).
- 1,148 pins were over the slew limit at SS after extraction, which the
  repair on global-route parasitics had left just under it.
- Shift hold missed by up to 90.8 ps at SS from the scan inputs into the
  ring_clk and tod_clk trees, which the functional flow does not time
  against core_clk.
- The static IR drop was read with the 12 M9 pin shapes of each supply
  as the feed.

2. Run p7: routing reserve only
===============================

Run p7 ran the flow of commit 6687155 with the reserve in
``flow/fastroute.tcl`` raised to 30% on M2, 25% on M3, 15% on M4 and 12%
above, and placed again. The placer's routability pass read it: its congestion
figure rose from 1.017 to 1.033, and it inflated 0.1% of the cell area
(13 to 27 um2 a pass), so the placement came out much like run p6's: the
queue area was at 71 to 77% after placement. Global routing with the same
reserve (33% of M2 and 25.5% of M3 gone with the grid's own blockages) was
still removing overflow after 30 extra iterations and a second round with
non-default rules dropped, 44 minutes in, and was stopped.

3. Run p8: density limit over the queue area
=============================================

Run p8 is the flow of commit 42ad61a from the floorplan on, with the
synthesized netlist of run p6. The clock-root change came in after a
first clock-tree attempt (below), and that stage was run again. What
changed:

- ``flow/pre_place.tcl`` runs a trial global placement, takes the box
  that holds the middle 80% of each queue's cells, and sets a density
  limit of 40% over both boxes for the placement that counts. The box was
  (39.70, 40.89) to (120.82, 96.31) um.
- ``flow/pre_grt.tcl`` gives global routing 22% on M2, 20% on M3 and 12%
  above, lifts the case analysis on ``test_mode`` for design repair, and
  trims the root padding on global-route parasitics
  (``flow/clock_trim.tcl``).
- ``flow/config.mk`` repairs with a slew margin of 20% and a capacitance
  margin of 10%.
- ``flow/constraints/skinkor_oam_scan.sdc`` makes the scan inputs also
  count from tod_clk's and ring_clk's mean arrival in the flow only, for
  hold into those trees.
- ``flow/clock_roots.tcl``: root padding goes on every copy of a clock
  root (below).

Placement: the limit emptied the box (22 to 39% after placement), but the
queues did not spread. Bank 1's queue moved out of the box as one block,
to x 125 to 175 um and y 20 to 60 um, and sat there at 57 to 68% after
placement and 64 to 75% after global routing, with its own cells at 53 to
65% of a 25 x 20 um window. A density limit moves a crossbar; it does not
thin it. Setup repair after placement went from -135.5 to +0.5 ps at SS,
and the stitch step made 16 chains of the 18,093 scan flops with 14
lockup latches.

Clock tree: the tree builder cloned half_clk's mux output gate next to
the result path's flops (``clone_1_u_half_mux/_6_``, net
``clonenet_1_half_root``), so 74 of the 79 half_clk registers hung below
the clone and root padding on ``half_root`` reached only five. The first
attempt padded 16 buffers and moved the mean from 269.4 to 290.1 ps. With
padding on every copy of the root (``flow/clock_roots.tcl``) and the last
buffers taken out again where the first one overstated the step, the
trees came to:

::

   clock_balance: half_clk 7 root buffers on 2 root copies, mean 269.4 -> 413.1 ps, core_clk 415.9 ps
   clock_balance: tod_clk 10 root buffers on 1 root copies, mean 205.7 -> 410.2 ps, core_clk 415.9 ps
   clock_balance: ring_clk 13 root buffers on 1 root copies, mean 151.0 -> 412.4 ps, core_clk 415.9 ps

On global-route parasitics the trim found no buffer to take out (half_clk
401.2, tod_clk 406.9, ring_clk 412.6 ps against core_clk 420.4 ps). Six of
the twelve SRAM clock pins were hung on nets that lead their unit's flops
by 25.0 to 37.0 ps, under the 40 to 60 ps target, since the tree builder's
latency buffers (``delaynet_*``) were the nearest nets of the right
arrival, and one by 61.1 ps; five came within it (40.3 to 51.7 ps). These
are the flow's estimates on the placed tree.

Global route: no overflow after 11 extra iterations, with M2 at 54%, M3
at 49% and M4 at 44% of their reserved resources. Design repair found
1,152 slew and 1 capacitance violation with the margins and inserted 1,872
buffers. Setup repair ended at -17.3 ps on two scan inputs of
``u_timestamp/tod_held`` flops, and hold repair stopped at its 1% cap
with 759 buffers, -35.6 ps left at ``u_core_reset_tod/stage1``'s scan
input. The stage took 58 minutes.

4. Detailed route
=================

The router ran with 12 threads and a limit of 15 passes
(``make -C flow route ROUTE_ITERATIONS=14 NUM_CORES=12``). Its first pass
took 33.8 minutes, peaked at 47.7 GB and ended with 83,884 violations,
against run p6's 120,410 after the same pass:

::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0   1261      0    716      0    169      0     54      0
   EOL                  0   5303      0   1776      0    996      0    160      0     49      0      5
   Metal Spacing      404   2713      0   2821      0   1288      0    275      0    297      0      5
   Recheck             27   6099      0   4032      0   1245      0    413      0    115      0     11
   Short                0  10266    546   3112     51   2150     82    475     32    449     11     11
   eolKeepOut           0  24522      0   5786      0   5059      0    869      0    212      0     15

Run p6's second and third passes had fallen to 72,445 and risen to
76,647 from a start of 120,410, so a start of 83,884 would not reach zero
in the passes left. The run was stopped at the start of its second pass,
with no routed database. The router writes no report of places before it
ends, so where the 83,884 lay was not read; the placement (section 3) puts
the densest cells in bank 1's queue at its new place.

5. Finding
==========

The global-route reserve and a density limit over the queue area both
leave each queue's crossbar as dense as its connections pull it. What is
left to try, in order of cost:

- padding on the queue cells, which makes each cell take more sites; in
  detailed placement alone it moved no cell (section 6), so it has to
  reach global placement;
- a placement region for each queue sized for about 45% density, with the
  queue's cells as its only members;
- an RTL change to the queue that registers the lane data nearer the
  columns, if the layout cannot carry the crossbar; the frozen RTL would
  then need this record as its reason.

Run p6's layout, GDS and whole sign-off run remain the project's routed
result until a route converges.

6. Trial: padding in detailed placement
========================================

On run p8's placed database, one site of padding on each side of the
19,280 queue cells (``set_placement_padding -instances``) and a detailed
placement ran for 23 minutes and moved no cell:

::

   Total cells:                  134278
   Diamond Move Success:         134278 (100.00%)
   total displacement          0.0 u

The detailed placer takes a legal placement as it stands, so padding set
after global placement does not thin it. The padding has to reach global
placement, or the queue cells need a region of their own; neither has
been tried yet.
