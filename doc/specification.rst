..
   ===========================================================================
   specification.rst  Skinkor-OAM block specification
   ===========================================================================

=================================
Skinkor-OAM block specification
=================================

1. Design
=========

Skinkor-OAM is the path delay-measurement engine of one 400G FlexE group in
the slicing transport switch. It sits between the MTN path layer and the
channel calendar on four 616-bit streams (Rx in, Rx out, Tx in, Tx out). It
removes received path OAM delay blocks from the Rx stream, inserts its own
request and reply blocks into idle positions of the Tx stream, and keeps
two-way delay statistics for 1,024 paths. The switch carries eight instances.

The block is one flat level, ``skinkor_oam``, in ASAP7 at 1.125 GHz. The
parameter ``NUM_BANKS`` is 2 or 4 and is set to 2 (section 11). With two
banks the bank of a path is ``path[0]`` and its row ``path[9:1]``, and with
four banks ``path[1:0]`` and ``path[9:2]``. Each bank holds 1,024 / NUM_BANKS
rows.

Each stream carries eight 66b blocks per cycle (positions 0 to 7), each with a
10-bit path index and a valid bit. No stream has backpressure. Position p of
a stream uses ``block[66p+65:66p]``, ``path[10p+9:10p]`` and ``valid[p]``.

2. Block and message formats
============================

2.1 Block fields
----------------

A 66b block is numbered from bit 0, the first bit on the line. The fields
used by the block are listed below.

========  ==================  ===============================================
Bits      Field               Value
========  ==================  ===============================================
1:0       sync header         2'b10 for a control block
9:2       block type          8'h4B for an OAM block, 8'h1E for an idle
13:10     message type        see 2.2 (OAM blocks only)
17:14     O code              4'hC, the MTN OAM code (OAM blocks only)
65:18     value               48 bits (OAM blocks only)
========  ==================  ===============================================

