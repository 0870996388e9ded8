# ==============================================================================
# port_strip.tcl  Partial blockage over the port strip
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# The port flops sit under the south pins at no more than 55% density.
set strip_height 10.0
set blockage [odb::dbBlockage_create $block [$core xMin] [$core yMin] [$core xMax] \
  [expr {[$core yMin] + round($strip_height * $dbu)}]]
$blockage setMaxDensity 55.0
