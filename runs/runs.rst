..
   ===========================================================================
   runs.rst  Table of flow runs
   ===========================================================================

==================
Skinkor-OAM runs
==================

1. Table
========

The table below lists every flow run of the block, with the stage it
reached. A dash marks a figure that the run did not produce.

=====  ========  ===========  =========  =========  ========  ==========  =====  ===========
Run    Commit    Stage        WNS (ps)   TNS (ps)   Hold      Overflow    DRC    Area (um2)
=====  ========  ===========  =========  =========  ========  ==========  =====  ===========
s1     13e9114   synthesis    --         --         --        --          --     --
p1     6294f7e   placement    -1105.3    -2307656   -13.0     0.31%       --     29,642
p2     1ad63dd   placement    -23.1      -51        -16.3     0.97%       --     27,418
p3     1ad63dd   global rt    -537.5     --         +10.0     0 (GRT)     --     27,418
p4     0a437a7   placement    -4.3       -18        -15.8     1.03%       --     28,067
p5     0a437a7   clock tree   +0.4       0          +10.0     78 (GRT)    --     28,067
p6     7546b2e   global rt    -0.2       -0.2       +10.0     0 (GRT)     --     29,643
p6     e3a27be   route (2)    -68.0      -2,952     -56.7     0 (GRT)     3,538  29,643
p7     6687155+  global rt    --         --         --        stopped     --     29,643
p8     42ad61a   global rt    -17.3      -25.0      -35.6     0 (GRT)     --     29,643
p9     1730e54   clock tree   -93.2      -311.7     -64.0     24,567 (q)  --     29,643
p10    772a6a2   global rt    -72.3      -203.2     -48.2     0 (GRT)     --     30,169
p10    772a6a2   route (9)    -92.0      -16,790    -55.7     0 (GRT)     pass   30,169
p10e   b3fff38   ECO route    -65.0      -143       +10.0     --          --     --
p10e   e975724   ECO route    --         --         --        --          2 (r)  --
p10e   9892bea   ECO route    -58.1      -1,598     -7.6      --          pass   32,600
p10v   b410bd0   Vt swaps     +1.0       0          -3.8      --          pass   32,600
p10w   e7c85e9   wiring ECO   +1.0       0          +5.9      --          pass   32,601
p10c   4954aa7   clock ECO    -1.4       -1.4       -8.6      --          2 (r)  --
p11    40b5c4e   global rt    +0.5       0          -65.2     0 (GRT)     --     30,172
p11    40b5c4e   route (9)    -86.3      -14,880    -82.6     0 (GRT)     2 (r)  30,172
p11s   222d361   Vt swaps     -13.1      -13.1      -82.4     --          pass   32,415
p12    7a8ae47   global rt    +0.1       0          -50.8     0 (GRT)     --     30,172
p13    3615c98   global rt    +0.1       0          +10.0     0 (GRT)     --     30,172
p13    3615c98   route (9)    -90.0      -19,130    -35.8     0 (GRT)     2 (r)  30,172
p13s   3615c98   Vt swaps     -34.7      -40.3      -35.8     --          pass   32,636
=====  ========  ===========  =========  =========  ========  ==========  =====  ===========

Hold is the worst hold slack at the fast corner, with ideal clocks before
the tree, and overflow is the share of global-placement tiles that overflow
in the placer's own routing estimate, or the global router's overflow where
marked (GRT), or the overflow of one global route without overflow
iterations (``scripts/route_estimate.tcl``) where marked (q). Area is the
synthesized cell and macro area.

Run s1 mapped 302,249 cells and stopped at the constraint read. Its record
is ``s1_first_synthesis.rst``. The constraints were also read in OpenROAD on
a netlist with the top's ports, its four clock muxes and one SRAM of each
kind, in both modes, and matched every name.

Run p1 synthesized the RTL of commit 6294f7e to 135,980 cells and placed it
with the flow scripts of commit ce244e9. Its record is
``p1_first_placement.rst``.

Run p2 took NUM_BANKS to 2 and added the setup repair step after placement.
Its record is ``p2_two_banks.rst``. The WNS before that step was -373.1 ps.

Run p3 built the first clock tree and global route on p2's placement and
was stopped in the repair after global routing. WNS and hold are the
repair's own figures after the tree. Its record is
``p3_first_clock_tree.rst``.

