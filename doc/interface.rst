..
   ===========================================================================
   interface.rst  Skinkor-OAM ports, ring protocol and registers
   ===========================================================================

=============================
Skinkor-OAM interface
=============================

1. Design
=========

Skinkor-OAM connects to the MTN path layer and the channel calendar on four
streams, to the OAM processor on the result port, to the chip's time unit on
the time-of-day port and to the register ring. The behaviour behind these
ports is given in the Skinkor-OAM block specification. Every rule needed to
check the block from its ports and registers is given here or in that
specification.

2. Ports
========

2.1 Port list
-------------

The ports of ``skinkor_oam`` are listed below. Budgets are the functional
minimum and maximum input or output delay in ps, counted from the mean clock
arrival at the block's registers. Every input is driven by
``BUFx4_ASAP7_75t_R`` and every output carries 5 fF. The budgets in shift
mode and their derivation are given in the Skinkor-OAM integration notes.

========================  ===  =========  ======  =========================
Port                      Dir  Clock      Edge    Budget min / max (ps)
========================  ===  =========  ======  =========================
``rx_in_block[527:0]``    in   core_clk   south   input 60 / 355
``rx_in_path[79:0]``      in   core_clk   south   input 60 / 355
``rx_in_valid[7:0]``      in   core_clk   south   input 60 / 355
``rx_out_block[527:0]``   out  core_clk   south   output -20 / 400
``rx_out_path[79:0]``     out  core_clk   south   output -20 / 400
``rx_out_valid[7:0]``     out  core_clk   south   output -20 / 400
``tx_in_block[527:0]``    in   core_clk   south   input 60 / 355
``tx_in_path[79:0]``      in   core_clk   south   input 60 / 355
``tx_in_valid[7:0]``      in   core_clk   south   input 60 / 355
``tx_out_block[527:0]``   out  core_clk   south   output -20 / 400
``tx_out_path[79:0]``     out  core_clk   south   output -20 / 400
``tx_out_valid[7:0]``     out  core_clk   south   output -20 / 400
``result_data[63:0]``     out  half_clk   south   output 40 / 800
``result_valid``          out  half_clk   south   output 40 / 800
``result_ready``          in   half_clk   south   input 40 / 800
``tod_time[79:0]``        in   tod_clk    north   input 0 / 1600
``tod_valid``             in   tod_clk    north   input 0 / 1600
``ring_in_data[63:0]``    in   ring_clk   north   input 0 / 2000
``ring_in_valid``         in   ring_clk   north   input 0 / 2000
``ring_out_data[63:0]``   out  ring_clk   north   output 0 / 2000
``ring_out_valid``        out  ring_clk   north   output 0 / 2000
``core_clk``              in   clock      north
``half_clk``              in   clock      north
``tod_clk``               in   clock      north
``ring_clk``              in   clock      north
``scan_clk``              in   clock      north
``rst_core_n``            in   async      north   synchronized in core_clk
``rst_half_n``            in   async      north   synchronized in half_clk
``rst_tod_n``             in   async      north   synchronized in tod_clk
``rst_ring_n``            in   async      north   synchronized in ring_clk
``test_mode``             in   static     north   constant in each mode
``scan_en``               in   scan_clk   north   input 0 / 40% of period
``scan_in[15:0]``         in   scan_clk   north   input 0 / 40% of period
``scan_out[15:0]``        out  scan_clk   north   output 0 / 40% of period
========================  ===  =========  ======  =========================

In the functional mode ``scan_en`` is held at 0 and the scan ports count
from core_clk. ``scan_out`` is 0 in the RTL and carries the chains once they
are stitched after placement.

2.2 Clocks, resets and modes
----------------------------

The clock frequencies and relations are given in the specification's section
3.1. Every reset port is active low and asynchronous. A reset must be held
low for at least 16 ns (four ring_clk cycles), with every clock running, so
that every crossing sees it from both sides. The
effect of a reset of one domain alone is given in the specification's section
3.3. ``test_mode`` is 0 in the functional mode and 1 in shift, where every
functional clock root carries scan_clk and the synchronized resets are held
inactive.

2.3 Stream positions
--------------------

Each stream carries eight blocks a cycle. The fields of position p
(0 to 7) are given below for the Rx in port. The other three streams use the
same layout with their own prefix.

