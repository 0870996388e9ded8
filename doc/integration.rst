..
   ===========================================================================
   integration.rst  Skinkor-OAM chip integration notes
   ===========================================================================

================================
Skinkor-OAM integration notes
================================

1. Design
=========

Skinkor-OAM is one flat hard block in ASAP7 with its long edge south. The
five wide interfaces enter on the south edge in the path layer's pin order,
and the clocks, time of day, ring, resets and scan enter on the north edge.
Its ports and registers are given in the Skinkor-OAM interface document.

2. Pin order
============

2.1 South edge
--------------

The south edge holds 2,530 pins. They are placed west to east in the order
below, and alternate between M5 and M7 so that neighbours share one slot
pitch.

=============  ==============================================================
Group          Pins, west to east
=============  ==============================================================
position 0     ``rx_in`` block, path and valid bits of position 0, then the
               same for ``rx_out``, ``tx_in`` and ``tx_out``
position 1     as position 0, for position 1
...            ...
position 7     as position 0, for position 7
result         ``result_data[0]`` to ``result_data[63]``, ``result_valid``,
               ``result_ready``
=============  ==============================================================

Within a field, bits run from the lowest to the highest index of that
position (``block[66p]`` to ``block[66p+65]``, then ``path[10p]`` to
``path[10p+9]``, then ``valid[p]``).

2.2 North edge
--------------

The north pins run west to east in the order below, at a pitch of 0.432 um,
and also alternate between M5 and M7. The clock pins sit at the centre of
the edge, with the four clock muxes placed beside them.

=============  ==============================================================
Group          Pins, west to east
=============  ==============================================================
time of day    ``tod_time[0]`` to ``tod_time[79]``, ``tod_valid``
ring in        ``ring_in_data[0]`` to ``ring_in_data[63]``, ``ring_in_valid``
clocks         ``core_clk``, ``half_clk``, ``tod_clk``, ``ring_clk``,
               ``scan_clk``
ring out       ``ring_out_data[0]`` to ``ring_out_data[63]``,
               ``ring_out_valid``
resets         ``rst_core_n``, ``rst_half_n``, ``rst_tod_n``, ``rst_ring_n``
test           ``test_mode``, ``scan_en``
scan           ``scan_in[k]`` and ``scan_out[k]`` in pairs, k from 0 to 15
=============  ==============================================================

3. Clocking
===========

core_clk and half_clk come from the chip PLL and are built together. Their
trees are built to a mean register arrival of 350 ps within 20 ps at SS and
padded at the root when the tree comes out short. Skew across both clocks is
at most 80 ps. The 350 ps equals the path layer's insertion delay, so the
registers on both sides of the south edge switch on the same edge and the
port budgets of section 4 count from that common point.

Port input flops are clocked 0 to 30 ps before the mean and output flops 0
to 30 ps after it. This helps both hold windows and stays within the 5% of
the period (44 ps) in which sign-off holds the port registers. The SRAM
clock pins are placed 40 to 60 ps ahead of their bank flops to meet the
macros' input hold.

tod_clk and ring_clk are asynchronous to core_clk in the functional mode.
In shift, scan_clk reaches every register through the four clock muxes, so
their crossings become paths of one clock. The half_clk, tod_clk and
ring_clk trees are therefore padded at their roots, after the tree is
built, to core_clk's mean arrival within 10 ps. The SRAM clock pins are
taken off the tree builder's macro tree and driven through a buffer from
the register-tree net that gives them their lead. Clock nets are routed on
M5 and M6, and the tree's trunk nets carry its double-spacing rule.

4. Port budgets
===============

4.1 Reference
-------------

Every budget counts from the mean arrival of its clock at the block's
registers. For core_clk and half_clk this point is 350 ps after the clock
pin, which is also where the path layer's and the OAM processor's registers
are clocked. The stream budgets therefore hold only while the block's tree
meets its 350 ps target. A tree of 280 ps would make Rx out and Tx out
change 70 ps early at the path layer's registers and fail its hold, while the
block's own sign-off still passed.

4.2 Inputs
----------

An input budget is the earliest and latest arrival of the data at the pin
after the common clock edge. It is the neighbour's clock-to-output range
plus the wire delay range to the pin.

=============  ==============================================  ============
Bound          Derivation                                      Stream value
=============  ==============================================  ============
minimum        neighbour's minimum clock-to-output plus the    60 ps
               shortest wire
maximum        neighbour's maximum clock-to-output plus the    355 ps
               longest wire
=============  ==============================================  ============

Measured from the core_clk pin, Rx in and Tx in data therefore arrive
between 410 ps and 705 ps. At 888.9 ps and 25 ps setup uncertainty, the
block keeps 508.9 ps from the pin to its first flop. For hold, the 60 ps
minimum must cover the flop's hold and 8 ps uncertainty, which the early
clock of the input flops helps.