An idle block is exactly ``{56'h0, 8'h1E, 2'b10}``. An OAM delay block is a
block with sync header 2'b10, block type 8'h4B, O code 4'hC and a message type
of 1 to 4. Every other block, an OAM block with another message type
included, passes through unchanged.

2.2 Messages
------------

A timestamp in a message is 48 bits, ``{seconds[15:0], nanoseconds[31:0]}``,
taken from the 80-bit IEEE 1588 time of day. A tag is 8 bits. The message
types are listed below.

====  =======  ======================================  ========================
Type  Name     Value[47:0]                             Receiver action
====  =======  ======================================  ========================
1     1DM      T1                                      one-way result record
2     DMM      T1                                      reply with DMR-1, DMR-2
3     DMR-1    {tag, T1[39:0]} (T1 echo)               store T4 - T1 and tag
4     DMR-2    {tag, T3 - T2 (signed 40-bit ns)}       two-way delay
====  =======  ======================================  ========================

T1 is the transmit time of a DMM or 1DM at the requester's Tx out port. T2
is the arrival time of the DMM at the responder's Rx in port. T3 is the
transmit time of DMR-1 at the responder's Tx out port. T4 is the arrival time
of DMR-1 at the requester's Rx in port. The two-way delay is
(T4 - T1) - (T3 - T2). The responder gives each reply a tag, the path's reply
count modulo 256, and sends it in both halves. The requester accepts a DMR-2
only when its tag equals the tag stored from the last DMR-1 of that path, so
halves of two different replies are never paired.

2.3 Time differences
--------------------

A difference of two stamps is taken in nanoseconds. Differences use the low
8 bits of seconds (T1 echo and T2) modulo 256, and a seconds difference of
128 to 255 counts as negative. The seconds fields differ by -1, 0 or +1 in
normal operation, and the difference is then exact. Otherwise it saturates
to the largest value of its width with the sign of the seconds difference.

====================  ======  ==============================================
Difference            Width   Saturates at
====================  ======  ==============================================
T2 - T1 (1DM)         24      plus or minus 2^23 - 1
T4 - T1 (DMR-1)       30      plus or minus 2^29 - 1
T3 - T2 (inserter)    40      plus or minus 2^39 - 1
two-way delay         24      plus or minus 2^23 - 1
variation             24      plus or minus 2^23 - 1
====================  ======  ==============================================

A delay below zero is counted (``NEG_DELAYS``) and kept in the statistics as
it is. A 1DM gives a one-way result record only and never touches the
statistics.

3. Clocks, resets and modes
===========================

3.1 Clocks
----------

The five clocks are given in the table below. All enter on the north edge.

==========  =========  ==========  ============================================
Clock       Frequency  Period      Relation
==========  =========  ==========  ============================================
core_clk    1.125 GHz  0.8889 ns   chip PLL
half_clk    562.5 MHz  1.7778 ns   same PLL, rising edges on every other
                                   core_clk rising edge, timed both ways
tod_clk     312.5 MHz  3.2 ns      time unit, asynchronous
ring_clk    250 MHz    4.0 ns      register ring, asynchronous
scan_clk    100 MHz    10.0 ns     tester, shift mode only
==========  =========  ==========  ============================================

3.2 Resets
----------

Each domain has an active-low reset port: ``rst_core_n``, ``rst_half_n``,
``rst_tod_n`` and ``rst_ring_n``. Each port is sampled by a two-stage
synchronizer (``reset_sync``) in its own domain, and every flop of the domain
resets synchronously from that output, because no ASAP7 scan flop has an
asynchronous reset. A reset must be held low for at least 16 ns (four cycles
of ring_clk, the slowest functional clock), so that every crossing sees it
from both sides, and all clocks run during reset. The synchronized reset ends
at the second clock edge after the port rises, and transfers are taken from
the third edge on. In core_clk every unit takes its own registered copy of
the synchronized reset, to keep the reset fan-out short, so core logic
leaves reset at the third edge after ``rst_core_n`` rises and takes
transfers from the fourth edge on. Every crossing also receives the
other side's reset port through a ``reset_sync`` in its own domain, and stays
idle until both sides are out of reset. In shift mode (``test_mode`` = 1) the
synchronized resets are held inactive.

A clock gate (``clock_gate``, cell ICGx1) opens while its domain is in reset,
so gated flops see the reset. Its test enable is ``scan_en``.

The stream registers carry no reset, valid bits included, so the streams
keep flowing at their latency through a core reset. Data flops that are
read only behind a valid bit carry no reset either, among them the
event-queue entries and the insert-buffer payload. Those valid bits and every
control flop reset synchronously.

3.3 What a reset of one domain does
-----------------------------------

The effect of each reset alone is given below. "Cycle after" is the first
cycle in which the synchronized reset is inactive.

==========  ===================================================================
Reset       Effect
==========  ===================================================================
core        All core logic restarts: queues and insert buffer empty, counters
            zero, core time unlocked, then the 256-cycle SRAM sweep (5.1).
            Rx out carries the Rx in blocks with OAM delay blocks replaced by
            idles from the cycle after; the stream ports are never held.
            Tx out carries Tx in unchanged until the sweep ends and core
            time is locked. The ring node sees the reset through its own
            synchronizer in ring_clk and answers with an error response
            every request sampled before the third ring_clk edge after
            ``rst_core_n`` rises. The result port shows no valid record.
half        The result FIFO and both its pointers are emptied. result_valid
            is 0 while half or core is in reset. Records finding the FIFO in
            reset are dropped and counted. Nothing else changes.
tod         The held time-of-day sample is discarded. Core time keeps
            running but is unlocked (6.2), so OAM delay blocks are removed
            without events and no message is inserted. It locks again when
            the first sample taken after the reset is loaded.
ring        The ring node's state is cleared and ring_out_valid is 0. A core
            access already started completes in core, so a write takes
            effect once, and its response is discarded. A request accepted
            after the reset starts in core when that access has completed,
            and is then served normally. Configuration and counters in core
            are kept.
==========  ===================================================================

3.4 Modes
---------

In ``func``, ``test_mode`` and ``scan_en`` are 0. In ``shift``,
``test_mode`` is 1 and ``scan_en`` is a timed scan input. With test_mode at
1, each of the four functional clock roots selects scan_clk through a
``clock_mux`` next to its pin. ``scan_in[15:0]`` and ``scan_out[15:0]`` are
declared in the RTL with ``scan_out`` tied to 0, and the chains are stitched
after placement.

The 16 chains are cut from vertical stripes of equal flop count, one chain
to a stripe, and each runs down and back up its stripe, so that it starts
and ends near the scan ports on the north edge. Within a stripe the
half_clk, tod_clk and ring_clk flops come first and the core_clk flops
last, so every chain ends on a core_clk flop. A DLLx1 lockup latch, clocked
by the launching flop's tree, stands wherever a chain moves to another
tree. A synchronizer's first stage is placed directly ahead of its second
stage, so that it never ends a chain and feeds nothing but that stage. The
last flop drives ``scan_out`` through a buffer. Every flop inverts (SDFH
has only QN), so a chain's polarity follows its length.

4. Data flow
============

A block presented at Rx in in cycle n appears at Rx out in cycle n + 3. A
block presented at Tx in in cycle n appears at Tx out in cycle n + 4. Both
latencies are constant, including in reset and during the sweep.

The Rx extractor replaces every OAM delay block on Rx out by an idle with the
same path and valid, in every state. From the cycle after the sweep is done
and core time is locked, it writes one event
per OAM delay block into the event queue of the path's bank, stamped with T2
or T4 (section 6). Up to eight events a cycle enter one queue. A queue that
has no room drops the events beyond its free entries (higher positions
first) and counts them in ``EVENT_DROPS``.

An event is stored as 82 bits plus the row (91 bits with two banks, 90
with four): kind, row and an 80-bit payload. The payload
is ``{T2, T1[39:0]}`` for a DMM, ``{tag, T3 - T2}`` for a DMR-2, the
difference T2 - T1 for a 1DM, and ``{tag, T4 - T1}`` for a DMR-1. Such a
difference is held as 34 bits of nanoseconds with the sign of the seconds
difference and a flag for seconds more than one apart. The extractor forms
the differences, the bank saturates them in stage D (5.2), and an event
can be dequeued in the third cycle after its block is at Rx in.
The events of a word take consecutive entries in position order. Entry e
sits in column e mod 8, and each column has one write port. The extractor
registers each event's offset among its bank's events of the word and each
bank's event count, so a queue places its events from flops. Two networks
of 2:1 steps carry each event to its column: the first closes the gaps
between the bank's events of the word (steps of 1, 2 and 4 lanes), the
second rotates them by the write pointer (steps of 1, 2 and 4 columns).
Each bit meets two neighbours a step, where a full crossbar took all eight
lanes into every column. The queue head
is registered from the entry under the one-hot read pointer, or from the
word's first event when the queue is empty. This is exact because a bank
dequeues only in its select cycles, which are never adjacent.

Each context bank takes one operation every two cycles from its queue, from
the register file, or from the scheduler's reply fetches (section 5). The
tx_scheduler of each bank scans SRAM C and asks the insert buffer for entries
for due requests. The insert buffer holds up to 16 / NUM_BANKS messages per bank. The
Tx inserter places each message into idle blocks of its path.

Result records leave each bank when a two-way measurement (DMR-2 accepted) or
a 1DM completes. They merge round-robin into a 16-entry FIFO whose read side
and the ``result_*`` port are on half_clk.

5. Context bank
===============

5.1 Memories and row layouts
----------------------------

SRAM A and SRAM B are 256x128 (fakeram_256x128) and SRAM C is 256x32
(fakeram7_256x32). With four banks each bank has one of each, addressed by
the row. With two banks each bank has two of each, and SRAM s of a kind
holds the rows whose bit 0 is s, at address ``row[8:1]``. The SRAM count is
12 at either value. A and B belong to the context bank, and C to the
tx_scheduler. Their row layouts are given
below. Signed fields are two's complement.

======  =========  ========================================================
SRAM    Bits       Field
======  =========  ========================================================
A       39:0       reply T1 echo, T1[39:0] of the last DMM
A       79:40      reply T2, T2[39:0] of the last DMM
A       87:80      reply tag of the last DMM
A       88         reply pending (no entry was free, reply still to send)
A       118:89     assembly T4 - T1, signed 30 bits
A       126:119    assembly tag, from the last DMR-1
A       127        assembly valid
B       23:0       two-way minimum, signed
B       47:24      two-way maximum, signed
B       71:48      last two-way delay, signed
B       111:72     sum of delays, signed 40 bits
B       127:112    count of delays, saturates at 65,535
C       0          enable
C       1          kind: 0 two-way (DMM), 1 one-way (1DM)
C       5:2        period exponent e, period 2^e ticks
C       21:6       phase
C       22         request pending (due, but no entry was granted)
C       31:23      zero
======  =========  ========================================================

The sweep writes every SRAM at once and takes 256 cycles. It writes A with all zeros, B with minimum 24'h7FFFFF, maximum
24'h800001 and zeros elsewhere, and C with all zeros.

5.2 Pipeline
------------

A bank starts one operation every two cycles. SRAMs A and B are read in even
cycles and written in odd cycles of the bank's own phase counter. The stages
of an operation started in cycle t are listed below.

=====  ======  ===============================================================
Cycle  Stage   Action
=====  ======  ===============================================================
t-1    S       select and dequeue the operation, register the SRAM address
t      D       SRAM A and B read with the row, saturation of a 1DM or
               DMR-1 difference (2.3)
t+1    R       SRAM read data, forwarding mux, register the current row
t+2    E       new rows, result record, insert-buffer allocation, counters
t+3    W       SRAM A and B write of the new rows
=====  ======  ===============================================================

The SRAM address, enable and write of every cycle are registered in the
cycle before, so stage S falls in the write cycle of the operation two
ahead. An operation reads and writes only the SRAM of its row. The loop
from dequeue to write-back is 5 cycles. The first operation after the
sweep is selected in the sweep's last cycle. The next operation's read
data arrives in cycle t+3, the cycle in which the previous operation writes.
When the two rows are equal, the row held in the E output register is taken
in place of the SRAM data, so back-to-back operations on one row run at full
rate. The row of the operation two ahead is already in the SRAM.

5.3 Operations
--------------

The operations and their effect on one row are given below. "Alloc" is a
request to the insert buffer in stage E (section 7.2).

==============  ==============================================================
Operation       Effect
==============  ==============================================================
1DM event       result record, type one-way, delay T2 - T1. No row change.
DMM event       tag = A.reply_tag + 1. Alloc a reply entry with T1, T2, tag.
                Granted: A.reply_pending = 0. Refused: A keeps T1, T2, tag,
                A.reply_pending = 1, and the scheduler's pending-reply flop
                of the row is set. The tag is stored in both cases.
DMR-1 event     A.assembly = T4 - T1, A.assembly_tag = tag, valid = 1.
DMR-2 event     Accepted when A.assembly_valid and the tags are equal:
                delay = assembly - (T3 - T2), saturated to 24 bits,
                statistics update, result record, assembly_valid = 0.
                Otherwise discarded and counted in ``TAG_MISMATCHES``.
reply fetch     Only when A.reply_pending: alloc a reply entry with A's T1,
                T2 and tag. Granted: reply_pending = 0. Refused: the
                pending-reply flop is set again.
stats read      Read B's row and return the addressed field to the ring.
stats clear     Write B's row with its sweep value.
==============  ==============================================================

A statistics update with delay d sets minimum and maximum, last = d, and,
while the count is below 65,535, adds d to the sum and one to the count. The
variation is d minus the old last delay, saturated to 24 bits, and 0 for the
first delay of a row. The count and sum stop together.

Each bank chooses the operation for stage S in this order: register access,
reply fetch, event. A reply fetch is offered at most once every four cycles,
so events keep at least half of the slots. With two banks the scheduler
decides every other cycle and posts no fetch at the decision after a post,
so a fetch is still offered at most once every four cycles.

6. Timestamps and core time
===========================

6.1 Core time
-------------

Core time counts seconds (48 bits), nanoseconds (32 bits, below 10^9) and
ninths of a nanosecond (0 to 8). It advances by 8 ninths each core cycle,
because one core cycle is exactly 8/9 ns and one position is 1/9 ns.

The stamp of a block at position p is the exact time of a core_clk rising
edge plus p ninths, rounded to the nearest nanosecond (5 ninths and above
round up). Rx stamps (T2, T4) give the time of the edge at which the block
is sampled at Rx in. Tx stamps (T1, T3) give the time of the edge at which
the receiver samples the block at Tx out. Both are corrected in the RTL for
the constant latency.

6.2 Lock to the time of day
---------------------------

``tod_time[79:0]`` is ``{seconds[47:0], nanoseconds[31:0]}`` and is sampled on
the tod_clk rising edge with ``tod_valid`` at 1. A sample is the time of day
at that edge in whole nanoseconds, truncated. It is carried into core_clk
with a four-phase handshake on held data. Samples that arrive while the
handshake is busy are ignored. Core time loads a sample plus 48 ninths
(5 ns and 3 ninths) when it is unlocked, and it then becomes locked. The 48
ninths stand for the time from the sampling tod_clk edge to the core_clk
edge that loads the sample (four to five core cycles), the half nanosecond
that the truncation drops on average, and one core cycle, because a stamp
taken from core time in a cycle stands for the next rising edge. The error
of core time after lock is then within 1 ns.

When locked, a sample plus 48 ninths is compared with core time. A
difference of at most 8 ns changes nothing, and one of more than 8 ns and
4 ninths is loaded and counted in ``TOD_JUMPS``. The compare is made in
whole nanoseconds, so a difference in between can go either way. The
difference is taken across a second boundary, so a sample and a core time
on either side of one are compared as nanoseconds.

Core time is unlocked by a core reset, and by a tod reset from the third
core_clk edge after ``rst_tod_n`` falls. While unlocked, no event is
written and no message is inserted.

7. Transmission
===============

7.1 Scheduler
-------------

The tx_scheduler is the only client of SRAM C. Each C SRAM sees one visit
every four cycles, so a full scan, the tick, takes 1,024 cycles. With two
banks a visit starts every two cycles, alternating between the bank's two C
SRAMs, and two visits overlap, so its 512 rows take 1,024 cycles as well. The tick counter is 16
bits. The visit of a row is as follows.

=====  =====================================================================
Cycle  Action
=====  =====================================================================
v      read C at the row, read the row's group of 16 pending-reply flops
v+1    C data, forwarding of a register write to the same row. The row is
       due when enable and either request pending or
       ``(tick ^ phase) & (2^e - 1)`` is 0, with the tick of cycle v+2.
v+2    decide: alloc a request entry for a due row. A pending-reply flop
       set for the row posts a reply fetch and holds the row's request
       back, which then stays pending as if refused.
v+3    write C back with request pending set when refused, cleared when
       granted or disabled
=====  =====================================================================

Register accesses to C are posted in one holding register. An access to
another row reads C in cycle v+1 of a visit to the SRAM that holds the row, and a write puts the
row back, with its request-pending bit kept, in cycle v+1 of the next visit.
An access to the visited row is merged into its write-back. An access
finishes within 10 core cycles of its start, and a read of the
request-pending bit (bit 22) may be one visit old. Each bank has one
pending-reply flop per row (512 with two banks, 256 with four), set by the bank and cleared when the
scheduler posts the fetch. A set and a clear in the same cycle leave it set.
A fetch is posted only when the bank's fetch register is free. Otherwise the
flop stays set until a later visit.

7.2 Insert buffer
-----------------

The insert buffer has 16 entries. Entries kE to kE+E-1 belong to bank k,
with E = 16 / NUM_BANKS. It is the
only allocator. Each bank has two requesters: the context bank (stage E,
replies) and the scheduler (cycle v+2, requests). At most one grant is given
per bank per cycle, and the context bank wins. A reply fetch asks in stage E,
some cycles after the visit that posts it, so that visit holds the row's own
request back (7.1) and the reply takes the path's entry first. A request is
granted when no valid entry of the bank holds the path and an allowed entry
is free: the lowest free entry, or only the bank's last entry (entry 7 with
two banks, entry 3 with four) when the path is marked stale.
A refused requester keeps its message pending (5.3, 7.1).

