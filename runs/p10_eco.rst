..
   ===========================================================================
   p10_eco.rst  Record of the timing ECO on run p10's routed layout
   ===========================================================================

========================================
Run p10 ECO: timing repair after routing
========================================

1. Why
======

Run p10's whole sign-off left setup at SS at -92.0 ps (760 endpoints,
-16.79 ns in all), hold down to -55.7 ps in the shift mode and -48.3 ps in
the functional mode, and slew over 0.32 ns at 62 pins at SS. The first ECO
script stopped in setup repair with RSZ-0074 before any change (record
"Run p10: queue write networks, clock rules", section 10). This record
covers the second ECO stage, now the last stage of the chain to GDS
(``make -C flow eco``), on the final database of run p10 (flow of commit
772a6a2).

2. Stage
========

The stage runs five OpenROAD sessions and the flow's final report (as of
commit e975724 and the commit of this record's last change; the first
three attempts of section 4 ran the route step of commit b3fff38):

======================  ======================================================
Step                    Work
======================  ======================================================
``eco.tcl`` shift       libraries of SS, TT and FF, the final stage's SPEF for
                        all three, sign-off's constraints of the shift mode;
                        fill and decap removed, a snapshot of instances and
                        net pins written; hold repair with the flow's 10 ps
                        margin
``eco.tcl`` func        the same in the functional mode: slew repair, setup
                        repair by sizing, Vt swap and pin swap only, then
                        hold repair
``eco_route.tcl``       new and resized cells legalized with the rest locked;
                        wiring removed from every net whose pins changed or
                        moved; incremental global route; then every other
                        signal wire removed, detailed route of the whole
                        block, fill
``eco_complete.tcl``    nets left without wiring get guides (incremental
grt                     global route, or the whole block's when that gives
                        none), written with the database
``eco_complete.tcl``    detailed route of those nets with the other wiring
drt                     kept, last pass the ninth; fails on any net still
                        without wiring
final report, GDS       ORFS ``do-6_report do-gds`` in the flow variant
                        ``eco``, copied to ``build/flow/7_final.*``
======================  ======================================================

Each mode gets its own session because OpenSTA holds one set of
constraints, and the flow's own sessions time only the functional mode
with scan_en free, so they never saw the shift mode's hold paths between
the scan_clk trees. Rebuffering and gate cloning are left out of setup
repair: on the first attempt they reached RSZ-0074, whose message says
that the global route of a net that was already wired reached one of its
five pins; the cause was not traced further. Slew repair
(``repair_design``) inserted buffers without that error.

3. Repair
=========

