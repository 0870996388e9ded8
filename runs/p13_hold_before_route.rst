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
