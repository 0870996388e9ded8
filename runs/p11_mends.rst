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
root buffers each. The cause of the 66.6 ps was not traced. The clock
settings and scripts are those of run p10, but this run was made on
another machine, and the OpenROAD build that made run p10 was not
recorded (this one prints 26Q2), so a change in the tree builder is not
ruled out. Setup repair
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

The route was made with ``make -C flow final ROUTE_ITERATIONS=8
NUM_CORES=13``, nothing else running. The router's nine passes took 63
minutes (run p10: about 2 hours), held up to 47.8 GB with 4.9 GB in swap,
and left 2 violations:

::

   violations after each pass: 51494, 10040, 7483, 445, 92, 16, 9, 9, 2
   [INFO DRT-0267] cpu time = 11:25:01, elapsed time = 01:03:13,
   memory = 41662.28 (MB), peak = 47806.70 (MB)

They are the same two M4 spacing errors as in every route of the block,
between ``sram_rdata[32]`` and the pin of SRAM C of each bank's scheduler
(113.243, 146.952 and 196.605, 146.952 um). The final stage then wrote
``build/flow/6_final.*`` in 10 minutes. ``doc/images/routed.png`` is this
database (``make -C flow routed-picture``).

The scan flush (``make scan SCAN_NETLIST=build/flow/6_final.v``) passes
through all 16 chains (18,100 flops, 11 lockups). The clock report on the
routed database with the final stage's extraction misses every target:

======  ===============  ===============  ==================
Corner  core_clk mean    half_clk mean    Skew, both clocks
======  ===============  ===============  ==================
SS      540.0 ps         491.0 ps         156.5 ps
TT      418.3 ps         384.5 ps         133.7 ps
FF      350.9 ps         326.5 ps         126.3 ps
======  ===============  ===============  ==================

Run p10's routed database had read 448.0 ps and 113.9 ps at SS. At SS,
723 of 1,232 core_clk input flops (-14.8 to 7.9 ps), 406 of 1,232 output
flops (-7.2 to 14.7 ps) and 42 of 64 half_clk output flops (-13.5 to
8.2 ps) lie outside their offsets.

7. Sign-off readings before the ECO stages
==========================================