Run p4 placed the RTL after the timing work on the queue, bank, scheduler
and insert buffer. Its record is ``p4_registered_paths.rst``.

Run p5 built the clock tree on p4's placement with the tree settings that
p3's trials chose, met setup after the tree and repaired hold, and then
failed global routing with an overflow of 78. Its record is
``p5_clock_tree_settings.rst``.

Run p6 stitched the scan chains, padded the smaller clock trees to
core_clk, hung the SRAM clock pins on the register tree and routed
globally with clock nets on M5 and M6 and no overflow. Its WNS and TNS
are the flow's after global routing, on one scan input that only the flow
times. Detailed routing ran out of memory at the start of its second
pass, and a second attempt with swap did not converge in three passes.
The second p6 row is sign-off's on a route stopped after two passes
(72,445 router violations), at SS for setup and at FF for hold (shift
mode), with the DRC markers that stock blocks do not have. Its record is
``p6_first_full_pass.rst``. The flops of its packed register arrays were
then given their RTL names on the globally routed database, after which
the rtl check passed, as recorded in "Run p6: register names for the rtl
check".

A whole ``signoff run --record`` was then made on run p6's final files at
commit 6687155's flow; its figures are in ``signoff.csv`` (written by
that command) and its verdict is in the README.

Run p7 ran the flow of commit 6687155 with the larger reserve on M2 to M4
that ``fastroute.tcl`` now gives the placer, in placement and in global
routing, and placed again. The placer hardly reacted, and global routing was stopped while still
removing overflow. Run p8 set a density limit over the event queues'
area, trimmed the clock roots on global-route parasitics, buffered the
test_mode net, repaired with slew and capacitance margins and timed the
scan inputs into the tod_clk and ring_clk trees. Its WNS, TNS and hold
are the flow's after global routing (setup at SS on two scan inputs,
hold on one). The record of both is "Runs p7 and p8: routing reserve and
queue area".

Run p9 synthesized the frozen RTL again on an empty build area, placed it
with one site of padding a side on every cell and a second global
placement after placement repair, and built the clock trees with setup
and then capped hold repair. Its WNS, TNS and hold are the repair's own
figures after the tree (setup at SS on scan inputs of
``u_timestamp/tod_held``, hold on a scan input in ``u_ring_node``).
Global routing was stopped at its 13th overflow iteration. The record,
with the power grid study that changed ``flow/pdn.tcl`` after the run,
is "Run p9: cell padding and second spread".

Run p10 synthesized the RTL of commit e5abff6, whose event queue moves
events to its columns through two networks of 2:1 steps instead of a
full crossbar, and took it through the flow of run p9 to the clock trees,
then through global routing with the tree builder's non-default rule taken
off the clock nets (commit 772a6a2). Its WNS, TNS and hold are the repair's
own figures after global routing (setup at SS on scan inputs of
``u_timestamp/tod_held``, hold on a scan input in ``u_ring_node``). The
record is "Run p10: queue write networks, clock rules".

The second p10 row is the whole ``signoff run`` on the final files of run
p10's route, which ended its nine passes with 2 router violations: WNS
and TNS at SS in func, the worst hold of both modes (shift at FF), and
DRC as the drc check's verdict (it judges 124 of the die's 620 windows).
The sign-off and the ECO stage that stopped with RSZ-0074 are sections 9
and 10 of the record.

The p10e row is the timing ECO on run p10's final database (flow of
commit b3fff38): WNS, TNS and hold are the repair sessions' own figures in
the flow's view, before routing and extraction. Its detailed route stopped
three times with DRT-1231 in the router's third pass, so it has no DRC count or
sign-off. The record is "Run p10 ECO: timing repair after routing".

The second p10e row is the same ECO database routed again as a whole
block by the route script of commit e975724: DRC is the router's own count
after its 64 passes, marked (r). It left 18 of the functional session's
new nets without guides or wiring, which ``eco_complete.tcl`` then
routed (third row); section 4 of the same record gives the figures.