An entry not completely sent within 65,536 cycles of its grant is released,
counted in ``MISSED_TX``, and its path is marked stale. A stale mark (one
flop per path) is cleared when an entry of that path completes its last
block. Paths absent from the Tx calendar therefore hold at most one entry of
their bank. Only the last entry of a bank can hold a stale path, so only
its completion clears a mark. There is one stale mark per path.

The stale marks of a bank have two read ports, one for each requester. The
row of a request is known and held in the two cycles before it, so the
mark is read over those two cycles: the row's group of 16 marks in the
first and one mark of the group in the second, each updated with the mark
writes of its cycle.

7.3 Tx inserter
---------------

A Tx in position with valid at 1 and an idle block is a candidate. Each ready
entry compares its path with the candidates, and the lowest candidate
position of that path takes its next block. An entry sends at most one block
a cycle and waits two cycles after a send before its next block. A request
entry sends one block (DMM or 1DM with T1) and is freed. A reply entry sends
DMR-1 with ``{tag, T1[39:0]}`` and is stamped T3. DMR-2 with
``{tag, T3 - T2}`` takes the first candidate of the path from the third
cycle after DMR-1 on, and the entry is then freed. T3 - T2 is formed from
the word's stamp in that third cycle and is in the entry when DMR-2 is
built, in the cycle after its candidate. The inserter registers each send
before the insert buffer sees it, so an entry is freed in the cycle after
its last block is placed.

