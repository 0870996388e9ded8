# Skinkor-OAM

Skinkor-OAM is the MTN path delay-measurement engine of one 400G FlexE group
in a slicing transport switch. It sits between the MTN path layer and the
channel calendar on four 616-bit streams, removes received path OAM delay
blocks from the Rx stream, inserts request and reply blocks into idle
positions of the Tx stream, and keeps two-way delay statistics for 1,024
paths. The level `skinkor_oam` is flat, targets ASAP7 at 1.125 GHz, and holds
12 SRAMs and two context banks (NUM_BANKS = 2).

![Layout of run p10w after routing](doc/images/routed.png)

The picture shows run p10w's routed layout (run p10 after the timing ECO,
the threshold-voltage swaps and the ECO with 9 new or larger cells): the SRAM band along
the north edge, the logic below it and the port strip along the south
edge, with the signal and clock wires on M2 to M7 (the supply grid left
out). It was made by `make -C flow routed-picture` on the final database
of that run (`build/flow/7_final.odb`).

## Status

The block is not signed off. Run p10 took the frozen RTL (commit e5abff6)
through the flow of commit 772a6a2: synthesis (132,512 instances),
placement, scan stitching, the clock trees, a global route with no
overflow, a detailed route that ended its nine passes with 2 router
violations, fill, extraction and the GDS. The timing ECO
(`make -C flow eco`) then repaired that database in each mode with
sign-off's constraints, routed the whole block again and routed the nets
that route had left without wiring; this is run p10e. The swap stage of
commit b410bd0 (`flow/eco_vt.tcl`) then moved 505 cells to another
threshold-voltage flavour of the same abstract, so that no pin or wire
moved; this is run p10v. The ECO stage with new cells of commit e7c85e9
(`flow/eco_fix.tcl`) then put a buffer at `scan_in[4]`, six hold buffers
on three scan-input paths into tod_clk and ring_clk chain heads, a
buffer half-way along the net with the worst slew and a larger scan flop
at the other slew net, legalized the 9 cells with every other cell
locked, and routed the 17 nets they touch with every other wire kept;
this is run p10w. The whole
`signoff run signoff/skinkor_oam.toml --record -j 10` (signoff 1.6d,
configuration of commit e7c85e9 with the slack and electrical rows taken
off the pending list) on run p10w's final files ended
SIGNOFF OPEN (not signed off: every item that is not met stands in the
pending list, and no other check failed), with its figures in
`runs/signoff.csv`:

- 25 checks pass: lock, size, design, placement, structure, grid, bench,
  coverage, crossings, power, macros, gatesim, parasitics, electrical,
  slack, corners, lvs, equiv, drc, mutants, rtl, exceptions,
  constrained, sdc and goals; frozen, antenna, rebuilt, levels, faults
  and record have nothing to judge.
- Open, each in `signoff/pending` with its figure: clocks (clock slew
  105.5 ps at TT at 42 pins; port register skew 52.9 ps at 2 registers),
  routing (the same 2 M4 spacing violations at the pins of two SRAMs)
  and ir (3.56% on VDD and 3.24% on VSS against 3%).
- slack now passes: setup in func +1.0, +113.2 and +160.1 ps at SS, TT
  and FF, in shift +68.7, +264.3 and +370.5 ps; hold in both modes
  +15.9, +9.5 and +5.9 ps. electrical passes too: no pin over the slew
  limit at any corner, and a buffer at every port.

A first whole run on the same files, started with the slack and
electrical rows still in the pending list, met every item of both checks
and failed each on its stale row ("nothing fails under the pending row:
remove the row"); it was stopped after 39 minutes, the rows were
removed, and the run above was started again.

Against run p10v's whole run (commit 66472d2), hold in func went from
-3.3 ps at SS and -3.8 ps at FF to +15.9 and +5.9 ps, TT hold from +4.2
to +9.5 ps, slew pins at SS from 6 to 0, ports without a buffer from 1
to 0; setup stayed at +1.0 ps at SS. The ECO record, "Run p10 ECO:
timing repair after routing", gives the ECO with new cells in section 12
and this sign-off in section 13.

The project's own checks on run p10w's final database pass for
utilization (57.1%), SLVT share (24.8% of cells), hold cells (2.5% of
standard-cell area, 6,973 hold buffers) with TT hold in func met
(+9.5 ps), the scan flush through all 16 chains and the four-state run,
and miss the clock tree's insertion (core_clk 459.7 ps at SS against 350
within 20) and skew (114.7 ps against 80), which stand in
`signoff/pending` under `clock_tree`.