The sessions read these figures (the flow's view, three corners loaded
together, with the final stage's single SPEF):

=====================================  ============  ============  ===========
Figure                                 Before        After         Change
=====================================  ============  ============  ===========
shift: worst hold                      -60.7 ps      +10.0 ps      3,799 buffers
shift: hold endpoints below 0          292           0
func: worst setup                      -90.4 ps      -65.0 ps      232 resized
func: setup TNS                        -18,392 ps    -143 ps       11 pin swaps
func: setup endpoints below 0          788           3
func: worst hold                       -4.2 ps       +10.0 ps      53 buffers
func: slew violations                  27            --            20 buffers
=====================================  ============  ============  ===========

The func session started after the shift session's buffers, which took
its setup TNS from the routed database's -16,753 ps to -18,392 ps. Of the
232 resized cells, 155 were Vt swaps and 77 larger sizes. The three setup
misses left are the scan-input paths of section 5, which no sizing
reaches.

The shift session's hold repair spent about 2,800 of its 3,200 iterations
on ``u_ring_node/command_data[19]`` at -24.2 ps with the TNS unchanged,
then moved on and closed all endpoints. Its closing message counts only
the last pass (``Inserted 38 hold buffers``); the database grew from
158,718 to 162,517 instances, so it added 3,799 buffers. The func session
added 73 (53 for hold, 20 for slew).

4. Routes
=========

Legalization changed 4,058 instances (new, resized or moved), and 8,017
nets were routed again, 638 of which had wiring to remove (the new
buffers' nets had none). The detailed router's first pass took 29 minutes
on 10 threads (47.8 GB peak, with swap) and left 9,999 violations, the
second 1,274. In the third pass it stopped:

::

   [ERROR DRT-1231] Pin u_timestamp/sample_sec\[27\]$_SDFFE_PP0P_/SE does not have access point
   [ERROR DRT-1231] Pin u_rx_extractor/raw_payload\[3\]\[9\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin u_tx_inserter/match_block\[127\]$_DFF_P_/D does not have access point

None of the three nets had been touched. The script then also removed the
wiring of these three nets (8,020 nets, 641 wires). The second attempt's
passes left 10,027 and 1,266 violations, and its third pass stopped in
the same way at another untouched pin:

::

   [ERROR DRT-1231] Pin u_tx_inserter/build_block\[446\]$_DFF_P_/SE does not have access point

A third attempt, on 6 threads with the fourth pin's net added, left
10,040 and 1,267 violations after its first two passes and stopped in its
third at yet another untouched pin:

::

   [ERROR DRT-1231] Pin u_insert_buffer/g_bank\[1\].marks\[462\]$_DFF_P_/SE does not have access point

No database was written by any attempt. Each takes 65 to 90 minutes to
that point, so a pin list grown one attempt at a time does not converge.

The router gives DRT-1231 where one of its workers finds a pin through the
end of an existing wire but none of the pin's access points inside the
worker's box (its term setup for a net). Why those old wire ends lay off
the access points of the ECO session was not traced. The route script of
commit e975724 therefore removes every signal wire after the incremental
global route (145,650 wires beside the 636 of touched nets) and routes
the whole block again from the guides, so that every pin is reached from
an access point of the same session. The fourth attempt, on 13 threads,
ran through:

::

   violations after each pass: 52,870, 9,972, 7,842, 325, 14, 4, 4, 2,
   then 2 in each of the remaining passes up to the 64th
   [INFO DRT-0267] cpu time = 28:52:55, elapsed time = 02:39:55,
   memory = 41090.41 (MB), peak = 47695.54 (MB)

The 2 violations left are the M4 spacing errors at SRAM C's pins of both
banks' schedulers, the same two as in run p10's route (113.243, 146.952
and 196.605, 146.952 um). The router ran all its 64 passes, the last 56
on those two; the script sets no last pass, which cost about half an hour.

The script's own check then found 18 signal nets without wiring and
failed (``eco: 18 signal nets without wiring after the route``). All 18
are nets of buffers that the functional session added (for example
``net16444`` from ``hold16445/Y`` to ``input127/A``, and
``g_bank[1].u_queue/net16422`` from ``wire16423``); they had no guides,
so the detailed router had nothing to route. Why the incremental global
route passed them over, while it routed the shift session's 3,799
buffers' nets, was not traced. A new stage, ``eco_complete.tcl``, finds
such nets, routes them globally (incrementally, and when that gives them
no guides, as it did not here, the whole block again) and then in
detail with every existing wire kept and the router's last pass at the
ninth, and fails if any net is still without wiring.

The incremental global route gave the 18 nets no guides in that stage's
session either, so the stage routed the whole block globally with
``-allow_congestion``, after which all 18 had guides. Its detailed route
left 84 violations after its first pass. In one session with the global
router, the process swapped 19 GB, and the second pass was at 60% after
16 minutes, so it was stopped. The stage now writes the guides in one
session (``ECO_STEP=grt``, ``build/flow/7_eco_guides.odb``) and routes in
detail in another (``ECO_STEP=drt``). A first such detailed route held
46.6 GB, swapped, and was stopped in its second pass for lack of time.

The second, on 10 threads with nothing else running (commit 32b2a1b's
stage), ran through. It held up to 47.8 GB and swapped up to 17 GB in its
first two passes, which took 31 and 36 minutes; the later passes took
under a minute each:

::

   violations after each pass: 84, 14, 10, 2, 2, 2
   [INFO DRT-0200] Skipping iteration 6
   [INFO DRT-0267] cpu time = 09:02:02, elapsed time = 01:08:15,
   memory = 45124.62 (MB), peak = 47751.89 (MB)
   eco: 0 signal nets without wiring after this stage

The router skipped its passes 6 to 8 itself. The 2 violations left are
again the M4 spacing errors at SRAM C's pins. The final report and GDS
were then made from this database (``build/flow/7_final.*``), which the
sign-off now reads; section 7 gives its figures.

5. Scan inputs in the functional mode
=====================================

The three setup misses that sizing left are paths from the scan inputs to
the first flops of chains in other clocks, for example at SS:

::

   Startpoint: scan_in[0] (input port clocked by core_clk)
   Endpoint: u_timestamp/tod_held[30]$_DFFE_PP_ (clocked by tod_clk)
   Path Group: path delay
     0.4493  reference flop's clock pin (port budget's mean arrival)
     0.3556  input external delay
     0.9294  data arrival time
     0.8889  max_delay
    -0.0785  slack (VIOLATED)

The crossing bound of 888.9 ps is set with ``-ignore_clock_latency``, but
the port budget counts from its reference flop's clock arrival (449.3 ps),
which the arrival keeps. Sign-off read -78.5, -63.1 and -42.1 ps on these
paths. A setup false path from ``scan_in[*]`` in the functional mode was
tried, since no flop selects SI while scan_en is low, with a netlist check
that the scan inputs reach only SI pins. An early sign-off run on run
p10's placement then failed constrained:

::

   FAIL  constrained  18 of 19 items passed
     fail crossings/func: core_clk to half_clk: no bound on the paths to
     u_core_reset_half/stage1$_DFF_P_/SI, ...; core_clk to tod_clk: no
     bound on the paths to u_core_reset_tod/stage1$_DFF_P_/SI, ...

A false path removes the crossings' bound, so the change was withdrawn.

Commit e41450a takes another way. In the functional mode scan_en is held
low, so a scan input reaches only the scan input of its chain's first
register and carries no functional data. The scan constraints now find
that register's clock by walking from the port through buffers and
inverters, and a port whose chain starts in tod_clk or ring_clk counts
from that clock's mean arrival, with the same budget (40% of the core_clk
period); the other ports, and all of them before the tree is built, count
from core_clk as before. Such a port then makes no crossing, so no bound
or false path is needed. In an OpenROAD session of one corner (SS
libraries, placement parasitics, ``report_checks -from [get_ports
{scan_in[*]}]``, a scratch script not kept in the repository) on run
p10's tree database, ``scan_in[0]`` now starts
``input port clocked by tod_clk`` and the three tod_clk chain heads read
2,445 to 2,510 ps of setup slack. The change also brings in a check that
was not made before: hold from the ports into the ring_clk chain heads,
which the crossing's hold false path had cut. On the tree database,
before the later hold repairs, those read -55.2, -20.9 and -9.0 ps at SS;
the flow's hold repair after the tree and after global routing already
timed these paths against a ring_clk reference (the scan constraints'
references for the flow only), but the ECO's functional session, which
reads sign-off's constraints, did not.

6. The rtl check's cycle-0 difference
=====================================

The whole sign-off of run p10 reported two differences at
``result_data[62]`` and ``[63]`` in cycle 0, and an ``--only rtl`` run on
the same files passed with none (111 of 57,590 compare points on random
runs). Bits 63 and 62 of every result record are 0: the context bank
resets its record to 0 and loads type 1 or 2. The result path holds them
in flops without reset, which the hierarchical synthesis keeps, while the
whole run's folder also holds an optimised flat reading of the RTL, in
which those flops fold to a constant. The difference is therefore one of
power-up state, which the check's help lists as not judged, and the row
is now a ``tool:`` row. ``make result-compare`` stands in: the
synthesized result path beside its RTL in Icarus, from unknown, all-ones
and random power-up states with random traffic and resets, gave 0
differences in result_valid, and in result_data while result_valid is 1,
in three runs of 8,000 cycles, and fails with one flop input inverted.
The check's own source was not read.

With signoff 1.6d, an ``--only rtl`` run on run p10's final files passed
again (7 of 7 items, 1,152 s), with the same 111 of 57,590 compare points
resting on random runs, and noted ``nothing fails under the pending row
skinkor_oam:rtl in signoff 1.6d: remove the row if its fault is
mended``. The difference was seen only in a whole run, and no whole run
has been made with 1.6d, so the row stays until one shows whether it
still fails there.

7. Sign-off of the final files (run p10e)
=========================================

The whole ``signoff run signoff/skinkor_oam.toml --record -j 10``
(signoff 1.6d, configuration of commit 9892bea) read
``build/flow/7_final.*`` in 2 hours 4 minutes:

::

   SIGNOFF FAIL skinkor_oam (not signed off): 21 passed; failed: sdc;
   open: rtl, routing, ir, slack, clocks, electrical; not applicable:
   frozen, antenna, rebuilt, levels, faults, record

lvs (7 of 7) and drc (3 of 3) pass. The figures against run p10's whole
run before the ECO:

=====================================  ==================  ==================
Item                                   Run p10             Run p10e
=====================================  ==================  ==================
setup func SS                          -92.0 ps, 760 ends  -58.1 ps, 112 ends
setup TNS func SS                      -16.79 ns           -1.598 ns
setup TT, FF; shift                    met                 met
hold func SS / TT / FF                 to -48.3 ps (FF)    -3.3 / -1.6 / -7.6
hold shift                             to -55.7 ps (FF)    met
slew pins over 0.32 ns (SS/TT/FF)      62 / 3 / 1          22 / 2 / 2
ports without buffer                   4 (scan_in[3:6])    1 (scan_in[4])
clock slew at TT                       111.6 ps            105.5 ps
port register skew at SS               53.2 ps             52.9 ps
IR drop VDD / VSS                      3.53% / 3.24%       3.56% / 3.24%
routing (M4 spacing at SRAM C)         2                   2
rtl random differences (cycle 0)       2                   2
=====================================  ==================  ==================

The worst setup path runs from ``u_rx_extractor/ev_bank_valid[10]`` to
``g_bank[1].u_queue/g_entry[8].entry_data[37]``: 831 ps of logic from a
launch clock at 463.0 ps (core_clk's register tree) to a capture
clock at 390.8 ps (core_root, the bank's latency buffers and the entry's
clock gate), so 72 ps of the tree's skew count against it. The tree's
own report (``make -C flow clocks``) reads core_clk's mean at 459.7 ps
and the skew over both clocks at 114.7 ps at SS. Without the 72 ps of
skew this path would meet by about 14 ps.

The hold misses in func are the scan inputs into tod_clk and ring_clk
chain heads of section 5 (-3.3 ps at SS from ``scan_in[4]`` to
``u_core_reset_tod/stage1``, -7.6 ps at FF from ``scan_in[6]`` to
``u_ring_node/ring_overlaps[24]``). The ECO's functional session ran
before commit e41450a, with the older reference, and so did not repair
them; they miss by 7.6 ps at most.

The sdc check failed on an item of its own:

::

   fail input_delay/func: scan_in[0], scan_in[1], scan_in[4]: [0, 0.3556]
   ns against the mean clock arrival at SS (min at most 0, max at least
   1.28); scan_in[3], scan_in[5], scan_in[6]: [0, 0.3556] ns against the
   mean clock arrival at SS (min at most 0, max at least 1.6)

The ports that count from tod_clk or ring_clk kept core_clk's budget
(40% of 888.9 ps), while a port budget is 40% of its reference clock's
period: 1,280 ps for tod_clk and 1,600 ps for ring_clk. The scan
constraints now give each reference its own budget. An ``--only
sdc,slack,constrained,exceptions`` run on the same files with that change
(commit 18002c7, 1 hour 29 minutes, the constraint audit on one thread
for most of it) read the same slack figures and passed the rest:

::

   PASS  exceptions   3 of 3 items passed, 5339 s
   PASS  constrained  19 of 19 items passed, 5340 s
   PASS  sdc          26 of 26 items passed, 5343 s

No whole run has read the change yet.

The project's own checks on the same files: utilization 57.1% (cells
19,960.0 and macros 12,640.3 um2 over 57,070.6 um2), SLVT 24.7% of cells
(20.1% of cell area), hold cells 2.5% of standard-cell area (6,967 hold
buffers) pass; TT hold in func -1.8 ps at 1 endpoint misses (run p10:
-48.0 ps at 46); the scan flush passes through all 16 chains (18,093
flops, 12 lockups) of ``build/flow/7_final.v``; the four-state run and
the result path comparison pass; the clock report reads core_clk 459.7,
355.7 and 298.3 ps at SS, TT and FF with skew 114.7, 102.1 and 97.3 ps.

8. Not routed again
===================

No second ECO with new cells was made on run p10e's files: with the
whole-block route that each ECO route now needs (about 3 hours 50
minutes with its completion), it did not fit in this pass. The ECO
sessions of this record ran with the scan constraints before commit
e41450a, so a rebuild from the committed files (``make -C flow eco``)
repairs with the newer references and will not give the same database.
Section 9 gives the change that needed no new wiring.

9. Threshold-voltage swaps (run p10v)
=====================================

The kit's three flavours of a standard cell (suffixes ``_R``, ``_L`` and
``_SL``) share one abstract: with the suffix taken out, the three LEF
files differ only in the names of the threshold-voltage layers. A swap
between flavours therefore moves no pin and no wire. A new stage,
``flow/eco_vt.tcl``, runs three OpenROAD sessions between the completion
route and the final report (``make -C flow eco``):

