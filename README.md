# Skinkor-OAM

Skinkor-OAM is the MTN path delay-measurement engine of one 400G FlexE group
in a slicing transport switch. It sits between the MTN path layer and the
channel calendar on four 616-bit streams, removes received path OAM delay
blocks from the Rx stream, inserts request and reply blocks into idle
positions of the Tx stream, and keeps two-way delay statistics for 1,024
paths. The level `skinkor_oam` is flat, targets ASAP7 at 1.125 GHz, and holds
about 50,000 instances and 12 SRAMs.

No layout picture exists yet: the flow has not reached placement.

## Status

The block is not signed off. The table below gives the targets of the
specification against the results measured so far. Bench figures come from
`signoff run signoff/skinkor_oam.toml --only lock,design,bench` on commit
8b4040e.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Updates per bank per cycle | at least 0.5 | 0.5 (2.0 with 4 banks) | bench workload, 8b4040e |
| Rx port-to-port latency | at most 6 cycles | 3 cycles | bench workload, 8b4040e |
| Tx port-to-port latency | at most 6 cycles | 4 cycles | bench workload, 8b4040e |
| Bench runs | at most 12, under 40 s | 12 runs, all pass | bench, 8b4040e |
| Mutants caught | 26 of 30, 14 of 20 in control | 21 of 30 (control passes) | mutants, 8b4040e |
| RTL line and branch coverage | at least 90% | passes | coverage, 8b4040e |
| Macro area | at least 12,640 um2 | 12,640.3 um2 (from the macros' LEF sizes) | none |
| Instances | about 50,000 (ceiling 150,000) | 302,249 cells at run s1; about 136,000 after the queue and inserter rework | run s1, 13e9114 |
| Placed setup WNS at SS, func | -45 ps or better | not run | none |
| Utilization | 53% | not run | none |

What exists: the block specification, interface and integration documents,
the review table, the reference model with its cases and tests, the full RTL,
a testbench of twelve runs that pass on the RTL, the constraints of both
modes, the flow scripts through placement, and the floorplan check script
with its failing case.

What is open: the mutant score, the design's size (see the specification's
section 11), placement and everything after it. Every open sign-off item
stands in `signoff/pending`.

## Tools

The project needs these installed tools: `signoff` (the sign-off command,
version 1.6 or later), OpenROAD-flow-scripts with the ASAP7 platform
(`FLOW_HOME`), Yosys with its built-in slang front end, Verilator, OpenROAD,
and Python 3 with pytest.

## Test

The test command, which CI runs, is:

    make test

It runs the project's own tests (`tests/`) and
`signoff run signoff/skinkor_oam.toml --only lock,design,bench,mutants`. The
flow through global placement joins it once placement runs in CI time.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `doc/` | the specification |
| `model/` | the Python reference model |
| `flow/` | constraints, ORFS configuration and hook scripts |
| `scripts/` | the floorplan check |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `tests/` | tests of the project's own scripts; cases in `tests/cases/` |
| `runs/` | the table of flow runs |