8. Results
==========

A result record is 64 bits, as given below.

=======  ===================================================================
Bits     Field
=======  ===================================================================
63:60    type: 1 two-way delay, 2 one-way delay
59:50    path
49       delay below zero
48       delay clamped to 24 bits
47:24    variation (two-way), 0 for one-way
23:0     delay in ns, signed
=======  ===================================================================

Bit 48 marks only the clamp of the delay in bits 23:0 (2.3). A two-way
delay formed from a T4 - T1 saturated at 30 bits is not exact and is not
flagged when it lies within 24 bits.

Each bank has a two-entry result queue. The merge takes one record a cycle,
round-robin over the banks, into a 16-entry FIFO written on core_clk and read
on half_clk. A record that finds its bank queue full is dropped and counted in
``RESULT_DROPS``. The statistics are updated all the same. The merge reads
the FIFO's fill from a register formed a cycle ahead, so a place freed by a
transfer on the result port is offered to the merge from the first core_clk
cycle that begins after the transfer's half_clk edge. A record is
transferred on a half_clk edge with result_valid and result_ready both at 1.

9. Register ring
================

9.1 Ring words
--------------

Ring words are 64 bits: hop count [63:56], operation [55:52], address
[51:32] and data [31:0]. The operations are 1 read, 2 write, 8 read
response, 9 write response and 10 error response. A request with a hop count
of 0 is for this node. A request with a non-zero hop count leaves on ring out
one ring cycle later with the hop count less one. A response passes
unchanged. The ring carries at most one outstanding request in all, and the
master waits for its response before sending the next request to any node.
A request for this node that arrives while the node is busy is dropped and
counted in ``RING_OVERLAPS``.