4.3 Outputs
-----------

An output budget is taken from the receiver. The maximum is the receiver's
setup plus the longest wire, and the minimum is the shortest wire less the
receiver's hold. A minimum below zero is correct and is kept with its sign.

=============  ==============================================  ============
Bound          Derivation                                      Stream value
=============  ==============================================  ============
minimum        shortest wire minus the receiver's hold         -20 ps
maximum        receiver's setup plus the longest wire          400 ps
=============  ==============================================  ============

The -20 ps minimum means that the path layer's registers need Rx out and Tx
out to hold for 20 ps after their clock edge. With 8 ps hold uncertainty,
data must change no earlier than 28 ps after the mean arrival, or 378 ps
after the core_clk pin. The maximum leaves 463.9 ps from the launching edge
to the pin after 25 ps setup uncertainty.

4.4 Other ports
---------------

The budgets of the slower ports are given below.

==============  ==========  ===============  ===============================
Port group      Clock       Min / max (ps)   Derivation
==============  ==========  ===============  ===============================
result, in      half_clk    40 / 800         OAM processor's output timing
                                             on the common 350 ps point
result, out     half_clk    40 / 800         OAM processor's setup and hold
tod_time        tod_clk     0 / 1600         half of the 3.2 ns period
ring in, out    ring_clk    0 / 2000         half of the 4.0 ns period
scan            core_clk    0 / 40%          40% of the period each side
==============  ==========  ===============  ===============================

No minimum is given by the time unit or the ring, so zero is used, which is
the harder case for hold. The resets are asynchronous and only their wire to
the first synchronizer stage is bounded, at one core_clk period.

4.5 Shift mode
--------------

In shift every budget counts from scan_clk at 10 ns. The neighbours' timing
does not change with the mode, so the stream and result ports keep their
functional minimum delays. The shift budgets are given below.

================  ================  ================
Port group        Input (ps)        Output (ps)
================  ================  ================
Rx and Tx         60 / 4000         -20 / 4000
result            40 / 4000         40 / 4000
every other port  0 / 4000          0 / 4000
================  ================  ================

5. Resets
=========

Each domain has its own active-low reset port, and the domains can be reset
in any order and at any time. A reset must be held low for at least 16 ns
(four ring_clk cycles), with every clock running. Each port enters a two-stage
synchronizer in its own domain, so its effect starts two cycles after the
port falls and ends two cycles after it rises. Core logic takes one more
register stage, so a core reset starts and ends three core cycles after
the port edge.

After a core reset the block sweeps its SRAMs for 256 core cycles. It
writes events and inserts messages once the sweep is done and a time-of-day
sample is loaded, which can happen during the sweep. ``STATUS`` shows both.
The effect of each reset alone is given in the specification's section 3.3.

6. Power
========

The grid is fed on M9 at points 50 um apart for each rail, as from the
chip's bumps over the block. M8 and M9 carry power only, and signals stay on
M1 to M7.

The SRAM power used for the static IR analysis is given below.

===================  =====  ================  ============
Macro                Count  Power each        Total
===================  =====  ================  ============
fakeram_256x128      8      3.0 mW            24.0 mW
fakeram7_256x32      4      1.0 mW            4.0 mW
===================  =====  ================  ============

The static IR drop inside the block is at most 3% per rail, counted from the
M9 feed points. The chip's drop from its supply to those points adds to it,
so the chip's own grid must fit its share of the total supply drop beside
the block's 3%.

7. Hand-off views
=================

The hand-off views are listed below. The routed views are built by
``make -C flow eco``, which ``make signoff`` runs, into ``build/flow``.

=============  ===================================  ===========================
View           Content                              File
=============  ===================================  ===========================
SDC            functional and shift constraints     ``skinkor_oam.sdc`` and
                                                    ``skinkor_oam_scan.sdc``,
                                                    in ``flow/constraints``
netlist        routed Verilog netlist               ``7_final.v``
database       routed OpenROAD database             ``7_final.odb``
SPEF           parasitics of the final extraction   ``7_final.spef``
GDS            layout                               ``7_final.gds``
LEF            abstract with pins and blockages     not built yet
Liberty        timing model                         not built yet
=============  ===================================  ===========================

The pin order is that of section 2. The SDC takes its mode from the
environment variable ``SIGNOFF_MODE`` (``func`` or ``shift``), else from the
Tcl variable ``sdc_mode``, and is ``func`` when neither is set. It sources
the port reference file of the sign-off installation,
``/opt/signoff/sdc.tcl``, which refers each port budget to the clock pin of
the register nearest the mean clock arrival of the loaded database, so the
SDC is read after the database. The scan port budgets are read from
``skinkor_oam_scan.sdc``, either listed after the main file or named by
``SKINKOR_SCAN_SDC``. Clocks are propagated when the Tcl variable
``clock_tree_built`` is 1.