======================  ======================================================
Session                 Work
======================  ======================================================
``ECO_MODE=func``       the final report's extraction of the completed ECO
                        database, read for SS, TT and FF with the functional
                        mode's constraints as sign-off reads them; cells on
                        setup paths below 10 ps at SS one flavour faster a
                        round where their own hold slack at every corner is
                        at least 10 ps (undone if it falls below 5 ps);
                        then the clock leaf drivers of the registers on the
                        setup misses left, the capture side one flavour
                        slower or the launch side one faster, each swap
                        kept only where the SS setup TNS gains, no corner
                        gains or deepens a hold miss, the leaf's registers
                        keep 5 ps of hold and the leaf's clock pins stay
                        under 68 ps of slew at SS; the drivers of nets over
                        the Liberty slew limit at SS one flavour faster;
                        cells on hold paths below 5 ps one flavour slower
                        where their setup slack allows, then the hold
                        misses' clock leaves the other way round; writes
                        the list of swaps in order
``ECO_MODE=apply``      makes the list's swaps on the completed ECO
                        database (that session's database also holds the
                        extraction, 418 MB against 315 MB, so it is not
                        written)
``ECO_MODE=shift``      reads the result with the shift mode's constraints
                        and fails if setup or hold is missed at any corner
======================  ======================================================

