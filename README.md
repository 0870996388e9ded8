# Skinkor-OAM

Skinkor-OAM is the MTN path delay-measurement engine of one 400G FlexE group
in a slicing transport switch. It sits between the MTN path layer and the
channel calendar on four 616-bit streams, removes received path OAM delay
blocks from the Rx stream, inserts request and reply blocks into idle
positions of the Tx stream, and keeps two-way delay statistics for 1,024
paths. The level `skinkor_oam` is flat, targets ASAP7 at 1.125 GHz, and holds
12 SRAMs and two context banks (NUM_BANKS = 2).

![Routed layout of run p11](doc/images/routed.png)

The picture shows run p11's routed layout, the RTL of commit ad1a7b0
through the flow of commit 40b5c4e before the ECO stages: the SRAM band
along the north edge, the logic below it and the port strip along the
south edge, with the signal and clock wires on M2 to M7 (the supply grid
left out). It was made by `make -C flow routed-picture` with `ROUTED_ODB`
set to that run's `build/flow/6_final.odb`. `doc/images/placement.png`
shows the same run's placed database, cells coloured by unit (`make -C
flow picture`).

## Status

The block is not signed off, and the routed layout of the current RTL
has not been through the ECO stages or a whole sign-off.

The RTL was frozen at commit e5abff6. Commit ad1a7b0 mends two bugs that
the testbench's `reply_wait` and `tod_align` tests show (they fail on the
RTL before it, at both bank counts): a due request of a row whose
pending-reply flop is set is now held back, so that the reply fetch takes
the path's entry first, and core time now loads a time-of-day sample plus
48 ninths, which puts it and every stamp within 1 ns of the time of day.
On that RTL `signoff run signoff/skinkor_oam.toml --only
lock,design,bench,mutants,coverage` passes (12 bench runs, 28 of 30
mutants and 20 of 20 in control logic caught, lines 99.3% and branches
98.8% covered), and `make bench4` passes with four banks.

Run p11 took that RTL through the flow of commit 40b5c4e from an empty
build area: synthesis (132,575 instances), placement, scan stitching (16
chains, 18,100 flops, 11 lockup latches), the clock trees and a global
route with no overflow, after whose repair setup is met in the flow's view
(+0.5 ps at SS) and hold repair stopped at its cap at -65.2 ps on scan
inputs, as on run p10 before its ECO. Its detailed route ended its nine
passes with 2 router violations, the same two M4 spacing errors at SRAM
C's pins as every route of the block, and the scan flush passes on its
netlist. On the routed database the clock report misses every target
(core_clk 540.0 ps and skew 156.5 ps at SS, most port flops outside their
offsets). A sign-off run of slack and electrical on it (`-D
final=6_final`) failed as run p10's route had before its ECO: setup at SS
-86.3 ps at 707 endpoints (rx extractor into bank 1's queue), hold down to
-82.6 ps at FF from scan inputs in both modes, and slew over 0.32 ns at 62
pins at SS. On the same files drc and lvs pass and the static IR drop
reads 3.82% on VDD and 3.13% on VSS (at most 3%). The ECO stages, the
routing and clocks checks and a whole sign-off have not run on it. Its
record is "Run p11: RTL with the two mends, layout".

The layout of record is run p10w, the RTL of commit e5abff6 (before the
two mends) through the flow of commit 772a6a2, the timing ECO, the
threshold-voltage swaps and the ECO with new cells of commit e7c85e9. Its
whole `signoff run signoff/skinkor_oam.toml --record -j 10` (signoff
1.6d) ended SIGNOFF OPEN, with its figures in `runs/signoff.csv`: 25
checks passed (slack, electrical, drc, lvs, rtl and sdc among them), and
the items that missed stand in `signoff/pending`, each with its figure:
clock slew 105.5 ps at TT at 42 clock pins in both modes (at most 60),
port register skew 52.9 ps at SS at 2 port registers (at most 44.4), the
2 M4 spacing violations at the pins of two SRAMs, and static IR drop
3.56% on VDD and 3.24% on VSS (at most 3%). The project's own checks on
its final database pass for utilization, SLVT share, hold cells, TT hold,
the scan flush and the four-state run, and the clock report misses its
insertion and skew targets (row `clock_tree`). The clock ECO of commit
4954aa7 on that route (run p10c) took clock slew to 63.7 ps at 5 pins
and port register skew to 51.0 ps at 1 register in a sign-off run of
four checks, but missed setup by 1.4 ps and hold by 8.6 ps there, and the
stages after it were not routed. Run p10w's files are not on this
machine, so the pending rows keep their figures until a routed layout of
the current RTL is signed off.

The ECO stages that `make -C flow eco` chains after the final stage
(`flow/eco.tcl`, `eco_vt.tcl`, `eco_fix.tcl`, `eco_clock.tcl` and their
routes) were written for run p10's route and ran on it at commits 9892bea
(timing ECO), b410bd0 (swaps), e7c85e9 (ECO with new cells), 4954aa7
(clock ECO) and c7f390a (the second swaps and hold buffers, up to their
global route). They have not run on run p11's route, which misses setup,
hold and slew before them as run p10's route did; `ECO_CLOCK_MOVE` names a
buffer chosen on run p10's clock tree, which has to be chosen again on run
p11's. Since commit 33bdf56 the swap stage keeps a clock-leaf swap only
while the leaf's clock pins stay within 59 ps at TT, inside sign-off's
limit.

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
| Global route overflow | none | 0, clock nets on M5 and M6 without the non-default rule | p11, 40b5c4e |
| Setup and hold after global route | met (flow's view) | setup +0.5 ps at SS; hold -65.2 ps at FF on scan inputs, repair at its cap | p11, 40b5c4e |
| Mean register clock arrival at SS | 350 ps within 20 ps | core_clk 540.0 ps, half_clk 491.0 ps (routed before the ECO stages, final stage's extraction) | p11, 40b5c4e |
| Skew over core_clk and half_clk at SS | at most 80 ps | 156.5 ps (routed before the ECO stages, final stage's extraction) | p11, 40b5c4e |
| Port flop clock offsets | 0 to 30 ps from the mean | outside at 723 of 1,232 core_clk input flops, 406 of 1,232 output flops and 42 of 64 half_clk output flops (routed) | p11, 40b5c4e |
| Hold cells | at most 10% of cell area | 1.2% (3,126 buffers), routed before the ECO stages | p11, 40b5c4e |
| TT hold, func | met | -38.9 ps at 83 endpoints, routed before the ECO stages, final stage's extraction | p11, 40b5c4e |
| SLVT share | at most 35% of cells | 24.7% of cells (36,865 of 149,329), 19.9% of cell area, routed before the ECO stages | p11, 40b5c4e |
| Utilization | 53% at the floorplan | 56.8% routed (cells 19,774.6 and macros 12,640.3 um2 over 57,070.6 um2), before the ECO stages | p11, 40b5c4e |
| Detailed route | no violations | 2 router violations after nine passes, the same two M4 spacing errors at SRAM C's pins | p11, 40b5c4e |
| Scan chains | 16, balanced, lockups at tree changes | 16 chains of 1,131 to 1,132 flops, 18,100 in all, 11 DLLx1 lockups; flush passes on the routed netlist | p11, 40b5c4e |
| Static IR drop | at most 3% | 3.82% VDD, 3.13% VSS, worst at the west end of the SRAM band, routed before the ECO stages | p11, 40b5c4e |
| DRC and LVS | no violation beyond a stock block's | drc and lvs pass, routed before the ECO stages | p11, 40b5c4e |
| Setup, func and shift | met at sign-off | func SS -86.3 ps at 707 endpoints (-14.88 ns, rx extractor into bank 1's queue), routed before the ECO stages, sign-off of slack and electrical | p11, 40b5c4e |
| Hold, both modes, SS to FF | met at sign-off | func -72.0, -79.2 and -82.6 ps at SS, TT and FF (32, 85 and 368 endpoints, from scan inputs); shift down to -79.3 ps at FF (447), routed before the ECO stages | p11, 40b5c4e |
| Slew and port buffers | Liberty's limits; a buffer at each port | 62, 12 and 8 pins over 0.32 ns at SS, TT and FF, routed before the ECO stages | p11, 40b5c4e |
| Setup, func and shift | met at sign-off | func +1.0, +113.2 and +160.1 ps at SS, TT and FF; shift +68.7, +264.3 and +370.5 ps | p10w, e7c85e9 (RTL e5abff6) |
| Hold, both modes, SS to FF | met at sign-off | +15.9, +9.5 and +5.9 ps at SS, TT and FF in both modes | p10w, e7c85e9 (RTL e5abff6) |
| Slew and port buffers | Liberty's limits; a buffer at each port | no pin over 0.32 ns at any corner; no port without a buffer | p10w, e7c85e9 (RTL e5abff6) |
| Clock slew at TT | at most 60 ps | 105.5 ps at 42 of 18,105 clock pins (run p10c, sign-off of four checks: 63.7 ps at 5) | p10w, e7c85e9 (RTL e5abff6) |
| Port register skew | at most 44.4 ps | 52.9 ps at SS at 2 of 2,485 port registers (run p10c: 51.0 ps at 1) | p10w, e7c85e9 (RTL e5abff6) |
| Mean register clock arrival at SS, routed | 350 ps within 20 ps | core_clk 459.7 ps, half_clk 425.5 ps (routed, final stage's extraction) | p10w, e7c85e9 (RTL e5abff6) |
| Skew over core_clk and half_clk at SS, routed | at most 80 ps | 114.7 ps (routed, final stage's extraction) | p10w, e7c85e9 (RTL e5abff6) |
| SRAM clock lead over bank flops | 40 to 60 ps | 40.6 to 55.3 ps on 8 SRAMs, 27.1, 28.5 and 39.5 ps on three, 63.1 ps on one (flow estimate) | p10, e5abff6 |
| Hold cells | at most 10% of cell area | 2.5% (6,973 buffers) | p10w, e7c85e9 (RTL e5abff6) |
| TT hold, func | met | +9.5 ps, routed, final stage's extraction | p10w, e7c85e9 (RTL e5abff6) |
| SLVT share | at most 35% of cells | 24.8% of cells (37,758 of 152,540), 20.2% of cell area | p10w, e7c85e9 (RTL e5abff6) |
| Utilization | 53% at the floorplan | 57.1% routed (cells 19,960.6 and macros 12,640.3 um2 over 57,070.6 um2) | p10w, e7c85e9 (RTL e5abff6) |
| Detailed route, sign-off | no violations | 2 M4 spacing violations at two SRAM pins; drc and lvs pass | p10w, e7c85e9 (RTL e5abff6) |
| Static IR drop | at most 3% | 3.56% VDD, 3.24% VSS, worst at the west end of the SRAM band | p10w, e7c85e9 (RTL e5abff6) |
| Whole sign-off | SIGNOFF PASS | SIGNOFF OPEN: 25 checks pass; routing, ir and clocks open, each item in the pending list | p10w files, e7c85e9 (RTL e5abff6) |

What is closed: the specification, interface and integration documents,
the review table, the reference model with its cases and tests, the RTL
with its two mends, the twelve-run testbench with its mutant score and
coverage, the constraints of both modes with the crossings listed, the
flow to GDS with scan and the clock-tree adjustments, the ECO stages on
run p10's route, checked in CI with the floorplan and chain script and
`signoff run --early`, and on run p10w's layout (the RTL before the mends)
setup and hold in both modes at every corner, the electrical limits and
port buffers, drc, lvs, sdc and rtl at sign-off.

What is open: the ECO stages on the current RTL's route (run p11),
which misses setup, hold and slew before them, and its whole sign-off;
the clock insertion target of 350 ps and the 80 ps skew; clock slew and
port register skew; the SRAM clock leads outside 40 to 60 ps; the port
flops' clock offsets; the plan's non-default rule on the clock trunks,
which the flow takes off because the global router could not fit the
double-spaced nets between the grid's M6 straps; the IR drop just over 3%
at the west end of the SRAM band; the 2 M4 spacing violations at two SRAM
pins; LEF and Liberty views; and `make signoff` in one piece, which has
never run. A rebuild from the committed files does not give run p10w's
database, since its ECO sessions ran with older scan constraints.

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
clean clone with an empty HOME, `.ci/run` passed in 29 minutes at commit
96bd19a, beside sign-off's layout checks on run p11 (27 minutes at commit
40b5c4e, beside its global route).

`make signoff` rebuilds everything from a clean checkout: the flow to GDS
with the ECO stages, the whole `signoff run`, then `make own`, `make scan`
and the clock report on the final database, and records the sign-off
figures in `runs/signoff.csv`. It has not run in one piece. Its stages
took, on run p11 (8 threads): synthesis 4 minutes, floorplan 2, placement
with scan stitching and setup repair 10, clock trees 15, global route with
repair 59, and on 13 threads detailed route 65 and the final stage 10; and
on run p10: the ECO's shift and func sessions 32 and 23 minutes, its
whole-block route 2 hours 46 minutes and completion route 71 minutes on 10
threads, the swap session 24 minutes, the ECO with new cells 14 minutes
and its detailed route 65 on 10 threads, the clock ECO's extraction and
edit sessions about 14 minutes each and its detailed route 53 on 10
threads, and sign-off 2 hours 16 minutes at `-j 10`. The detailed routes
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
| `make -C flow swap-fix` | the swaps, then the ECO with new cells (`flow/eco_fix.tcl`: port buffers, hold buffers, slew drivers) and the route of its touched nets with every other wire kept, then the final report, GDS and shift reading as above |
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
