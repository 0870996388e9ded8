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
=====  ========  ===========  =========  =========  ========  ==========  =====  ===========

Run s1 mapped 302,249 cells and stopped at the constraint read. Its record
is ``s1_first_synthesis.rst``. The constraints were also read in OpenROAD on
a netlist with the top's ports, its four clock muxes and one SRAM of each
kind, in both modes, and matched every name.