Flops, latches, SRAMs and macros are never swapped; clock buffers and
clock gates only in the clock-leaf steps.

The functional session read these figures (the flow's view; before the
swaps it read the same setup as sign-off's whole run of section 7, -58.1
ps at 112 endpoints):

=====================================  ============  ============
Figure                                 Before        After
=====================================  ============  ============
setup SS, worst                        -58.1 ps      +1.0 ps
setup SS, endpoints below 0            112           0
hold SS (scan_in[4] head)              -6.6 ps       -6.6 ps
hold TT                                -1.8 ps       +1.8 ps
hold FF (scan_in[6] head), endpoints   -7.7 ps, 2    -3.9 ps, 2
slew violations at SS                  22            6
=====================================  ============  ============

The list holds 521 swaps on 505 cells (some moved two steps): 504 for setup (419 RVT to LVT, 85 LVT to
SLVT), 4 on clock leaves (``clkbuf_leaf_815`` and ``_816`` of
``core_root_regs`` from SLVT to LVT, ``clkbuf_leaf_810`` from SLVT to
LVT and then to RVT), 11 for slew (8 to SLVT, among them the output
buffers ``output2178``, ``output2208``, ``output2554`` and
``output2653``) and 2 for hold (``u_ring_node/hold16417`` from SLVT to
RVT). Setup rounds 1 to 3 made 469, 27 and 8 swaps, and the fourth found
every cell on the 12 paths left below 10 ps already at SLVT; the four
clock-leaf swaps then took the last endpoint from -2.3 to +1.0 ps. The
hold misses left have no cell to slow: ``scan_in[4]`` meets its chain
head with no cell between, and the capture leaves of both heads are
already SLVT buffers, so the clock-leaf step for hold tried nothing.

Two faults of the script were found on the way. Its first session
looked up instances by their timing names, which have no escape before
the brackets of ``g_bank[0]`` and ``g_bank[1]``, so every bank cell was
passed over and setup stopped at -41.2 ps (28 endpoints); instances are
now taken from the timing pins (``sta_to_db_inst``). It also read the
path ends of one corner after a search at the next corner had freed
them, and OpenROAD stopped on an assertion in ``Path::prevArc``; each
corner's path ends are now read before the next search. The swap list
in ``build/flow/eco_vt_swaps.tsv`` came from the functional session of
the script before its apply mode was added: the same code for every
choice of swap, which then also wrote its own database (the one holding
the extraction) where the committed script writes none.

The stage's checks were each seen to fail on a bad input: the apply
session, given a list whose first line names a master that the cell
does not have (``u_rx_extractor/_12461_`` from ``INVx1_ASAP7_75t_SL``),
stopped with ``eco_vt: swap does not apply`` and exit status 1, and the
shift reading, given run p10's final database before the ECO with its
own extraction, reported hold at -51.8, -57.9 and -60.7 ps at SS, TT and
FF (131, 178 and 283 endpoints) and exited with status 1.

10. Sign-off of the swapped files (run p10v)
============================================

The whole ``signoff run signoff/skinkor_oam.toml --record -j 10``
(signoff 1.6d, configuration of commit b410bd0) read run p10v's
``build/flow/7_final.*`` in 2 hours 16 minutes:

::

   SIGNOFF OPEN skinkor_oam (not signed off): 23 passed; open: routing,
   ir, slack, clocks, electrical; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

The figures against run p10e's whole run (section 7):

=====================================  ==================  ==================
Item                                   Run p10e            Run p10v
=====================================  ==================  ==================
setup func SS                          -58.1 ps, 112 ends  +1.0 ps
setup TT, FF; shift                    met                 met
hold func SS / TT / FF                 -3.3 / -1.6 / -7.6  -3.3 / +4.2 / -3.8
hold shift                             met                 met
slew pins over 0.32 ns (SS/TT/FF)      22 / 2 / 2          6 / 2 / 2
ports without buffer                   1 (scan_in[4])      1 (scan_in[4])
clock slew at TT                       105.5 ps            105.5 ps
port register skew at SS               52.9 ps             52.9 ps
IR drop VDD / VSS                      3.56% / 3.24%       3.56% / 3.24%
routing (M4 spacing at SRAM C)         2                   2
rtl random differences (cycle 0)       2                   0 (pass)
sdc                                    failed              pass (26 of 26)
=====================================  ==================  ==================

