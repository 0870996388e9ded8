# Skinkor-OAM

Skinkor-OAM is the MTN path delay-measurement engine of one 400G FlexE group
in a slicing transport switch. It sits between the MTN path layer and the
channel calendar on four 616-bit streams, removes received path OAM delay
blocks from the Rx stream, inserts request and reply blocks into idle
positions of the Tx stream, and keeps two-way delay statistics for 1,024
paths. The level `skinkor_oam` is flat, targets ASAP7 at 1.125 GHz, and holds
12 SRAMs and two context banks (NUM_BANKS = 2).

![Routed layout of run p13s](doc/images/routed.png)

The picture shows run p13s's routed layout, the RTL of commit ad1a7b0
through the flow of commit 3615c98 and the threshold-voltage swaps of
`make -C flow swap`: the SRAM band along the north edge, the logic below
it and the port strip along the south edge, with the signal and clock
wires on M2 to M7 (the supply grid left out). It was made by `make -C
flow routed-picture` from that run's `build/flow/7_final.odb`.
`doc/images/placement.png` shows the placed database of run p11, whose
placement run p13 repeats, cells coloured by unit (`make -C flow
picture`).

## Status

The block is not signed off. No layout of the RTL of commit ad1a7b0 has
yet been through all the ECO stages that it needs, so the layout of
record stays run p11s: that RTL through the flow of commit 40b5c4e to a
routed database (run p11), then the threshold-voltage swap stage of
commit 222d361 and the final report and GDS of its result. Its whole
sign-off ended SIGNOFF FAIL with slack and electrical failing (record
"Run p11: RTL with the two mends, layout", sections 8 to 11).

The latest layout is run p13s: the same RTL laid out again from an empty
build area with the flow of commit 3615c98 to a routed database (run
p13), then the swap stage (`make -C flow swap`) and the final report and
GDS of its result. Its whole `signoff run signoff/skinkor_oam.toml
--record -j 10` (signoff 1.6d, 1 hour 3 minutes) ended SIGNOFF FAIL:
23 checks passed, electrical failed (the run's pending list had no row
for its two unbuffered scan inputs), and slack, clocks, ir and routing
stayed open; its figures are in `runs/signoff.csv`, and the record is "Run p13: hold repaired before the
route, layout". Two flow changes stand between run p11s and run p13s:

- the gates of each clock mux are placed at its port before the tree
  (`flow/pre_cts.tcl`, commit efb8da2). On run p11 they stood 130 and
  134 um apart, driven by NAND2x2 cells, and core_clk reached its first
  tree buffer 225 ps after the port at SS, almost half of its mean
  register arrival (record "Run p12: clock roots at their ports,
  layout");
- the hold repair after global routing stops at 3% new buffers instead
  of 1% (`flow/pre_grt.tcl`, commit 3615c98). It now ends with every
  endpoint at the flow's 10 ps margin (4,625 buffers), where at 1% it
  stopped at -50.8 ps, and the detailed route wires the buffers with
  the rest.

On run p13s the routed mean arrival at SS is 431.1 ps for core_clk and
403.9 ps for half_clk (run p11s: 540.8 and 491.0 ps), hold in the
functional mode misses by under 1 ps at 1 and 5 endpoints (run p11s:
down to -82.4 ps at 251), and setup at SS misses at 2 endpoints. These
items miss, each with a row and its figure in `signoff/pending`:

- setup at SS in func, -34.7 ps at 2 of 37,503 endpoints, the enables of
  two clock gates in the insert buffer, launched from registers clocked
  after the gates;
- hold in func, -0.3 ps at SS (`scan_in[2]` into its chain head) and
  -0.8 ps at FF (the scan inputs of 5 flops on chain paths); in shift, -6.1, -24.8 and
  -35.8 ps at SS, TT and FF (2, 17 and 110 endpoints), the worst from
  core_clk's `u_timestamp/acknowledge` into the first stage of its
  synchronizer in the tod_clk domain, a crossing that only the shift
  mode times. tod_clk's tree carries one root pad more than core_clk's
  mean asks on global-route parasitics (465.1 against 434.4 ps), which
  the trim of the global-route stage can no longer remove, and the
  flow's hold repair and the ECO with new cells both read the
  functional mode only;
- slew over 0.32 ns at 43, 15 and 9 pins at SS, TT and FF, and two scan
  inputs (`scan_in[2]`, `scan_in[11]`) that meet a scan flop with no
  buffer; run p11s had a buffer at every port, so this is a figure that
  run p11s and run p10w met;
- clock slew at TT, 151.4 ps at 75 of 18,111 clock pins, on the gated
  branches of the insert buffer's entries (run p10w: 105.5 ps at 42
  pins), and port register skew of 62.3 ps at SS (at most 44.4) at 7 of
  2,487 port registers (run p10w: 52.9 ps at 2);
