..
   ===========================================================================
   s1_first_synthesis.rst  Record of the first full synthesis
   ===========================================================================

==========================
Run s1: first synthesis
==========================

1. What was run
===============

``make -C flow synth`` on the full RTL, NUM_BANKS = 4, with the flow's
settings of the time (slang front end, hierarchical synthesis, an empty
adder map, ``SYNTH_ARGS = -noabc``, LVT, RVT and SLVT cells). Yosys finished
its mapping in about eight minutes. The flow's own step then stopped while
reading the constraints:

::

   Error: 1_2_yosys.sdc, 197 couldn't read file ".../skinkor_oam_scan.sdc":
   no such file or directory

2. Cause and fix
================

The main SDC sourced the scan-port SDC relative to its own folder, and the
flow copies the SDC into its results folder before reading it. The scan
file is now named through the variable ``SKINKOR_SCAN_SDC``, which the flow
configuration sets and sign-off does not need, because it lists both files.

3. Figures
==========

The mapped netlist holds 302,249 cells, 30,538 of them flip-flops. The
specification's section 11 gives the count by unit. The size is six times
the plan, so placement was not started: at this count it would not finish
in the time left, and its result would not stand for the design that ships.

==================  ===========  ==========
Figure              Plan         Run s1
==================  ===========  ==========
Cells               about 50,000  302,249
Flip-flops          about 21,600  30,538
Placed WNS          --           not run
==================  ===========  ==========

4. Not checked
==============

No timing, placement, utilization or floorplan check was made. The flow
through global placement and ``signoff run --early`` have not run on this
design.