The third p10e row is the whole ``signoff run`` on the ECO's final files
after the completion route (``build/flow/7_final.*``, sign-off
configuration of commit 9892bea): WNS and TNS at SS in func, the worst
hold of both modes (func at FF, a scan input), DRC as the drc check's
verdict, and area as cells (19,960 um2, sign-off's figure) and macros
together. The ECO's global routes left no overflow report, so that column
has a dash. Sections 4 and 7 of the record give the figures.

The p10v row is the whole ``signoff run`` on the final files after the
threshold-voltage swaps of commit b410bd0 on run p10e's completed
database (505 cells to another flavour, no wire moved; sign-off
configuration of the same commit): WNS and TNS at SS in func, the worst
hold of both modes (func at FF, a scan input), DRC as the drc check's
verdict, and area as before, since a flavour keeps its cell's area.
Sections 9 and 10 of the record give the figures.

The p10w row is the whole ``signoff run`` on the final files after the
ECO with new cells of commit e7c85e9 on run p10v's database (a buffer at
``scan_in[4]``, six hold buffers, a slew buffer and one larger scan flop,
with 17 nets routed again and every other wire kept; sign-off
configuration of the same commit with the slack and electrical rows off
the pending list): WNS and TNS at SS in func, the worst hold of both
modes (at FF), DRC as the drc check's verdict, and area as cells
(sign-off's figure) and macros together. Sections 12 and 13 of the
record give the figures.

The p10c row is run p10w's routed database after the clock ECO of
commit 4954aa7 (a tree buffer moved next to its leaves at the east end
of the SRAM band, and 18 clock buffers half-way along clock nets with a
pin over 58 ps; 38 nets routed again with every other wire kept), read
by the flow, not by a whole sign-off: WNS and TNS at SS in func from a
session at SS alone with the final stage's extraction (one clock-gate
enable), hold at FF from the swap session that followed (3 endpoints,
before its swaps), and DRC as the detailed router's count. Sections 14
and 15 of the record give the figures, and section 16 those of a
sign-off run of four checks on its final files.

Run p11 synthesized the RTL of commit ad1a7b0, which mends the
scheduler's request against a pending reply and the crossing figure of
core time, in an empty build area, and took it through the flow of run
p10 to global routing (commit 40b5c4e). Its WNS, TNS and hold are the
repair's own figures after global routing (hold on a scan input in
``u_ring_node``). The second p11 row is its route (nine passes, 2 router
violations, marked (r)) with the final stage, before the ECO stages, read
by ``signoff run -D final=6_final --only slack,electrical``: WNS and TNS
at SS in func and the worst hold of both modes (func at FF, a scan input).
The record is "Run p11: RTL with the two mends, layout".

Run p11s is run p11's route with the threshold-voltage swap stage alone
(``make -C flow swap``, commit 222d361, which also makes the ECO
sessions read the extraction before the constraints) and the final
report of its result. Its figures are those of its whole ``signoff run
--record``: WNS and TNS at SS in func, the worst hold of both modes
(func at FF, a scan input), DRC as sign-off's drc check (the routing
check read the same 2 M4 spacing errors), and the area of standard
cells and macros in the routed database. Sections 8 to 11 of the record
of run p11 give its figures.

Run p12 took run p11's placement again through the clock trees, with the
gates of each clock mux placed at its port first (commit efb8da2), and
through global routing with the flow of commit 7a8ae47, whose trim of the
root padding reads and no longer removes. Its WNS, TNS and hold are the
repair's own figures after global routing (hold on a scan input in
``u_ring_node``). The record is "Run p12: clock roots at their ports,
layout".

Run p13 laid the RTL of commit ad1a7b0 out again from an empty build
area with the flow of commit 3615c98, whose hold repair after global
routing is capped at 3% new buffers instead of 1%; its placement and
trees are those of runs p11 and p12. The first p13 row gives the
repair's own figures after global routing (hold at the flow's 10 ps
margin at every endpoint). The second is its route (nine passes, 2
router violations, marked (r)) with the final stage, read by ``signoff
run -D final=6_final --only slack,electrical``: WNS and TNS at SS in
func and the worst hold of both modes (shift at FF, a synchronizer's
first stage). Run p13s is that route with the threshold-voltage swap
stage (``make -C flow swap``), and its figures are those of its whole
``signoff run --record``. The record is "Run p13: hold repaired before
the route, layout".