- static IR drop 3.81% on VDD and 3.36% on VSS (at most 3%), at the west
  end of the SRAM band (run p10w: 3.56% and 3.24%; run p11s: 3.82% and
  3.13%);
- the 2 M4 spacing violations at the pins of two SRAMs that every
  detailed route of the block has left.

Against run p10w, the layout of the RTL before the mends (its figures in
record "Run p10 ECO: timing repair after routing"), run p13s is better in
the mean arrivals only: setup, hold, slew and the port buffers miss where
run p10w met them, and the clock slew at TT, the port register skew, the
skew over both clocks (136.7 against 114.7 ps) and the drop on both
supplies are larger. Against run p11s, run p13s is better in hold in
both modes, the mean arrivals, the skew over both clocks, the clock slew
at TT and the port register skew, and worse in setup at SS (-34.7 ps at
2 endpoints against -13.1 ps at 1), in slew (43, 15 and 9 pins against
21, 12 and 8), in the two unbuffered scan inputs and in the VSS drop
(3.36% against 3.13%).

The project's own checks on run p13s pass: the scan flush runs through
all 16 chains (18,100 flops, 11 lockup latches), utilization is 57.2%,
the SLVT share 24.4% of cells, hold cells 2.3% of cell area (6,172
buffers) and TT hold in func +5.2 ps, and the four-state run and the
result path comparison pass. The clock report misses every target:
core_clk's mean register arrival is 431.1 ps and half_clk's 403.9 ps at
SS (target 350 within 20 ps), the skew over both 136.7 ps (at most 80),
and 793 of 1,232 core_clk input flops, 340 of 1,232 output flops and 44
of 64 half_clk output flops lie outside their offsets.

The ECO with new cells (`flow/eco_fix.tcl`, commit 54b0629) has run on
run p13s's swapped database. In its own reading, with the new nets not
yet wired, it leaves setup at +0.9 ps, hold in func at +10.5, +12.0 and
+4.7 ps at SS, TT and FF and one slew miss, with 135 cells new, resized
or moved (3 port buffers, 16 sizes, 114 hold buffers, 2 slew buffers)
and the wiring of 156 nets removed. Its route (`make -C flow swap-fix`,
whose route now removes the wiring of the nets on a cell that DRT-1231
names and routes again, commit f9bf67f) has not run: it needs the
machine's memory alone, and the whole sign-off of run p13s ran in that
time. The stage reads the functional mode only, so the shift misses above
stay. A trial session of it in the shift mode, outside the flow (record
"Run p13: hold repaired before the route, layout", section 9), took
shift hold to +5.1 ps at FF with 202 hold buffers in its reading; its
port step also put buffers on the four functional clock ports, which the
shift mode does not clock, so it is not part of the flow.

Three causes are traced and not mended. The nets between tree buffers that
cross an SRAM are routed around it, down a channel and along the band's
south edge, since M6 is the only horizontal layer over the SRAMs and
carries 538 to 622 signal nets across each of the two measured there;
the tree builder times those nets as straight M5 wires (the same
record, section 4). And tod_clk's root padding, balanced in the tree
stage's view, comes out one pad long on the route, which the shift mode's
crossings read as hold. And the clock slew misses lie on the insert
buffer's gated branches, whose registers are spread across the block's
width, so that one BUFx12 drives leaf nets of over 100 um (the worst, 8
register pins from x = 116 to 222 um).