``signoff run signoff/skinkor_oam.toml -D final=6_final --only
slack,electrical -j 6`` (signoff 1.6d) read the route before the ECO
stages in 12 minutes. The configuration now names the final files through
a variable (``final``, by default ``7_final``, the ECO chain's):

::

   FAIL  electrical   7 of 13 items passed, 735 s
     fail slew/func/SS: 62 pins over; worst g_bank[0].u_bank/g_sram[1].u_sram_a/wire4375/A
       0.4699 ns (at most 0.32)
     fail slew/func/TT: 12 pins over; fail slew/func/FF: 8 pins over (the same in shift)
   FAIL  slack        29 of 36 items passed, 738 s
     fail setup/func/SS: -0.086341 ns (at least 0), u_rx_extractor/ev_bank_valid[11]$_SDFF_PP0_/QN
       to g_bank[1].u_queue/g_entry[0].entry_data[70]$_DFF_P_/D; 707 of 37503 endpoints miss,
       by 14.88 ns in all
     fail hold/func/FF: -0.082569 ns (at least 0), scan_in[8] to
       u_ring_node/counter[10][18]$_SDFFCE_PP0P_/SI; 368 of 37488 endpoints miss
     fail hold/shift/FF: -0.079334 ns, the same path; 447 of 55647 endpoints miss

Hold also misses at SS and TT in both modes (-72.0 to -79.2 ps, 32 to 113
endpoints). These are the misses that run p10's route read before its
ECO (setup -92.0 ps at 760 endpoints on the same rx extractor to queue
paths, hold down to -55.7 ps from scan inputs, slew at 62 pins at SS),
which the ECO stages then closed on that route.

``signoff run signoff/skinkor_oam.toml -D final=6_final --only
ir,drc,lvs,routing -j 8`` on the same files:

::

   PASS  lvs          7 of 7 items passed, 329 s
   OPEN  ir           0 of 2 items passed, 1184 s
     fail drop/VDD: 3.821 % (at most 3), 26.7 mV at clkbuf_leaf_236_core_root_regs (30.834, 129.87)
     fail drop/VSS: 3.134 % (at most 3), 21.9 mV at g_bank[0].u_bank/g_sram[0].u_sram_a/wire10806
       (46.602, 136.08)
   PASS  drc          3 of 3 items passed, 1394 s

The drop is again at the west end of the SRAM band, 0.26 points above run
p10w's on VDD and 0.11 below on VSS, and the pending rows of ir now give
both readings. The routing check had not ended when the run was stopped
at the end of the working session, so routing was not judged on run p11
(the router's own count: the same 2 M4 errors).

``make own OWN_ODB=build/flow/6_final.odb OWN_SPEF=build/flow/6_final.spef``
on the same database failed on TT hold alone:

::

   utilization 56.8% (no final bar, outline sized for 53% at synthesis): cells 19,774.56 um2
     and macros 12,640.32 um2 over core 57,070.55 um2
   SLVT cells 24.7% by instance (budget 35%): 36,865 of 149,329; 19.9% of standard-cell area
   hold cells 1.2% of standard-cell area (budget 10%): hold buffers 3126, delay cells 0,
     227.89 of 19774.56 um2; TT func hold WNS -38.9 ps with 83 violating endpoints (budget 0)
   UNKNOWN PASS rx_out_valid, tx_out_valid, result_valid and ring_out_valid known in all 1200
     core cycles
   RESULT PATH COMPARE PASS in 8.4 s

8. Threshold-voltage swaps on the route (run p11s)
==================================================

The ECO chain of run p10 (``make -C flow eco``) takes far longer than a
working session on this block: its timing ECO sessions, the whole-block
route of 2 hours 46 minutes and the completion, wiring and clock routes
after it. Run p11's route missed what run p10's route had missed before
that chain, and the swap stage alone had closed setup on run p10 from
-58.1 ps. So the swap stage ran first on run p11's final database, with
no new wiring: ``make -C flow swap`` (commit 222d361 adds it, with
``swap-fix`` for the swaps followed by the ECO with new cells).

The first session of the swap stage read hold from the scan inputs at
-25.0, -38.9 and -52.7 ps at SS, TT and FF, where sign-off's slack check
had read -72.0, -79.2 and -82.6 ps. The port budgets count from the
register whose clock arrival is the mean at each corner, and that register
is chosen when the constraints are read; the ECO sessions read the
constraints before the extraction, so the register was chosen from
arrivals without wires (on the routed database sign-off's reference for
``scan_in[8]`` is clocked at 467.0 ps at SS, where the capture flop of
that path is clocked at 606.0 ps). That session was stopped. Commit
222d361 makes ``eco_vt.tcl`` and the sessions of ``eco_fix.tcl`` and
``eco_clock.tcl`` read the extraction, then the constraints, then the
extraction again, as sign-off reads them. The stage was then run again
on 8 threads, with ``ECO_SPEF_READY=1`` so that it read the extraction
that the stopped session had written from the same database, and took 58
minutes:

=====================================  ==================  ==================
Figure (the stage's own reading)       Before the swaps    After the swaps
=====================================  ==================  ==================
setup SS, worst                        -86.3 ps            -13.1 ps
setup SS, endpoints below 0            707                 1
setup TT, FF                           +122.5, +164.4 ps   the same
hold SS, endpoints below 0             -72.2 ps, 33        -72.2 ps, 13
hold TT, endpoints below 0             -79.2 ps, 85        -79.2 ps, 69
hold FF, endpoints below 0             -82.2 ps, 368       -82.2 ps, 251
slew violations at SS                  62                  21
=====================================  ==================  ==================

The list holds 2,017 entries: 1,415 swaps for setup (rounds of 1,149,
215, 38, 8 and 5), 36 for slew, 134 for hold, 316 clock-leaf swaps for
hold in three rounds (201 tried and 135 kept, then 107 and 66, then 8
and 1), 1 clock-leaf trial for setup, and 115 undone trials. The setup
miss left is the enable of a clock gate in the insert buffer,
``u_insert_buffer/g_entry[3].u_first_gate/u_icg/ENA``, launched from a
register clocked at 595.8 ps and checked against the gate's clock at
362.8 ps (SS), through an INVx1 and a BUFx2 that each drive ten pins; no
flavour swap is left on it, and the one clock-leaf trial for it was
undone because it deepened hold at TT. The hold misses left are the scan
inputs' paths into their chain heads (``scan_in[8]`` into
``u_ring_node/counter[10][18]`` and the like), which hold only hold
buffers and so need new cells, and the slew misses left need larger
drivers or buffers; both are the work of ``eco_fix.tcl``.

The swapped database went to the final report and GDS
(``build/flow/7_final.*``) as run p11s, which section 9 signs off.

Beside that sign-off, the ECO with new cells (``eco_fix.tcl``) was made
ready on the swapped database. A first trial of a setup step for that
clock gate (the resizer's setup repair with sizing only) stopped with
RSZ-0089 (no wire resistance set in the session), and the hold buffer
insertion after it then crashed OpenROAD in the global router's
dirty-net list; a second, with the step as its own sizing loop, stopped
on a script error (a path end has no ``pins`` property), and a third
took every cell on the path to its largest useful drive (BUFx2 to
BUFx24, INVx1 to INVx8) and left FF hold at -49.7 ps after its three
hold rounds. None of these was committed. Commit 54b0629 sizes each cell
only until the endpoint reaches 10 ps and gives the hold step six
rounds; its session on ``7_eco_vt.odb`` (2 threads, 25 minutes) read, with
the new nets not yet wired:

=====================================  ==================  ==================
Figure (the stage's own reading)       Before the edits    After the edits
=====================================  ==================  ==================
setup SS                               -13.1 ps, 1         +10.4 ps, 0
hold SS                                -71.3 ps, 13        +6.0 ps, 0
hold TT                                -78.9 ps, 69        +6.7 ps, 0
hold FF                                -82.3 ps, 251       -16.2 ps, 2
slew violations at SS                  21                  0
=====================================  ==================  ==================

Its edits: 2 cells sized up for setup (NOR2x1 to NOR2x2 and AND2x2 to
AND2x4 on the clock gate's enable), 1,532 hold buffers in six rounds
(1,307, 112, 69, 36, 6 and 2), 6 drivers sized up and 1 buffer for slew;
1,541 cells new, resized or moved, and the wiring of 1,328 nets removed.

Its route of the touched nets (``make -C flow swap-fix``) was started
beside the sign-off of section 9. The global route of the 2,861 nets
took a minute; the detailed route held 43.7 GB within its first minutes
and pushed the sign-off's sessions into 21 GB of swap, and it was
stopped there. It was started again once the sign-off had ended
(section 11).

9. Sign-off of run p11s
=======================

``signoff run signoff/skinkor_oam.toml --record -j 10`` (signoff 1.6d,
with the configuration and pending list as they stood at commit 222d361)
read run p11s's ``build/flow/7_final.*`` in 1 hour 33 minutes
and wrote its figures to ``runs/signoff.csv``:

::

   SIGNOFF FAIL skinkor_oam (not signed off): 23 passed; failed: slack, electrical;
     open: routing, ir, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

The 23 that pass are lock, size, design, placement, structure, grid,
bench, coverage, crossings, lvs, equiv, macros, parasitics, power,
corners, gatesim, drc, mutants, rtl, exceptions, constrained, sdc and
goals. The misses, each now a row of ``signoff/pending``:

::

   fail setup/func/SS: -0.013101 ns, u_insert_buffer/g_bank[0].bank_valid[3] to
     u_insert_buffer/g_entry[3].u_first_gate/u_icg/ENA; 1 of 37503 endpoints
   fail hold/func/SS: -0.071729 ns, scan_in[8] to u_ring_node/counter[10][18]/SI; 13 of 37488
   fail hold/func/TT: -0.079279 ns, the same path; 69 of 37488
   fail hold/func/FF: -0.082384 ns, the same path; 251 of 37488
   fail hold/shift/SS: -0.077301 ns, scan_in[6] to u_core_reset_half/stage1/SI; 15 of 55647
   fail hold/shift/TT: -0.075112 ns, scan_in[8] to u_ring_node/counter[10][18]/SI; 96 of 55647
   fail hold/shift/FF: -0.079143 ns, the same path; 330 of 55647
   fail slew/{func,shift}/SS: 21 pins over; worst u_insert_buffer/_23422_/B 0.3827 ns (at most 0.32)
   fail slew/{func,shift}/TT: 12 pins over; fail slew/{func,shift}/FF: 8 pins over
   fail port_skew/func/SS/core_clk: 0.06354 ns (at most 0.044445),
     u_ring_node/counter[10][13] at 0.5675, mean 0.5039; 7 of 2487 port registers over
     (TT 0.05979, FF 0.058371 ns, the same 7)
   fail slew/{func,shift}/TT (clocks): 160.74 ps (at most 60),
     u_insert_buffer/g_entry[7].entry_first[37]/CLK; 64 of 18111 pins over
   fail rules/Metal_Spacing/M4: 2, sram_rdata[32] at SRAM C of each bank's scheduler
     (113.255 and 196.617, 146.976 um)
   fail drop/VDD: 3.8201 % (at most 3), 26.7 mV at clkbuf_leaf_236_core_root_regs (30.834, 129.87)
   fail drop/VSS: 3.1324 % (at most 3), 21.9 mV at g_bank[0].u_bank/g_sram[0].u_sram_a/wire10806

Setup passes at TT and FF in func (+122.5 and +164.4 ps) and at every
corner in shift (+110.4, +290.0 and +387.6 ps); output setup and hold,
capacitance and the port buffers pass. The slack and electrical figures
are those of the swap stage's own reading of section 8, to 0.5 ps. The
clock slew misses lie on the gated branches of the insert buffer's
entries, as on run p10w (105.5 ps at 42 pins there); the swap stage keeps
no clock-leaf swap that puts a clock pin over 59 ps at TT, so these pins
come from the tree as built and routed. The routing check read the same
2 M4 spacing errors as the router had left, and no open or short.

10. Own checks on run p11s
==========================

On the same files: ``make own`` with the flow's extraction
(``7_final.spef``), ``make scan`` and ``make -C flow clocks`` with
``CLOCK_ODB`` and ``CLOCK_SPEF`` set to them.

::

   utilization 56.8% (no final bar, outline sized for 53% at synthesis): cells 19,774.56 um2
     and macros 12,640.32 um2 over core 57,070.55 um2
   SLVT cells 24.7% by instance (budget 35%): 36,891 of 149,329; 19.8% of standard-cell area
   hold cells 1.2% of standard-cell area (budget 10%): hold buffers 3126, delay cells 0,
     227.89 of 19774.56 um2; TT func hold WNS -79.3 ps with 69 violating endpoints (budget 0)
   UNKNOWN PASS rx_out_valid, tx_out_valid, result_valid and ring_out_valid known in all 1200
     core cycles
   RESULT PATH COMPARE PASS in 18.5 s
   scan flush PASS: 16 chains, 18100 flops, 11 lockups
   SS  core_clk mean arrival              540.8 ps           350 within 20 ps       MISS
   SS  half_clk mean arrival              491.0 ps           350 within 20 ps       MISS
   SS  skew over core_clk and half_clk    156.5 ps           at most 80 ps          MISS
   SS  core_clk input flops before mean   -17.9 to 8.5 ps    0 to 30 ps             MISS  649 of 1232 outside
   SS  core_clk output flops after mean   -8.0 to 18.3 ps    0 to 30 ps             MISS  533 of 1232 outside
   SS  half_clk output flops after mean   -13.5 to 8.2 ps    0 to 30 ps             MISS  42 of 64 outside

The first run of ``make own`` read TT hold at -86.8 ps at 70 endpoints:
the hold check, like the ECO sessions before commit 222d361, read the
constraints before the extraction. Commit 1bd1f67 gives it the same order
as sign-off, and the figure above is its run after that commit (-79.3 ps,
sign-off -79.3 ps at TT). On run p11's route before the swaps the old
order had read -38.9 ps (section 7). The clock-leaf swaps for hold moved
core_clk's mean at SS from 540.0 to 540.8 ps and left the skew at 156.5
ps. At TT core_clk reads 418.8 ps (skew 133.7), at FF 351.2 ps (126.3).

11. Route of the ECO with new cells, and what was not run
=========================================================

The detailed route of the ECO's touched nets (``eco_complete.tcl``, the
step of ``make -C flow swap-fix`` after its one-minute global route) ran
again after the sign-off, on 13 threads, alone. Its passes swept the
whole block: pass 0 took 16.7 minutes and left 2,632 violations, pass 1
17.5 minutes and 511, at 46 to 47 GB with 19 GB in swap. In pass 2 it
stopped:

::

   [ERROR DRT-1231] Pin g_bank\[1\].u_queue/g_entry\[14\].entry_data\[12\]$_DFF_P_/SI
     does not have access point
   Error: eco_complete.tcl, 90 DRT-1231

The edit list puts no buffer on that pin, and 10 hold buffers on the
scan inputs of other flops of the same entry; which new or moved cell
took the pin's access was not traced. Removing the wiring of the nets on such pins
as well and routing again has not been written. Not run on run p11's
layout, then: the completed route of the ECO with new cells, the final
report of its result and its sign-off; the clock ECO (``eco_clock.tcl``),
whose ``ECO_CLOCK_MOVE`` names a buffer chosen on run p10's tree; and
``make signoff`` in one piece.