From commit e41450a, in the functional mode, a scan input whose chain
starts in tod_clk or ring_clk counts from that clock's mean arrival
(scan_en is held low there, so the port carries no functional data and
makes no crossing). The ECO's repair sessions ran before that commit, so
they did not repair the hold paths into ring_clk and tod_clk chain heads
that it brings in; these were run p10v's func hold misses, which no
threshold-voltage swap reached (scan_in[4] had no cell before its head,
and both heads' clock leaves are already SLVT buffers), and which run
p10w's buffers close.

After that sign-off, the clock ECO of commit 4954aa7
(`flow/eco_clock.tcl`) went after the clocks check's two items on run
p10w's routed database: it moved the tree buffer that stood 35 to 62 um
south of the six leaf buffers at the east end of the SRAM band (whose
registers, `r_row_b[88]` among them, came about 16 ps after their
neighbours'), and put a clock buffer half-way along each of 18 clock nets
with a pin over 58 ps (mostly the insert buffer's gated entry branches,
which span 95 um); the 38 nets were routed again, starting from every
other wire as it was (2 router violations, the same two M4 errors; the
router still moved some wires beside its repairs). This is run p10c. A
sign-off run of four checks only
(`signoff run signoff/skinkor_oam.toml --only clocks,slack,electrical,routing`)
on run p10c's final files gave:
electrical passed; clocks stayed open, with clock slew at TT at
63.7 ps at 5 pins (at most 60; run p10w: 105.5 ps at 42) and port
register skew at SS at 51.0 ps at one register,
`g_bank[1].u_bank/d_field[0]` on a leaf that the ECO did not touch
(at most 44.4; run p10w: 52.9 ps at 2, `r_row_b[88]` now within it);
slack failed, with setup at SS at -1.4 ps at one clock-gate enable of
the insert buffer, whose nets the route moved beside the new clock nets,
and hold at FF at -8.6 ps at 3 scan inputs behind the new clock buffers,
in both modes. The routing check, which took 126 minutes on run p10w's
files, had not ended when the run was stopped at the end of the working
session, so routing was not judged on run p10c (the router's own count:
the same 2 M4 errors).
The threshold-voltage swaps (36) and the wiring ECO's hold buffers (8)
were then made again on run p10c's database; in the flow's view they
bring setup to +0.8 ps at SS and hold to +5.0 ps at FF, but the route of
those 8 buffers, the final stage and a sign-off of the result have not
run. `make -C flow eco` now ends with these stages, so a rebuild
gives a final database that no whole sign-off has read.

Earlier, run p6 (RTL of commit 7546b2e) was routed with a detailed route
stopped after two passes (72,445 router violations); runs p7 to p9 tried
layout remedies for the event queues' congestion, and the queue's write
networks of commit e5abff6 removed it. The table below gives the targets
of the specification against the results measured so far, each with the
run and commit that made it.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Updates per bank per cycle | at least 0.5 | 0.5 (1.0 a cycle over two banks) | bench workload, 72f68f3 |
| Rx port-to-port latency | at most 6 cycles | 3 cycles | bench workload, 72f68f3 |
| Tx port-to-port latency | at most 6 cycles | 4 cycles | bench workload, 72f68f3 |
| Bench runs | at most 12, under 40 s | 12 runs pass, 605 us simulated in 8.0 to 10.7 s | bench, 1b72d42 |
| Bench runs | at most 12, under 40 s | 12 runs pass in 17.6 s in all, with the detailed router on 13 threads beside them | bench, e76fe63 |
| Mutants caught | 85% of 30, 70% of 20 in control | 28 of 30 (93%); control 20 of 20 | mutants, 1b72d42 |
| Mutants caught | 85% of 30, 70% of 20 in control | 28 of 30 (93%); control 20 of 20 | mutants, e76fe63 |
| RTL line and branch coverage | at least 90% | lines 99.3% (1,105 of 1,113), branches 98.8% (417 of 422) | coverage, 1b72d42 |
| RTL line and branch coverage | at least 90% | lines 99.3% (1,122 of 1,130), branches 98.8% (419 of 424) | coverage, e76fe63 |
| Synthesized cells | about 50,000 (ceiling 150,000) | 126,599 instances | p6, 7546b2e |
| Synthesized cells | about 50,000 (ceiling 150,000) | 132,512 instances | p10, e5abff6 |
| Macro area | at least 12,640 um2 | 12,640.3 um2 | p6, 7546b2e |
| Utilization | 53% at the floorplan | 53.0% before taps; 57.2% routed, on a 303.3 x 189.5 um die | p6, e3a27be |
| Utilization | 53% at the floorplan | 52.9% before taps, on a 305.9 x 191.2 um die | p10, e5abff6 |
| Scan chains | 16, balanced, lockups at tree changes | 16 of 1,130 to 1,131 flops, 12 DLLx1 lockups; flush passes on the final netlist | p6, e3a27be |
| Setup WNS at SS, func | met at sign-off | -68.0 ps at 196 endpoints, sign-off on the two-pass route | p6, e3a27be |
| Setup WNS at SS, func | met at sign-off | -92.0 ps at 760 endpoints (-16.79 ns), rx extractor into bank 1's queue; TT and FF met | p10, 772a6a2 |
| Hold, both modes, SS to FF | met at sign-off | func FF -9.6 ps (61 endpoints); shift -90.8 ps at SS (672), from scan inputs | p6, e3a27be |
| Hold, both modes, SS to FF | met at sign-off | worst -55.7 ps (shift, FF); shift SS -48.2 ps at 122 endpoints; func FF -48.3 ps, scan inputs | p10, 772a6a2 |
| Mean register clock arrival at SS | 350 ps within 20 ps | core_clk 388.9 ps, half_clk 444.0 ps (routed, flow's extraction) | p6, e3a27be |
| Skew over core_clk and half_clk at SS | at most 80 ps | 129.9 ps (routed, flow's extraction) | p6, e3a27be |
| Mean register clock arrival at SS | 350 ps within 20 ps | core_clk 488.8 ps, half_clk 502.7 ps (tree database, placement parasitics) | p9, 1730e54 |
| Skew over core_clk and half_clk at SS | at most 80 ps | 121.0 ps (tree database, placement parasitics) | p9, 1730e54 |
| Mean register clock arrival at SS | 350 ps within 20 ps | core_clk 498.6 ps, half_clk 478.0 ps (tree database, placement parasitics) | p10, e5abff6 |
| Skew over core_clk and half_clk at SS | at most 80 ps | 130.6 ps (tree database, placement parasitics) | p10, e5abff6 |
| Mean register clock arrival at SS | 350 ps within 20 ps | core_clk 448.0 ps, half_clk 425.4 ps (routed, final stage's extraction) | p10, 772a6a2 |
| Skew over core_clk and half_clk at SS | at most 80 ps | 113.9 ps (routed, final stage's extraction) | p10, 772a6a2 |
| SRAM clock lead over bank flops | 40 to 60 ps | 46.6 to 53.3 ps on 11 SRAMs, 32.8 ps on one (flow estimate) | p6, f772932 |
| SRAM clock lead over bank flops | 40 to 60 ps | 40.3 to 51.7 ps on 5 SRAMs, 61.1 ps on one, 25.0 to 37.0 ps on six hung on the tree's latency buffers (flow estimate) | p8, 42ad61a |
| SRAM clock lead over bank flops | 40 to 60 ps | 40.5 to 57.2 ps on 8 SRAMs, 27.6, 36.6 and 38.0 ps on three, 63.9 ps on one (flow estimate) | p9, 1730e54 |
| SRAM clock lead over bank flops | 40 to 60 ps | 40.6 to 55.3 ps on 8 SRAMs, 27.1, 28.5 and 39.5 ps on three, 63.1 ps on one (flow estimate) | p10, e5abff6 |
| Port flop clock offsets | 0 to 30 ps | not placed | -- |
| Hold cells | at most 10% of cell area | 2.7% (7,122 buffers) | p6, e3a27be |
| TT hold, func | met | +1.7 ps, routed, flow's extraction | p6, e3a27be |
| Hold cells | at most 10% of cell area | 1.2% (3,115 buffers) | p10, 772a6a2 |
| TT hold, func | met | -48.0 ps at 46 endpoints, routed, final stage's extraction | p10, 772a6a2 |
| SLVT share | at most 35% of cells | 24.0% of cells, 19.5% of cell area | p6, e3a27be |
| SLVT share | at most 35% of cells | 25.3% of cells, 20.4% of cell area | p10, 772a6a2 |
| Scan chains | 16, balanced, lockups at tree changes | 16 chains, 18,093 flops, 12 DLLx1 lockups; flush passes on the final netlist | p10, 772a6a2 |
| Utilization | 53% at the floorplan | 56.6% routed (cells 19,675.1 and macros 12,640.3 um2 over 57,070.6 um2) | p10, 772a6a2 |
| Global route overflow | none | 0, clock nets on M5 and M6 | p6, f772932 |
| Global route overflow | none | 0 with 22% reserved on M2 and 20% on M3 | p8, 42ad61a |
| Global route overflow | none | 24,567 before overflow iterations (`scripts/route_estimate.tcl`), stopped at the 13th iteration | p9, 1730e54 |
| Global route overflow | none | 0 (6,331 before overflow iterations), clock nets on M5 and M6 without the non-default rule | p10, 772a6a2 |
| Detailed route | no violations | 72,445 router violations after two passes; 3,538 DRC markers, 995 LVS shorts | p6, e3a27be |
| Detailed route | no violations | 83,884 router violations after the first pass, stopped | p8, 42ad61a |
| Detailed route | no violations | 2 router violations after nine passes; sign-off: 2 M4 spacing violations at two SRAM pins, drc and lvs pass | p10, 772a6a2 |
| Detailed route | no violations | ECO database routed again as a whole block: 2 router violations after 64 passes (the same two M4 spacing errors); 18 new nets left without wiring, their route not finished | p10e, e975724 |
| Detailed route | no violations | the 18 nets routed with the rest kept: 2 router violations after 6 passes; sign-off: the same 2 M4 spacing violations, drc and lvs pass | p10e, 9892bea |
| Setup WNS at SS, func | met at sign-off | -58.1 ps at 112 endpoints (-1.598 ns), rx extractor into bank 1's queue, 72 ps of clock skew against it; TT, FF and shift met | p10e, 9892bea |
| Hold, both modes, SS to FF | met at sign-off | func -3.3, -1.6 and -7.6 ps at SS, TT and FF (1 or 2 endpoints, scan inputs into tod_clk and ring_clk chain heads); shift met | p10e, 9892bea |
| Mean register clock arrival at SS | 350 ps within 20 ps | core_clk 459.7 ps, half_clk 425.5 ps (routed, final stage's extraction) | p10e, 9892bea |
| Skew over core_clk and half_clk at SS | at most 80 ps | 114.7 ps (routed, final stage's extraction) | p10e, 9892bea |
| Hold cells | at most 10% of cell area | 2.5% (6,967 buffers) | p10e, 9892bea |
| TT hold, func | met | -1.8 ps at 1 endpoint, routed, final stage's extraction | p10e, 9892bea |
| SLVT share | at most 35% of cells | 24.7% of cells, 20.1% of cell area | p10e, 9892bea |
| Utilization | 53% at the floorplan | 57.1% routed (cells 19,960.0 and macros 12,640.3 um2 over 57,070.6 um2) | p10e, 9892bea |
| Scan chains | 16, balanced, lockups at tree changes | 16 chains, 18,093 flops, 12 DLLx1 lockups; flush passes on the final netlist | p10e, 9892bea |
| Static IR drop | at most 3% | 3.56% VDD, 3.24% VSS, worst at the west end of the SRAM band | p10e, 9892bea |
| Static IR drop | at most 3% | 11.67% VDD, 10.87% VSS with 24 M9 feed points 50 um apart a rail (6.43% and 6.65% fed over whole M9 straps) | p6 files, whole run and `--only ir` at 42ad61a |
| Static IR drop | at most 3% | estimate on a placed database, not sign-off: 2.27% VDD, 2.42% VSS with the new grid, 13.63% and 11.10% with the old | p9 placement, grid of 9ab76ff |
| Static IR drop | at most 3% | 3.53% VDD, 3.24% VSS with 24 M9 feed points a rail, worst at the west end of the SRAM band | p10, 772a6a2 |
| Whole sign-off | SIGNOFF PASS | SIGNOFF FAIL: 19 checks pass; rtl fails; goals and record failed on stale pending rows; routing, drc, lvs, ir, slack, clocks, electrical open | p6 files, 3bac574 |
| Whole sign-off | SIGNOFF PASS | SIGNOFF FAIL: 20 checks pass; drc and lvs failed only on their stale pending rows (removed); rtl, routing, ir, slack, clocks, electrical open | p10 files, 5196b6b |
| Whole sign-off | SIGNOFF PASS | SIGNOFF FAIL: 21 checks pass; sdc failed (scan-input budgets against tod_clk and ring_clk); rtl, routing, ir, slack, clocks, electrical open | p10e files, 9892bea |
| Setup WNS at SS, func | met at sign-off | +1.0 ps (0 endpoints below 0) after the threshold-voltage swaps; TT, FF and shift met | p10v, b410bd0 |
| Hold, both modes, SS to FF | met at sign-off | func -3.3 ps at SS (1 endpoint) and -3.8 ps at FF (2), scan inputs into tod_clk and ring_clk chain heads; func TT and shift met | p10v, b410bd0 |
| TT hold, func | met | +4.2 ps, 0 endpoints, routed, final stage's extraction | p10v, b410bd0 |
| Hold cells | at most 10% of cell area | 2.5% (6,967 buffers) | p10v, b410bd0 |
| SLVT share | at most 35% of cells | 24.8% of cells, 20.2% of cell area | p10v, b410bd0 |
| Utilization | 53% at the floorplan | 57.1% routed (cells 19,960.0 and macros 12,640.3 um2 over 57,070.6 um2) | p10v, b410bd0 |
| Scan chains | 16, balanced, lockups at tree changes | 16 chains, 18,093 flops, 12 DLLx1 lockups; flush passes on the final netlist | p10v, b410bd0 |
| Mean register clock arrival at SS | 350 ps within 20 ps | core_clk 459.7 ps, half_clk 425.5 ps (routed, final stage's extraction) | p10v, b410bd0 |
| Skew over core_clk and half_clk at SS | at most 80 ps | 114.7 ps (routed, final stage's extraction) | p10v, b410bd0 |
| Static IR drop | at most 3% | 3.56% VDD, 3.24% VSS, worst at the west end of the SRAM band | p10v, b410bd0 |
| Whole sign-off | SIGNOFF PASS | SIGNOFF OPEN: 23 checks pass, sdc and rtl among them; routing, ir, slack (hold only), clocks and electrical open, each in the pending list | p10v files, b410bd0 |
| Setup WNS, func and shift | met at sign-off | func +1.0, +113.2 and +160.1 ps at SS, TT and FF; shift +68.7, +264.3 and +370.5 ps | p10w, e7c85e9 |
| Hold, both modes, SS to FF | met at sign-off | +15.9, +9.5 and +5.9 ps at SS, TT and FF in both modes | p10w, e7c85e9 |
| Slew and port buffers | Liberty's limits; a buffer at each port | no pin over 0.32 ns at any corner; no port without a buffer | p10w, e7c85e9 |
| TT hold, func | met | +9.5 ps, 0 endpoints, routed, final stage's extraction | p10w, e7c85e9 |
| Hold cells | at most 10% of cell area | 2.5% (6,973 buffers) | p10w, e7c85e9 |
| SLVT share | at most 35% of cells | 24.8% of cells (37,758 of 152,540), 20.2% of cell area | p10w, e7c85e9 |
| Utilization | 53% at the floorplan | 57.1% routed (cells 19,960.6 and macros 12,640.3 um2 over 57,070.6 um2) | p10w, e7c85e9 |
| Scan chains | 16, balanced, lockups at tree changes | 16 chains, 18,093 flops, 12 DLLx1 lockups; flush passes on the final netlist | p10w, e7c85e9 |
| Mean register clock arrival at SS | 350 ps within 20 ps | core_clk 459.7 ps, half_clk 425.5 ps (routed, final stage's extraction) | p10w, e7c85e9 |
| Skew over core_clk and half_clk at SS | at most 80 ps | 114.7 ps (routed, final stage's extraction) | p10w, e7c85e9 |
| Detailed route | no violations | the ECO's 17 nets routed with the rest kept: 2 router violations after 6 passes (the same two M4 spacing errors) | p10w, e7c85e9 |
| Static IR drop | at most 3% | 3.56% VDD, 3.24% VSS, worst at the west end of the SRAM band | p10w, e7c85e9 |
| Whole sign-off | SIGNOFF PASS | SIGNOFF OPEN: 25 checks pass, slack and electrical among them; routing, ir and clocks open, each in the pending list | p10w files, e7c85e9 |
| Setup WNS, func and shift | met at sign-off | func SS -1.4 ps at 1 endpoint (a clock-gate enable of the insert buffer), sign-off of four checks | p10c, 4954aa7 |
| Hold, both modes, SS to FF | met at sign-off | FF -8.6 ps at 3 endpoints in both modes (scan inputs behind the new clock buffers), sign-off of four checks | p10c, 4954aa7 |
| Slew and port buffers | Liberty's limits; a buffer at each port | electrical passes, sign-off of four checks | p10c, 4954aa7 |
| Detailed route | no violations | the clock ECO's 38 nets routed with the rest kept: 2 router violations after 6 passes (the same two M4 spacing errors) | p10c, 4954aa7 |
| Clock slew at TT | at most 60 ps | 63.7 ps at 5 of 18,105 clock pins (was 105.5 ps at 42), sign-off of four checks | p10c, 4954aa7 |
| Port register skew | at most 44.4 ps | 51.0 ps at SS at 1 of 2,485 port registers, `g_bank[1].u_bank/d_field[0]` (was 52.9 ps at 2), sign-off of four checks | p10c, 4954aa7 |
| Mean register clock arrival at SS | 350 ps within 20 ps | core_clk 459.8 ps, half_clk 426.0 ps (routed, final stage's extraction) | p10c, 4954aa7 |
| Skew over core_clk and half_clk at SS | at most 80 ps | 122.5 ps (routed, final stage's extraction; 114.7 ps before the clock ECO) | p10c, 4954aa7 |

What is closed: the specification, interface and integration documents,
the review table, the reference model with its cases and tests, the
frozen RTL, the twelve-run testbench with its mutant score and coverage,
the constraints of both modes with the crossings listed, the flow to GDS
with scan, the clock-tree adjustments, a detailed route with 2 router
violations, the timing ECO, the threshold-voltage swaps and the ECO with
new cells, checked in CI with the floorplan and chain script and
`signoff run --early`, setup and hold in both modes at every corner at
sign-off, the electrical limits and port buffers, and whole recorded
`signoff run`s on the routed layouts, with drc, lvs, sdc, rtl, slack and
electrical passing on run p10w's.

What is open: the clock insertion target of 350 ps and the 80 ps skew;
clock slew and port register skew; the SRAM clock leads outside 40 to
60 ps; the port flops' clock offsets; the plan's non-default rule on the
clock trunks, which the flow takes off; the IR drop just over 3% at the
west end of the SRAM band; the 2 M4 spacing violations at two SRAM
pins; and `make signoff` in one piece. The ECO's sessions ran with the
scan constraints before commit e41450a and before the per-clock scan
budgets, so a rebuild from the committed files repeats them with the
newer constraints and will not give run p10e's database, nor, from it,
run p10v's swaps or run p10w's edits. Setup at SS holds by 1.0 ps, so a
rebuild that moves any path may miss it again. The ECO with new cells
judged its buffers without their wiring; on the scan_in[4] path that
view lost the port wire's delay, so three of its hold buffers stand on
a path that the routed wire would have held (it has 1.6 ns of setup
slack). The clock ECO's chain (run p10c and the stages after it) is
open too: on run p10c, setup at SS missed by 1.4 ps at a clock-gate
enable of the insert buffer, whose nets the route moved beside the new
clock nets, and hold at FF by 8.6 ps at 3 scan inputs behind the new
clock buffers; the swaps and hold buffers made since close both in the
flow's view only, and the route of the 8 buffers, the final stage and a
whole sign-off are still to run.

## RTL freeze

The RTL was first frozen at commit 7546b2e. Run p9's record then gave the
reason for one more change: the event queue's column crossbar left global
routing with overflow that padding, a density limit and fences did not
remove. Commit e5abff6 replaced it by two networks of 2:1 steps, which an
own test (`tests/test_queue_network.py`) runs beside the frozen crossbar
queue with no output difference, and the RTL is frozen at that commit. On
it, `signoff run --only lock,design,bench,mutants,coverage` passed, and an
`--only rtl` run on run p10's placed netlist (its packed array flops
renamed as the final stage names them) passed too, with 111 of 57,590
compare points resting on random runs. From this commit on, an RTL change
needs a reason from a report, a review or a failing test, written in its
commit message.

## Known weaknesses of the bench

- On the RTL of the freeze, mutant 4 of the draw (a step of bank 1's queue
  network keeping an event that moves on) first survived, since no word
  of the bench put two events of one bank behind a gap. The queue run now
  offers twelve such words, chosen so that every step where a moving
  event could land on a later one's place is exercised, and catches it.
- Two mutants survive, and no test at the ports can catch either. Mutant
  11 (bank 1's SRAM A write enable stuck at 1) turns each read of that
  SRAM into a write of the row held for write-back, while the read still
  returns the old word. The operation that made the read writes its own
  row back three cycles later, and the only read of the same SRAM in
  between takes the forwarded row whenever the rows are equal, so the
  wrong word is never used. `make proof` proves this with SymbiYosys for
  bank 1 of a two-bank build in the functional mode, from all flops at
  zero and from any state through a reset, with the SRAM contents left
  free, and three further tasks that must fail do fail (the watched row's
  data is taken, a read after a read takes the forwarded row, and the
  proof breaks with forwarding off). The proof relies on a write replacing
  the whole word. Mutant 25 (the saturation test of bank 0's EVENT_DROPS
  counter stuck at 0, so that the counter stops below 0xFFFFFFFF) needs
  about 2^32 dropped events. A bank drops at most eight events a cycle,
  so one run needs at least 2^29 core cycles, about three hours of
  simulation, and no register or port loads a counter.
- The stale-mark checks cover the 8 rows that a bank can hold at once, so
  a fault on another row's mark could pass. Mutant 28 is caught only
  because row 15's entry expires first in its bank, which depends on the
  grant order.
- With four banks the workload reads about half the result records it
  makes, and RESULT_DROPS is not checked there.
- Five branches of the RTL are not reached: a reply for a path marked
  stale, a raw T3 - T2 taken when lane 0's stamp is the last nanosecond of
  a second, a core reset between the capture of a ring request and its
  raise into core, a counter at saturation (2^32 counts), and a pending-reply
  mark written in the cycle in which its group is read. The default arm of
  the ring node's core state is excluded, because no input reaches it.

## Tools

The project needs these installed tools: `signoff` (the sign-off command,
version 1.6 or later), OpenROAD-flow-scripts with the ASAP7 platform
(`FLOW_HOME`), OpenROAD, Yosys with its built-in slang front end,
SymbiYosys with yices (for `make proof` only), Icarus Verilog, Verilator,
Python 3 with pytest, and `xvfb-run` for the layout picture. The detailed route of this flat block peaks at about 48 GB with 8
or 12 router threads, so the machine needs that much memory, or swap on
top of 47 GB as on run p6.

## Test

The test command, which CI runs, is:

    make test

It runs the reference model's tests, `signoff run signoff/skinkor_oam.toml
--only lock,design,bench,mutants,coverage`, the flow through placement and
scan stitching at reduced placement effort (without the setup repair step)
with its constraint, floorplan and chain checks, `signoff run --early` on
the placed database, and the tests of the floorplan check, the clock
report, the scan flush and the own checks, each of which includes a bad
input that must fail, the test that runs the event queue beside the
frozen crossbar queue, and the test of the result path comparison, which
also shows one inverted flop input failing. On a clean clone with an empty HOME, `.ci/run`
passed in 51 minutes at commit 75b9476, with the last 40 minutes of a
whole sign-off run beside it (44 minutes at commit 32b2a1b).

`make signoff` rebuilds everything from a clean checkout: the flow to GDS
with the timing ECO, the whole `signoff run`, then `make own`, `make scan`
and the clock report on the ECO's final database, and records the
sign-off figures in `runs/signoff.csv`. It takes about twelve hours
(synthesis 7 minutes, floorplan 3, placement about 16, clock trees 29,
global route with repair 84, detailed route about 2 hours on 13 threads,
final stage 14; the ECO's shift and func sessions 32 and 23 minutes, its
whole-block route 2 hours 46 minutes, its completion route 71 minutes on
10 threads, the swap session 24 minutes and its apply step 1, the ECO
with new cells 14 minutes, its global route 1 and its detailed route 65
on 10 threads; the clock ECO's extraction and edit sessions about
14 minutes each, its global route 1 and its detailed route 53 on 10
threads, the second swap session 15 minutes on 4 threads, the second ECO
with new cells 8 minutes on 4 threads and its global route 1, its
detailed route not yet run; the final stage 11 to 13 and the shift
reading of the final database about 17; sign-off 2 hours 16 minutes at
`-j 10`) and has not yet run in one piece. Run p10's route was made with
`make -C flow final ROUTE_ITERATIONS=8 NUM_CORES=13`, which ends the
router after its ninth pass at the latest and skips the antenna repair
after routing (the kit has no antenna rules, and sign-off's antenna check
has nothing to judge). Run p10e's stages were made one target at a time
(`make -C flow` with each stage's database, the completion route with
`NUM_CORES=10` and nothing else running, since its router holds about
47 GB), and its whole `signoff run --record -j 10`, `make own`,
`make scan` and the clock report were started by hand on its files. Run
p10v's swap list came from the swap session before its apply step was
split off (the same choices; that session then also wrote its own
database); the apply step, the shift reading and the final stage were
made from it with `make -C flow eco`, with the completion route and the
list marked as made (`-o`). Run p10w's stages (commit e7c85e9) were
made from run p10v's swapped database with `make -C flow` and `-o` on
each stage's input, the detailed route with `NUM_CORES=10` and nothing
else running. The
placement also runs a second global placement after placement repair,
which adds about a minute to `make test`.

## Flow

| Command | Result |
|---|---|
| `make -C flow place` | synthesis, floorplan, placement and setup repair, in `build/flow/` |
| `make -C flow timing` | placed timing by corner and by unit, in `build/flow/timing.txt` |
| `make -C flow cts`, `grt`, `route`, `final` | clock tree, global route, detailed route, GDS |
| `make -C flow eco` | timing ECO on the final database (hold repair in the shift mode, slew, setup and hold repair in the functional mode, legalization, a detailed route of the whole block and a route of any net left without wiring), then threshold-voltage swaps for setup, clock leaves, slew and hold that move no wire (`flow/eco_vt.tcl`), then an ECO with new cells (`flow/eco_fix.tcl`: a buffer at each input port that meets logic, hold buffers, larger drivers or a midpoint buffer for slew) whose touched nets are routed with every other wire kept, then a clock ECO on the routed result (`flow/eco_clock.tcl`: a named tree buffer moved to the midpoint between its driver and its sinks, and a clock buffer half-way along each clock net with a clock pin over 58 ps, from the extraction of `flow/extract.tcl`) with its route, the swaps and the ECO with new cells once more on that route, then the final report and GDS again, into `build/flow/7_final.*`, which sign-off and the own checks read, and a reading of that database in the shift mode that fails on any miss; on run p10 (giving run p10e) its whole-block route and its completion route of 18 unwired nets each ended with 2 router violations, the swaps on run p10e gave run p10v, and the ECO with new cells on run p10v gave run p10w (9 edits, 17 nets routed again, 2 router violations); the clock ECO on run p10w gave run p10c (19 edits, 38 nets routed again, 2 router violations), and the stages after it have run up to the global route of the second ECO with new cells |
| `make -C flow clocks` | mean clock arrival and skew of core_clk and half_clk at SS, TT and FF |
| `DENSITY_ODB=... openroad -no_init -no_splash -exit scripts/density_map.tcl` | cell density and the event queues' share in 25 x 20 um windows |
| `ROUTE_ODB=... openroad -no_init -no_splash -exit scripts/route_estimate.tcl` | global-route overflow by layer without overflow iterations; with `PLACE_PAD`, `PLACE_DENSITY` and `SKINKOR_STRIP_TCL`, of a trial placement of a floorplan |
| `make -C flow picture` | the placement picture above (`PLACED_ODB`, `PICTURE`) |
| `make -C flow routed-picture` | the layout picture of `build/flow/7_final.odb` (`ROUTED_ODB`) |
| `make scan` | scan shift simulation through every chain of `build/flow/7_final.v` (another netlist with `SCAN_NETLIST=`) |
| `make bench4` | the testbench with four banks |
| `make own` | the project's own checks below on `build/flow/7_final.odb` (`OWN_ODB`), with the flow's extraction `build/flow/7_final.spef` for TT hold (`OWN_SPEF`), and the result path comparison; fails if any fails |
| `openroad -python -no_splash -exit scripts/utilization.py DATABASE` | cells and macros over the core area, taps, fill and decap apart |
| `openroad -python -no_splash -exit scripts/slvt_share.py DATABASE` | SLVT share of standard cells by instance and by area, against 35% |
| `make -C flow hold HOLD_ODB=... HOLD_SPEF=...` | hold buffers and delay cells against 10% of standard-cell area, and hold at TT in the functional mode |
| `make unknown` | Icarus run of the RTL after reset that fails on an unknown valid output |
| `make result-compare` | the synthesized result path (`COMPARE_NETLIST`, default `build/flow/1_synth.v`) beside its RTL in Icarus from unknown, all-ones and random power-up states; fails on a difference in result_valid, or in result_data while result_valid is 1 |
| `make proof` | SymbiYosys proof that bank 1 never uses SRAM A read data of a row whose last access was a read, with three tasks that must fail (about 12 minutes, outside CI) |
| `make own-test` | the tests of these checks, each with a bad input from `tests/cases/` |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking testbench and the four-state run after reset |
| `doc/` | the specification, interface, integration notes and review table |
| `model/` | the Python reference model and its case generators |
| `flow/` | constraints, ORFS configuration and stage scripts |
| `scripts/` | the floorplan check, the scan flush, the own checks of utilization, SLVT share and hold cells, the unit count, the density map, the route estimate and the picture scripts |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `tests/` | the model's tests and the tests of the floorplan check, the clock report, the scan flush and the own checks; cases in `tests/cases/` |
| `runs/` | the table of flow runs and a record of each run that decided something |