9.2 Access
----------

A request is carried into core_clk with a four-phase handshake on held data.
Every read and write gets a response, an error response for an unknown
address or while core is in reset as the ring node sees it (3.3). A
register read of SRAM B or C waits for its bank slot, at most 64 core
cycles after the sweep.

10. Registers
=============

The registers are listed in the interface document. All counters are 32 bits
and saturate. A status register shows the sweep and the time lock.

11. Size
========

NUM_BANKS is set to 2, the value whose synthesized count lies nearer the
planned 50,000 instances. The counts below come from the flow's synthesis of
the RTL of run p4 in the run table, at each bank count, and were tabulated by
``scripts/unit_counts.py`` from the synthesis statistics. The row "other"
holds the clock gates, clock multiplexers, reset and bit synchronizers, the
top level's own cells and the 12 SRAM macros.

======================  ======  ========  =======  ======  ========  =======
Unit                    Copies  Cells     Flops    Copies  Cells     Flops
                        (2)     (2)       (2)      (4)     (4)       (4)
======================  ======  ========  =======  ======  ========  =======
tx_inserter             1       21,812    2,584    1       22,609    2,584
insert_buffer           1       19,801    3,109    1       19,877    3,165
event_queue             2       18,732    3,154    4       37,252    6,240
context_bank            2       17,770    1,763    4       31,408    3,503
rx_extractor            1       14,856    2,572    1       15,160    2,632
timestamp_unit          1       11,742    1,521    1       11,664    1,521
tx_scheduler            2       9,985     1,364    4       11,468    1,684
result_path             1       6,942     1,431    1       8,484     1,693
ring_node               1       4,757     614      1       5,578     692
other                   --      227       45       --      281       53
Total                   --      126,624   18,157   --      163,781   23,767
======================  ======  ========  =======  ======  ========  =======

