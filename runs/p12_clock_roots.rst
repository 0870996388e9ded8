..
   ===========================================================================
   p12_clock_roots.rst  Record of run p12, the clock roots at their ports
   ===========================================================================

=============================================
Run p12: clock roots at their ports, layout
=============================================

1. Why
======

Run p11s, the layout of the RTL with the two mends of commit ad1a7b0,
missed every timing and clock figure that run p10w, the layout of the RTL
before them, had met or stated (record "Run p11: RTL with the two mends,
layout", section 9): setup at SS -13.1 ps, hold down to -82.4 ps, slew at
21 pins, clock slew 160.7 ps at TT, port register skew 63.5 ps, core_clk's
mean arrival 540.8 ps and the skew over both clocks 156.5 ps at SS, and
3.82% of static drop on VDD. Its core_clk tree had come out 66.6 ps later
than run p10's in the tree stage's own view (514.6 ps against 448.0 ps),
and that cause had not been traced.

2. Cause of the later tree
==========================

The clock arrivals on run p11's databases were read one net at a time at
SS (``openroad`` sessions outside the flow: the tree database with
placement parasitics and clock wires on M5, as the tree stage models them,
and the routed database with the final stage's extraction):

============================================  ===========  ===========
Pin (core_clk)                                Tree         Routed
============================================  ===========  ===========
``u_core_mux/_5_/A`` (the port gate)          65.5 ps      73.4 ps
``u_core_mux/_6_/Y`` (the output gate)        216.3 ps     232.1 ps
``clkbuf_regs_0_core_clk/A`` (first buffer)   225.3 ps     241.2 ps
median register arrival                       517.7 ps     540.4 ps
============================================  ===========  ===========

Almost half of the arrival lay ahead of the tree. The integration
document (section 2.2) has the four clock muxes placed beside the clock
pins; no stage of the flow placed them. The mux's port gate stood
at (98.1, 115.8) um, 130 um from the port at (152.1, 191.2) um, and its
output gate at (173.4, 57.2) um, 134 um further; each leg was driven by a
NAND2x2 at 150 to 195 ps of slew. The placer sees a clock mux only through
its small nets, since the clock net behind it is too large to pull it, so
where the port gate lands changes from one placement to the next. A
session with ``pre_cts.tcl`` and ``clock_tree_synthesis`` alone on the same
placement showed the tree builder moving the output gate from wherever it
stands to (173.5, 56.9) um, the root of its tree. half_clk's mux had the
same shape (port gate at (117.9, 113.4) um, output gate at (215.4, 64.3)
um), and its tree and the other two came out 31 to 34 ps later than run
p10's before their root padding.

The skew grew in routing. Between run p11's tree database and its routed
database the core_clk register arrivals moved by +3.8 to +117.6 ps (+24.9
on average). The largest moves lie behind tree nets that join buffers in
two channels of the SRAM band: ``clknet_7_103__leaf_core_root_regs``
drives four leaf buffers at x 234 to 237 um from a buffer at (211.1, 124.2)
um across bank 1's SRAM B, and its global route runs south to y = 86 um,
below the band, and back, where the tree builder's estimate had taken 46
um of wire. Its sinks' slew went from 27 to 97 ps and their arrival up by
100 ps; the registers behind them (bank 1's ``alloc_row``, ``e_row_a`` and
the scheduler's ``fetch_row``) are the latest of the block at 625 to 634
ps. On the same routed database half_clk's registers were clocked 49.8 ps
before core_clk's on average, where the tree stage had balanced them: the
global-route stage's trim of the root padding (``clock_trim.tcl``) had
read half_clk and ring_clk 84.4 and 81.3 ps short of core_clk, and could
only remove padding.

3. Mends
========

``pre_cts.tcl`` (commit efb8da2, and a comment after it) moves the gates
of each clock mux to the free point of the core nearest to its port and
legalizes them. The tree builder still moves the output gate to its
tree's root and buffers the leg from the port gate.

``eco_complete.tcl`` (commit f9bf67f) removes the wiring of every signal
net on the cell that DRT-1231 names, and routes again, up to three times.
It has not yet run on a route.

Two more mends were tried in the global-route stage, and neither is
kept:

- root buffers added by ``clock_trim.tcl`` where half_clk, tod_clk or
  ring_clk fall short of core_clk by more than half a buffer, on
  global-route parasitics. Made with odb, the buffers went in (half_clk
  412.9 to 432.8 ps, ring_clk 418.4 to 438.3 ps, core_clk 434.4 ps) and
  the setup repair after the trim stopped at once with ``[ERROR EST-0104]
  inconsistent parasitics state``; made with ``insert_buffer``, the same
  error came within the trim.
- hold buffers after the resizer's capped hold repair, one ahead of each
  register pin below the flow's hold margin a round (the rounds of
  ``eco_fix.tcl``), so that the detailed route would wire them with the
  rest. On the tree database with placement parasitics a first round at
  20 ps found 15,058 ends. The stage never reached the step.

A third attempt of the stage with neither stopped in the same way: each
of the three attempts had removed one tod_clk root buffer in the trim
(465.1 to 443.8 ps against core_clk's 434.4 ps), which run p11's trim had
not had to do, so the trim's removal had not run on this OpenROAD build
before. Each attempt cost the stage's first 44 to 48 minutes. The trim now
reports each tree's mean and the padding that overshoots, and edits
nothing (commit 7a8ae47); the stage then ran as recorded in section 5.

4. Clock trees
==============

The stages from the tree on ran again on run p11's placement (same RTL,
floorplan and placement), with the flow of commit efb8da2 on 8 threads.
The tree stage took 19.6 minutes. Root padding, as the flow prints it:

::

   clock_balance: half_clk 9 root buffers on 1 root copies, mean 230.6 -> 414.7 ps, core_clk 424.2 ps
   clock_balance: tod_clk 10 root buffers on 1 root copies, mean 216.8 -> 421.1 ps, core_clk 424.2 ps
   clock_balance: ring_clk 12 root buffers on 1 root copies, mean 170.8 -> 415.9 ps, core_clk 424.2 ps

core_clk's mean is 424.2 ps in this view (run p11: 514.6 ps, run p10:
448.0 ps). ``make -C flow clocks`` on the tree database:

======  ===============  ===============  ==================
Corner  core_clk mean    half_clk mean    Skew, both clocks
======  ===============  ===============  ==================
SS      471.6 ps         465.5 ps         117.2 ps
======  ===============  ===============  ==================

(run p11's tree database: 594.0 and 120.4 ps at SS; run p10's: 498.6 and
130.6 ps). Setup repair after the tree ended at +0.024 ps; hold repair
stopped at its cap of 1,547 buffers at -53.1 ps (run p11: -69.1 ps), on
``u_ring_node/counter[10][7]``'s scan input.

5. Global route
===============

The stage of commit 7a8ae47 took 76 minutes on 8 threads and routed with
no overflow (10 extra iterations,
9 minutes 9 seconds, 1,948,303 um of wire). The trim of the root padding,
now a reading only, read on global-route parasitics:

::

   clock_trim: half_clk mean 412.9 ps, core_clk 434.4 ps; 0 of 9 root buffers on 1 root copies overshoot
   clock_trim: tod_clk mean 465.1 ps, core_clk 434.4 ps; 1 of 10 root buffers on 1 root copies overshoot
   clock_trim: ring_clk mean 418.4 ps, core_clk 434.4 ps; 0 of 12 root buffers on 1 root copies overshoot

core_clk's mean is 434.4 ps on global-route parasitics (run p11: 531.8 ps),
and half_clk falls 21.6 ps short of it (run p11: 84.4 ps). Design repair
mended the slew and capacitance misses with 1,671 buffers and 253 resized
cells, setup repair ended met at +0.086 ps (run p11: +0.464 ps), and hold
repair found 3,562 endpoints below the margin and stopped at its cap of
1,579 buffers at -50.8 ps (TNS -1,910.4 ps) on
``u_ring_node/counter[10][18]``'s scan input (run p11: -65.2 and
-2,510.0 ps).

6. Detailed route, and what was not run
=======================================

The route was started at the end of the global-route stage with ``make -C
flow final ROUTE_ITERATIONS=8 NUM_CORES=13``, nothing else running. Its
first pass took 25 minutes and left 51,427 violations (run p11: 18.5
minutes and 51,494); the second pass ran at about 46.9 GB with 6 GB in
swap, slower than run p11's, and had not ended when the working session
closed, so the route was lost with it.

Not run on run p12, then: the detailed route, the final stage, the clock
report and sign-off on the routed database, the threshold-voltage swaps
and the ECO with new cells (``make -C flow swap-fix``, whose route now
removes the wiring of the nets on a cell named by DRT-1231 and routes
again), the clock ECO (``eco_clock.tcl``, whose ``ECO_CLOCK_MOVE`` still
names a buffer of run p10's tree), the project's own checks, and a whole
``signoff run``. Whether run p12's routed skew, clock slew, port register
skew and static drop come out no worse than run p10w's is therefore not
known; the detour of tree nets around the SRAMs (section 2) has no mend
in this run.
