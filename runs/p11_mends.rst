..
   ===========================================================================
   p11_mends.rst  Record of run p11, the RTL with the two mends
   ===========================================================================

=======================================
Run p11: RTL with the two mends, layout
=======================================

1. Why
======

Two tests written from the specification fail on the frozen RTL of commit
e5abff6, at both bank counts (commit ccefc89):

::

   BENCH FAIL 10 of 11 DMMs that met the path's waiting request got no whole
   DMR-1 and DMR-2 within two ticks after the request left
   tod_align: core time -30 to -18 ninths from the time of day after lock,
   Rx stamps -4 to -2 ns

The first is the scheduler's request taking the entry that the reply
fetch of the same visit asks for some cycles later, so with e = 0 and
scarce idles the reply never leaves. The second is core time loading a
sample plus 24 ninths where the sample's crossing, its truncation and the
stamps' reference edge come to about 48. Commit ad1a7b0 holds a due
request back at a visit whose pending-reply flop is set and adds 48
ninths at lock, with the jump window moved to match. After it,
``reply_wait`` answers 11 of 11 trials (two banks) and 10 of 10 (four),
and ``tod_align`` reads core time -6 to +6 ninths and Rx stamps -1 to
+1 ns. The routed layout of record (run p10w) is of the RTL before the
mends, and its database was not on this machine, so the new RTL was laid
out again from an empty build area with the flow of commit 40b5c4e, on 8
threads.

2. Function checks
==================

``signoff run --only lock,design,bench,mutants,coverage`` on commit
40b5c4e, run by ``.ci/run`` on a clean clone (26.7 minutes for the whole
``make test``):

::

   PASS  design       14 of 14 items passed, 5 s
   PASS  bench        19 of 19 items passed, 87 s
   PASS  coverage     4 of 4 items passed, 97 s
   PASS  mutants      2 of 2 items passed, 228 s
     note: survivor 11 (all): rtl/sram_256x128.sv:13: g_bank[1].u_bank.sram_write
       stuck at 1 at pin we_in of g_bank[1].u_bank.g_sram[1].u_sram_a.u_macro
     note: survivor 25 (all): rtl/ring_node.sv:377: the value after
       'counter[i] <= 32'd0;' stuck at 0, in the logic of u_ring_node.counter

Coverage is 99.3% of lines (1,124 of 1,132) and 98.8% of branches (419 of
424), mutants 28 of 30 and 20 of 20 in control logic. The draw changed
with the RTL: survivor 25 is now the ring node's counter saturation, which
like the earlier EVENT_DROPS survivor needs 2^32 counts. ``make bench4``
passes all twelve runs with four banks.

3. Synthesis and placement
==========================

==========================================  ==============  ==============
Figure                                      Run p10         Run p11
==========================================  ==============  ==============
Instances after synthesis                   132,512         132,575
Flops counted as scan flops                 --              18,164
Standard-cell area, flops as scan flops     17,528.9 um2    17,531.4 um2
Core (52.9% before taps)                    303.696 x       303.696 x
                                            187.920 um      187.920 um
Placement design repair: buffers, resized   5,121, 919      5,262, 881
Setup after the placed repair (SS)          +0.9 ps         +1.4 ps
Scan chains, flops, lockup latches          16, 18,093, 12  16, 18,100, 11
==========================================  ==============  ==============

The mends add 63 instances and 2.5 um2. The floorplan is the same, and
the picture of the placed database is ``doc/images/placement.png``.

4. Clock trees
==============

Root padding, as the flow prints it:

::

   clock_balance: half_clk 11 root buffers on 1 root copies, mean 287.8 -> 512.8 ps, core_clk 514.6 ps
   clock_balance: tod_clk 14 root buffers on 1 root copies, mean 227.2 -> 513.5 ps, core_clk 514.6 ps
   clock_balance: ring_clk 14 root buffers on 1 root copies, mean 226.7 -> 512.8 ps, core_clk 514.6 ps

core_clk's own tree comes out at 514.6 ps in this view, against 448.0 ps
in run p10, and the smaller trees are padded to it with two or three more
root buffers each. The cause of the 66.6 ps was not traced. Setup repair
after the tree ended met (+0.024 ps), and hold repair stopped at its cap
of 1,547 buffers at -69.1 ps, on ``u_ring_node/counter[10][18]``'s scan
input. The stage took 15 minutes.

``make -C flow clocks`` on the global-route database (placement
parasitics), which now judges the targets at SS:

::

   SS  core_clk mean arrival              589.6 ps           350 within 20 ps       MISS
   SS  half_clk mean arrival              581.8 ps           350 within 20 ps       MISS
   SS  skew over core_clk and half_clk    123.4 ps           at most 80 ps          MISS
   SS  core_clk input flops before mean   -26.8 to 4.3 ps    0 to 30 ps             MISS  1101 of 1232 outside
   SS  core_clk output flops after mean   -4.1 to 27.0 ps    0 to 30 ps             MISS  104 of 1232 outside
   SS  half_clk output flops after mean   -14.4 to 9.5 ps    0 to 30 ps             MISS  38 of 64 outside
   SS  clock targets: 6 of 6 missed

At TT core_clk reads 481.2 ps (skew 111.1), at FF 421.6 ps (skew 107.6).
On the tree database the same report reads 594.0 ps and 120.4 ps at SS;
run p10's tree database had read 498.6 ps and 130.6 ps. Most port input
flops are clocked after the mean rather than 0 to 30 ps before it, since
the tree builds no offset.

5. Global route
===============

The global route ended with no overflow (7 minutes 39 seconds of routing,
1,946,515 um of wire). Design repair then mended 921 slew violations with
1,638 buffers and 259 resized cells, setup repair ended met at +0.464 ps
(run p10: -72.3 ps on scan inputs of ``u_timestamp/tod_held``), and hold
repair stopped at its cap of 1,579 buffers at -65.2 ps (TNS -2,510.0 ps),
on ``u_ring_node/counter[10][18]``'s scan input, as in run p10 (-48.2 ps
on ``counter[10][26]``). The stage took 59 minutes.

Stage times on 8 threads: synthesis 4.1 minutes, floorplan 1.6, placement
8.1, scan stitching 1.0, setup repair 1.2, clock trees 15.0, global route
with repair 59.1.

6. Detailed route
=================

The detailed route (``make -C flow final ROUTE_ITERATIONS=8 NUM_CORES=13``)
has not run to its end.

7. Not run
==========

The ECO stages, the final report of the ECO chain, the whole sign-off,
``make own``, ``make scan`` and the clock report on a routed database were
not run on run p11. Whether run p11's route needs each ECO stage of the
chain, and the buffer that ``ECO_CLOCK_MOVE`` names, is open.
