# ==============================================================================
# pdn.tcl  Rails, straps and upper mesh with SRAM grids
# ==============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Standard-cell grid
# ------------------------------------------------------------------------------

define_pdn_grid -name core_grid -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M5 -width 0.12  -spacing 0.072 -pitch 10.8 -offset 1.5
add_pdn_stripe -grid core_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.5
add_pdn_stripe -grid core_grid -layer M8 -width 1.6   -spacing 1.6   -pitch 25.0 -offset 5.0
add_pdn_stripe -grid core_grid -layer M9 -width 1.6   -spacing 1.6   -pitch 25.0 -offset 5.0

add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}

# M6 and M8 run parallel, so the mesh lands on the M5 straps. The stock via
# arrays through V6 break the deck's cut spacing.
add_pdn_connect -grid core_grid -layers {M5 M8} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# SRAM grids
# ------------------------------------------------------------------------------

define_pdn_grid -name sram_grid -voltage_domains CORE -macro \
  -cells {fakeram_256x128 fakeram7_256x32} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_connect -grid sram_grid -layers {M4 M5}
add_pdn_connect -grid sram_grid -layers {M5 M6}