The ECO stages of run p10's chain that have not run on the new layouts
stay in the tree and outside CI: `flow/eco.tcl` (the timing ECO of each
mode, with its whole-block route; run at commit 9892bea),
`flow/eco_clock.tcl` (the clock ECO, with `ECO_CLOCK_MOVE` naming a
buffer of run p10's tree; run at commit 4954aa7) and the second swap and
wiring stages after it (run at commit c7f390a, up to their global
route), which `make -C flow eco` chains. The clock ECO is the stage that
took run p10's clock slew at TT from 105.5 ps to 63.7 ps.

The table below gives each target of the specification with the latest
figure, and the run and commit that made it.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Updates per bank per cycle | at least 0.5 | 0.5 (1.0 a cycle over two banks) | bench workload, 40b5c4e |
| Rx port-to-port latency | at most 6 cycles | 3 cycles | bench workload, 40b5c4e |
| Tx port-to-port latency | at most 6 cycles | 4 cycles | bench workload, 40b5c4e |
| Bench runs | at most 12, under 40 s | 12 runs pass, 9.6 s of simulation in all | bench, 40b5c4e |
| Mutants caught | 85% of 30, 70% of 20 in control | 28 of 30 (93%); control 20 of 20 | mutants, 40b5c4e |
| RTL line and branch coverage | at least 90% | lines 99.3% (1,124 of 1,132), branches 98.8% (419 of 424) | coverage, 40b5c4e |
| Core time against the time of day | within 1 ns | -6 to +6 ninths after lock; Rx stamps -1 to +1 ns | bench tod, ad1a7b0 |
| Synthesized cells | about 50,000 (ceiling 150,000) | 132,575 instances | p11, 40b5c4e |
| Macro area | at least 12,640 um2 | 12,640.3 um2 | p11, 40b5c4e |
| Utilization at the floorplan | 53% | 52.9% before taps, on a 305.9 x 191.2 um die | p11, 40b5c4e |
| Global route overflow | none | 0, the nets between tree buffers on M5 and M6 without the non-default rule | p13, 3615c98 |
| Setup and hold after global route | met (flow's view) | setup +0.1 ps at SS; hold at the 10 ps margin at every endpoint, 4,625 buffers | p13, 3615c98 |
| Mean register clock arrival at SS | 350 ps within 20 ps | core_clk 431.1 ps, half_clk 403.9 ps (routed, final stage's extraction) | p13s, 3615c98 |
| Skew over core_clk and half_clk at SS | at most 80 ps | 136.7 ps (routed, final stage's extraction) | p13s, 3615c98 |
| Port flop clock offsets | 0 to 30 ps from the mean | outside at 793 of 1,232 core_clk input flops, 340 of 1,232 output flops and 44 of 64 half_clk output flops (routed) | p13s, 3615c98 |
| SRAM clock lead over bank flops | 40 to 60 ps | 40.6 to 55.3 ps on 8 SRAMs, 27.1, 28.5 and 39.5 ps on three, 63.1 ps on one (flow estimate) | p10, e5abff6 |
| Setup, func and shift | met at sign-off | func -34.7 ps at SS at 2 endpoints (two clock gates' enables in the insert buffer), met at TT and FF and in shift (the swap stage's readings: func +140.7 and +183.2 ps at TT and FF, shift +183.6, +348.0 and +439.1 ps) | p13s, 3615c98 |
| Hold, both modes, SS to FF | met at sign-off | func -0.3 ps at SS (1 endpoint), met at TT, -0.8 ps at FF (5); shift -6.1, -24.8 and -35.8 ps at SS, TT and FF (2, 17 and 110), the worst into a synchronizer's first stage in the tod_clk domain | p13s, 3615c98 |
| Slew and port buffers | Liberty's limits; a buffer at each port | 43, 15 and 9 pins over 0.32 ns at SS, TT and FF; scan_in[2] and scan_in[11] meet a scan flop without a buffer | p13s, 3615c98 |
| Clock slew at TT | at most 60 ps | 151.4 ps at 75 of 18,111 clock pins, on the insert buffer's gated branches | p13s, 3615c98 |
| Port register skew | at most 44.4 ps | 62.3 ps at SS at 7 of 2,487 core_clk port registers | p13s, 3615c98 |
| Hold cells | at most 10% of cell area | 2.3% (6,172 buffers) | p13s, 3615c98 |
| TT hold, func | met | +5.2 ps, final stage's extraction | p13s, 3615c98 |
| SLVT share | at most 35% of cells | 24.4% of cells (37,168 of 152,400), 19.9% of cell area | p13s, 3615c98 |
| Utilization | 53% at the floorplan | 57.2% routed (cells 19,995.6 and macros 12,640.3 um2 over 57,070.6 um2) | p13s, 3615c98 |
| Detailed route, sign-off | no violations | 2 M4 spacing violations at two SRAM pins, no open or short; drc and lvs pass | p13s, 3615c98 |
| Scan chains | 16, balanced, lockups at tree changes | 16 chains of 1,131 to 1,132 flops, 18,100 in all, 11 DLLx1 lockups; flush passes on the final netlist | p13s, 3615c98 |
| Static IR drop | at most 3% | 3.81% VDD, 3.36% VSS, worst at the west end of the SRAM band | p13s, 3615c98 |
| Whole sign-off | SIGNOFF PASS | SIGNOFF FAIL: 23 checks pass; electrical fails, slack, clocks, ir and routing open; each miss now has a row in the pending list | p13s, 3615c98 |

What is closed: the specification, interface and integration documents,
the review table, the reference model with its cases and tests, the RTL
with its two mends, the twelve-run testbench with its mutant score and
coverage, the constraints of both modes with the crossings listed, the
flow to GDS with scan and the clock-tree adjustments, and on run p13s's
final files setup at TT and FF and in shift, hold at TT in func, output
setup and hold, capacitance, drc, lvs, equiv, sdc, rtl, gatesim and the other sign-off checks
that pass; on run p10w's layout (the RTL before the mends) the ECO stages
had also closed setup and hold in both modes at every corner and the
slew limit.

What is open: the route of the ECO with new cells on run p13s (`make -C
flow swap-fix`), its final report and sign-off; the shift mode's hold
misses on the crossings into tod_clk, which no stage repairs; the nets
between tree buffers routed around the SRAMs; the clock insertion
target of 350 ps and the 80 ps skew; clock slew and port register skew,
for which the clock ECO has not run on the new layouts; the SRAM clock
leads outside 40 to 60 ps; the port flops' clock offsets; the plan's
non-default rule on the clock trunks, which the flow takes off because
the global router could not fit the double-spaced nets between the
grid's M6 straps; the IR drop over 3% at the west end of the SRAM band;
the 2 M4 spacing violations at two SRAM pins; LEF and Liberty views; and
`make signoff` in one piece, which has never run.

## RTL freeze

The RTL was first frozen at commit 7546b2e. Commit e5abff6 replaced the
event queue's column crossbar by two networks of 2:1 steps, for the
global-route overflow that run p9's record shows, and an own test
(`tests/test_queue_network.py`) runs it beside the frozen crossbar queue
with no output difference. Commit ad1a7b0 mends the scheduler's request
against a pending reply and the crossing figure of core time, for the
failing tests `reply_wait` and `tod_align` of commit ccefc89. An RTL
change needs a reason from a report, a review or a failing test, written
in its commit message.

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
  the whole word. Mutant 25 (the saturation test of the ring node's
  counters stuck at 0, so that a counter wraps past 0xFFFFFFFF instead of
  holding) needs about 2^32 counted events. At most eight events count in
  a cycle, so one run needs at least 2^29 core cycles, about three hours
  of simulation, and no register or port loads a counter.
- The stale-mark checks cover the 8 rows that a bank can hold at once, so
  a fault on another row's mark could pass. Mutant 28 is caught only
  because row 15's entry expires first in its bank, which depends on the
  grant order.
- With four banks the workload reads about half the result records it
  makes, and RESULT_DROPS is not checked there.
- When the stamp at position 0 of a word is the last nanosecond of a
  second and DMR-1 left one nanosecond later, the insert buffer takes the
  seconds difference of T3 - T2 from that stamp, so a true difference of
  exactly 128 s reads as 127 and saturates positive, where the
  specification (2.3) counts it as negative. It needs a 128 s jump of the
  responder's time between T2 and T3, and no test reaches it.
- A path's own request now waits while its replies are pending, so a path
  whose DMMs keep arriving faster than its replies can be placed sends no
  request until they stop (the reply priority of the interface's section
  8.1). The bench does not measure that wait.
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
report (a small case that meets every target and one that misses each),
the scan flush, the own checks and the swap stage's clock-leaf slew guard,
each of which includes a bad input that must fail, the test that runs the
event queue beside the frozen crossbar queue, and the test of the result
path comparison, which also shows one inverted flop input failing. On a
clean clone with an empty HOME, `.ci/run` passed in 21 minutes at commit
6715321, with no flow stage beside it (and at commits f9bf67f,
832e255, 96bd19a and 40b5c4e before it).

`make signoff` rebuilds everything from a clean checkout: the flow to GDS
with the ECO stages that `ECO_CHAIN` names (by default `swap`, the chain
of runs p11s and p13s), the whole `signoff run`, then `make own`, `make scan` and
the clock report on the final database, and records the sign-off
figures in `runs/signoff.csv`. It has not run in one piece. Its stages
took, on run p13 (8 threads): synthesis 4 minutes, floorplan 2, placement
with scan stitching and setup repair 11, clock trees 18, global route with
repair 90, and on 13 threads detailed route 59 and the final stage 7; on
run p13s the swap session 14 minutes (8 threads), its final stage 7 and
sign-off 1 hour 3 minutes at `-j 10`, and the ECO with new cells 11 minutes on
4 threads; on run p11 the ECO with new cells' detailed route held 46 to
47 GB with passes of about 17 minutes on 13 threads; and
on run p10: the ECO's shift and func sessions 32 and 23 minutes, its
whole-block route 2 hours 46 minutes and completion route 71 minutes on 10
threads, the clock ECO's extraction and
edit sessions about 14 minutes each and its detailed route 53 on 10
threads. The detailed routes
hold about 47 GB, so nothing else runs beside them. `make -C flow final
ROUTE_ITERATIONS=8` ends the router after its ninth pass at the latest and
skips the antenna repair after routing (the kit has no antenna rules, and
sign-off's antenna check has nothing to judge).

## Flow

| Command | Result |
|---|---|
| `make -C flow place` | synthesis, floorplan, placement and setup repair, in `build/flow/` |
| `make -C flow timing` | placed timing by corner and by unit, in `build/flow/timing.txt` |
| `make -C flow cts`, `grt`, `route`, `final` | clock tree, global route, detailed route, GDS |
| `make -C flow eco` | the ECO stages on the final database: a timing ECO in each mode with a detailed route of the whole block, threshold-voltage swaps that move no wire (`flow/eco_vt.tcl`), an ECO with new cells (`flow/eco_fix.tcl`: port buffers, hold buffers, slew drivers) whose touched nets are routed with every other wire kept, a clock ECO (`flow/eco_clock.tcl`: a named tree buffer moved, and a clock buffer half-way along each clock net with a pin over 58 ps) with its route, the swaps and the ECO with new cells once more, then the final report and GDS into `build/flow/7_final.*`, which sign-off and the own checks read, and a reading of that database in the shift mode that fails on any miss |
| `make -C flow swap` | the short chain on the final database, which `make signoff` runs: the threshold-voltage swaps (`flow/eco_vt.tcl`), then the final report and GDS of the swapped database into `build/flow/7_final.*` and the shift reading, which fails on any miss |
| `make -C flow swap-fix` | the swaps, then the ECO with new cells (`flow/eco_fix.tcl`: port buffers, larger drives on setup paths below 0, hold buffers, slew drivers) and the route of its touched nets with every other wire kept, then the final report, GDS and shift reading as above |
| `signoff run signoff/skinkor_oam.toml -D final=6_final --only ...` | sign-off's checks on the route before the ECO stages (`build/flow/6_final.*`) instead of the ECO chain's final files |
| `make -C flow clocks` | mean clock arrival and skew of core_clk and half_clk and the port flops' offsets at SS, TT and FF, judged at SS against the insertion, skew and offset targets; fails on a miss (`CLOCK_ODB`, `CLOCK_SPEF`) |
| `DENSITY_ODB=... openroad -no_init -no_splash -exit scripts/density_map.tcl` | cell density and the event queues' share in 25 x 20 um windows |
| `ROUTE_ODB=... openroad -no_init -no_splash -exit scripts/route_estimate.tcl` | global-route overflow by layer without overflow iterations; with `PLACE_PAD`, `PLACE_DENSITY` and `SKINKOR_STRIP_TCL`, of a trial placement of a floorplan |
| `make -C flow picture` | the placement picture `doc/images/placement.png` (`PLACED_ODB`, `PICTURE`) |
| `make -C flow routed-picture` | the layout picture above, of `build/flow/7_final.odb` (`ROUTED_ODB`, `PICTURE`) |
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
| `tests/` | the model's tests and the tests of the floorplan check, the clock report, the scan flush, the own checks and the swap stage's clock-leaf slew guard; cases in `tests/cases/` |
| `runs/` | the table of flow runs and a record of each run that decided something |
