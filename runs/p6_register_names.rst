..
   ===========================================================================
   p6_register_names.rst  Record of the register renaming on run p6
   ===========================================================================

============================================
Run p6: register names for the rtl check
============================================

1. What was run
===============

Sign-off's rtl check pairs the registers of the layout with those of the
RTL by name. On run p6's stitched placement it failed:

::

   FAIL  registers  4376 of 18045 registers' next states differ from the RTL
   note: 311 registers of the RTL have no partner: u_timestamp.tx_index[7][0], ...
   note: 178 registers of the final netlist have no partner: scan_lockup_11_1127, ...

``flow/register_names.tcl`` (``make -C flow names``) was then run on a
copy of run p6's globally routed database, and the rtl and equiv checks
were run on its output, with files.odb pointing at it. Nothing was
synthesized or placed again.

2. Cause
========

The flow's synthesis runs Yosys' coarse memory passes on each module
before it flattens the design. For an unpacked array that every lane
writes in the same cycle, memory_share joins the lanes' write ports into
wide ports, and opt_mem_widen then folds the words into fewer, wider
rows. memory_map turns each row into flops, and the flow's rename -wire
names them after the row, ARRAY[row][column]. Sign-off reads the RTL
without these passes and names the same flops ARRAY[word][bit]. A
standalone synthesis of rx_extractor reports the step:

::

   Widening base width of memory raw_payload in module rx_extractor by factor 4.

The arrays concerned are listed below. The mapping gives the RTL word and
bit of the netlist's flop [r][c].

===============================  ========  ===================  ==============================
Array                            RTL       Netlist              RTL name of netlist [r][c]
===============================  ========  ===================  ==============================
u_rx_extractor.raw_payload       8 x 80    2 x 320              [4r + c / 80][c mod 80]
u_rx_extractor.raw_kind          8 x 2     2 x 8                [4r + c / 2][c mod 2]
u_tx_inserter.match_entry        8 x 4     2 x 16               [4r + c / 4][c mod 4]
u_tx_inserter.match_message      8 x 2     2 x 8                [4r + c / 2][c mod 2]
u_tx_inserter.build_entry        8 x 4     4 x 8                [2r + c / 4][c mod 4]
u_timestamp.rx_index             8 x 2     2 x 8                [4r + c / 2][c mod 2]
u_timestamp.tx_index             8 x 2     2 x 8, 13 flops      [4r + c / 2][c mod 2]
u_ring_node.increment            12 x 5    1 x 30, 29 flops     see below
===============================  ========  ===================  ==============================

opt_mem_widen folded the twelve increments into one row, which a
standalone synthesis of ring_node maps to one register of 80 bits.
opt_dff dropped its constant bits, and the rest were numbered afresh, so
each flop belongs to
the counter that it feeds, and its bit is its rank among that counter's
flops. The 29 flops are the increments that are not constant with two
banks: 4 bits each for counters 0, 1, 10 and 11, 3 for counter 4, 5 for
counter 5, 2 each for counters 6 and 7, and 1 for counter 8.

Each mapping was derived from the netlist of the globally routed
database, by tracing every flop's D input back to the registers that feed
it, or its output forward to the registers that it feeds. Every one of the
794 flops fits:

- raw_payload and raw_kind reach ``in_block`` and ``rx_stamp`` bits of one
  lane only. Each of the 256 flops of bits 40 to 71 has a single source,
  ``rx_stamp[48p + b - 40]``. Bits 0 to 31 reach ``in_block[66p + 18 + b]``
  and ``rx_stamp[48p + b]`` as their highest payload bits, and bits 36 to 39
  and 72 to 79 reach their ``in_block`` and ``rx_stamp`` bits directly.
  Bits 32 to 35 (the top of the difference, its sign and its far flag)
  rest on their lane and on their cone, which matches that of the same bit
  in lane 0.
- match_entry and match_message reach the ``input_path`` bits of one lane.
  Bit b of match_entry reaches exactly the insert-buffer entries whose
  index has bit b set, and bit 0 of match_message reads ``entry_one_way``
  where bit 1 does not.
- Each build_entry flop has one source, the match_entry flop of the same
  lane and bit.
- rx_index and tx_index feed the ``rx_stamp`` and ``tx_stamp`` bits of one
  lane. Their next states, evaluated from the cells for all 16 values of
  ``time_ninth``, equal the RTL's for that lane and bit.
- Each increment flop feeds one counter and reads that increment's
  inputs.

3. Registers without a counterpart
==================================

The RTL registers that the check found only in the RTL are not renamed
ones. They are listed below with the reason.

===============================================  ==============================================
RTL registers                                    Reason
===============================================  ==============================================
u_rx_extractor.middle_path (65),                 middle_path and raw_path both load in_path,
raw_path[0..6][9]                                so opt_merge kept one flop for each of the 80
                                                 bit pairs
u_timestamp.same_high[0..8], below_low[0..8],    merged by opt_merge after techmap: 10^9 is a
same_low[0..2, 33], above_high[0..3, 33],        multiple of 512, so x - 8 and x + 999,999,992
sec_above[0]                                     agree in bits 0 to 8, as do x + 8 and
                                                 x - 999,999,992; bits 0 to 2 equal adjust_ns,
                                                 bit 3 is x[3] inverted in all four, bit 33
                                                 equals bit 32, and sec_above[0] equals
                                                 sec_below[0]
