# ==============================================================================
# Makefile  Build, test and sign-off entry points of skinkor_oam
# ==============================================================================

SIGNOFF_CONFIG := signoff/skinkor_oam.toml
PYTHON         ?= python3

.PHONY: test lock model-test floorplan-test clock-test scan-test own-test flow-ci function bench4 unknown result-compare proof own place early scan signoff clean

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

test: model-test function flow-ci floorplan-test clock-test scan-test own-test

lock:
	signoff run $(SIGNOFF_CONFIG) --only lock --out build/signoff_lock

model-test:
	$(PYTHON) -m pytest -q tests/test_model.py

floorplan-test:
	$(PYTHON) -m pytest -q tests/test_check_floorplan.py

clock-test:
	$(PYTHON) -m pytest -q tests/test_clock_report.py

scan-test:
	$(PYTHON) -m pytest -q tests/test_scan_flush.py

# The result path comparison reads the synthesized netlist, which flow-ci
# writes earlier in the test chain.
own-test:
	$(PYTHON) -m pytest -q tests/test_own_checks.py tests/test_unknown_outputs.py tests/test_queue_network.py \
	  tests/test_eco_vt_guard.py tests/test_result_path_compare.py

flow-ci:
	$(MAKE) -C flow ci NUM_CORES=8

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff_function

# ------------------------------------------------------------------------------
# Testbench with four banks
# ------------------------------------------------------------------------------

FLOW_HOME     ?= /opt/orfs/flow
ASAP7_VERILOG := $(FLOW_HOME)/platforms/asap7/verilog
BANKS4        := build/bench_banks4
BENCH_RUNS    := workload ring queue results reset_core reset_half reset_tod reset_ring tod review_a review_b model

