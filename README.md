# Skinkor-OAM

Skinkor-OAM is the MTN path delay-measurement engine of one 400G FlexE group
in a slicing transport switch. It sits between the MTN path layer and the
channel calendar on four 616-bit streams, removes received path OAM delay
blocks from the Rx stream, inserts request and reply blocks into idle
positions of the Tx stream, and keeps two-way delay statistics for 1,024
paths. The level `skinkor_oam` is flat, targets ASAP7 at 1.125 GHz, and holds
12 SRAMs and two context banks (NUM_BANKS = 2).

![Placement of run p6 after global routing](doc/images/placement.png)

The picture shows run p6 after global routing: the SRAM band along the
north edge, the port strip along the south edge, and the cells coloured by
unit. It was made by `make -C flow picture` with `PLACED_ODB` pointed at
the run's globally routed database.

## Status

The block is not signed off and has not been routed in detail. Run p6
took the RTL of the freeze (commit 7546b2e) through scan stitching, the
clock trees and a global route with no overflow. Its detailed route ran
out of the machine's 47 GB at 8 threads, alone, as its second pass began
(120,410 violations after the first, most of them on M2), so there is no
GDS, no final netlist and no whole `signoff run`. The table below gives the
targets of the specification against the results measured so far.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Updates per bank per cycle | at least 0.5 | 0.5 (1.0 a cycle over two banks) | bench workload, 72f68f3 |
| Rx port-to-port latency | at most 6 cycles | 3 cycles | bench workload, 72f68f3 |
| Tx port-to-port latency | at most 6 cycles | 4 cycles | bench workload, 72f68f3 |
| Bench runs | at most 12, under 40 s | 12 runs pass, 605 us simulated in 8.0 to 10.7 s | bench, 1b72d42 |
| Mutants caught | 85% of 30, 70% of 20 in control | 28 of 30 (93%); control 20 of 20 | mutants, 1b72d42 |
| RTL line and branch coverage | at least 90% | lines 99.3% (1,105 of 1,113), branches 98.8% (417 of 422) | coverage, 1b72d42 |
| Synthesized cells | about 50,000 (ceiling 150,000) | 126,599 instances | p6, 7546b2e |
| Macro area | at least 12,640 um2 | 12,640.3 um2 | p6, 7546b2e |
| Utilization | 53% at the floorplan | 53.0% before taps; 57.2% after global routing, on a 303.3 x 189.5 um die | p6, 7546b2e |
| Scan chains | 16, balanced, lockups at tree changes | 16 of 1,130 to 1,131 flops, 12 DLLx1 lockups; flush passes on the globally routed netlist | p6, f772932 |
| Setup WNS at SS, func | met at sign-off | -0.2 ps after global routing, flow's estimate (one scan input that sign-off does not time in func) | p6, f772932 |
| Mean register clock arrival at SS | 350 ps within 20 ps | core_clk 460.0 ps, half_clk 465.9 ps (placement parasitics, platform clock wire model) | p6, f772932 |
| Skew over core_clk and half_clk at SS | at most 80 ps | 105.8 ps (same parasitics) | p6, f772932 |
| SRAM clock lead over bank flops | 40 to 60 ps | 46.6 to 53.3 ps on 11 SRAMs, 32.8 ps on one (flow estimate) | p6, f772932 |
| Port flop clock offsets | 0 to 30 ps | not placed | -- |
| Hold cells | at most 10% of cell area | 2.7% (7,122 buffers) | p6, f772932 |
| TT hold, func | met | -14.9 ps at 800 endpoints, placement parasitics | p6, f772932 |
| SLVT share | at most 35% of cells | 24.0% of cells, 19.5% of cell area | p6, f772932 |
| Global route overflow | none | 0, clock nets on M5 and M6 | p6, f772932 |
| Detailed route, GDS, whole sign-off | all checks pass | not reached: the router ran out of memory | p6, f772932 |

Sign-off checks run on the globally routed database of run p6 with
`--only`: structure, equiv, crossings (both modes) and gatesim pass. The
rtl check passes too once `flow/register_names.tcl` has given the flops of
the arrays that the flow's synthesis packs into wide rows their RTL names
(18,434 of 18,544 registers proved, 110 on random runs), and equiv still
passes against the synthesized netlist with the same names. Every other
layout and timing check has not run. The four-state run after reset
passes.

