# ==============================================================================
# Makefile  Synthesis, floorplan and placement of skinkor_oam
# ==============================================================================

FLOW_HOME  ?= /opt/orfs/flow
REPO       := ..
BUILD      := $(REPO)/build/flow
ORFS_WORK  := $(abspath $(BUILD))/orfs
RESULTS    := $(ORFS_WORK)/results/asap7/skinkor_oam/base

# The platform overwrites DONT_USE_CELLS, so the list goes on the command line.
DONT_USE   := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath config.mk) \
       WORK_HOME=$(ORFS_WORK) NUM_CORES=8 DONT_USE_CELLS="$(DONT_USE)"

.PHONY: synth floorplan place check early clean

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

synth:
	$(ORFS) synth
	cp $(RESULTS)/1_synth.v $(BUILD)/1_synth.v

floorplan: synth
	$(ORFS) floorplan
	cp $(RESULTS)/2_floorplan.odb $(BUILD)/2_floorplan.odb

place: floorplan
	$(ORFS) place
	cp $(RESULTS)/3_place.odb $(BUILD)/3_place.odb
	$(MAKE) check

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check:
	CHECK_ODB=$(BUILD)/3_place.odb SKINKOR_SDC=$(abspath constraints/skinkor_oam.sdc) \
	  SLOW_LIB_FILES="$$($(ORFS) --no-print-directory print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')" \
	  openroad -no_init -no_splash -exit check_setup.tcl
	openroad -python -no_splash -exit $(REPO)/scripts/check_floorplan.py $(BUILD)/3_place.odb

early: place
	cd $(REPO) && signoff run signoff/skinkor_oam.toml --early build/flow/3_place.odb --out build/signoff_early

clean:
	rm -rf $(ORFS_WORK)
