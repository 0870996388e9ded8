# ==============================================================================
# skinkor_oam.toml  Sign-off configuration of skinkor_oam
# ==============================================================================

include = "signoff/skinkor_oam.limits.toml"
design  = "design.json"
patience = 4

# half_clk comes from core_clk's PLL with its rising edges on every other
# core_clk edge, and the crossing is timed both ways.
related_clocks = [["core_clk", "half_clk"]]

# The final files of the ECO chain; -D final=6_final reads the route
# before the ECO stages.
[vars]
final = "7_final"

[files]
# The synthesized netlist with the RTL names that the final stage gives the
# packed array flops, so that equiv pairs them.
synth = "build/flow/1_synth_names.v"
odb   = "build/flow/$final.odb"
gds   = "build/flow/$final.gds"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/constraints/skinkor_oam.sdc", "flow/constraints/skinkor_oam_scan.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/skinkor_oam.sdc", "flow/constraints/skinkor_oam_scan.sdc"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are swapped in and stitched after placement"

# ------------------------------------------------------------------------------
# Lockup latches
# ------------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a scan chain moves to another clock tree"

# ------------------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.request", "u_ring_node.acknowledge", "u_timestamp.request", "u_timestamp.acknowledge"]
reason = "toggle handshakes of the ring node and the time-of-day sampler, each into a two-stage synchronizer"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_core_n", "rst_half_n", "rst_tod_n", "rst_ring_n"]
reason = "asynchronous reset ports, each into a two-stage reset synchronizer in every domain that takes it"

[[crossing]]
scheme = "reset"
modes  = ["shift"]
from   = ["rst_core_n", "rst_half_n", "rst_tod_n", "rst_ring_n"]
reason = "in shift the reset ports still reach only the synchronizers' first stages; test_mode holds the synchronized resets inactive"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.held_op", "u_ring_node.held_address", "u_ring_node.held_data"]
reason = "ring request held stable in ring_clk until acknowledged; core_clk loads it on the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.core_response_data", "u_ring_node.core_response_error"]
reason = "core response held stable while acknowledge is 1; ring_clk loads it on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_timestamp.tod_held"]
reason = "time of day held stable in tod_clk during the handshake; core_clk samples it on the synchronized request toggle"

# ------------------------------------------------------------------------------
# Coverage
# ------------------------------------------------------------------------------

[[coverage.exclude]]
module = "ring_node"
text   = ["default: begin"]
reason = "core_state is a three-bit code assigned only its four named states from reset on, so no input reaches the default arm"

# ------------------------------------------------------------------------------
# Power feed
# ------------------------------------------------------------------------------

# The grid is fed on M9 at points 50 um apart for each rail, as the chip's
# bumps over the block would (specification, power grid). The points lie on
# the M9 straps of pdn.tcl: VDD straps centred at x = 9.28 + 25k um and VSS
# straps at x = 6.08 + 25k um, so VDD takes every other VDD strap from
# x = 9.28 and VSS every other VSS strap from x = 31.08, both at
# y = 20, 70, 120 and 170 um. A VSS column stands 21.8 um east of a VDD column.
[power]
sources.VDD = [
  ["M9", 9.28, 20.0], ["M9", 59.28, 20.0], ["M9", 109.28, 20.0], ["M9", 159.28, 20.0], ["M9", 209.28, 20.0], ["M9", 259.28, 20.0],
  ["M9", 9.28, 70.0], ["M9", 59.28, 70.0], ["M9", 109.28, 70.0], ["M9", 159.28, 70.0], ["M9", 209.28, 70.0], ["M9", 259.28, 70.0],
  ["M9", 9.28, 120.0], ["M9", 59.28, 120.0], ["M9", 109.28, 120.0], ["M9", 159.28, 120.0], ["M9", 209.28, 120.0], ["M9", 259.28, 120.0],
  ["M9", 9.28, 170.0], ["M9", 59.28, 170.0], ["M9", 109.28, 170.0], ["M9", 159.28, 170.0], ["M9", 209.28, 170.0], ["M9", 259.28, 170.0],
]
sources.VSS = [
  ["M9", 31.08, 20.0], ["M9", 81.08, 20.0], ["M9", 131.08, 20.0], ["M9", 181.08, 20.0], ["M9", 231.08, 20.0], ["M9", 281.08, 20.0],
  ["M9", 31.08, 70.0], ["M9", 81.08, 70.0], ["M9", 131.08, 70.0], ["M9", 181.08, 70.0], ["M9", 231.08, 70.0], ["M9", 281.08, 70.0],
  ["M9", 31.08, 120.0], ["M9", 81.08, 120.0], ["M9", 131.08, 120.0], ["M9", 181.08, 120.0], ["M9", 231.08, 120.0], ["M9", 281.08, 120.0],
  ["M9", 31.08, 170.0], ["M9", 81.08, 170.0], ["M9", 131.08, 170.0], ["M9", 181.08, 170.0], ["M9", 231.08, 170.0], ["M9", 281.08, 170.0],
]