With two banks the count is 2.5 times the planned 50,000 and under the
specification's ceiling of 150,000 synthesized cells, which four banks
exceed. Flip-flops take about a third of the cells, because each of the
18,157 maps to a scan flop and an output inverter in ASAP7, and the
eight-lane datapaths of the extractor, inserter and insert buffer are sized
by the stream width rather than by the bank count. Two banks keep the update
rate of section 5, since each bank executes one operation every two cycles
and the sustained workload offers it half an update a cycle.

The first synthesis (run s1) mapped 302,249 cells with four banks, before
the event queue write port and the Tx inserter match were restructured.

12. RTL freeze
==============

The RTL was first frozen at commit 7546b2e, after the first run to GDS
(run p6) and its sign-off reports asked for no change to the RTL. Run p9's
record then gave the reason for one more change: the event queue's column
crossbar left global routing with overflow that no layout remedy removed.
Commit e5abff6 replaced it by the two networks of section 4, and the RTL
is frozen at that commit. From this commit on, an RTL change needs a
reason from a report, a review or a failing test, written in its commit
message.

The frozen RTL synthesizes to 132,512 instances, of which 18,157 are
flops. The floorplan is sized from that synthesis for 53% utilization
before taps, as the table below shows (run p10, ``flow/floorplan.py``).

=========================================  ===================================
Figure                                     Value
=========================================  ===================================
Standard-cell area, flops as scan flops    17,528.9 um2
SRAM macro area (12 macros)                12,640.3 um2
Cell and macro area                        30,169.2 um2
Core                                       303.696 x 187.920 um, 57,070.6 um2
Die                                        305.856 x 191.160 um, 58,467.4 um2
Utilization of the core                    52.9%
=========================================  ===================================