The setup path that was worst before, from
``u_rx_extractor/ev_bank_valid[10]`` into bank 1's queue, now meets;
the worst setup endpoint at SS holds by 1.0 ps, as the swap session
predicted. The func hold misses at SS and FF are scan-input paths:
``scan_in[4]`` to ``u_core_reset_tod/stage1`` (-3.3 ps, no cell between
port and head) and ``scan_in[5]`` to ``u_ring_node/ring_out_data[61]``
(-3.8 ps at FF). The worst slew pin, ``g_bank[0].u_queue/load_slew6055/A``,
went from 0.3596 to 0.3541 ns with its driver at SLVT; a larger driver
needs new wiring.

The rtl check passed (7 of 7 items, 111 of 57,590 compare points resting
on 20,000 random cycles) and noted that nothing fails under its pending
row, so the row is removed. An ``--only rtl`` run on the same files
(1,506 s, signoff 1.6d) had passed too, before this run. Whether the
cycle-0 difference of the whole runs on run p10's and run p10e's files
comes back in a later run was not tried.

The project's own checks on the same files: utilization 57.1%, SLVT
24.8% of cells (37,757 of 152,532; 20.2% of cell area), hold cells 2.5%
of standard-cell area with TT hold in func at +4.2 ps and no endpoint
below 0 pass; the scan flush passes through all 16 chains (18,093
flops, 12 lockups) of ``build/flow/7_final.v``; the four-state run and
the result path comparison pass; the clock report reads core_clk 459.7,
355.7 and 298.3 ps at SS, TT and FF with skew 114.7, 102.1 and 97.3 ps,
the figures of run p10e at the reported precision. The hold-cell check
printed its budget as 1,280% here: the scan constraints of commit
18002c7 set a top-level variable named ``budget``, which the check, which
sources them, shared; its verdict compared against that value. Commit
75b9476 renames the check's own variable and adds a case that fails on
the old script; the rerun printed 10%.

11. Not run
===========

No ECO with new cells was made on run p10v's files. The misses left that
a swap cannot reach need one: a buffer or delay cell at ``scan_in[4]``
and on the ``scan_in[5]`` path into the ring_clk head, larger drivers on
the 6 slew pins, and the clock tree's leaves for clock slew and port
register skew. The clock tree's insertion and skew, the IR drop at the
west end of the SRAM band and the two M4 spacing errors at SRAM C's pins
need a new run of the flow from the tree or the floorplan.

12. Wiring ECO (run p10w)
=========================

The misses that section 11 left for an ECO with new cells are made by a
new stage, ``flow/eco_fix.tcl`` (commit e7c85e9), on run p10v's
database (``build/flow/7_eco_vt.odb``). It reads the three corners with
the functional mode's constraints and the swap stage's extraction, and
then:

- puts a buffer at each input port, clocks aside, whose net meets
  anything other than a buffer;
- puts a buffer ahead of each register pin whose hold slack at any corner
  is below 5 ps, where its setup slack is at least 40 ps, in up to three
  rounds;
- gives the driver of each net over the slew limit at SS the next larger
  drive of its kind and flavour that clears the net, or, where none does,
  puts a buffer at the midpoint between the driver and the pins over the
  limit;
- removes the fill, legalizes with every other cell locked, places the
  fill again, connects the supplies and removes the wiring of every net
  that a new, resized or moved cell touches.

``eco_complete.tcl`` then routes those nets, with every other wire kept:
globally for the whole block (``ECO_GRT_WHOLE=1``, since the nets whose
pins moved would keep their old guides in an incremental route) and in
detail with the router's last pass at the ninth. The final report and GDS
are then made again, and the shift mode reads the final database with the
final stage's extraction.

The stage made 9 edits (``build/flow/eco_fix_edits.tsv``):

=================================  ======================================  ==========================
Edit                               Where                                   Cell
=================================  ======================================  ==========================
port buffer                        ``scan_in[4]``                          BUFx2_ASAP7_75t_R
hold buffers (3)                   ``u_core_reset_tod/stage1`` SI          BUFx2_ASAP7_75t_R
hold buffers (2)                   ``u_ring_node/ring_out_data[61]`` SI    BUFx2_ASAP7_75t_R
hold buffer                        ``u_ring_node/ring_overlaps[24]`` SI    BUFx2_ASAP7_75t_R
midpoint buffer for slew           ``net6055`` (``wire6056``, already      BUFx4_ASAP7_75t_SL
                                   BUFx16f at SLVT), taking
                                   ``load_slew6055/A`` and ``_13891_/A2``
larger driver for slew             ``u_timestamp/candidate_ns[1][1]``      SDFHx2 to SDFHx3 (RVT)
=================================  ======================================  ==========================

The flow's view went from setup +1.0 ps at SS and hold -6.6, +1.8 and
-3.9 ps at SS, TT and FF with 6 slew pins at SS, to setup +1.0 ps and
hold +15.9, +9.5 and +0.6 ps with no slew pin, the new nets being without
parasitics. That view misled on one path: the port buffer, placed at the
port, took the delay of ``scan_in[4]``'s long wire to the chain head out
of the estimate (its new net had no parasitics), so the head's hold at FF
read -33.9 ps and then -21.7 and -10.5 ps, and three hold buffers went on
a path whose routed wire gives that delay back. The path has 1.6 ns of
setup slack, so the extra buffers cost only area (three BUFx2). A
midpoint buffer's slew is likewise judged only once the final stage
extracts it. Legalization moved the 9 cells by 9.2 um in all, and 17
nets were routed again, 9 of which had wiring to remove.

