..
   ===========================================================================
   p13_hold_before_route.rst  Record of run p13, hold repaired before the route
   ===========================================================================

==============================================
Run p13: hold repaired before the route, layout
==============================================

1. Why
======

Run p12 took run p11's placement through the clock trees with the clock
muxes at their ports and through global routing (record "Run p12: clock
roots at their ports, layout"), and its detailed route was lost with the
working session. Its global-route stage had left hold at -50.8 ps with
3,562 endpoints below the flow's 10 ps margin, where the hold repair
reached its cap of 1% new buffers (1,579). On run p11 the same gap had
been left to the ECO with new cells after the route (1,532 hold buffers),
whose route of the new nets stopped with DRT-1231.

The machine of run p12 was replaced, and its build area with it. Run p13
laid the RTL of commit ad1a7b0 out again from an empty build area, with
the flow of commit 3615c98, whose only change from run p12's flow is the
cap of the hold repair after global routing: 3% of the instances
(``flow/pre_grt.tcl``), so that the hold buffers go in before the
detailed route and are wired with the rest.

2. Placement and clock trees
============================

``make -C flow place`` and ``make -C flow cts`` on 8 threads (synthesis 4
minutes, floorplan 2, placement with scan stitching and setup repair 11,
tree stage 19). The placement is run p11's: setup +1.4 ps at SS after the
placed repair, 16 chains of 18,100 flops with 11 lockup latches. The
trees are run p12's: the root padding printed the same lines, core_clk's
mean is 424.2 ps in the tree stage's view, setup repair ended at +0.024
ps and hold repair at its cap of 1,547 buffers at -53.1 ps on
``u_ring_node/counter[10][7]``'s scan input.

3. Global route
===============

``make -C flow grt`` on 8 threads took 89.5 minutes (run p12: 76). Up to
the hold repair it repeats run p12's stage: no overflow after 10 extra
iterations and 1,948,303 um of wire, root padding read at core_clk 434.4
ps, half_clk 412.9, tod_clk 465.1 and ring_clk 418.4 ps, 1,671 buffers
and 253 resized cells for slew and capacitance, and setup met at +0.086
ps. Hold repair found the same 3,562 endpoints below the margin. Its
worst endpoint, ``scan_in[8]`` into ``u_ring_node/counter[10][18]``'s
scan input at -50.8 ps, stayed worst for its first 3,500 iterations while
the total went from -1,955 ps to -1,910 ps by the 900th and then held,
so that 1% stopped it where run p12 stopped; it then reached that
endpoint and ended with every endpoint at the margin:

::

   final |       0 |    4625 |            0 |    +1.0% |  10.012 |   0.000 | g_bank[1].u_queue/g_entry[9].entry_data[12]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 4625 hold buffers.

With the 1,547 of the tree stage, the flow has put in 6,172 hold
buffers, about 450 um2 (2.3% of standard-cell area at run p11s's
figure). The legalization after them moved cells by 11.0 um at most,
and the incremental global route after it reported no overflow.

The hold path of ``scan_in[8]``, read on the tree database at FF with
placement parasitics (an ``openroad`` session outside the flow): the
input's budget counts from ``g_bank[1].u_scheduler/sweep_row[5]``,
clocked at 229.9 ps, and the chain head is clocked at 277.6 ps, behind
``clkbuf_7_107__f_core_root_regs`` and ``clkbuf_leaf_369``; with one
hold buffer (13.7 ps) the path missed by 45.2 ps, and its setup slack
was +455.2 ps.

4. Clock nets over the SRAM band
================================

The guides of run p13's global-routed database were read net by net
(``openroad`` sessions outside the flow). Of the 2,120 clock nets, 1,563
drive registers or SRAMs and have guides on M1 to M4 only, 78 more drive
registers and reach M5 or above, and 477 join tree buffers alone and
reach M5 and M6 (2 of these stay on M1 to M4): the clock layers of
``pre_grt.tcl`` (M5 and M6) serve the nets between tree buffers, and the
nets into the registers are routed with the signals. Among the nets with
pins inside the SRAM band, those between tree buffers that cross an SRAM
take guides around it. The largest detours:

============================================  ==========  ===========  ===========
Net                                           Pins, y     Pin box,     Guide box,
                                              (um)        HPWL (um)    extra (um)
============================================  ==========  ===========  ===========
``clknet_2_3_1_core_root_regs``               126 to 133  69.1         38.1
``clknet_7_109__leaf_core_root_regs``         138 to 151  40.0         34.1
``clknet_7_57__leaf_core_root_regs``          127 to 148  49.8         32.3
``clknet_7_56__leaf_core_root_regs``          128 to 152  48.3         32.0
``clknet_7_102__leaf_core_root_regs``         112 to 117  33.5         25.2
``clknet_7_103__leaf_core_root_regs``         113 to 134  45.8         20.3
============================================  ==========  ===========  ===========

Each has its pins in the channels between SRAMs (the band runs from y =
105 to 189 um) and guides that go down a channel to y = 89 to 104 um,
along the band's south edge and up again. ``clknet_2_3_1``, for example,
joins a buffer at (237.6, 127.3) um, between bank 1's SRAM B and its
second SRAM A, to buffers at x = 211.1 and 273.4 um: its guides run down
to y = 89.5 um on M5, along the south edge on M6 and M4 (48 um of M4 at
y = 105.5 um) and up the channels, where a straight M6 run over the SRAMs
would have taken about 69 um.

Over the SRAMs M1 to M4 are blocked, and M6 is the only horizontal layer
below the routing limit (M7). The power grid takes 0.1% of M6 there. The
signals take the rest: 622 nets have M6 guides across the middle of bank
1's SRAM B (x = 222 um) inside the band and 538 across its second SRAM A
(x = 248 um), a mean of 4.8 and 3.8 nets a gcell row and up to 9, where a
row of 0.57 um holds about 9 M6 tracks before the router's 21% reduction.
The tree builder estimates every clock wire as a straight M5 wire, so
the arrivals behind these nets come out later on the route than in the
tree's balance. A mend needs either horizontal room over the band for
the nets between tree buffers or a tree whose nets do not cross the SRAMs;
neither has been written or tried.

5. Detailed route and final stage
=================================

``make -C flow final ROUTE_ITERATIONS=8 NUM_CORES=13``, nothing else
running. The route took 59.4 minutes and peaked at 47.9 GB (with up to 7
GB in swap). Its nine passes left 52,051, 10,114, 7,920, 396, 76, 16, 6, 6
and 2 violations: the 2 M4 spacing errors at ``sram_rdata[32]`` beside
SRAM C of each bank's scheduler that every route of the block has left.
It laid 1,680,761 um of wire and 1,846,125 vias. The final stage (names,
extraction, report and GDS) took 6.9 minutes.

6. Sign-off's slack and electrical checks on the route
======================================================

``signoff run signoff/skinkor_oam.toml -D final=6_final --only
slack,electrical,clocks -j 5`` (signoff 1.6d) on the final stage's files,
before the swaps (the clocks check was stopped once the swapped files
were ready, and its result was not read):

::

   OPEN  slack        30 of 36 items passed, 508 s
     fail setup/func/SS: -0.089959 ns, u_rx_extractor/ev_bank_valid[10]$_SDFF_PP0_/QN to
       g_bank[1].u_queue/g_entry[14].entry_data[71]$_DFF_P_/D; 850 of 37503 endpoints miss, by 19.13 ns in all
     fail hold/func/SS: -0.000378 ns, scan_in[2] to g_bank[0].u_bank/r_row_b[37]$_SDFFE_PP0P_/SI; 1 endpoint
     fail hold/func/FF: -0.002895 ns, u_insert_buffer/second_half[12]$_SDFFE_PP0P_/QN to
       u_insert_buffer/g_entry[0].capture_held$_SDFF_PP0_/SI; 20 of 37488 endpoints miss
     fail hold/shift/SS: -0.00595 ns, scan_in[2] to the same scan input; 2 of 55647
     fail hold/shift/TT: -0.024799 ns, u_timestamp/acknowledge$_SDFF_PP0_/QN to
       u_timestamp/u_acknowledge_sync/stage1$_SDFF_PP0_/D; 18 of 55647
     fail hold/shift/FF: -0.03579 ns, the same path; 127 of 55647
   FAIL  electrical   6 of 13 items passed, 507 s
     fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[11], scan_in[2]
     fail slew/func/SS: 94 pins over; worst g_bank[0].u_bank/g_sram[1].u_sram_a/wire4375/A 0.5552 ns
     fail slew/func/TT: 17 pins over; fail slew/func/FF: 9 pins over (the same in shift)

Against run p11's route before its swaps (setup -86.3 ps at 707
endpoints, hold down to -82.6 ps at 368 and 447 endpoints at FF, slew at
62 pins at SS), the hold buffers of the global-route stage took hold in
the functional mode to within 3 ps and the scan inputs' paths out of
the misses; setup at SS and the slew misses are of the same kind and a
little larger. Hold in shift at TT and FF is a new miss: the path from
core_clk's ``u_timestamp/acknowledge`` into the first stage of its
synchronizer in the tod_clk domain, which only the shift mode times,
since there the scan clock drives every tree. The capture flop is clocked
at 339.9 ps at FF, behind the ten root pads of tod_clk's tree, and the
launch flop at 268.8 ps, so 71 ps apart where the data takes 48 ps. The
global-route stage's reading of the root padding had found one tod_clk
pad too many (tod_clk 465.1 ps against core_clk's 434.4 ps), which the
trim can no longer remove (record "Run p12: clock roots at their ports,
layout", section 3), and the flow's hold repair reads the functional
mode's constraints, where that crossing is not timed.

7. Threshold-voltage swaps (run p13s)
=====================================

``make -C flow swap NUM_CORES=8`` on the final database: the swap session
took 13.6 minutes, the final report and GDS of its result 6.5 minutes.

=====================================  ==================  ==================
Figure (the stage's own reading, func) Before the swaps    After the swaps
=====================================  ==================  ==================
setup SS, worst and endpoints below 0  -90.0 ps, 850       -34.7 ps, 2
setup TT, FF                           +142.6, +184.9 ps   +140.7, +183.2 ps
hold SS, TT                            +0.9, +4.9 ps       +0.9, +4.9 ps
hold FF, endpoints below 0             -2.9 ps, 20         -0.8 ps, 5
slew violations at SS                  94                  43
=====================================  ==================  ==================

The list holds 1,662 entries: 1,561 swaps for setup in six rounds, 39 for
slew, 29 for hold, 22 clock-leaf swaps for hold and 4 for setup, and 7
undone trials. The two setup misses left are the enables of clock gates
in the insert buffer (``g_entry[2].u_first_gate`` and
``g_entry[0].u_first_gate``); the stage kept two clock-leaf swaps for
them and undid two more. The stage's reading of the result in
the shift mode (``eco_final_shift``, which fails on any miss) failed:

::

   eco_vt: shift mode after the swaps
   eco_vt:   slow    setup   183.6 ps (0 endpoints below 0), hold    -6.5 ps (2 endpoints below 0)
   eco_vt:   typical setup   348.0 ps (0 endpoints below 0), hold   -24.8 ps (19 endpoints below 0)
   eco_vt:   fast    setup   439.1 ps (0 endpoints below 0), hold   -35.8 ps (110 endpoints below 0)

8. Clock report
===============

``make -C flow clocks CLOCK_ODB=build/flow/7_final.odb
CLOCK_SPEF=build/flow/7_final.spef`` (the swapped database with its final
stage's extraction):

======  ===============  ===============  ==================
Corner  core_clk mean    half_clk mean    Skew, both clocks
======  ===============  ===============  ==================
SS      431.1 ps         403.9 ps         136.7 ps
TT      332.0 ps         320.6 ps         123.3 ps
FF      277.9 ps         275.3 ps         116.7 ps
======  ===============  ===============  ==================

core_clk's registers are clocked from 373.5 to 510.2 ps at SS. Against
run p11s (540.8 and 491.0 ps, skew 156.5 ps at SS) and run p10w (459.7
and 425.5 ps, skew 114.7 ps), both means are earlier than either, and the
skew lies between them. Outside their offsets at SS: 793 of 1,232
core_clk input flops (-15.8 to 10.0 ps), 340 of 1,232 output flops (-8.7
to 15.6 ps) and 44 of 64 half_clk output flops (-12.8 to 8.0 ps). All six
targets miss, as on every earlier layout.

9. ECO with new cells, in its own reading
=========================================

``flow/eco_fix.tcl`` (commit 54b0629) ran on run p13s's swapped
database (``7_eco_vt.odb``) with the swap stage's extraction, on 4
threads beside the sign-off of section 10, in 11.2 minutes (``make -C
flow build/flow/7_eco_fix.odb ECO_VT_IN=build/flow/6_final.odb``):

=====================================  ==================  ==================
Figure (the stage's own reading, func) Before the edits    After the edits
=====================================  ==================  ==================
setup SS                               -34.7 ps, 2         +0.9 ps, 0
hold SS, TT                            +1.0, +5.0 ps       +10.5, +12.0 ps
hold FF                                -0.8 ps, 5          +4.7 ps, 0
slew violations at SS                  43                  1
=====================================  ==================  ==================

The new nets have no parasitics in that reading. Its edits: buffers at
``scan_in[11]``, ``scan_in[2]`` and ``test_mode``, 6 cells sized up on
the two clock gates' enables, 114 hold buffers in three rounds, 10
drivers sized up and 2 buffers for slew; 135 cells new, resized or moved,
275 nets touched and the wiring of 156 nets removed. One endpoint was
left at +4.7 ps at FF, below the stage's 5 ps target, since its setup
slack (37.9 ps) left no room. The stage reads the functional mode only,
so the shift misses of section 7 are not in it. The route of the touched
nets (the rest of ``make -C flow swap-fix``) needs the machine's memory
alone and did not run, since the sign-off of run p13s ran in that time.

A trial session of the same script read the shift mode's constraints
instead, on the result of that stage (``7_eco_fix.odb``), with the
session's mode changed in a working copy of ``flow/eco_place.tcl`` that
was not committed. It read shift hold at -4.0, -25.0 and -35.7 ps at SS,
TT and FF (1, 17 and 103 endpoints) and ended at +6.1, +12.0 and +5.1 ps
with 202 hold buffers in four rounds (128, 63, 8 and 3), on paths whose
shift setup has over 9 ns of room: 64 from ``u_result_path/storage``, 21
from the ``tod_time`` inputs, 30 from ``u_ring_node``'s held data and
address, 5 from scan inputs, and the synchronizer input of
``u_timestamp/acknowledge``. Its port step also put a buffer on each of
the four functional clock ports (``core_clk``, ``half_clk``,
``ring_clk`` and ``tod_clk``), which the shift mode does not take as
clocks, so that session's edits would move every functional clock root;
the functional mode's timing of its result was not read. A shift
session in the flow needs its port step limited to the ports that
neither mode clocks, and a reading of both modes after it.