======================================  ====================================
Field                                   Bits
======================================  ====================================
66b block of position p                 ``rx_in_block[66p+65:66p]``
path index of position p                ``rx_in_path[10p+9:10p]``
valid of position p                     ``rx_in_valid[p]``
======================================  ====================================

Bit 0 of a block is its first bit on the line. The block fields, the OAM
delay block, the idle block and the four message formats are given in the
specification's section 2. The path index selects the bank and the row:
``path[0]`` and ``path[9:1]`` with two banks, ``path[1:0]`` and
``path[9:2]`` with four. ``STATUS`` gives the bank count.

3. Streams
==========

3.1 Rx
------

A block presented at Rx in in cycle n leaves Rx out in cycle n + 3 at the
same position, with its path and valid unchanged. An OAM delay block is
replaced by the idle block ``{56'h0, 8'h1E, 2'b10}``. Every other block,
an OAM block with a message type outside 1 to 4 included, passes unchanged.
The latency is the same in every state, and the streams have no
backpressure.

From the cycle after the sweep is done and core time is locked
(``STATUS``), each OAM delay block at a position with valid at 1 gives one event to the queue of its path's
bank, stamped at Rx in as given in the specification's section 6.1. Each
queue has 16 entries. When the events of one cycle for one bank exceed the
free entries, the lowest positions are kept and the rest are dropped and
counted in ``EVENT_DROPS`` of that bank. An event written to a queue is
counted in ``OAM_RECEIVED``.

3.2 Tx
------

A block presented at Tx in in cycle n leaves Tx out in cycle n + 4 at the
same position, with its path and valid unchanged. A position with valid at
1 that carries an idle block can instead carry the next block of a message
held for its path. The other blocks pass unchanged. Every inserted block is
counted in ``OAM_SENT``.

The messages are sent as follows.

=============  ============================================================
Message        Sent
=============  ============================================================
1DM or DMM     when the path's request is due (PATH_CONFIG, section 7.3),
               as one block with T1, the Tx out time of its own position
DMR-1, DMR-2   after a DMM of the path is received, DMR-1 with
               ``{tag, T1[39:0]}`` at T3, then DMR-2 with ``{tag, T3 - T2}``
               at a later idle of the path
=============  ============================================================

A path has at most one message in the insert buffer at a time. The lowest
idle position of the path in a word takes the message's next block. After a
block is sent, the message sends nothing in the next two cycles. A message
not sent completely within 65,536 cycles of its grant is abandoned and
counted in ``MISSED_TX``.

No block is inserted until the cycle after the sweep is done and core time
is locked. In that time Tx out carries Tx in unchanged.

4. Result port
==============

A result record is 64 bits, in the format of the specification's section 8.
A record leaves for every accepted DMR-2 and every 1DM received.

A record is transferred on a half_clk rising edge at which ``result_valid``
and ``result_ready`` are both 1. Once ``result_valid`` is 1 it stays at 1
with ``result_data`` unchanged until the transfer, unless half or core enters
reset. ``result_ready`` can change in any cycle. Records of one path leave
in the order of their operations. Records of different banks are merged
round-robin, so their order is free.

The block holds up to 16 records on the port side, including the record on
``result_data``, and two per bank. A record that finds its bank's queue full
is dropped and counted in ``RESULT_DROPS``, and the statistics are updated
all the same. A place freed by a transfer can be taken by a waiting record
from the first core_clk cycle that begins after the transfer's half_clk
edge. ``result_valid`` is 0 while half is in reset, and from the
first half_clk edge after core enters reset. A record can still be taken at
that edge.

5. Time of day
==============

``tod_time[79:0]`` is ``{seconds[47:0], nanoseconds[31:0]}`` and is sampled
on a tod_clk rising edge at which ``tod_valid`` is 1. A sample is the time of
day at that edge in whole nanoseconds, truncated. The port has no ready. A
sample that arrives while the previous one is still crossing into core_clk
is ignored. The lock rules, the 8 ns jump threshold and ``TOD_JUMPS`` are
given in the specification's section 6.2.

6. Register ring
================

6.1 Ring words
--------------

A ring word is presented with ``ring_in_valid`` at 1 and sampled on a
ring_clk rising edge. Its fields are given below.

=======  ===========  =======================================================
Bits     Field        Value
=======  ===========  =======================================================
63:56    hop count    0 for this node
55:52    operation    1 read, 2 write, 8 read response, 9 write response,
                      10 error response
51:32    address      20-bit register word address (section 7)
31:0     data         write data, or read data in a read response
=======  ===========  =======================================================

6.2 Protocol
------------

The ring master sends one request and waits for its response before it
sends the next request to any node. A request with a hop count of 0 is for
this node. The node answers every read and write for it with exactly one
response word, as given below.

==============  =======  ==========  =================  ====================
Request         Hop      Operation   Address            Data
==============  =======  ==========  =================  ====================
read            0        8           request's address  register value
write           0        9           request's address  0
refused         0        10          request's address  0
==============  =======  ==========  =================  ====================

A register narrower than 32 bits reads with zeros above its field. The
response is sent when the access is complete in core_clk. Accesses to
``PATH_CONFIG`` and ``PATH_STATS`` wait for their bank slot, at most 64
core cycles after the sweep. A read that follows the response of a write to
the same address returns the written value.

6.3 Error responses
-------------------

An error response (operation 10) is returned in the cases below.

* The address is not in the register map, ``PATH_STATS`` fields 6 and 7
  included.
* The operation of a request for this node is not 1 or 2.
* Core is in reset when the request is sampled, or enters reset before the
  access completes. The ring node judges core reset from its own two-stage
  synchronizer of ``rst_core_n`` in ring_clk, so requests sampled before the
  third ring_clk edge after ``rst_core_n`` rises get an error response, and
  requests from the third edge on are served.

A write to a read-only register gets a write response and changes nothing.

6.4 Pass-through and overlap
----------------------------

Operations 8, 9 and 10 are responses, and every other operation is a
request. A request with a non-zero hop count leaves on ring out one ring
cycle later,
with the hop count less one and its other fields unchanged. A response word
(operations 8, 9 and 10) leaves on ring out one ring cycle later, unchanged.

A request for this node that arrives while the node is still busy with an
earlier one is dropped without a response and counted in ``RING_OVERLAPS``.
The earlier request is answered as usual.

7. Registers
============

7.1 Register map
----------------

The registers are 32 bits wide at 20-bit word addresses, as listed below.
Reset values hold after a core reset and the sweep, except for
``RING_OVERLAPS``, which is reset by the ring reset.

=================  ================  =====  ============  =====================
Address            Name              Acc    Reset         Content
=================  ================  =====  ============  =====================
0x00000            ID                RO     0x534B4F41    block identifier
0x00001            STATUS            RO     see 7.2       sweep and time lock
0x00002            COUNTER_CLEAR     WO     0x00000000    any write clears
                                                          every counter
0x00010 + b        EVENT_DROPS       RO     0             bank b (0 to 3),
                                                          0 for b >= banks
0x00014            RESULT_DROPS      RO     0             counter (7.4)
0x00015            MISSED_TX         RO     0             counter (7.4)
0x00016            TAG_MISMATCHES    RO     0             counter (7.4)
0x00017            NEG_DELAYS        RO     0             counter (7.4)
0x00018            TOD_JUMPS         RO     0             counter (7.4)
0x00019            RING_OVERLAPS     RO     0             counter (7.4)
0x0001A            OAM_RECEIVED      RO     0             counter (7.4)
0x0001B            OAM_SENT          RO     0             counter (7.4)
0x01000 + path     PATH_CONFIG       RW     0x00000000    path 0 to 1023 (7.3)
0x02000 + 8 path   PATH_STATS        R,     see 7.5       path 0 to 1023,
+ field                              WC                   field 0 to 5 (7.5)
=================  ================  =====  ============  =====================

RO is read only, WO write only (reads return 0), RW read and write, and WC
means that a write with any data clears the path's whole statistics row.

7.2 STATUS
----------

The fields of ``STATUS`` are given below. Bits 31:8 and 3:2 read 0.

=====  ==============  ========================================================
Bit    Field           Meaning
=====  ==============  ========================================================
0      sweep busy      1 from core reset until the SRAM sweep of every bank
                       is done (256 cycles)
1      time locked     1 while core time is locked to the time of day
7:4    banks           NUM_BANKS, the number of context banks (2 or 4)
=====  ==============  ========================================================

After a core reset, bit 0 reads 1 until the sweep is done. Bit 1 is set
when the first time-of-day sample after a core or tod reset is loaded, which
can be during the sweep, so bits 1:0 can read 3 while the sweep runs. Events
and insertion still wait for both (3.1, 3.2).

7.3 PATH_CONFIG
---------------

The fields of ``PATH_CONFIG`` are given below. A write sets bits 21:0 and
ignores bits 31:22.

=======  =================  ===================================================
Bits     Field              Meaning
=======  =================  ===================================================
0        enable             1 sends requests for the path
1        kind               0 DMM (two-way), 1 1DM (one-way)
5:2      exponent e         request period of 2^e ticks of 1,024 cycles
21:6     phase              request when ``(tick ^ phase) & (2^e - 1)`` is 0
22       request pending    read only, a due request not yet granted an entry
31:23    zero
=======  =================  ===================================================

The tick counter is 16 bits and advances once per scan of SRAM C (1,024
cycles). A request that is due but refused an entry, or held back because
the row's reply is pending (8.1), stays pending and is tried at later visits
of its row until granted or until the path is disabled.

7.4 Counters
------------

Every counter is 32 bits, saturates at 0xFFFFFFFF and is cleared by a write
to ``COUNTER_CLEAR``. What each counts is given below.

==================  ===========================================================
Counter             Counts
==================  ===========================================================
EVENT_DROPS b       events dropped because bank b's queue was full
RESULT_DROPS        result records dropped because their bank queue was full
MISSED_TX           messages abandoned 65,536 cycles after their grant
TAG_MISMATCHES      DMR-2 blocks discarded (no valid assembly, or other tag)
NEG_DELAYS          one-way or two-way delays below zero
TOD_JUMPS           time-of-day samples loaded while locked (difference
                    above 8 ns)
RING_OVERLAPS       requests for this node dropped while it was busy
OAM_RECEIVED        events written to a queue
OAM_SENT            OAM blocks inserted on Tx out
==================  ===========================================================

7.5 PATH_STATS
--------------

The six fields of a path's statistics row are given below. The reset value
is the value after the sweep or after a clear.

=====  ===================  ==========================================  ==========
Field  Name                 Content                                     Reset
=====  ===================  ==========================================  ==========
0      minimum              two-way minimum (24 bits), sign-extended    0x007FFFFF
1      maximum              two-way maximum (24 bits), sign-extended    0xFF800001
2      last                 last two-way delay, sign-extended           0
3      sum low              sum of delays, bits 31:0                    0
4      sum high             sum bits 39:32, sign-extended               0
5      count                count of delays, saturates at 65,535        0
=====  ===================  ==========================================  ==========

Delays are signed nanoseconds. The update rules are given in the
specification's section 5.3. A 1DM never changes the statistics.

8. Requests that meet on one resource
=====================================

The outcome of every case in which two requests can meet on one entry, row,
register or port is given below. Where the order is stated to be free, a
test must accept either order.

8.1 Insert buffer and transmission
----------------------------------

The cases on the insert buffer and the Tx stream are listed below.

=================================  ============================================
Case                               Outcome
=================================  ============================================
A DMM arrives while the path's     The reply is refused, because the path holds
own request waits in an entry      an entry. A keeps T1, T2 and the tag with
                                   reply pending, and the pending-reply flop is
                                   set. The request block leaves first. At
                                   every later visit of the row while the flop
                                   is set, the scheduler holds the path's own
                                   request back, which stays pending as if
                                   refused, and posts the reply fetch where
                                   the fetch spacing allows. The fetch takes
                                   the entry once it is free,
                                   DMR-1 and DMR-2 then leave whole, in that
                                   order, and the request is sent at a later
                                   visit.
A request is due while the path's  The request is refused and stays pending in
reply holds its entry              C. It is tried at every later visit of the
                                   row and leaves after DMR-2.
Bank and scheduler allocate for    The bank's reply is granted and the
one path in the same cycle         scheduler's request is refused and stays
                                   pending. Only one grant is given per bank
                                   per cycle, so the same holds for two paths
                                   of one bank. A reply fetch asks several
                                   cycles after the visit that posts it, so
                                   that visit holds the row's request back
                                   and the reply is granted first.
Two idles of one path in one word  The lowest position takes the message's
                                   next block. The other idle passes as an
                                   idle, because a message sends at most one
                                   block a cycle and then waits two cycles.
A path marked stale asks for an    It can take only the last entry of its bank
entry                              (7 with two banks, 3 with four). Other
                                   paths of the bank keep the rest.
=================================  ============================================

8.2 Rows of SRAM A, B and C
---------------------------

The cases on one SRAM row are listed below. Operations of one bank take
slots in the order register access, reply fetch, event.

=================================  ============================================
Case                               Outcome
=================================  ============================================
Two OAM blocks of one path in one  Their events enter the queue in position
word                               order and are processed in that order, so a
                                   DMR-1 at a lower position pairs with a
                                   DMR-2 at a higher one.
Back-to-back updates to one row    They run at full rate. The second operation
                                   sees the first one's new row through
                                   forwarding, so the result equals that of
                                   two separate updates.
A reply fetch and a DMM on one     They take separate slots and the later one
row                                sees the newer state through forwarding. A
                                   DMM granted before the fetch leaves nothing
                                   pending, so the fetch does nothing. A
                                   pending reply that a newer DMM replaces is
                                   never sent.
A DMR-2 whose DMR-1 was lost       With no valid assembly, or an assembly of
                                   another tag, the DMR-2 is discarded and
                                   counted in ``TAG_MISMATCHES``. No record
                                   leaves and the statistics are unchanged.
A statistics clear and an update   They take separate slots. An update after
of one row                         the clear is kept. Which comes first is
                                   free.
A ring write and a scan visit to   Neither is lost. The row keeps the written
one C row                          configuration and the request-pending bit
                                   decided by the visit. Whether this visit or
                                   the next one uses the new configuration is
                                   free.
A pending-reply mark and its       The flop stays set and the reply is fetched
clear in one cycle                 at a later visit.
=================================  ============================================

8.3 Registers
-------------

The cases on registers are listed below.

=================================  ============================================
Case                               Outcome
=================================  ============================================
A register access while the sweep  ``PATH_CONFIG`` and ``PATH_STATS`` accesses
runs                               wait until the sweep is done and then for
                                   their bank slot. Other registers answer
                                   without waiting.
``COUNTER_CLEAR`` and a counter    The clear wins. The counter reads 0 and the
increment in one cycle             increment is lost.
A request for this node while the  The new request is dropped without a
node is busy                       response and counted in ``RING_OVERLAPS``.
=================================  ============================================

8.4 Reset in mid-transfer
-------------------------

The effect of a reset on a transfer in progress at each port is listed
below. An access in the first cycle after a reset ends, as the port's own
synchronizer of that reset sees it, is served as in normal operation. For
the ring port after a core reset this is the third ring_clk edge after
``rst_core_n`` rises (6.3).

=================================  ============================================
Case                               Outcome
=================================  ============================================
Core reset with traffic on the     The streams keep their latency. Rx out
streams                            carries Rx in with OAM delay blocks replaced
                                   by idles, and Tx out carries Tx in unchanged
                                   until the sweep is done and time is locked.
                                   Messages in the insert buffer are lost.
Half or core reset while a record  ``result_valid`` falls to 0 and the records
waits on the result port           held on the port side are discarded without
                                   a count. Records that reach the port side in
                                   reset are dropped and counted in
                                   ``RESULT_DROPS``.
Tod reset during the time-of-day   The sample is discarded. Core time keeps
handshake                          running, unlocked, and loads the first
                                   sample after the reset.
Core reset during the time-of-day  Core time is unlocked. The handshake stays
handshake                          idle until both domains are out of reset,
                                   and the first sample after that is loaded.
Ring reset during a ring request   The node's state is cleared and
                                   ``ring_out_valid`` is 0. A core access
                                   already started completes, so a write takes
                                   effect once, and its response is discarded.
                                   A request accepted after the reset is
                                   served normally once that access has
                                   completed, so its response can come later
                                   by up to one bank-slot wait.
Core reset during a ring request   The request gets an error response. The
                                   sweep restores every SRAM row to its reset
                                   value.
=================================  ============================================
