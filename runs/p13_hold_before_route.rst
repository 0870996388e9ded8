..
   ===========================================================================
   p13_hold_before_route.rst  Record of run p13, hold repaired before the route
   ===========================================================================

===============================================
Run p13: hold repaired before the route, layout
===============================================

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
Figure (the stage's reading, func)     Before the swaps    After the swaps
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
Figure (the stage's reading, func)     Before the edits    After the edits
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

10. Sign-off of run p13s
========================

``signoff run signoff/skinkor_oam.toml --record -j 10`` (signoff 1.6d) on
run p13s's final files (``build/flow/7_final.*``), with the pending list
of commit 7097181, whose rows still gave run p11s's figures, took 1 hour
3 minutes, beside the ECO session of section 9:

::

   SIGNOFF FAIL skinkor_oam (not signed off): 23 passed; failed: electrical;
     open: routing, ir, slack, clocks

Beyond section 6's items, which read the same on the swapped files
except where given here:

::

   FAIL  electrical   fail port_buffers: scan_in[11], scan_in[2]
                      fail slew/func/SS: 43 pins over; worst g_bank[0].u_bank/_13547_/A1 0.4433 ns
                      fail slew/func/TT: 15 pins over; fail slew/func/FF: 9 pins over (the same in shift)
   OPEN  slack        fail setup/func/SS: -0.034659 ns, u_insert_buffer/g_bank[0].bank_valid[2]$_SDFFE_PP0P_/QN
                        to u_insert_buffer/g_entry[2].u_first_gate/u_icg/ENA; 2 of 37503 endpoints miss
                      fail hold/func/SS: -0.000276 ns, scan_in[2] to g_bank[0].u_bank/r_row_b[37]/SI; 1 endpoint
                      fail hold/func/FF: -0.000806 ns, u_insert_buffer/g_entry[2].grant_time[9]/QN to
                        u_insert_buffer/now[5]/SI; 5 of 37488
                      fail hold/shift/SS: -0.006129 ns, 2 of 55647; hold/shift/TT: -0.024799 ns, 17;
                        hold/shift/FF: -0.03579 ns, 110, u_timestamp/acknowledge to u_acknowledge_sync/stage1/D
   OPEN  ir           fail drop/VDD: 3.8077 % (at most 3), 26.7 mV at clkbuf_leaf_236_core_root_regs (30.834, 129.87)
                      fail drop/VSS: 3.3601 % (at most 3), 23.5 mV at g_bank[0].u_bank/wire11174 (46.332, 136.08)
   OPEN  clocks       fail port_skew/func/SS/core_clk: 0.06233 ns (at most 0.044445),
                        u_ring_node/counter[10][13] at 0.4652, mean 0.4029; 7 of 2487 port registers over
                      fail port_skew/func/TT/core_clk: 0.058511 ns, 6 of 2487; FF: 0.056916 ns, 4 of 2487
                      fail slew/func/TT: 151.38 ps (at most 60), u_insert_buffer/g_entry[7].entry_first[37]/CLK;
                        75 of 18111 pins over (the same in shift)
   OPEN  routing      fail rules/Metal_Spacing/M4: 2, at g_bank[0].u_scheduler/sram_rdata[32] (113.255, 146.976)
                        and g_bank[1].u_scheduler/sram_rdata[32] (196.617, 146.976)

The 23 checks that passed include design, structure, bench, coverage,
mutants, crossings, equiv, rtl, sdc, macros, grid, power, corners,
gatesim, lvs and drc. The figures that the run wrote are in
``runs/signoff.csv``. The pending list was then given run p13s's
figures, with a row for the two unbuffered scan inputs, a miss that run
p11s and run p10w did not have.

Against run p10w (record "Run p10 ECO: timing repair after routing") and
run p11s:

==========================================  ==============  ==============  ==============
Check                                       Run p10w        Run p11s        Run p13s
==========================================  ==============  ==============  ==============
Setup, func, SS                             +1.0 ps         -13.1 ps, 1     -34.7 ps, 2
Hold, func, SS / TT / FF                    +15.9 / +9.5 /  -71.7 / -79.3   -0.3 / met /
                                            +5.9 ps         / -82.4 ps      -0.8 ps
Hold, shift, SS / TT / FF                   +15.9 / +9.5 /  -77.3 / -75.1   -6.1 / -24.8 /
                                            +5.9 ps         / -79.1 ps      -35.8 ps
Slew over 0.32 ns, pins at SS / TT / FF     none            21 / 12 / 8     43 / 15 / 9
Ports meeting logic without a buffer        none            none            2
Clock slew at TT                            105.5 ps, 42    160.7 ps, 64    151.4 ps, 75
Port register skew at SS                    52.9 ps, 2      63.5 ps, 7      62.3 ps, 7
Mean arrival at SS, core_clk / half_clk     459.7 / 425.5   540.8 / 491.0   431.1 / 403.9
Skew over both clocks at SS                 114.7 ps        156.5 ps        136.7 ps
Static IR drop, VDD / VSS                   3.56 / 3.24%    3.82 / 3.13%    3.81 / 3.36%
==========================================  ==============  ==============  ==============

The project's own checks on the same files: ``make own`` passed
(utilization 57.2%, SLVT share 24.4% of cells, hold cells 2.3% of
standard-cell area with 6,172 buffers, TT hold in func +5.2 ps with the
final stage's extraction, the four-state run and the result path
comparison), and ``make scan`` passed through all 16 chains (18,100
flops, 11 lockup latches). ``make -C flow routed-picture`` made
``doc/images/routed.png`` from ``build/flow/7_final.odb``.

11. What was not run, and what is open
======================================

Not run on run p13s: the route of the ECO with new cells and the final
report and sign-off of its result, the clock ECO (``eco_clock.tcl``,
whose ``ECO_CLOCK_MOVE`` still names a buffer of run p10's tree), and
``make signoff`` in one piece. Open causes: the shift mode's hold on the
crossings into tod_clk, which no stage repairs and whose tree comes out
one root pad long on the route; the nets between tree buffers routed
around the SRAMs (section 4); the clock slew on the insert buffer's
gated branches and the port register skew of ``u_ring_node``'s
counters, as on run p11s; the setup of the two clock gates' enables;
and the slew misses and unbuffered scan inputs that the ECO with new
cells would take.

The worst clock pin of the clocks check,
``u_insert_buffer/g_entry[7].entry_first[37]``'s, was traced on the
final database (an ``openroad`` session outside the flow): it hangs on
``clknet_2_2__leaf_u_insert_buffer/g_entry[7].first_clk``, whose BUFx12
at (116.8, 86.0) um drives 8 register pins spread from x = 116.1 to
222.5 um. The registers of one entry's gated branch lie across the
block's width, and the tree builder gives such a branch leaf nets of
over 100 um (the guides of section 4 show the insert buffer's gated
nets with pin boxes of up to 148 um half-perimeter). No mend has been
tried.

