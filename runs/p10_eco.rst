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

The stage runs three OpenROAD sessions and the flow's final report:

=================  ===========================================================
Step               Work
=================  ===========================================================
``eco.tcl`` shift  libraries of SS, TT and FF, the final stage's SPEF for all
                   three, sign-off's constraints of the shift mode; fill and
                   decap removed, a snapshot of instances and net pins
                   written; hold repair with the flow's 10 ps margin
``eco.tcl`` func   the same in the functional mode: slew repair, setup repair
                   by sizing, Vt swap and pin swap only, then hold repair
``eco_route.tcl``  new and resized cells legalized with the rest locked;
                   wiring removed from every net whose pins changed or moved
                   and from the two nets with M4 spacing errors at SRAM C;
                   incremental global route, detailed route, fill
final report, GDS  ORFS ``do-6_report do-gds`` in the flow variant ``eco``,
                   copied to ``build/flow/7_final.*``
=================  ===========================================================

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
The script names the first four pins, but the next step
is to find the pins without access before the route, for example by the
router's pin access step on the legalized database, or to keep the new
cells off the sites next to existing pins. Sign-off, ``make own``, ``make
scan`` and the clock report read run p10's route again.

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

A false path removes the crossings' bound, so the change was withdrawn,
and the three misses stay open. A bound that allows for the reference
flop's latency on these ports only, or a reference without latency, is
the next step.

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

7. Not run
==========

No ECO database was routed, so the repaired timing was not extracted or
signed off, and the figures of section 3 are the flow's view with
parasitics of the unrepaired route and none on the new nets.
