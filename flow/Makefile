# ==============================================================================
# Makefile  Synthesis, floorplan and placement of skinkor_oam
# ==============================================================================

FLOW_HOME  ?= /opt/orfs/flow
REPO       := $(abspath ..)
BUILD      := $(REPO)/build/flow
ORFS_WORK  := $(BUILD)/orfs
RESULTS    := $(ORFS_WORK)/results/asap7/skinkor_oam/base
LOGS       := $(ORFS_WORK)/logs/asap7/skinkor_oam/base
PYTHON     ?= python3
NUM_CORES  ?= 8

# The platform overwrites DONT_USE_CELLS, so the list goes on the command line.
# DFFHQx4 has no scan twin; SDFH stays usable so that repair can size scan flops.
DONT_USE   := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*

# From the clock tree on, timing repair also reads the typical corner, since
# hold must close at SS, TT and FF. Placement repairs setup at SS only.
LATE      := CORNERS="slow typical fast"

# Reduced effort for CI: global placement without the routability passes
CI_EFFORT  := GPL_ROUTABILITY_DRIVEN=0

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath config.mk) \
       WORK_HOME=$(ORFS_WORK) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)" $(EFFORT)

RTL        := $(wildcard $(REPO)/rtl/*.sv)
HOOKS      := config.mk scan_swap.tcl pdn.tcl fastroute.tcl constraints/skinkor_oam.sdc constraints/skinkor_oam_scan.sdc
# Placement settings of config.mk, for the project's own placement steps
config_value = $(shell sed -n 's/^export $(1) *= *//p' config.mk)
DETAIL_PAD  := $(call config_value,CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
STAGE_TIME  = /usr/bin/time -f "$@ %e s" -a -o $(BUILD)/stage_times.txt

.PHONY: synth floorplan place cts grt route eco swap swap-fix final ci check timing clocks hold names early picture routed-picture clean

synth:     $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
place:     $(BUILD)/3_place.odb
cts:       $(BUILD)/4_cts.odb
grt:       $(BUILD)/5_1_grt.odb
route:     $(BUILD)/5_route.odb
eco:       $(BUILD)/7_final.odb $(BUILD)/eco_final_shift.ok
final:     $(BUILD)/6_final.odb

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

$(BUILD)/1_synth.v: $(RTL) config.mk
	mkdir -p $(BUILD)
	cd $(REPO) && md5sum rtl/*.sv > $(BUILD)/rtl.md5
	$(STAGE_TIME) $(ORFS) synth
	cp $(RESULTS)/1_synth.odb $(BUILD)/1_synth.odb
	cp $(RESULTS)/1_2_yosys.v $@

$(BUILD)/floorplan/floorplan.mk: $(BUILD)/1_synth.v floorplan.py
	openroad -python -no_splash -exit floorplan.py $(BUILD)/1_synth.odb $(BUILD)/floorplan \
	  | tee $(BUILD)/floorplan.log

$(BUILD)/2_floorplan.odb: $(BUILD)/floorplan/floorplan.mk $(HOOKS)
	rm -f $(RESULTS)/2_* $(RESULTS)/3_*
	$(STAGE_TIME) $(ORFS) do-floorplan
	cp $(RESULTS)/2_floorplan.odb $@

$(BUILD)/3_place_legal.odb: $(BUILD)/2_floorplan.odb pre_place.tcl strip_release.tcl place_spread.tcl
	rm -f $(RESULTS)/3_*
	$(STAGE_TIME) $(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop
	$(STAGE_TIME) $(ORFS) do-3_3_place_gp
	$(STAGE_TIME) $(ORFS) do-3_4_place_resized
	$(STAGE_TIME) env SPREAD_ODB=$(RESULTS)/3_4_place_resized.odb NUM_CORES=$(NUM_CORES) \
	  SKINKOR_STRIP_TCL=$(BUILD)/floorplan/strip.tcl SKINKOR_FLOW_DIR=$(CURDIR) \
	  PLACE_DENSITY=$(call config_value,PLACE_DENSITY) \
	  CELL_PAD_IN_SITES_GLOBAL_PLACEMENT=$(call config_value,CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
	  openroad -no_init -no_splash -exit place_spread.tcl > $(BUILD)/place_spread.log 2>&1 \
	  || { tail -20 $(BUILD)/place_spread.log; exit 1; }
	$(STAGE_TIME) $(ORFS) do-3_5_place_dp do-3_place do-3_place.sdc
	cp $(RESULTS)/3_place.odb $@

# Scan chains stitched on the legal placement; CI runs this stage too.
$(BUILD)/3_place_stitched.odb: $(BUILD)/3_place_legal.odb scan_stitch.tcl
	$(STAGE_TIME) env PLACED_ODB=$< STITCHED_ODB=$@ CELL_PAD_IN_SITES_DETAIL_PLACEMENT=$(DETAIL_PAD) STITCHED_VERILOG=$(BUILD)/3_stitched.v \
	  CHAIN_LIST=$(BUILD)/scan_chains.txt NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)" \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 SKINKOR_SDC=$(abspath constraints/skinkor_oam.sdc) \
	  SLOW_LIB_FILES="$$($(ORFS) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')" \
	  openroad -no_init -no_splash -exit scan_stitch.tcl > $(BUILD)/scan_stitch.log 2>&1 \
	  || { tail -20 $(BUILD)/scan_stitch.log; exit 1; }
	grep '^scan_stitch:' $(BUILD)/scan_stitch.log

# Setup repair on the placed database, which the clock tree stage then reads.
# CI skips it, since its reduced-effort placement is not carried further.
$(BUILD)/3_place.odb: $(BUILD)/3_place_stitched.odb place_repair.tcl
ifeq ($(SKIP_PLACE_REPAIR),1)
	cp $< $@
	cp $@ $(RESULTS)/3_place.odb
else
	$(STAGE_TIME) env PLACED_ODB=$< REPAIRED_ODB=$@ CELL_PAD_IN_SITES_DETAIL_PLACEMENT=$(DETAIL_PAD) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)" \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 SKINKOR_SDC=$(abspath constraints/skinkor_oam.sdc) \
	  SLOW_LIB_FILES="$$($(ORFS) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')" \
	  FAST_LIB_FILES="$$($(ORFS) print-FAST_LIB_FILES | sed -n 's/^FAST_LIB_FILES: //p')" \
	  openroad -no_init -no_splash -exit place_repair.tcl > $(BUILD)/place_repair.log 2>&1
	cp $@ $(RESULTS)/3_place.odb
endif

$(BUILD)/4_cts.odb: $(BUILD)/3_place.odb pre_cts.tcl post_cts.tcl clock_balance.tcl clock_roots.tcl sram_clocks.tcl
	rm -f $(RESULTS)/4_* $(RESULTS)/5_* $(RESULTS)/6_*
	$(STAGE_TIME) $(ORFS) $(LATE) do-cts
	cp $(RESULTS)/4_cts.odb $@

$(BUILD)/5_1_grt.odb: $(BUILD)/4_cts.odb pre_grt.tcl clock_trim.tcl clock_roots.tcl
	rm -f $(RESULTS)/5_* $(RESULTS)/6_*
	$(STAGE_TIME) $(ORFS) $(LATE) do-5_1_grt
	cp $(RESULTS)/5_1_grt.odb $@

# ROUTE_ITERATIONS is the router's last pass, counted from 0. The
# violations are left in place and antennas are not repaired, for a first
# look at a routed layout when the router's time is short.
ROUTE_ITERATIONS ?=
ROUTE_LIMIT := $(if $(ROUTE_ITERATIONS),DETAILED_ROUTE_END_ITERATION=$(ROUTE_ITERATIONS) SKIP_ANTENNA_REPAIR_POST_DRT=1)

# The router reads no timing, so it loads the two corners of config.mk only:
# on run p6 it peaked at 49 GB with eight threads.
$(BUILD)/5_route.odb: $(BUILD)/5_1_grt.odb
	rm -f $(RESULTS)/5_2_* $(RESULTS)/5_3_* $(RESULTS)/5_route* $(RESULTS)/6_*
	$(STAGE_TIME) $(ORFS) $(ROUTE_LIMIT) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(RESULTS)/5_route.odb $@

# The final stage reads the routed database with the RTL names of the packed
# array flops, so the final netlist, SPEF and GDS carry those names.
$(BUILD)/6_final.odb: $(BUILD)/5_route.odb pre_final.tcl register_names.tcl
	rm -f $(RESULTS)/6_*
	$(MAKE) --no-print-directory names NAMES_ODB=$(BUILD)/5_route.odb NAMES_OUT=$(RESULTS)/5_route.odb
	$(STAGE_TIME) $(ORFS) $(LATE) do-finish do-gds
	cp $(RESULTS)/6_final.gds $(BUILD)/6_final.gds
	cp $(RESULTS)/6_final.v $(BUILD)/6_final.v
	cp $(RESULTS)/6_final.spef $(BUILD)/6_final.spef
	cp $(RESULTS)/6_final.odb $@

# Timing ECO on the final database: repair in the shift mode, then in the
# functional mode (eco.tcl, as sign-off reads each mode, with the final
# stage's extraction), legalize the new and resized cells and route the
# touched nets again (eco_route.tcl). The final report and GDS are then made
# again from the result, in the flow variant eco.
ECO_ENV = ECO_IN_SPEF=$(BUILD)/6_final.spef ECO_SNAPSHOT=$(BUILD)/eco_snapshot.txt \
  ECO_REPORT_DIR=$(BUILD) SKINKOR_FLOW_DIR=$(CURDIR) SKINKOR_SDC=$(abspath constraints/skinkor_oam.sdc) \
  SKINKOR_SCAN_SDC=$(abspath constraints/skinkor_oam_scan.sdc) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)" CELL_PAD_IN_SITES_DETAIL_PLACEMENT=$(DETAIL_PAD) \
  HOLD_SLACK_MARGIN=$(call config_value,HOLD_SLACK_MARGIN) \
  MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=$(call config_value,MAX_ROUTING_LAYER)
orfs_value = $$($(ORFS) print-$(1) | sed -n 's/^$(1): //p')
ECO_LIBS = SLOW_LIB_FILES="$(call orfs_value,SLOW_LIB_FILES)" \
  TYPICAL_LIB_FILES="$(call orfs_value,TYPICAL_LIB_FILES)" \
  FAST_LIB_FILES="$(call orfs_value,FAST_LIB_FILES)"
ECO_RESULTS := $(ORFS_WORK)/results/asap7/skinkor_oam/eco

$(BUILD)/7_eco_shift.odb: $(BUILD)/6_final.odb eco.tcl
	rm -f $(BUILD)/eco_snapshot.txt
	$(STAGE_TIME) env $(ECO_ENV) $(ECO_LIBS) ECO_MODE=shift ECO_IN_ODB=$< ECO_OUT_ODB=$@ \
	  openroad -no_init -no_splash -exit eco.tcl > $(BUILD)/eco_shift.log 2>&1 \
	  || { tail -20 $(BUILD)/eco_shift.log; exit 1; }
	grep '^eco:' $(BUILD)/eco_shift.log

$(BUILD)/7_eco_func.odb: $(BUILD)/7_eco_shift.odb eco.tcl
	$(STAGE_TIME) env $(ECO_ENV) $(ECO_LIBS) ECO_MODE=func ECO_IN_ODB=$< ECO_OUT_ODB=$@ \
	  openroad -no_init -no_splash -exit eco.tcl > $(BUILD)/eco_func.log 2>&1 \
	  || { tail -20 $(BUILD)/eco_func.log; exit 1; }
	grep '^eco:' $(BUILD)/eco_func.log

$(BUILD)/7_eco.odb: $(BUILD)/7_eco_func.odb eco_route.tcl
	$(STAGE_TIME) env $(ECO_ENV) ECO_IN_ODB=$< ECO_OUT_ODB=$@ FILL_CELLS="$(call orfs_value,FILL_CELLS)" \
	  openroad -no_init -no_splash -exit eco_route.tcl > $(BUILD)/eco_route.log 2>&1 \
	  || { tail -20 $(BUILD)/eco_route.log; exit 1; }
	grep '^eco:' $(BUILD)/eco_route.log

# Nets that the ECO's route left without wiring are routed (eco_complete.tcl);
# the router ends after its ninth pass at the latest.
$(BUILD)/7_eco_guides.odb: $(BUILD)/7_eco.odb eco_complete.tcl
	$(STAGE_TIME) env $(ECO_ENV) ECO_STEP=grt ECO_IN_ODB=$< ECO_OUT_ODB=$@ \
	  openroad -no_init -no_splash -exit eco_complete.tcl > $(BUILD)/eco_guides.log 2>&1 \
	  || { tail -20 $(BUILD)/eco_guides.log; exit 1; }
	grep '^eco:' $(BUILD)/eco_guides.log

$(BUILD)/7_eco_complete.odb: $(BUILD)/7_eco_guides.odb eco_complete.tcl
	$(STAGE_TIME) env $(ECO_ENV) ECO_STEP=drt ECO_IN_ODB=$< ECO_OUT_ODB=$@ ECO_ROUTE_END_ITER=8 \
	  openroad -no_init -no_splash -exit eco_complete.tcl > $(BUILD)/eco_complete.log 2>&1 \
	  || { tail -20 $(BUILD)/eco_complete.log; exit 1; }
	grep '^eco:' $(BUILD)/eco_complete.log

# Threshold-voltage swaps for setup, slew and hold (eco_vt.tcl): the
# flavours share one abstract, so no wire moves. A clock-leaf swap is undone
# where a clock pin on the leaf goes over ECO_CLOCK_SLEW at TT, 1 ps inside
# sign-off's clock slew limit.
# ECO_VT_IN and ECO_FINAL_IN choose the chain: by default the whole one
# (eco.tcl, its routes, the swaps, eco_fix and the clock ECO); `make swap`
# and `make swap-fix` start from the final database (see below).
ECO_VT_LIMITS = ECO_SETUP_MARGIN=10 ECO_HOLD_MARGIN=5 ECO_ROUNDS=8 ECO_CLOCK_SLEW=59
ECO_VT_IN    ?= $(BUILD)/7_eco_complete.odb
ECO_FINAL_IN ?= $(BUILD)/7_clock_fix_routed.odb
$(BUILD)/eco_vt_swaps.tsv: $(ECO_VT_IN) eco_vt.tcl
	rm -f $@
	$(STAGE_TIME) env $(ECO_ENV) $(ECO_LIBS) ECO_IN_ODB=$< \
	  RCX_RULES="$(call orfs_value,RCX_RULES)" ECO_SPEF=$(BUILD)/eco_vt.spef \
	  ECO_SWAP_LIST=$@.tmp $(ECO_VT_LIMITS) \
	  ECO_MODE=func openroad -no_init -no_splash -exit eco_vt.tcl > $(BUILD)/eco_vt.log 2>&1 \
	  || { tail -20 $(BUILD)/eco_vt.log; exit 1; }
	grep '^eco_vt:' $(BUILD)/eco_vt.log
	mv $@.tmp $@

$(BUILD)/7_eco_vt.odb: $(ECO_VT_IN) $(BUILD)/eco_vt_swaps.tsv eco_vt.tcl
	env ECO_MODE=apply NUM_CORES=$(NUM_CORES) ECO_IN_ODB=$< ECO_OUT_ODB=$@ ECO_SWAP_LIST=$(BUILD)/eco_vt_swaps.tsv \
	  openroad -no_init -no_splash -exit eco_vt.tcl > $(BUILD)/eco_vt_apply.log 2>&1 \
	  || { tail -20 $(BUILD)/eco_vt_apply.log; exit 1; }
	grep '^eco_vt:' $(BUILD)/eco_vt_apply.log

# Edits that need new wiring (eco_fix.tcl): a buffer at each input port that
# meets logic, hold buffers and larger drivers for slew, on the swapped
# database with the swap stage's extraction; the nets whose wiring the stage
# removes are then routed with every other wire kept (eco_complete.tcl).
ECO_FIX_LIMITS = ECO_HOLD_TARGET=5 ECO_HOLD_SETUP_ROOM=40 ECO_HOLD_MARGIN=5 ECO_HOLD_ROUNDS=6 ECO_SETUP_TARGET=10 \
  ECO_HOLD_CELL=BUFx2_ASAP7_75t_R ECO_PORT_CELL=BUFx2_ASAP7_75t_R ECO_SLEW_BUFFER=BUFx4_ASAP7_75t_SL
$(BUILD)/7_eco_fix.odb: $(BUILD)/7_eco_vt.odb $(BUILD)/eco_vt_swaps.tsv eco_fix.tcl eco_place.tcl
	$(STAGE_TIME) env $(ECO_ENV) $(ECO_LIBS) $(ECO_FIX_LIMITS) ECO_IN_ODB=$< ECO_OUT_ODB=$@ \
	  ECO_SPEF=$(BUILD)/eco_vt.spef ECO_EDIT_LIST=$(BUILD)/eco_fix_edits.tsv \
	  FILL_CELLS="$(call orfs_value,FILL_CELLS)" \
	  openroad -no_init -no_splash -exit eco_fix.tcl > $(BUILD)/eco_fix.log 2>&1 \
	  || { tail -20 $(BUILD)/eco_fix.log; exit 1; }
	grep '^eco_fix:' $(BUILD)/eco_fix.log

$(BUILD)/7_fix_guides.odb: $(BUILD)/7_eco_fix.odb eco_complete.tcl
	$(STAGE_TIME) env $(ECO_ENV) ECO_STEP=grt ECO_GRT_WHOLE=1 ECO_IN_ODB=$< ECO_OUT_ODB=$@ \
	  openroad -no_init -no_splash -exit eco_complete.tcl > $(BUILD)/fix_guides.log 2>&1 \
	  || { tail -20 $(BUILD)/fix_guides.log; exit 1; }
	grep '^eco:' $(BUILD)/fix_guides.log

$(BUILD)/7_fix_routed.odb: $(BUILD)/7_fix_guides.odb eco_complete.tcl
	$(STAGE_TIME) env $(ECO_ENV) ECO_STEP=drt ECO_IN_ODB=$< ECO_OUT_ODB=$@ ECO_ROUTE_END_ITER=8 \
	  openroad -no_init -no_splash -exit eco_complete.tcl > $(BUILD)/fix_route.log 2>&1 \
	  || { tail -20 $(BUILD)/fix_route.log; exit 1; }
	grep '^eco:' $(BUILD)/fix_route.log

# Clock edits on the routed database (eco_clock.tcl): a buffer named in
# ECO_CLOCK_MOVE goes to the midpoint between its driver and its sinks, and
# clock nets with a clock pin over ECO_CLOCK_SLEW ps get a buffer half-way to
# those pins; the nets whose wiring the stage removes are then routed with
# every other wire kept (eco_complete.tcl).
ECO_CLOCK_LIMITS = ECO_CLOCK_SLEW=58 ECO_CLOCK_BUFFER=BUFx12_ASAP7_75t_SL \
  ECO_CLOCK_MOVE=clkbuf_7_127__f_core_root_regs
$(BUILD)/eco_clock.spef: $(BUILD)/7_fix_routed.odb extract.tcl
	$(STAGE_TIME) env NUM_CORES=$(NUM_CORES) ECO_IN_ODB=$< ECO_SPEF=$@.tmp RCX_RULES="$(call orfs_value,RCX_RULES)" \
	  openroad -no_init -no_splash -exit extract.tcl > $(BUILD)/eco_clock_extract.log 2>&1 \
	  || { tail -20 $(BUILD)/eco_clock_extract.log; exit 1; }
	mv $@.tmp $@

$(BUILD)/7_eco_clock.odb: $(BUILD)/7_fix_routed.odb $(BUILD)/eco_clock.spef eco_clock.tcl eco_place.tcl
	$(STAGE_TIME) env $(ECO_ENV) $(ECO_LIBS) $(ECO_CLOCK_LIMITS) ECO_IN_ODB=$< ECO_OUT_ODB=$@ \
	  ECO_SPEF=$(BUILD)/eco_clock.spef \
	  ECO_EDIT_LIST=$(BUILD)/eco_clock_edits.tsv FILL_CELLS="$(call orfs_value,FILL_CELLS)" \
	  openroad -no_init -no_splash -exit eco_clock.tcl > $(BUILD)/eco_clock.log 2>&1 \
	  || { tail -20 $(BUILD)/eco_clock.log; exit 1; }
	grep '^eco_clock:' $(BUILD)/eco_clock.log

$(BUILD)/7_clock_guides.odb: $(BUILD)/7_eco_clock.odb eco_complete.tcl
	$(STAGE_TIME) env $(ECO_ENV) ECO_STEP=grt ECO_GRT_WHOLE=1 ECO_IN_ODB=$< ECO_OUT_ODB=$@ \
	  openroad -no_init -no_splash -exit eco_complete.tcl > $(BUILD)/clock_guides.log 2>&1 \
	  || { tail -20 $(BUILD)/clock_guides.log; exit 1; }
	grep '^eco:' $(BUILD)/clock_guides.log

$(BUILD)/7_clock_routed.odb: $(BUILD)/7_clock_guides.odb eco_complete.tcl
	$(STAGE_TIME) env $(ECO_ENV) ECO_STEP=drt ECO_IN_ODB=$< ECO_OUT_ODB=$@ ECO_ROUTE_END_ITER=8 \
	  openroad -no_init -no_splash -exit eco_complete.tcl > $(BUILD)/clock_route.log 2>&1 \
	  || { tail -20 $(BUILD)/clock_route.log; exit 1; }
	grep '^eco:' $(BUILD)/clock_route.log

# Threshold-voltage swaps again on the clock ECO's routed database, since
# that route moved wires beside the new clock nets (the same script and
# limits as the first swap stage).
$(BUILD)/eco_clock_vt_swaps.tsv: $(BUILD)/7_clock_routed.odb eco_vt.tcl
	rm -f $@
	$(STAGE_TIME) env $(ECO_ENV) $(ECO_LIBS) ECO_IN_ODB=$< \
	  RCX_RULES="$(call orfs_value,RCX_RULES)" ECO_SPEF=$(BUILD)/eco_clock_vt.spef \
	  ECO_SWAP_LIST=$@.tmp $(ECO_VT_LIMITS) \
	  ECO_MODE=func openroad -no_init -no_splash -exit eco_vt.tcl > $(BUILD)/eco_clock_vt.log 2>&1 \
	  || { tail -20 $(BUILD)/eco_clock_vt.log; exit 1; }
	grep '^eco_vt:' $(BUILD)/eco_clock_vt.log
	mv $@.tmp $@

$(BUILD)/7_clock_vt.odb: $(BUILD)/7_clock_routed.odb $(BUILD)/eco_clock_vt_swaps.tsv eco_vt.tcl
	env ECO_MODE=apply NUM_CORES=$(NUM_CORES) ECO_IN_ODB=$< ECO_OUT_ODB=$@ ECO_SWAP_LIST=$(BUILD)/eco_clock_vt_swaps.tsv \
	  openroad -no_init -no_splash -exit eco_vt.tcl > $(BUILD)/eco_clock_vt_apply.log 2>&1 \
	  || { tail -20 $(BUILD)/eco_clock_vt_apply.log; exit 1; }
	grep '^eco_vt:' $(BUILD)/eco_clock_vt_apply.log

# The wiring ECO again (eco_fix.tcl, same limits) on the swapped clock-ECO
# database, for the hold that the swaps could not restore, and its route.
$(BUILD)/7_clock_fix.odb: $(BUILD)/7_clock_vt.odb $(BUILD)/eco_clock_vt_swaps.tsv eco_fix.tcl eco_place.tcl
	$(STAGE_TIME) env $(ECO_ENV) $(ECO_LIBS) $(ECO_FIX_LIMITS) ECO_IN_ODB=$< ECO_OUT_ODB=$@ \
	  ECO_SPEF=$(BUILD)/eco_clock_vt.spef ECO_EDIT_LIST=$(BUILD)/eco_clock_fix_edits.tsv \
	  FILL_CELLS="$(call orfs_value,FILL_CELLS)" \
	  openroad -no_init -no_splash -exit eco_fix.tcl > $(BUILD)/eco_clock_fix.log 2>&1 \
	  || { tail -20 $(BUILD)/eco_clock_fix.log; exit 1; }
	grep '^eco_fix:' $(BUILD)/eco_clock_fix.log

$(BUILD)/7_clock_fix_guides.odb: $(BUILD)/7_clock_fix.odb eco_complete.tcl
	$(STAGE_TIME) env $(ECO_ENV) ECO_STEP=grt ECO_GRT_WHOLE=1 ECO_IN_ODB=$< ECO_OUT_ODB=$@ \
	  openroad -no_init -no_splash -exit eco_complete.tcl > $(BUILD)/clock_fix_guides.log 2>&1 \
	  || { tail -20 $(BUILD)/clock_fix_guides.log; exit 1; }
	grep '^eco:' $(BUILD)/clock_fix_guides.log

$(BUILD)/7_clock_fix_routed.odb: $(BUILD)/7_clock_fix_guides.odb eco_complete.tcl
	$(STAGE_TIME) env $(ECO_ENV) ECO_STEP=drt ECO_IN_ODB=$< ECO_OUT_ODB=$@ ECO_ROUTE_END_ITER=8 \
	  openroad -no_init -no_splash -exit eco_complete.tcl > $(BUILD)/clock_fix_route.log 2>&1 \
	  || { tail -20 $(BUILD)/clock_fix_route.log; exit 1; }
	grep '^eco:' $(BUILD)/clock_fix_route.log

# The shift mode's reading of the final database with the final stage's
# extraction; `make eco` needs it.
$(BUILD)/eco_final_shift.ok: $(BUILD)/7_final.odb eco_vt.tcl
	rm -f $@
	env $(ECO_ENV) $(ECO_LIBS) ECO_IN_ODB=$< ECO_SPEF=$(BUILD)/7_final.spef $(ECO_VT_LIMITS) \
	  ECO_MODE=shift openroad -no_init -no_splash -exit eco_vt.tcl > $(BUILD)/eco_final_shift.log 2>&1 \
	  || { grep '^eco_vt:' $(BUILD)/eco_final_shift.log; tail -40 $(BUILD)/eco_final_shift.log; exit 1; }
	grep '^eco_vt:' $(BUILD)/eco_final_shift.log
	touch $@

# The routed ECO database stands in for the fill stage's output, and the
# routed stage's constraints are copied for the report.
$(BUILD)/7_final.odb: $(ECO_FINAL_IN) pre_final.tcl
	rm -rf $(ECO_RESULTS) $(ORFS_WORK)/logs/asap7/skinkor_oam/eco $(ORFS_WORK)/reports/asap7/skinkor_oam/eco
	mkdir -p $(ECO_RESULTS) $(ORFS_WORK)/logs/asap7/skinkor_oam/eco $(ORFS_WORK)/reports/asap7/skinkor_oam/eco \
	  $(ORFS_WORK)/objects/asap7/skinkor_oam/eco
	cp $< $(ECO_RESULTS)/6_1_fill.odb
	cp $(RESULTS)/5_route.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(RESULTS)/5_route.sdc $(ECO_RESULTS)/6_final.sdc
	$(STAGE_TIME) $(ORFS) $(LATE) FLOW_VARIANT=eco do-6_report do-gds
	cp $(ECO_RESULTS)/6_final.gds $(BUILD)/7_final.gds
	cp $(ECO_RESULTS)/6_final.v $(BUILD)/7_final.v
	cp $(ECO_RESULTS)/6_final.spef $(BUILD)/7_final.spef
	cp $(ECO_RESULTS)/6_final.odb $@

# The short chains on the final database, each ending in the final report
# and GDS of its result as 7_final: the threshold-voltage swaps alone, or
# the swaps and then the wiring ECO (eco_fix.tcl) with its route.
swap:
	$(MAKE) eco ECO_VT_IN=$(BUILD)/6_final.odb ECO_FINAL_IN=$(BUILD)/7_eco_vt.odb

swap-fix:
	$(MAKE) eco ECO_VT_IN=$(BUILD)/6_final.odb ECO_FINAL_IN=$(BUILD)/7_fix_routed.odb

# CI runs the same stages at reduced placement effort, then the checks.
ci:
	$(MAKE) place EFFORT="$(CI_EFFORT)" SKIP_PLACE_REPAIR=1
	$(MAKE) check
	$(MAKE) early

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check:
	CHECK_ODB=$(BUILD)/3_place.odb SKINKOR_SDC=$(abspath constraints/skinkor_oam.sdc) \
	  SKINKOR_SCAN_SDC=$(abspath constraints/skinkor_oam_scan.sdc) \
	  LIB_FILES="$$($(ORFS) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')" \
	  openroad -no_init -no_splash -exit check_setup.tcl
	openroad -python -no_splash -exit $(REPO)/scripts/check_floorplan.py $(BUILD)/3_place.odb

# Placed timing at both corners as sign-off reads the functional mode
timing:
	SIGNOFF_MODE=func CHECK_ODB=$(BUILD)/3_place.odb PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  SKINKOR_SDC=$(abspath constraints/skinkor_oam.sdc) SKINKOR_SCAN_SDC=$(abspath constraints/skinkor_oam_scan.sdc) \
	  SLOW_LIB_FILES="$$($(ORFS) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')" \
	  FAST_LIB_FILES="$$($(ORFS) print-FAST_LIB_FILES | sed -n 's/^FAST_LIB_FILES: //p')" \
	  openroad -no_init -no_splash -exit report_timing.tcl | tee $(BUILD)/timing.txt

# Register clock arrivals of core_clk and half_clk against their targets,
# one corner a session
CLOCK_ODB  ?= $(BUILD)/4_cts.odb
CLOCK_SPEF ?=
CLOCK_SDC  ?= $(abspath constraints/skinkor_oam.sdc)
CLOCK_CORNERS ?= SS:SLOW_LIB_FILES TT:TYPICAL_LIB_FILES FF:FAST_LIB_FILES

# Every corner is reported, and the target fails if any corner fails.
clocks:
	mkdir -p $(BUILD)
	status=0; \
	for corner in $(CLOCK_CORNERS); do \
	  libs=$${corner#*:}; \
	  CLOCK_CORNER=$${corner%%:*} CLOCK_ODB=$(CLOCK_ODB) CLOCK_SPEF=$(CLOCK_SPEF) SKINKOR_SDC=$(CLOCK_SDC) \
	    PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    CLOCK_LIBS="$$($(ORFS) print-$$libs | sed -n "s/^$$libs: //p")" \
	    openroad -no_init -no_splash -exit $(REPO)/scripts/clock_report.tcl > $(BUILD)/clocks.log 2>&1 || status=1; \
	  grep -v '^\[WARNING STA' $(BUILD)/clocks.log; \
	done; \
	exit $$status

# Hold-cell share of standard-cell area and hold at TT, functional mode
HOLD_ODB  ?= $(BUILD)/7_final.odb
HOLD_SPEF ?=
HOLD_SDC  ?= $(abspath constraints/skinkor_oam.sdc)

hold:
	mkdir -p $(BUILD)
	HOLD_ODB=$(HOLD_ODB) HOLD_SPEF=$(HOLD_SPEF) SKINKOR_SDC=$(HOLD_SDC) \
	  SKINKOR_SCAN_SDC=$(abspath constraints/skinkor_oam_scan.sdc) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  HOLD_LIBS="$$($(ORFS) print-TYPICAL_LIB_FILES | sed -n 's/^TYPICAL_LIB_FILES: //p')" \
	  openroad -no_init -no_splash -exit $(REPO)/scripts/hold_cells.tcl > $(BUILD)/hold.log 2>&1; \
	status=$$?; \
	grep -v '^\[WARNING STA' $(BUILD)/hold.log; \
	exit $$status

# RTL names for the flops of packed register arrays, on any database after
# stitching. The listing maps the stitch step's names to the new ones, and
# the synthesized netlist gets the same names for the equiv check.
NAMES_ODB ?= $(BUILD)/5_1_grt.odb
NAMES_OUT ?= $(basename $(NAMES_ODB))_names.odb

names:
	IN_ODB=$(NAMES_ODB) OUT_ODB=$(NAMES_OUT) NAME_LISTING=$(BUILD)/register_names.txt \
	  openroad -no_init -no_splash -exit register_names.tcl > $(BUILD)/register_names.log 2>&1; \
	status=$$?; \
	cat $(BUILD)/register_names.log; \
	test $$status -eq 0
	$(PYTHON) $(REPO)/scripts/netlist_names.py $(BUILD)/register_names.txt $(BUILD)/1_synth.v $(BUILD)/1_synth_names.v

early:
	cd $(REPO) && signoff run signoff/skinkor_oam.toml --early build/flow/3_place.odb --out build/signoff_early

picture:
	xvfb-run -a openroad -no_splash -exit $(REPO)/scripts/placement_picture.tcl

routed-picture:
	xvfb-run -a openroad -no_splash -exit $(REPO)/scripts/routed_picture.tcl

clean:
	rm -rf $(ORFS_WORK) $(BUILD)/floorplan $(BUILD)/*.odb $(BUILD)/1_synth.v