u_timestamp.tx_index[4, 5, 7][1]                 1 in every lane after reset, merged into
                                                 tx_index[6][1]
bank_result_data[23] and [87]                    bit 23 of a result record is repeated in
                                                 bit 49, so each bank keeps one flop for both
g_bank[0..1].u_scheduler.slot[1]                 never read: with two C SRAMs a bank visits
                                                 a row every second cycle, so only slot[0]
                                                 is used, and synthesis removed bit 1
===============================================  ==============================================

The four netlist flops ``u_ring_node/_8626_`` to ``_8629_`` are copies of
``command_address[3:0]``. memory_dff moved that register into the
synchronous read port of the counter array, and memory_map built the
port's own address register under a generated name. Their next states
equal those of ``command_address[0]`` to ``[3]``.

In the failed run the check had already paired most flops of unknown
name by their function: of the 480 raw_payload flops whose names do not
exist in the RTL, only 80 were left without a partner. What failed were
the flops that carry another RTL bit's name (``raw_payload[1][0..79]`` holds lane 4 but is named after lane
1), the RTL bits that they left without a partner, and the registers that
read either of them, such as 2,656 bits of ``entry_data``.

4. Renaming
===========

``flow/register_names.tcl`` renames the flops of the eight arrays on a
database. It traces each flop as above, requires the lane that it reaches
to be the one that the mapping gives, and requires its cone to match that
of the same bit in word 0, whose names are kept. It stops without writing
the database when a flop does not fit, when an array has another number
of flops, when two flops map to one name, when a new name is taken, or
when a flop's output net carries a name of its own. The output nets keep
their generated names (``u_rx_extractor/_02455_``), so each flop goes by
its instance name. It renamed 694 of the 794 flops:

::

   register_names: 794 flops of packed arrays checked, 694 renamed

The listing ``build/flow/register_names.txt`` gives the old and the new
name of each renamed flop. The scan chain listing of the stitch step
keeps the old names, so ``make scan SCAN_NAMES=build/flow/register_names.txt``
reads it to compare the traced chains.

5. Results
==========

The rtl check was run on the copy of run p6's globally routed database
before and after the renaming. Before it, the check failed exactly as on
the stitched placement, with the same counts in every category of its
list of unproved points. The figures of both runs are given below.

==================================  ====================  ====================
Figure                              Before renaming       After renaming
==================================  ====================  ====================
registers item                      fail, 4,376 of        pass, 18,434 of
                                    18,043 differ         18,544 proved
unmatched                           4,253                 0
differs                             123                   0
undecided                           6                     110
only in the RTL                     311                   2
only in the final netlist           178                   12
clocks and resets                   17,893                18,200
random item                         --                    pass
==================================  ====================  ====================

::

   PASS  rtl          7 of 7 items passed, 878 s
   note: not a full proof: 110 of 57590 compare points rest on 20000 random cycles
         (g_bank[0].u_queue.g_entry[0].entry_data[70], ...)

The 110 undecided registers are bits 70 and 71 of every event queue entry
and, in the result path, record bits that are constant: bits 62 and 63,
which are always 0, and bit 50, the bank number, in bank 0's queue. They
rest on the check's 64 random runs of 20,000 cycles, which found no
difference. The two RTL registers left without a partner are the removed
``slot[1]`` of both schedulers, and the 12 netlist registers are the scan
lockup latches.

The RTL registers of section 3 were all paired once no flop carried a
wrong name, so neither their output nets nor the four copies of
``command_address`` needed another name.

The equiv check compares the layout with files.synth by name too. Against
the unrenamed synthesized netlist it failed on the renamed database, with
2,990 of 18,177 registers differing, the same fault seen from the other
side. ``scripts/netlist_names.py`` applies the listing to ``1_synth.v``
(``make -C flow names`` runs both), and with files.synth pointing at
``1_synth_names.v`` equiv passed:

::

   PASS  equiv        6 of 6 items passed, 99 s
   registers: 18093 of 18093 registers' next states proved equal to the synthesised netlist

The scan flush of the renamed netlist, with the stitch step's chain
listing and the name listing, passed on all 16 chains:

::

   scan flush PASS: 16 chains, 18093 flops, 12 lockups; netlist read in 25 s, built in 191 s, 1387 cycles run in 2 s

The script's own checks were tried on altered copies of the database. A
copy with a flop of another register renamed into raw_payload, and two
match_entry flops of lanes 1 and 5 trading names, stopped with five
problems, among them:

::

   register_names: u_rx_extractor/raw_payload has 641 flops, not 640
   register_names: u_tx_inserter/match_entry\[1\]\[4\]$_SDFF_PP1_ reaches lanes {1}, not lane 5

Two raw_payload flops of one lane that traded names were caught by their
cones:

::

   register_names: u_rx_extractor/raw_payload word 5 bit 20 has a cone unlike that of word 0

The renamed database itself is refused as input, since its flops no
longer fit the packed layout. In each case the exit status was 1 and no
database was written.

6. Open
=======

The renaming is a step on a database, run by hand on run p6's copy. A
full run needs it on the final database, with files.synth pointing at
``1_synth_names.v`` and ``make scan`` given ``SCAN_NAMES``, or a
synthesis that keeps the RTL's register names. Either needs the flow's
next pass and was not done here. The detailed route, and with it the
final netlist, still does not exist.