Two faults of the first attempts: ``insert_buffer -buffer_cell`` wants
one library cell, and each of the three corners' libraries holds one
(STA-0116); and the command appends a number to the name it is given, so
the new cell is now taken from its return value. A trial session with
no parasitics read (every wire at zero), run beside the stage to try the
script's steps, inserted 722 hold buffers and legalized them without a
failure; its database was not used.

The detailed route of the 17 nets, with the whole block's guides and
every other wire kept (10 threads, nothing else running), held up to
47.7 GB and swapped, and took 62 minutes, most of it in its first two
passes:

::

   violations after each pass: 105, 8, 4, 2, 2, 2
   [INFO DRT-0267] cpu time = 08:12:08, elapsed time = 01:02:02,
   memory = 45058.94 (MB), peak = 47741.81 (MB)
   eco: 0 signal nets without wiring after this stage

The 2 violations left are again the M4 spacing errors at SRAM C's pins
of both banks' schedulers (113.243, 146.952 and 196.605, 146.952 um).
The final report and GDS were then made from this database
(``build/flow/7_final.*``); this is run p10w.

The stage's own check of the slew report was seen to fail on a bad
input: a trial session whose slew report held a violation line in a
form the parser does not know (``weird_pin  (VIOLATED) by some amount``)
stopped with ``eco_fix: unparsed slew line`` and exit status 1. The
completion route's check (any net left without wiring) failed on run
p10e's route (section 4), and the shift reading, now of the final
database with the final stage's extraction, read setup +82.4, +274.5 and
+377.6 ps and hold +7.5, +9.5 and +5.9 ps at SS, TT and FF, and passed.

13. Sign-off of the ECO's files (run p10w)
==========================================

A first whole ``signoff run --record -j 10`` on run p10w's files was
started with the slack and electrical rows still in the pending list.
Both checks met every item of their own and failed on those rows:

