NUM_THREADS ?= 8
export NUM_THREADS
export TMPDIR := /tmp
export QT_QPA_PLATFORM := offscreen
export YOSYS_MAX_THREADS := $(NUM_THREADS)

BUILD_DIR := build/flow
export BUILD_DIR
STAMPS := $(BUILD_DIR)/stamps
LOGS := $(BUILD_DIR)/logs

OPENROAD := openroad -no_init -threads $(NUM_THREADS) -exit
PYTHON := openroad -python -no_init
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(RTL_FILES),)
RTL_FILES := $(sort $(wildcard rtl/*.sv))
endif
export RTL_FILES

FLOW_COMMON := flow/settings.tcl flow/load.tcl flow/wire_rc.tcl
SIGNOFF_CONFIG := signoff/bfs_checker.toml
SIGNOFF_OUT := build/signoff
CONSTRAINTS := $(wildcard constraints/*.sdc)

.PHONY: all synth floorplan pdn scan place cts groute droute eco finish gds ci-flow check-floorplan check-floorplan-bad clean-flow FORCE
all: place

# CONTENT STAMPS
# A stage reruns when the hash of its inputs changes, whatever their dates. The stamp is rewritten
# only on a new hash, so its date moves only then.
define content_stamp
	@mkdir -p $(STAMPS)
	@sha256sum $(1) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(notdir $(basename $@)) changed"; fi
endef

$(STAMPS)/synth.hash: FORCE
	$(call content_stamp,$(RTL_FILES) flow/synth.tcl flow/settings.tcl)

$(STAMPS)/floorplan.hash: $(BUILD_DIR)/1_synth.v FORCE
	$(call content_stamp,$(BUILD_DIR)/1_synth.v flow/floorplan.tcl $(FLOW_COMMON))

$(STAMPS)/pdn.hash: $(BUILD_DIR)/2_floorplan.odb FORCE
	$(call content_stamp,$(BUILD_DIR)/2_floorplan.odb flow/pdn.tcl $(FLOW_COMMON))

$(STAMPS)/scan.hash: $(BUILD_DIR)/3_pdn.odb FORCE
	$(call content_stamp,$(BUILD_DIR)/3_pdn.odb flow/scan.tcl $(FLOW_COMMON))

$(STAMPS)/place.hash: $(BUILD_DIR)/4_scan.odb FORCE
	$(call content_stamp,$(BUILD_DIR)/4_scan.odb flow/place.tcl $(FLOW_COMMON) $(CONSTRAINTS))

$(STAMPS)/cts.hash: $(BUILD_DIR)/5_place.odb FORCE
	$(call content_stamp,$(BUILD_DIR)/5_place.odb flow/cts.tcl $(FLOW_COMMON) $(CONSTRAINTS))

$(STAMPS)/groute.hash: $(BUILD_DIR)/6_1_cts.odb FORCE
	$(call content_stamp,$(BUILD_DIR)/6_1_cts.odb flow/groute.tcl flow/wire_rc_route.tcl $(FLOW_COMMON) $(CONSTRAINTS))

$(STAMPS)/droute.hash: $(BUILD_DIR)/6_2_groute.odb FORCE
	$(call content_stamp,$(BUILD_DIR)/6_2_groute.odb flow/droute.tcl $(FLOW_COMMON))

$(STAMPS)/eco.hash: $(BUILD_DIR)/6_3_route.odb FORCE
	$(call content_stamp,$(BUILD_DIR)/6_3_route.odb flow/eco.tcl $(FLOW_COMMON) $(CONSTRAINTS))

$(STAMPS)/finish.hash: $(BUILD_DIR)/6_4_eco.odb FORCE
	$(call content_stamp,$(BUILD_DIR)/6_4_eco.odb flow/finish.tcl $(FLOW_COMMON) $(CONSTRAINTS))

# STAGES
synth: $(BUILD_DIR)/1_synth.v
$(BUILD_DIR)/1_synth.v: $(STAMPS)/synth.hash
	@mkdir -p $(LOGS)
	yosys -c flow/synth.tcl > $(LOGS)/1_synth.log 2>&1 || (tail -20 $(LOGS)/1_synth.log; exit 1)
	@grep -E " cells$$|Chip area for module" $(BUILD_DIR)/reports/synth_stat.txt

floorplan: $(BUILD_DIR)/2_floorplan.odb
$(BUILD_DIR)/2_floorplan.odb: $(STAMPS)/floorplan.hash
	$(OPENROAD) flow/floorplan.tcl > $(LOGS)/2_floorplan.log 2>&1 || (tail -20 $(LOGS)/2_floorplan.log; exit 1)
	@grep "^outline:" $(LOGS)/2_floorplan.log

pdn: $(BUILD_DIR)/3_pdn.odb
$(BUILD_DIR)/3_pdn.odb: $(STAMPS)/pdn.hash
	$(OPENROAD) flow/pdn.tcl > $(LOGS)/3_pdn.log 2>&1 || (tail -20 $(LOGS)/3_pdn.log; exit 1)

scan: $(BUILD_DIR)/4_scan.odb
$(BUILD_DIR)/4_scan.odb: $(STAMPS)/scan.hash
	$(OPENROAD) flow/scan.tcl > $(LOGS)/4_scan.log 2>&1 || (tail -20 $(LOGS)/4_scan.log; exit 1)
	@grep "^scan:" $(LOGS)/4_scan.log

place: $(BUILD_DIR)/5_place.odb
$(BUILD_DIR)/5_place.odb: $(STAMPS)/place.hash
	$(OPENROAD) flow/place.tcl > $(LOGS)/5_place.log 2>&1 || (tail -20 $(LOGS)/5_place.log; exit 1)
	@grep -E "^scan:|^worst slack|^tns" $(LOGS)/5_place.log
	$(PYTHON) scripts/check_floorplan.py $@ --legal

cts: $(BUILD_DIR)/6_1_cts.odb
$(BUILD_DIR)/6_1_cts.odb: $(STAMPS)/cts.hash
	$(OPENROAD) flow/cts.tcl > $(LOGS)/6_1_cts.log 2>&1 || (tail -20 $(LOGS)/6_1_cts.log; exit 1)
	@grep -E "^cts: [0-9]+ leaf|^worst slack|^tns" $(LOGS)/6_1_cts.log

groute: $(BUILD_DIR)/6_2_groute.odb
$(BUILD_DIR)/6_2_groute.odb: $(STAMPS)/groute.hash
	$(OPENROAD) flow/groute.tcl > $(LOGS)/6_2_groute.log 2>&1 || (tail -20 $(LOGS)/6_2_groute.log; exit 1)
	@grep -E "^worst slack|^tns|overflow|^Total +[0-9]" $(LOGS)/6_2_groute.log | tail -8

droute: $(BUILD_DIR)/6_3_route.odb
$(BUILD_DIR)/6_3_route.odb: $(STAMPS)/droute.hash
	$(OPENROAD) flow/droute.tcl > $(LOGS)/6_3_route.log 2>&1 || (tail -20 $(LOGS)/6_3_route.log; exit 1)
	@grep -E "Total number of violations|DRT-0198" $(LOGS)/6_3_route.log | tail -2

eco: $(BUILD_DIR)/6_4_eco.odb
$(BUILD_DIR)/6_4_eco.odb: $(STAMPS)/eco.hash
	$(OPENROAD) flow/eco.tcl > $(LOGS)/6_4_eco.log 2>&1 || (tail -20 $(LOGS)/6_4_eco.log; exit 1)
	@grep -E "^eco:|^worst slack|Total number of violations" $(LOGS)/6_4_eco.log

finish: $(BUILD_DIR)/6_final.odb
$(BUILD_DIR)/6_final.odb: $(STAMPS)/finish.hash
	$(OPENROAD) flow/finish.tcl > $(LOGS)/6_final.log 2>&1 || (tail -20 $(LOGS)/6_final.log; exit 1)
	@grep -E "^worst slack|^tns|^Design area" $(LOGS)/6_final.log

# GDS
# Cells stay instances of the kit's libraries. The fakeram and fakeregfile abstracts have no layout.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,fakeram_256x64 fakeram7_64x256 fakeregfile_64x64,$(PLATFORM_DIR)/lef/$(macro).lef)

gds: $(BUILD_DIR)/6_final.gds
$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--output $(BUILD_DIR)/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(abspath $(BUILD_DIR))
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=bfs_checker -rd in_def=$(BUILD_DIR)/6_final.def \
		-rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$(BUILD_DIR)/6_final.partial.gds \
		-rd tech_file=$(BUILD_DIR)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py > $(LOGS)/6_gds.log 2>&1 || (tail -20 $(LOGS)/6_gds.log; exit 1)
	@# Expected: the DEF's 1000 units against the layer map's finer grid, and the DEF's placement
	@# blockages, which have no GDS layer. Any other warning, a lost via say, fails the stage.
	@! grep -i "warn" $(LOGS)/6_gds.log | grep -iv "GDS_ALLOW_EMPTY\|fake" \
		| grep -v "DEF UNITS does not match reader DBU\|purpose 'BLK' - layer is ignored" | head -5 | grep .
	@mv $(BUILD_DIR)/6_final.partial.gds $@

# HAND-OFF VIEWS
# Every view comes from the final layout. The timing models get one session a corner and the
# constraints one a mode, after the layout session has written the parasitics.
HANDOFF := $(BUILD_DIR)/handoff
HANDOFF_SPEFS := $(HANDOFF)/bfs_checker_ss.spef $(HANDOFF)/bfs_checker_ff.spef
HANDOFF_LAYOUT := $(HANDOFF)/bfs_checker.lef $(HANDOFF)/bfs_checker.v $(HANDOFF_SPEFS)
HANDOFF_LIBS := $(HANDOFF)/bfs_checker_ss.lib $(HANDOFF)/bfs_checker_ff.lib
HANDOFF_SDCS := $(HANDOFF)/bfs_checker_func.sdc $(HANDOFF)/bfs_checker_shift.sdc
# The mode files source the sign-off command's port budget script
PORT_BUDGET_SCRIPT := /opt/signoff/sdc.tcl

# A session can end without an error and leave a view unwritten (write_spef only reports an empty
# extraction), so every view is checked, and all of a failed session's views are deleted
define check_views
	@for view in $(1); do test -s $$view || { echo "$$view was not written"; rm -f $(1); exit 1; }; done
endef

.PHONY: views handoff
views: $(HANDOFF_LIBS) $(HANDOFF)/bfs_checker.lef

handoff: $(HANDOFF_LAYOUT) $(HANDOFF_LIBS) $(HANDOFF_SDCS) $(HANDOFF)/bfs_checker.gds
	@ls -l $^

$(STAMPS)/handoff_layout.hash: $(BUILD_DIR)/6_final.odb FORCE
	$(call content_stamp,$(BUILD_DIR)/6_final.odb flow/handoff_layout.tcl flow/settings.tcl)

$(STAMPS)/views.hash: $(HANDOFF_SPEFS) FORCE
	$(call content_stamp,$(BUILD_DIR)/6_final.odb $(HANDOFF_SPEFS) flow/views.tcl flow/settings.tcl flow/load.tcl \
		$(CONSTRAINTS) $(PORT_BUDGET_SCRIPT))

$(STAMPS)/handoff_sdc.hash: $(HANDOFF_SPEFS) FORCE
	$(call content_stamp,$(BUILD_DIR)/6_final.odb $(HANDOFF_SPEFS) flow/handoff_sdc.tcl flow/settings.tcl flow/load.tcl \
		$(CONSTRAINTS) $(PORT_BUDGET_SCRIPT))

$(HANDOFF_LAYOUT) &: $(STAMPS)/handoff_layout.hash
	@mkdir -p $(LOGS)
	@rm -f $(HANDOFF_LAYOUT)
	$(OPENROAD) flow/handoff_layout.tcl > $(LOGS)/handoff_layout.log 2>&1 \
		|| (rm -f $(HANDOFF_LAYOUT); tail -20 $(LOGS)/handoff_layout.log; exit 1)
	$(call check_views,$(HANDOFF_LAYOUT))
	@grep "^handoff:" $(LOGS)/handoff_layout.log

$(HANDOFF)/bfs_checker_%.lib: $(STAMPS)/views.hash
	@rm -f $@
	VIEW_CORNER=$* $(OPENROAD) flow/views.tcl > $(LOGS)/views_$*.log 2>&1 || (rm -f $@; tail -20 $(LOGS)/views_$*.log; exit 1)
	$(call check_views,$@)

$(HANDOFF)/bfs_checker_%.sdc: $(STAMPS)/handoff_sdc.hash
	@rm -f $@
	HANDOFF_MODE=$* $(OPENROAD) flow/handoff_sdc.tcl > $(LOGS)/handoff_$*.log 2>&1 || (rm -f $@; tail -20 $(LOGS)/handoff_$*.log; exit 1)
	$(call check_views,$@)

$(HANDOFF)/bfs_checker.gds: $(BUILD_DIR)/6_final.gds
	@mkdir -p $(HANDOFF)
	cp $< $@.partial
	@mv $@.partial $@

# SIGN-OFF
# The whole sign-off run on the final layout, then the project's own checks of what it does not measure.
# The own checks run even when sign-off fails, and either failure fails the target.
SIGNOFF_CORES ?= $(NUM_THREADS)
.PHONY: signoff own-checks
signoff: $(BUILD_DIR)/6_final.gds
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -D flow=$(BUILD_DIR) -j $(SIGNOFF_CORES) --record --out $(SIGNOFF_OUT)/full || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

own-checks: $(BUILD_DIR)/6_final.odb
	scripts/own_checks.sh

# SCAN AND RESET SIMULATIONS
SCAN_NETLIST ?= $(BUILD_DIR)/6_final.v
.PHONY: scan-sim four-state-sim four-state-sim-netlist
scan-sim: $(SCAN_NETLIST)
	python3 scripts/scan_shift_sim.py $< --work build/scan_shift

four-state-sim:
	scripts/four_state_sim.sh --work build/four_state

four-state-sim-netlist: $(SCAN_NETLIST)
	scripts/four_state_sim.sh --netlist $< --work build/four_state_netlist

# CI
# Through global placement and scan stitching, failing on an unconstrained endpoint, an SDC pattern
# that matches nothing, an illegal macro or an unconnected supply
ci-flow: $(LOGS)/5_1_global.log
	@! grep -E "STA-[0-9]+\] ((pin|port|cell|net|clock|instance|lib cell) '[^']*' not found|no valid objects)" $<
	@! grep -E "unconstrained endpoints" $(BUILD_DIR)/reports/check_setup.txt
	$(PYTHON) scripts/check_floorplan.py $(BUILD_DIR)/5_1_legal.odb --legal

$(LOGS)/5_1_global.log: $(STAMPS)/place.hash
	STOP_AFTER_GLOBAL=1 $(OPENROAD) flow/place.tcl > $@.partial 2>&1 || (tail -20 $@.partial; exit 1)
	@mv $@.partial $@

check-floorplan: $(BUILD_DIR)/5_place.odb
	$(PYTHON) scripts/check_floorplan.py $< --legal

clean-flow:
	rm -rf $(BUILD_DIR)

FORCE:

# The floorplan check must reject a generated floorplan with a macro in the notch, and a placement
# with the crossbar unit far from the banks
check-floorplan-bad: $(BUILD_DIR)/2_floorplan.odb $(LOGS)/5_1_global.log
	$(OPENROAD) tests/cases/bad_floorplan.tcl > $(LOGS)/bad_floorplan.log 2>&1
	@if $(PYTHON) scripts/check_floorplan.py $(BUILD_DIR)/cases/bad_floorplan.odb --no-chains; then \
		echo "check_floorplan.py passed a bad floorplan"; exit 1; fi
	$(OPENROAD) tests/cases/bad_crossbar.tcl > $(LOGS)/bad_crossbar.log 2>&1
	@$(PYTHON) scripts/check_floorplan.py $(BUILD_DIR)/cases/bad_crossbar.odb --legal > $(LOGS)/bad_crossbar_check.log 2>&1; \
	if [ $$? -eq 0 ]; then echo "check_floorplan.py passed a crossbar unit far from the banks"; exit 1; fi; \
	grep -q "from the crossbar unit" $(LOGS)/bad_crossbar_check.log || { echo "the crossbar reach check did not fail"; exit 1; }
	@$(PYTHON) scripts/check_floorplan.py $(BUILD_DIR)/cases/bad_crossbar_spread.odb --legal > $(LOGS)/bad_crossbar_spread_check.log 2>&1; \
	if [ $$? -eq 0 ]; then echo "check_floorplan.py passed a spread crossbar unit"; exit 1; fi; \
	grep -q "crossbar unit spans" $(LOGS)/bad_crossbar_spread_check.log || { echo "the crossbar extent check did not fail"; exit 1; }

# TEST COMMAND
# The checks that every landing runs: the bench, its coverage and its mutants on the RTL, the flow through global
# placement with the floorplan check, the early sign-off of constraints and taps on that database,
# and the self-tests of the project's own scripts and model.
# They run side by side, and every failure is reported. The flow's stages run mostly on one thread,
# so the RTL's sign-off gets every core but one.

.PHONY: ci ci-signoff ci-early ci-selftest model
CI_SIGNOFF_CORES ?= $(shell nproc)

ci:
	$(MAKE) --no-print-directory --jobs=4 --keep-going --output-sync=target \
		CI_SIGNOFF_CORES=$(shell cores=$$(nproc); echo $$((cores > 1 ? cores - 1 : 1))) \
		ci-signoff ci-flow ci-early ci-selftest
	@echo "ci: 4 passed, 0 failed"

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) -j $(CI_SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci

ci-early: $(LOGS)/5_1_global.log
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/5_1_legal.odb --out $(SIGNOFF_OUT)/early

ci-selftest: check-floorplan-bad
	scripts/selftest.sh
	python3 model/bfs_model.py --selftest
	@if python3 model/bfs_model.py --selftest-bad > /dev/null; then \
		echo "the model's self-test passed a bad case"; exit 1; fi

model:
	python3 model/bfs_model.py --selftest
	python3 model/bfs_model.py --throughput
	python3 model/bfs_model.py --peak

# WORKLOAD AT 5 LANES
# A copy of the top with 5 lanes, the most that the interface accepts, where the goal is 11,250
# probes per 1,000 cycles. The RTL misses it, so this run fails and stays out of CI as a listed miss.
LANES5_DIR := build/lanes5
LANES5_SEEDS := 1 2 3 4 5 6 7 8
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))' 2>/dev/null)

.PHONY: lanes5-workload
lanes5-workload:
	@mkdir -p $(LANES5_DIR)
	sed 's/parameter int LANES = 4$$/parameter int LANES = 5/' rtl/bfs_checker.sv > $(LANES5_DIR)/bfs_checker.sv
	grep -q "parameter int LANES = 5$$" $(LANES5_DIR)/bfs_checker.sv
	verilator --binary --timing -j $(NUM_THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module bfs_checker_tb \
		+define+BENCH_LANES=5 --Mdir $(LANES5_DIR)/obj -o bench tests/clock_gate_model.v tb/macros/*.sv \
		$(filter-out rtl/bfs_checker.sv,$(RTL_FILES)) $(LANES5_DIR)/bfs_checker.sv $(BENCH_FILES) \
		> $(LANES5_DIR)/build.log 2>&1 || (tail -20 $(LANES5_DIR)/build.log; exit 1)
	@status=0; \
	for seed in $(LANES5_SEEDS); do \
		log=$(LANES5_DIR)/workload_$$seed.log; \
		$(LANES5_DIR)/obj/bench +test=workload +seed=$$seed > $$log 2>&1; \
		echo "seed $$seed: $$(grep -E '^FIGURE|^BENCH' $$log | tr '\n' ' ')"; \
		grep -q "^BENCH PASS" $$log || status=1; \
	done; \
	exit $$status
