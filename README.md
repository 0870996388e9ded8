# Skinkor-OAM

Skinkor-OAM is the MTN path delay-measurement engine of one 400G FlexE group
in a slicing transport switch. It sits between the MTN path layer and the
channel calendar on four 616-bit streams, removes received path OAM delay
blocks from the Rx stream, inserts request and reply blocks into idle
positions of the Tx stream, and keeps two-way delay statistics for 1,024
paths. The level `skinkor_oam` is flat, targets ASAP7 at 1.125 GHz, and holds
12 SRAMs and two context banks (NUM_BANKS = 2).

![Routed layout of run p11s](doc/images/routed.png)

The picture shows run p11s's routed layout, the RTL of commit ad1a7b0
through the flow of commit 40b5c4e and the threshold-voltage swaps of
commit 222d361: the SRAM band along the north edge, the logic below it
and the port strip along the south edge, with the signal and clock wires
on M2 to M7 (the supply grid left out). It was made by `make -C flow
routed-picture` from that run's `build/flow/7_final.odb`; the swaps move
no wire, so it is also the picture of run p11's route.
`doc/images/placement.png` shows the same run's placed database, cells
coloured by unit (`make -C flow picture`).

## Status

The block is not signed off. The layout of record is run p11s: the RTL
of commit ad1a7b0 through the flow of commit 40b5c4e to a routed
database (run p11), then the threshold-voltage swap stage of commit
222d361 (`make -C flow swap`) and the final report and GDS of its
result. Its whole `signoff run signoff/skinkor_oam.toml --record -j 10`
(signoff 1.6d) ended SIGNOFF FAIL: 23 checks passed, slack and
electrical failed, and routing, ir and clocks stayed open; its figures
are in `runs/signoff.csv`.

The cause of run p11's later clock tree has been traced. Its clock
muxes' gates stood 130 and 134 um apart, driven by NAND2x2 cells, so
that core_clk reached the first tree buffer 225 ps after its port at SS,
almost half of its mean register arrival; the integration document
places the muxes beside the clock pins, and no stage of the flow did.
The flow now places each mux's gates at its port before the tree
(`flow/pre_cts.tcl`, commit efb8da2; the tree builder still moves the
output gate to the root of its tree). Run p12 took run p11's placement
through the tree and global routing again with it: core_clk's mean at SS
fell from 514.6 to 424.2 ps in the tree stage's view and from 531.8 to
434.4 ps on global-route parasitics, the clock report on the tree
database reads 471.6 ps and a skew over both clocks of 117.2 ps (run
p11: 594.0 and 120.4 ps), and hold after global routing stopped at
-50.8 ps (run p11: -65.2 ps) with setup met. On run p11 the register
arrivals had also grown from the tree database to the route by 3.8 to
117.6 ps, most behind tree nets that the global route took around the
SRAMs, which widened the skew; that has no mend yet. Run p12's detailed route was started and
had not ended its second pass when the working session closed, so its
ECO stages and sign-off have not run; until they have, run p11s stays
the layout of record and the figures below are its. The record is "Run p12:
clock roots at their ports, layout". The global-route stage's trim of
the root padding now only reads it: on run p12 each removal there
stopped the stage with EST-0104.

The RTL was frozen at commit e5abff6. Commit ad1a7b0 mends two bugs that
the testbench's `reply_wait` and `tod_align` tests show (they fail on the
RTL before it, at both bank counts): a due request of a row whose
pending-reply flop is set is now held back, so that the reply fetch takes
the path's entry first, and core time now loads a time-of-day sample plus
48 ninths, which puts it and every stamp within 1 ns of the time of day.
On that RTL the sign-off's function checks pass (12 bench runs, 28 of 30
mutants and 20 of 20 in control logic caught, lines 99.3% and branches
98.8% covered), and `make bench4` passes with four banks.

On run p11s, 23 of sign-off's checks pass, among them design,
structure, bench, coverage, mutants, crossings, equiv, rtl, sdc, macros,
grid, power, corners, gatesim, lvs and drc. These items miss, each with
a row and its figure in `signoff/pending` (slack and electrical failed
rather than stayed open because the pending list that the run read had
no rows for them):

- setup at SS in func, -13.1 ps at 1 of 37,503 endpoints, the enable of
  a clock gate in the insert buffer whose launch register is clocked
  233 ps after the gate;
- hold in both modes at every corner, from the scan inputs into their
  chain heads: func -71.7, -79.3 and -82.4 ps at SS, TT and FF (13, 69
  and 251 endpoints), shift -77.3, -75.1 and -79.1 ps (15, 96 and 330);