::

   FAIL  electrical   13 of 14 items passed, 1926 s
           fail pending/*: nothing fails under the pending row
           skinkor_oam:electrical: remove the row
   FAIL  slack        36 of 37 items passed, 1935 s
           fail pending/*: nothing fails under the pending row
           skinkor_oam:slack: remove the row

That run was stopped after 39 minutes, the two rows were removed, and
the whole ``signoff run signoff/skinkor_oam.toml --record -j 10``
(signoff 1.6d) was started again on the same files. It read
``build/flow/7_final.*`` in 2 hours 6 minutes:

::

   SIGNOFF OPEN skinkor_oam (not signed off): 25 passed; open: routing,
   ir, clocks; not applicable: frozen, antenna, rebuilt, levels, faults,
   record

The figures against run p10v's whole run (section 10):

=====================================  ==================  ==================
Item                                   Run p10v            Run p10w
=====================================  ==================  ==================
setup func SS / TT / FF                +1.0 / met / met    +1.0/+113.2/+160.1
setup shift SS / TT / FF               met                 +68.7/+264.3/+370.5
hold func SS / TT / FF                 -3.3 / +4.2 / -3.8  +15.9 / +9.5 / +5.9
hold shift                             met                 +15.9 / +9.5 / +5.9
slew pins over 0.32 ns (SS/TT/FF)      6 / 2 / 2           0 / 0 / 0
ports without buffer                   1 (scan_in[4])      0
clock slew at TT                       105.5 ps            105.5 ps
port register skew at SS               52.9 ps             52.9 ps
IR drop VDD / VSS                      3.56% / 3.24%       3.56% / 3.24%
routing (M4 spacing at SRAM C)         2                   2
drc, lvs, rtl, sdc                     pass                pass
=====================================  ==================  ==================

The worst hold paths are register-to-register paths that the ECO did
not touch: at SS ``g_bank[1].u_queue/head[43]`` into
``g_entry[15].entry_data[44]`` (+15.9 ps), at TT and FF
``u_tx_inserter/build_block[101]`` into ``build_block[105]`` (+9.5 and
+5.9 ps). The three scan-input paths into the chain heads now hold at
FF by +76.2 ps (``scan_in[4]`` into ``u_core_reset_tod/stage1``, with
its port buffer and three hold buffers), +21.0 ps (``scan_in[5]`` into
``ring_out_data[61]``, two hold buffers) and +15.3 ps (``scan_in[6]`` into
``ring_overlaps[24]``, one); the first path's margin shows the three
buffers that the view without wiring added there (section 12), and its
setup slack at SS is still 1.638 ns. The
drc check ran on 124 of the die's 620 windows, as before, and found
44,603 markers in the 14 rules that stock blocks break too (44,581 on
run p10v). The rtl check passed again, with 111 of 57,590 compare points
resting on random cycles.

The project's own checks on the same files: utilization 57.1% (cells
19,960.6 um2), SLVT 24.8% of cells (37,758 of 152,540; 20.2% of cell
area), hold cells 2.5% of standard-cell area (6,973 hold buffers, the
ECO's 6 among them) with TT hold in func at +9.5 ps and no endpoint
below 0 pass; the scan flush passes through all 16 chains (18,093
flops, 12 lockups) of ``build/flow/7_final.v``; the four-state run and
the result path comparison pass; the clock report reads core_clk 459.7,
355.7 and 298.3 ps at SS, TT and FF with skew 114.7, 102.1 and 97.3 ps,
as on run p10v.

14. Clock ECO (run p10c)
========================

Run p10w's sign-off left two items of the clocks check, and both were
traced on its final database with the final stage's extraction:

- Clock slew at TT (105.5 ps at 42 pins, at most 60): the pins sit on
  the gated branches of the insert buffer's entries
  (``clknet_2_*_u_insert_buffer/g_entry[k].first_clk``). The flops
  ``entry_first[33]`` to ``[39]`` of each entry were placed 70 to 95 um
  east of the rest of their entry, so each branch net spans about 95 um
  from its driver (a BUFx12 at SLVT whose input slew is 18 to 38 ps), and
  its far pins read 66 to 105 ps. Four other nets had one or two pins
  just over the limit: ``clknet_leaf_16_core_root`` (the clock gate of
  ``g_bank[0].u_queue/g_entry[11]``, 100 um from its driver),
  ``clknet_leaf_266_core_root_regs``, ``clknet_3_5__leaf_half_root``
  and one payload branch.
- Port register skew (52.9 ps at SS at ``g_bank[1].u_bank/r_row_b[88]``,
  at most 44.4): the six leaf buffers at the east end of the SRAM band
  (``clkbuf_leaf_403`` to ``_412``, x about 300 um, y 146 to 173 um)
  hang on ``clkbuf_7_127__f_core_root_regs``, which stood at 275.8,
  111.0 um, 35 to 62 um south of them. Their inputs read 477 to 480 ps at
  SS against 461.7 ps at the load cell beside the buffer, and their
  registers 513 to 515 ps, about 16 ps after the neighbouring leaves
  (497 to 500 ps).

A new stage, ``flow/eco_clock.tcl``, makes the edits on run p10w's
routed database (``build/flow/7_fix_routed.odb``), with the functional
mode's constraints and that database's extraction
(``build/flow/eco_clock.spef``, made by ``flow/extract.tcl``) at SS, TT
and FF:

- the buffer named in ``ECO_CLOCK_MOVE`` (``clkbuf_7_127__f_core_root_regs``)
  goes to the midpoint between its input's driver and the centre of its
  sinks, with its load cell;
- each clock net with a register or clock-gate clock pin over 58 ps at
  some corner (the largest slew over the corners is the slow one's,
  110.3 ps at the worst pin against 105.5 ps at TT) gets a BUFx12 at SLVT
  at the midpoint between its driver and those pins, which takes them
  over;
- the fill is removed, the 20 new or moved cells are legalized with every
  other cell locked, the fill is placed again, and the wiring of the 38
  nets that they touch is removed; ``eco_complete.tcl`` routes those nets
  with every other wire kept, as in section 12.

It made 19 edits (``build/flow/eco_clock_edits.tsv``): the move, which
legalization took to 297.9, 152.6 um, and 18 clock buffers on 18 nets,
taking 54 pins in all (14 nets of the insert buffer's entries, and one
each for the queue's clock gate, ``r_row_b[24]`` and ``[25]`` of bank 0,
the core reset synchronizer of half_clk and one payload branch).
Since an edited net has no extraction until the final stage, the stage
also estimates every net from placement before and after the edits:

=========================================  ========================  ========================
Placement estimate (SS / TT / FF)          Before                    After
=========================================  ========================  ========================
worst setup (ps)                           -8.8 / +118.0 / +166.3    -8.8 / +118.0 / +166.3
worst hold (ps)                            -5.2 / -21.5 / -33.3      -5.1 / -21.5 / -33.3
hold endpoints below 0                     4 / 97 / 393              4 / 65 / 379
leaf registers behind the moved buffer     551 to 560 ps             501 to 507 ps
clock pins over 58 ps                      54                        3
=========================================  ========================  ========================

The estimate reads long wires worse than the extraction (the same
registers read 513 to 515 ps extracted, the worst hold +15.9, +9.5 and
+5.9 ps), so only the difference counts: no worst slack moved, and hold
endpoints below zero fell.

The first session of the stage extracted the database itself and wrote
the database after it. The database then held the extraction (414 MB
against 315), and its detailed route read 2,874,677 violations a third
of the way through the first pass, where run p10w's had 36; it was
stopped after 22 minutes. The extraction now runs in a session of its
own (``flow/extract.tcl``), which writes only the SPEF; the stage read the
SPEF that the first session had written from the same database with the
same commands, and made the same 19 edits. The stage's check of the
names in ``ECO_CLOCK_MOVE`` was seen to fail on a bad input: a session
with ``ECO_CLOCK_MOVE=clkbuf_no_such_buffer`` stopped with
``eco_clock: buffer to move clkbuf_no_such_buffer not found`` and exit
status 1.

The detailed route of the 38 nets (10 threads, nothing else running)
held up to 47.8 GB and took 53 minutes:

::

   violations after each pass: 518, 38, 31, 2, 2, 2
   [INFO DRT-0267] cpu time = 06:35:13, elapsed time = 00:50:10,
   memory = 43522.90 (MB), peak = 47784.52 (MB)
   eco: 0 signal nets without wiring after this stage

The 2 violations left are again the M4 spacing errors at SRAM C's pins
of both banks' schedulers (113.243, 146.952 and 196.605, 146.952 um).
The final report and GDS were then made from this database
(``build/flow/7_final.*``); this is run p10c.

A reading of run p10c's final database at SS alone in the functional
mode, with the final stage's extraction, found one endpoint below zero:
the enable of ``u_insert_buffer/g_entry[1].u_first_gate`` (a clock gate)
at -1.4 ps, from ``u_insert_buffer/second_half[1]``, which read +16.1 ps
on run p10w's files in the same session. No cell of that path was
edited; its data path is 17.5 ps slower, from larger loads on three of
its nets (``_25408_``'s output from 31.7 to 34.6 fF, with its slew from
205 to 225 ps and the wire to the gate's OR from 28.9 to 35.9 ps). The
detailed router rerouted wires next to its repairs of the new clock
nets, which run through the same part of the insert buffer, so the
route moved more than the 38 nets that the stage touched. The same
reading's sessions for the worst hold, and those at TT and FF, ended
with a segmentation fault in OpenSTA (a query over 100,000 path groups)
and gave no figure.

15. Swaps and hold buffers again (stages after run p10c)
========================================================

The threshold-voltage swap script (``flow/eco_vt.tcl``, the limits of
section 9) then ran on run p10c's routed database
(``build/flow/7_clock_routed.odb``, 15 minutes on 4 threads). Before its
swaps it read setup -1.4 ps at SS (the clock-gate enable above), and
hold +15.9, +5.2 and -8.6 ps at SS, TT and FF with 3 endpoints below
zero at FF: scan paths between the insert buffer's entries, such as
``g_entry[8].entry_first[39]`` into ``g_entry[3].entry_first[38]``'s
scan input, whose capture flops now sit behind the new clock buffers.
It made 36 swaps (32 for setup, 4 on two gated clock leaves for hold),
after which it read setup +0.8 ps at SS and hold +15.9, +9.5 and
-4.5 ps, one endpoint below zero at FF
(``g_entry[3].entry_first[38]``'s scan input).

The wiring ECO of section 12 (``flow/eco_fix.tcl``, same limits) then
ran on the swapped database (``build/flow/7_clock_fix.odb``, 8 minutes on
4 threads) and put 8 hold buffers (BUFx2 at RVT) ahead of register pins
below 5 ps at FF, 7 of them scan inputs with 676 to 734 ps of setup
slack and one data input with 236 ps; its view, without parasitics on
the 8 new nets, read setup +0.8 ps at SS and hold +5.0 ps at FF. The
global route of its 16 touched nets was made; their detailed route, the
final stage and a sign-off of that database have not run.

The legalization and wiring removal that ``eco_fix.tcl`` and
``eco_clock.tcl`` shared, and their sessions' opening, now stand in
``flow/eco_place.tcl`` (commit dddc2af). Both stages were run again with
it on the same inputs, outside the flow's build folder, and printed the
same lines and the same edit lists as the runs above.

16. Sign-off of four checks on run p10c
=======================================

``signoff run signoff/skinkor_oam.toml --only clocks,slack,electrical,routing
--out build/signoff_p10c -j 10`` (signoff 1.6d, configuration of commit
0c5c1a9, pending list unchanged) read run p10c's final files:

::

   PASS  electrical   13 of 13 items passed, 1019 s
   FAIL  slack        33 of 36 items passed, 1020 s
     fail setup/func/SS: -0.001385 ns (at least 0),
       u_insert_buffer/second_half[1]$_SDFFE_PP0P_/QN to
       u_insert_buffer/g_entry[1].u_first_gate/u_icg/ENA;
       1 of 37490 endpoints miss
     fail hold/func/FF: -0.008613 ns (at least 0),
       u_insert_buffer/g_entry[8].entry_first[39]$_SDFF_PP0_/QN to
       u_insert_buffer/g_entry[3].entry_first[38]$_SDFF_PP0_/SI;
       3 of 37474 endpoints miss, by 0.01314 ns in all
     fail hold/shift/FF: the same path, 3 of 55627 endpoints
   OPEN  clocks       14 of 19 items passed, 4539 s
     fail port_skew/func/SS/core_clk: 0.05101 ns (at most 0.044445),
       g_bank[1].u_bank/d_field[0]$_SDFFE_PP0P_/CLK at 0.4812,
       mean 0.4302; 1 of 2485 port registers over
     fail slew/func/TT: 63.681 ps (at most 60),
       u_insert_buffer/g_entry[3].entry_first[35]$_DFF_P_/CLK;
       5 of 18105 pins over
     fail port_skew/func/TT/core_clk: 0.047752 ns, the same register
     fail port_skew/func/FF/core_clk: 0.046135 ns, the same register
     fail slew/shift/TT: 63.681 ps, the same 5 pins

Against run p10w (section 13), clock slew at TT fell from 105.5 ps at
42 pins to 63.7 ps at 5: the midpoint buffer halves a branch's wire,
and on the longest branches (``g_entry[3]``'s, whose buffer stands 49 um
from its far pins) half is still too long. Port register skew fell from
52.9 ps at 2 registers to 51.0 ps at 1: ``r_row_b[88]`` and its leaf
group now lie within the limit, and the worst is
``g_bank[1].u_bank/d_field[0]``, on ``clknet_leaf_423_core_root_regs``
(481.2 ps against a mean of 430.2 ps at SS), a leaf that the ECO did not
touch. The routing check, which took 126 minutes on run p10w's files,
had not ended when the run was stopped at the end of the working
session; routing was not judged on run p10c.

Slack failed outside the pending list, so this run is no sign-off of
run p10c, and the whole sign-off of record stays run p10w's (section
13). The slack misses are the two that sections 14 and 15 found in the
flow's readings, and the stages of section 15 address them.

The clock report (``make -C flow clocks`` on run p10c's final database
with the final stage's extraction) read core_clk's mean register arrival
at 459.8, 355.8 and 298.4 ps at SS, TT and FF (run p10w: 459.7, 355.7 and
298.3) and skew over both clocks at 122.5, 103.4 and 96.2 ps (run p10w:
114.7, 102.1 and 97.3): the latest register at SS is now 524.3 ps, behind
one of the new buffers, so the ECO's buffers added 7.8 ps of skew at SS
while they took the slew down.

17. Still open
==============

The route of the 8 hold buffers of section 15, the final stage and a
whole sign-off of the result. Clock slew at 5 pins (a buffer nearer the
far pins of the longest gated branches, or two in series) and the port
register ``d_field[0]`` (its leaf's own driver, as for the moved buffer)
are the clocks check's next items. The
clock tree's insertion and skew, the IR drop at the west end of the SRAM
band and the two M4 spacing errors at SRAM C's pins need a new run of
the flow from the tree or the floorplan; no ECO of this record reaches
them. Setup at SS holds by under 1 ps in every reading since run p10v.