# The platform's fakeram models OR each write into the old word, so the
# bench reads run-time copies with plain writes.
bench4:
	mkdir -p $(BANKS4)
	for model in fakeram_256x128 fakeram7_256x32; do \
	  sed 's/(wd_in) | (mem\[addr_in\])/(wd_in)/' $(ASAP7_VERILOG)/$$model.v > $(BANKS4)/$$model.v; \
	done
	verilator --binary --timing --timescale 1ns/1fs -Wno-fatal -Wno-lint -Wno-style -j 4 \
	  -GNUM_BANKS=4 -DBENCH_SETS_BANKS --top-module skinkor_oam_tb --Mdir $(BANKS4) -o bench \
	  $(BANKS4)/fakeram_256x128.v $(BANKS4)/fakeram7_256x32.v \
	  $(ASAP7_VERILOG)/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v rtl/*.sv tb/skinkor_oam_tb.sv
	for run in $(BENCH_RUNS); do \
	  $(BANKS4)/bench +test=$$run > $(BANKS4)/$$run.log; \
	  grep -q '^BENCH PASS' $(BANKS4)/$$run.log || { echo "$$run fails with four banks"; exit 1; }; \
	done

# ------------------------------------------------------------------------------
# Four-state run after reset
# ------------------------------------------------------------------------------

UNKNOWN      := build/unknown
UNKNOWN_RTL  ?= $(wildcard rtl/*.sv)
UNKNOWN_CASE ?=

# Icarus can't parse the edge-sensitive path of the fakeram models or the
# ifnone paths of the ICG model, so those lines are dropped from run-time
# copies. The fakeram writes are made plain, as for bench4.
unknown:
	mkdir -p $(UNKNOWN)
	for model in fakeram_256x128 fakeram7_256x32; do \
	  sed -e 's/(wd_in) | (mem\[addr_in\])/(wd_in)/' -e '/\*>/d' $(ASAP7_VERILOG)/$$model.v > $(UNKNOWN)/$$model.v; \
	done
	sed '/ifnone/d' $(ASAP7_VERILOG)/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v > $(UNKNOWN)/seq_rvt.v
	iverilog -g2012 -o $(UNKNOWN)/bench.vvp -s skinkor_oam_unknown_tb \
	  $(if $(UNKNOWN_CASE),-s $(basename $(notdir $(UNKNOWN_CASE))) $(UNKNOWN_CASE)) \
	  tb/skinkor_oam_unknown_tb.sv $(UNKNOWN_RTL) \
	  $(UNKNOWN)/fakeram_256x128.v $(UNKNOWN)/fakeram7_256x32.v $(UNKNOWN)/seq_rvt.v > $(UNKNOWN)/compile.log 2>&1 || \
	  { grep -v 'sorry: constant selects' $(UNKNOWN)/compile.log; echo "UNKNOWN FAIL Icarus can't compile the RTL"; exit 1; }
	vvp -n $(UNKNOWN)/bench.vvp > $(UNKNOWN)/run.log 2>&1; \
	grep '^UNKNOWN' $(UNKNOWN)/run.log || echo "UNKNOWN FAIL no result line from the simulation"; \
	grep -q '^UNKNOWN PASS' $(UNKNOWN)/run.log

# ------------------------------------------------------------------------------
# Proof on bank 1's SRAM A reads
# ------------------------------------------------------------------------------

PROOF       := build/proof
PROOF_TASKS := row_used forwarded no_forward zero_start reset_start

# Outside CI, since the two proofs take about ten minutes. The first three
# tasks must fail, and sby returns 0 only for the expected result, so an
# error, a time-out or an undecided task fails the target.
proof:
	mkdir -p $(PROOF)
	status=0; \
	for task in $(PROOF_TASKS); do \
	  sby -f -d $(PROOF)/$$task tests/cases/proof/context_bank_read.sby $$task > $(PROOF)/$$task.log 2>&1 || status=1; \
	  grep -h 'Elapsed clock time\|DONE' $(PROOF)/$$task.log || echo "$$task gave no result"; \
	done; \
	exit $$status

# ------------------------------------------------------------------------------
# Synthesized result path against its RTL
# ------------------------------------------------------------------------------

COMPARE_NETLIST ?= build/flow/1_synth.v

result-compare:
	$(PYTHON) scripts/result_path_compare.py $(COMPARE_NETLIST)

# ------------------------------------------------------------------------------
# Own checks on the routed result
# ------------------------------------------------------------------------------

OWN_ODB  ?= build/flow/7_final.odb
OWN_SPEF ?= build/flow/7_final.spef

# Every check runs, and the target fails if any of them fails.
own:
	status=0; \
	openroad -python -no_splash -exit scripts/utilization.py $(OWN_ODB) || status=1; \
	openroad -python -no_splash -exit scripts/slvt_share.py $(OWN_ODB) || status=1; \
	$(MAKE) --no-print-directory -C flow hold HOLD_ODB=$(abspath $(OWN_ODB)) HOLD_SPEF=$(abspath $(OWN_SPEF)) || status=1; \
	$(MAKE) --no-print-directory unknown || status=1; \
	$(MAKE) --no-print-directory result-compare || status=1; \
	exit $$status

# ------------------------------------------------------------------------------
# Flow
# ------------------------------------------------------------------------------

place:
	$(MAKE) -C flow place

early:
	$(MAKE) -C flow early

SCAN_NETLIST ?= build/flow/7_final.v
SCAN_LISTING ?= build/flow/scan_chains.txt
SCAN_NAMES   ?= build/flow/register_names.txt

scan:
	$(PYTHON) scripts/scan_flush.py --listing $(SCAN_LISTING) $(if $(SCAN_NAMES),--names $(SCAN_NAMES)) $(SCAN_NETLIST)

# The whole rebuild: flow to GDS, sign-off, then the project's own checks.
# Every step runs, and the target fails if any of them fails. ECO_CHAIN
# names the ECO stages after the final stage: swap (the threshold-voltage
# swaps alone, the chain of run p11's final files), swap-fix (the swaps,
# then the ECO with new cells and its route), or eco for the whole chain.
ECO_CHAIN ?= swap
signoff:
	$(MAKE) -C flow $(ECO_CHAIN)
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --record || status=1; \
	$(MAKE) --no-print-directory own || status=1; \
	$(MAKE) --no-print-directory scan || status=1; \
	$(MAKE) --no-print-directory -C flow clocks CLOCK_ODB=$(abspath build/flow/7_final.odb) \
	  CLOCK_SPEF=$(abspath build/flow/7_final.spef) || status=1; \
	exit $$status

clean:
	rm -rf build/flow build/signoff_function build/signoff_early build/unknown build/proof build/result_compare