- slew over 0.32 ns at 21, 12 and 8 pins at SS, TT and FF;
- clock slew at TT, 160.7 ps at 64 of 18,111 clock pins, on the gated
  branches of the insert buffer's entries, and port register skew of
  63.5 ps at SS (at most 44.4) at 7 of 2,487 port registers;
- static IR drop 3.82% on VDD and 3.13% on VSS (at most 3%), at the west
  end of the SRAM band;
- the 2 M4 spacing violations at the pins of two SRAMs that every
  detailed route of the block has left.

The project's own checks on the same files: the scan flush passes
through all 16 chains (18,100 flops, 11 lockup latches), utilization is
56.8%, the SLVT share 24.7% of cells and hold cells 1.2% of cell area
(all within their budgets), the four-state run and the result path
comparison pass, and TT hold in func misses (-79.3 ps at 69 endpoints).
The clock report misses every target: core_clk's mean register arrival
is 540.8 ps and half_clk's 491.0 ps at SS (target 350 within 20 ps), the
skew over both 156.5 ps (at most 80), and 649 of 1,232 core_clk input
flops, 533 of 1,232 output flops and 42 of 64 half_clk output flops lie
outside their offsets. The record of the run is "Run p11: RTL with the
two mends, layout", sections 8 to 11.

The swap stage closed 706 of run p11's 707 setup misses at SS and 41 of
its 62 slew misses without moving a wire; the misses left need new cells
or wiring. The ECO with new cells of commit 54b0629 (`flow/eco_fix.tcl`:
larger drives on the gate's enable path, 1,532 hold buffers, slew
drivers) has run on the swapped database, and in its own reading, with
the new nets not yet wired, leaves setup at +10.4 ps, hold at +6.0 and
+6.7 ps at SS and TT and -16.2 ps at 2 endpoints at FF, and no slew
miss. Its route of the touched nets (`make -C flow swap-fix`) has not
been completed: started beside the sign-off, the detailed route held
43.7 GB and was stopped so as not to starve the sign-off; run again
after it on 13 threads, it stopped in its third pass with DRT-1231 (the
scan input pin of `g_bank[1].u_queue/g_entry[14].entry_data[12]` has no
access point) after 35 minutes and passes of 2,632 and 511 violations.
Removing the wiring of the nets on such pins as well, and routing
again, has not been written, and the final report and sign-off of that
chain have not run.