What is closed: the specification, interface and integration documents,
the review table, the reference model with its cases and tests, the
frozen RTL, the twelve-run testbench with its mutant score and coverage,
the constraints of both modes with the crossings listed, and the flow
through global routing with scan, the clock-tree adjustments and no
overflow, checked in CI with the floorplan and chain script and
`signoff run --early`.

What is open: a detailed route that fits in memory (fewer router threads,
a larger M2 reserve), fill, the GDS and
every check that needs them, the clock insertion target of 350 ps and the
80 ps skew, the port flops' clock offsets, routed TT hold, and the
register renaming as a step of the full flow. Every open item stands in
`signoff/pending`.

## RTL freeze

The RTL is frozen at commit 7546b2e. The checks run on it so far
(structure, equiv, crossings and gatesim on the globally routed database,
the bench, coverage and mutants) asked for no
RTL change. From this commit on, an RTL change needs a reason from a
report, a review or a failing test, written in its commit message.

## Known weaknesses of the bench

- Two mutants survive. Mutant 11 (bank 1's SRAM A write enable stuck at 1)
  is thought to make no difference at the ports, by reasoning and without a
  proof: the only read between the spurious write and the operation's own
  write-back takes the forwarded row. Mutant 25 (EVENT_DROPS of bank 0 wrapping instead of saturating)
  needs 2^32 dropped events.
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
(`FLOW_HOME`), OpenROAD, Yosys with its built-in slang front end, Icarus
Verilog, Verilator, Python 3 with pytest, and `xvfb-run` for the layout
picture.

## Test

The test command, which CI runs, is:

    make test

It runs the reference model's tests, `signoff run signoff/skinkor_oam.toml
--only lock,design,bench,mutants,coverage`, the flow through placement and
scan stitching at reduced placement effort (without the setup repair step)
with its constraint, floorplan and chain checks, `signoff run --early` on
the placed database, and the tests of the floorplan check, the clock
report, the scan flush and the own checks, each of which includes a bad
input that must fail. It took 23 minutes on a clean clone with an empty
HOME at commit ed08c3e.

`make signoff` rebuilds everything from a clean checkout: the flow to GDS,
the whole `signoff run`, then `make own`, `make scan` and the clock report
on the routed database. It takes hours and has not yet completed, since
the detailed route has not.

## Flow

| Command | Result |
|---|---|
| `make -C flow place` | synthesis, floorplan, placement and setup repair, in `build/flow/` |
| `make -C flow timing` | placed timing by corner and by unit, in `build/flow/timing.txt` |
| `make -C flow cts`, `grt`, `route`, `final` | clock tree, global route, detailed route, GDS |
| `make -C flow clocks` | mean clock arrival and skew of core_clk and half_clk at SS, TT and FF |
| `make -C flow picture` | the placement picture above (`PLACED_ODB`, `PICTURE`) |
| `make -C flow routed-picture` | the layout picture of `build/flow/6_final.odb` |
| `make scan` | scan shift simulation through every chain of `build/flow/6_final.v` (another netlist with `SCAN_NETLIST=`) |
| `make bench4` | the testbench with four banks |
| `make own` | the project's own checks below on `build/flow/6_final.odb` (`OWN_ODB`), with the flow's extraction `build/flow/6_final.spef` for TT hold (`OWN_SPEF`); fails if any fails |
| `openroad -python -no_splash -exit scripts/utilization.py DATABASE` | cells and macros over the core area, taps, fill and decap apart |
| `openroad -python -no_splash -exit scripts/slvt_share.py DATABASE` | SLVT share of standard cells by instance and by area, against 35% |
| `make -C flow hold HOLD_ODB=... HOLD_SPEF=...` | hold buffers and delay cells against 10% of standard-cell area, and hold at TT in the functional mode |
| `make unknown` | Icarus run of the RTL after reset that fails on an unknown valid output |
| `make own-test` | the tests of these checks, each with a bad input from `tests/cases/` |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking testbench and the four-state run after reset |
| `doc/` | the specification, interface, integration notes and review table |
| `model/` | the Python reference model and its case generators |
| `flow/` | constraints, ORFS configuration and stage scripts |
| `scripts/` | the floorplan check, the scan flush, the own checks of utilization, SLVT share and hold cells, the unit count and the picture script |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `tests/` | the model's tests and the tests of the floorplan check, the clock report, the scan flush and the own checks; cases in `tests/cases/` |
| `runs/` | the table of flow runs and a record of each run that decided something |