The ECO stages of run p10's chain that have not run on the new layout
stay in the tree and outside CI: `flow/eco.tcl` (the timing ECO of
each mode, with its whole-block route; run at commit 9892bea),
`flow/eco_clock.tcl` (the clock ECO, with `ECO_CLOCK_MOVE` naming a
buffer of run p10's tree; run at commit 4954aa7) and the second swap and
wiring stages after it (run at commit c7f390a, up to their global
route), which `make -C flow eco` chains. The clock ECO is the stage that
took run p10's clock slew at TT from 105.5 ps to 63.7 ps; on run p11s it
has not run.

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
| Global route overflow | none | 0, clock nets on M5 and M6 without the non-default rule | p12, 7a8ae47 |
| Setup and hold after global route | met (flow's view) | setup +0.1 ps at SS; hold -50.8 ps on scan inputs, repair at its cap | p12, 7a8ae47 |
| Mean register clock arrival at SS | 350 ps within 20 ps | core_clk 540.8 ps, half_clk 491.0 ps (routed, final stage's extraction) | p11s, 222d361 |
| Skew over core_clk and half_clk at SS | at most 80 ps | 156.5 ps (routed, final stage's extraction) | p11s, 222d361 |
| Port flop clock offsets | 0 to 30 ps from the mean | outside at 649 of 1,232 core_clk input flops, 533 of 1,232 output flops and 42 of 64 half_clk output flops (routed) | p11s, 222d361 |
| SRAM clock lead over bank flops | 40 to 60 ps | 40.6 to 55.3 ps on 8 SRAMs, 27.1, 28.5 and 39.5 ps on three, 63.1 ps on one (flow estimate) | p10, e5abff6 |
| Setup, func and shift | met at sign-off | func -13.1 ps at SS at 1 endpoint (a clock gate's enable in the insert buffer), +122.5 and +164.4 ps at TT and FF; shift +110.4, +290.0 and +387.6 ps | p11s, 222d361 |
| Hold, both modes, SS to FF | met at sign-off | func -71.7, -79.3 and -82.4 ps at SS, TT and FF (13, 69 and 251 endpoints); shift -77.3, -75.1 and -79.1 ps (15, 96 and 330), from the scan inputs into their chain heads | p11s, 222d361 |
| Slew and port buffers | Liberty's limits; a buffer at each port | 21, 12 and 8 pins over 0.32 ns at SS, TT and FF; no port meets logic without a buffer | p11s, 222d361 |
| Clock slew at TT | at most 60 ps | 160.7 ps at 64 of 18,111 clock pins, on the insert buffer's gated branches | p11s, 222d361 |
| Port register skew | at most 44.4 ps | 63.5 ps at SS at 7 of 2,487 core_clk port registers | p11s, 222d361 |
| Hold cells | at most 10% of cell area | 1.2% (3,126 buffers) | p11s, 222d361 |
| TT hold, func | met | -79.3 ps at 69 endpoints, final stage's extraction | p11s, 222d361 |
| SLVT share | at most 35% of cells | 24.7% of cells (36,891 of 149,329), 19.8% of cell area | p11s, 222d361 |
| Utilization | 53% at the floorplan | 56.8% routed (cells 19,774.6 and macros 12,640.3 um2 over 57,070.6 um2) | p11s, 222d361 |
| Detailed route, sign-off | no violations | 2 M4 spacing violations at two SRAM pins, no open or short; drc and lvs pass | p11s, 222d361 |
| Scan chains | 16, balanced, lockups at tree changes | 16 chains of 1,131 to 1,132 flops, 18,100 in all, 11 DLLx1 lockups; flush passes on the final netlist | p11s, 222d361 |
| Static IR drop | at most 3% | 3.82% VDD, 3.13% VSS, worst at the west end of the SRAM band | p11s, 222d361 |
| Whole sign-off | SIGNOFF PASS | SIGNOFF FAIL: 23 checks pass; slack and electrical fail, routing, ir and clocks open, each item now in the pending list | p11s, 222d361 |

What is closed: the specification, interface and integration documents,
the review table, the reference model with its cases and tests, the RTL
with its two mends, the twelve-run testbench with its mutant score and
coverage, the constraints of both modes with the crossings listed, the
flow to GDS with scan and the clock-tree adjustments, and on run p11s's
final files setup at TT and FF and in shift, output setup and hold,
capacitance and port buffers, drc, lvs, equiv, sdc, rtl and the other
sign-off checks that pass; on run p10w's layout (the RTL before the
mends) the ECO stages had also closed setup and hold in both modes at
every corner and the slew limit.

What is open: run p12's detailed route, ECO stages and sign-off, which
are to show the clock figures of run p10w met again or bettered; setup at
SS at one clock gate's enable, hold from the scan
inputs in both modes and the slew misses on run p11s, which the ECO with
new cells and its route (`make -C flow swap-fix`) are to close; the
clock insertion target of 350 ps and the 80 ps skew; clock slew and
port register skew, for which the clock ECO has not run on this layout;
the SRAM clock leads outside 40 to 60 ps; the port flops' clock offsets;
the plan's non-default rule on the clock trunks, which the flow takes
off because the global router could not fit the double-spaced nets
between the grid's M6 straps; the IR drop just over 3% at the west end
of the SRAM band; the 2 M4 spacing violations at two SRAM pins; LEF and
Liberty views; and `make signoff` in one piece, which has never run.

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
clean clone with an empty HOME, `.ci/run` passed in 37 minutes at commit
f9bf67f, beside the global-route stage of run p12 (and at commits
832e255, 96bd19a and 40b5c4e before it).

`make signoff` rebuilds everything from a clean checkout: the flow to GDS
with the ECO stages that `ECO_CHAIN` names (by default `swap`, the chain
of run p11s), the whole `signoff run`, then `make own`, `make scan` and
the clock report on the final database, and records the sign-off
figures in `runs/signoff.csv`. It has not run in one piece. Its stages
took, on run p11 (8 threads): synthesis 4 minutes, floorplan 2, placement
with scan stitching and setup repair 10, clock trees 15, global route with
repair 59, and on 13 threads detailed route 65 and the final stage 10; on
run p11s the swap session 58 minutes (8 threads), the final stage 12 and
sign-off 1 hour 33 minutes at `-j 10`; the ECO with new cells took 25
minutes on 2 threads, and its detailed route held 46 to 47 GB with
passes of about 17 minutes on 13 threads; and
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
