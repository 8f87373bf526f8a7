PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
include flow/config.mk

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
.DELETE_ON_ERROR:

NUM_CORES ?= 4
export NUM_CORES
export FLOW_WORK ?= build/flow
export PLATFORM_DIR
ORFS_RESULTS = $(FLOW_WORK)/orfs/results/ihp-sg13g2/musselshell/base

# stages follow the content of their inputs, not their dates
STAMPS = $(FLOW_WORK)/stamps

define content_stamp
$(STAMPS)/$(1).sha: FORCE
	@mkdir -p $$(@D) $(STAGE_LOG)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

FORCE:
.PHONY: FORCE
OPENROAD = openroad -exit -no_init -threads $(NUM_CORES)
STAGE_LOG = $(FLOW_WORK)/logs

.PHONY: synth floorplan place cts route eco final views check-views ci-flow congestion image check-floorplan check-placed clean-flow timing-placed

# synthesis
synth: $(FLOW_WORK)/1_synth.odb

$(eval $(call content_stamp,synth,$(VERILOG_FILES) $(SDC_FILE) flow/config.mk))
$(FLOW_WORK)/1_synth.odb: $(STAMPS)/synth.sha
	mkdir -p $(FLOW_WORK) $(STAGE_LOG)
	$(MAKE) -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk PROJECT_DIR=$(CURDIR) \
		WORK_HOME=$(abspath $(FLOW_WORK))/orfs NUM_CORES=$(NUM_CORES) \
		VERILOG_FILES="$(abspath $(VERILOG_FILES))" synth
	cp $(ORFS_RESULTS)/1_synth.odb $@
	cp $(ORFS_RESULTS)/1_2_yosys.v $(FLOW_WORK)/1_synth.v

# floorplan, macros and power grid
floorplan: $(FLOW_WORK)/2_3_pdn.odb

$(eval $(call content_stamp,2_1_floorplan,flow/floorplan.tcl flow/scan_replace.tcl flow/corners.tcl))
$(FLOW_WORK)/2_1_floorplan.odb: $(FLOW_WORK)/1_synth.odb $(STAMPS)/2_1_floorplan.sha
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(STAGE_LOG)/2_1_floorplan.log

$(eval $(call content_stamp,2_2_macros,flow/macros.tcl))
$(FLOW_WORK)/2_2_macros.odb: $(FLOW_WORK)/2_1_floorplan.odb $(STAMPS)/2_2_macros.sha
	$(OPENROAD) flow/macros.tcl 2>&1 | tee $(STAGE_LOG)/2_2_macros.log

$(eval $(call content_stamp,2_3_pdn,flow/pdn.tcl))
$(FLOW_WORK)/2_3_pdn.odb: $(FLOW_WORK)/2_2_macros.odb $(STAMPS)/2_3_pdn.sha
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(STAGE_LOG)/2_3_pdn.log

# placement
place: $(FLOW_WORK)/3_4_place.odb

$(eval $(call content_stamp,3_1_global,flow/global_place.tcl flow/bridge.tcl))
$(FLOW_WORK)/3_1_global.odb: $(FLOW_WORK)/2_3_pdn.odb $(STAMPS)/3_1_global.sha
	$(OPENROAD) flow/global_place.tcl 2>&1 | tee $(STAGE_LOG)/3_1_global.log

$(eval $(call content_stamp,3_2_scan,flow/scan_stitch.tcl))
$(FLOW_WORK)/3_2_scan.odb: $(FLOW_WORK)/3_1_global.odb $(STAMPS)/3_2_scan.sha
	$(OPENROAD) flow/scan_stitch.tcl 2>&1 | tee $(STAGE_LOG)/3_2_scan.log

$(eval $(call content_stamp,3_3_repair,flow/repair.tcl flow/bridge.tcl flow/rebuffer_chains.tcl))
$(FLOW_WORK)/3_3_repair.odb: $(FLOW_WORK)/3_2_scan.odb $(STAMPS)/3_3_repair.sha
	$(OPENROAD) flow/repair.tcl 2>&1 | tee $(STAGE_LOG)/3_3_repair.log

$(eval $(call content_stamp,3_4_place,flow/detail_place.tcl flow/rebuffer_chains.tcl))
$(FLOW_WORK)/3_4_place.odb: $(FLOW_WORK)/3_3_repair.odb $(STAMPS)/3_4_place.sha
	$(OPENROAD) flow/detail_place.tcl 2>&1 | tee $(STAGE_LOG)/3_4_place.log

# clock trees, then repair with the trees' latencies
cts: $(FLOW_WORK)/4_2_cts.odb

$(eval $(call content_stamp,4_1_cts,flow/cts.tcl flow/clock_tree.tcl flow/clock_rc.tcl))
$(FLOW_WORK)/4_1_cts.odb: $(FLOW_WORK)/3_4_place.odb $(STAMPS)/4_1_cts.sha
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(STAGE_LOG)/4_1_cts.log

$(eval $(call content_stamp,4_2_cts,flow/cts_repair.tcl flow/rebuffer_chains.tcl))
$(FLOW_WORK)/4_2_cts.odb: $(FLOW_WORK)/4_1_cts.odb $(STAMPS)/4_2_cts.sha
	$(OPENROAD) flow/cts_repair.tcl 2>&1 | tee $(STAGE_LOG)/4_2_cts.log

# routing
route: $(FLOW_WORK)/5_2_route.odb

$(eval $(call content_stamp,5_1_grt,flow/global_route.tcl flow/clock_rc.tcl))
$(FLOW_WORK)/5_1_grt.odb: $(FLOW_WORK)/4_2_cts.odb $(STAMPS)/5_1_grt.sha
	$(OPENROAD) flow/global_route.tcl 2>&1 | tee $(STAGE_LOG)/5_1_grt.log

# a bounded routing pass is a setting of its own, so that changing it redoes the stage
export DETAILED_ROUTE_END_ITERATION ?= 64
$(STAMPS)/5_2_settings.txt: FORCE
	@mkdir -p $(@D)
	@echo "DETAILED_ROUTE_END_ITERATION=$(DETAILED_ROUTE_END_ITERATION)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(eval $(call content_stamp,5_2_route,flow/detail_route.tcl $(STAMPS)/5_2_settings.txt))
$(FLOW_WORK)/5_2_route.odb: $(FLOW_WORK)/5_1_grt.odb $(STAMPS)/5_2_settings.txt $(STAMPS)/5_2_route.sha
	$(OPENROAD) flow/detail_route.tcl 2>&1 | tee $(STAGE_LOG)/5_2_route.log

# repair at extracted parasitics, routed incrementally
eco: $(FLOW_WORK)/5_4_eco.odb

$(eval $(call content_stamp,5_3_eco,flow/eco.tcl flow/eco_procs.tcl flow/keep_wires.tcl flow/clock_cells.tcl flow/scenes.tcl flow/rebuffer_chains.tcl $(wildcard constraints/*.sdc) $(STAMPS)/5_2_settings.txt))
$(FLOW_WORK)/5_3_eco.odb: $(FLOW_WORK)/5_2_route.odb $(STAMPS)/5_2_settings.txt $(STAMPS)/5_3_eco.sha
	$(OPENROAD) flow/eco.tcl 2>&1 | tee $(STAGE_LOG)/5_3_eco.log

# a second round on the first round's routed result
$(eval $(call content_stamp,5_4_eco,flow/eco.tcl flow/eco_procs.tcl flow/keep_wires.tcl flow/clock_cells.tcl flow/scenes.tcl flow/rebuffer_chains.tcl $(wildcard constraints/*.sdc) $(STAMPS)/5_2_settings.txt))
$(FLOW_WORK)/5_4_eco.odb: $(FLOW_WORK)/5_3_eco.odb $(STAMPS)/5_4_eco.sha
	ECO_INPUT=5_3_eco ECO_OUTPUT=5_4_eco $(OPENROAD) flow/eco.tcl 2>&1 | tee $(STAGE_LOG)/5_4_eco.log

# release 1.3: a metal-only patch on release 1.2's final database
# The base is built by release 1.2's own Makefile from a clone at its commit, in a clean environment, with the thread
# count of its release run, so that it is that database exactly. Release 1.2's Makefile builds release 1.1 in turn, by
# git archive, which needs the clone's history. The database and netlist must have release 1.2's MD5 sums (run 33).
RELEASE_BASE = f1f1ac0
BASE_CORES = 10
BASE_WORK = build/base
export PATCH_BASE = $(abspath $(BASE_WORK)/flow)
# release 1.1, which release 1.2's build makes inside its clone
RELEASE_1_1 = ae3d302
RELEASE_1_1_FLOW = $(BASE_WORK)/src/build/base/flow

.PHONY: base patch

base: $(PATCH_BASE)/6_final.gds

$(PATCH_BASE)/6_final.gds:
	rm -rf $(BASE_WORK)/src
	mkdir -p $(BASE_WORK)
	git clone --quiet --no-checkout . $(BASE_WORK)/src
	git -C $(BASE_WORK)/src checkout --quiet $(RELEASE_BASE)
	cd $(BASE_WORK)/src && env -i PATH="$$PATH" HOME="$$HOME" TMPDIR="$${TMPDIR:-/tmp}" PDK_ROOT="$$PDK_ROOT" \
		FLOW_HOME="$$FLOW_HOME" PYTHON_EXE="$$PYTHON_EXE" \
		$(MAKE) final FLOW_WORK=$(PATCH_BASE) NUM_CORES=$(BASE_CORES)
	cd $(PATCH_BASE) && md5sum -c $(CURDIR)/flow/release_1_2.md5

patch: $(FLOW_WORK)/6_2_eco.odb

$(eval $(call content_stamp,6_1_patch,flow/law_patch.tcl flow/eco_procs.tcl flow/keep_wires.tcl flow/spares.tcl \
	flow/scenes.tcl $(wildcard constraints/*.sdc) $(STAMPS)/5_2_settings.txt))
$(FLOW_WORK)/6_1_patch.odb: $(PATCH_BASE)/6_final.gds $(FLOW_WORK)/1_synth.odb $(STAMPS)/5_2_settings.txt \
		$(STAMPS)/6_1_patch.sha
	$(OPENROAD) flow/law_patch.tcl 2>&1 | tee $(STAGE_LOG)/6_1_patch.log

# the patched database, copied unchanged when it meets every limit; a metal-only release may not repair with cells
$(eval $(call content_stamp,6_2_eco,flow/eco.tcl flow/eco_procs.tcl flow/keep_wires.tcl flow/clock_cells.tcl flow/scenes.tcl \
	flow/rebuffer_chains.tcl $(wildcard constraints/*.sdc) $(STAMPS)/5_2_settings.txt))
$(FLOW_WORK)/6_2_eco.odb: $(FLOW_WORK)/6_1_patch.odb $(STAMPS)/6_2_eco.sha
	ECO_INPUT=6_1_patch ECO_OUTPUT=6_2_eco ECO_CELLS_FIXED=1 $(OPENROAD) flow/eco.tcl 2>&1 | tee $(STAGE_LOG)/6_2_eco.log

# fill cells, final views and the GDS with its seal ring
final: $(FLOW_WORK)/6_final.gds

$(eval $(call content_stamp,6_final,flow/final.tcl flow/scenes.tcl $(wildcard constraints/*.sdc)))
$(FLOW_WORK)/6_final.odb: $(FLOW_WORK)/6_2_eco.odb $(STAMPS)/6_final.sha
	FINAL_INPUT=6_2_eco $(OPENROAD) flow/final.tcl 2>&1 | tee $(STAGE_LOG)/6_final.log

$(eval $(call content_stamp,6_gds,flow/gds.sh flow/fill.py))
$(FLOW_WORK)/6_final.gds: $(FLOW_WORK)/6_final.odb $(STAMPS)/6_gds.sha
	DESIGN_NAME=$(DESIGN_NAME) ADDITIONAL_LEFS="$(ADDITIONAL_LEFS)" ADDITIONAL_GDS="$(ADDITIONAL_GDS)" \
		bash flow/gds.sh 2>&1 | tee $(STAGE_LOG)/6_gds.log

# hand-off views: GDS, LEF, Liberty at each corner, netlist, SPEF and SDC
VIEW_DIR = build/views
export VIEW_DIR

views: $(FLOW_WORK)/6_final.gds
	mkdir -p $(VIEW_DIR)
	for corner in slow typ fast; do \
		VIEW_CORNER=$$corner $(OPENROAD) flow/views.tcl 2>&1 | tee $(STAGE_LOG)/views_$$corner.log || exit 1; \
	done
	cp $(FLOW_WORK)/6_final.gds $(VIEW_DIR)/musselshell.gds
	for mode in $(MODES); do cp constraints/musselshell_$$mode.sdc $(VIEW_DIR)/; done
	ls -l $(VIEW_DIR)

# every view read back, and the model's clock-to-out held to sign-off's port timing
SIGNOFF_DIR ?= build/signoff/musselshell

check-views:
	mkdir -p $(STAGE_LOG)
	$(PYTHON_EXE) scripts/check_views.py $(VIEW_DIR) $(SIGNOFF_DIR) 2>&1 | tee $(STAGE_LOG)/check_views.log
	if $(PYTHON_EXE) scripts/check_views.py $(VIEW_DIR) tests/cases/views/signoff_mismatch \
			--work $(VIEW_DIR)/check_mismatch > $(STAGE_LOG)/check_views_mismatch.log 2>&1; then \
		echo "check_views passed a bad input: tests/cases/views/signoff_mismatch"; exit 1; \
	fi
	grep "^FAIL: .*clock-to-out of" $(STAGE_LOG)/check_views_mismatch.log \
		|| { echo "check_views did not fail tests/cases/views/signoff_mismatch on clock-to-out"; exit 1; }

# congestion, judged by global routing only
congestion: $(FLOW_WORK)/congestion.rpt

$(eval $(call content_stamp,congestion,flow/congestion.tcl))
$(FLOW_WORK)/congestion.rpt: $(FLOW_WORK)/3_4_place.odb $(STAMPS)/congestion.sha
	$(OPENROAD) flow/congestion.tcl 2>&1 | tee $(STAGE_LOG)/4_congestion.log

IMAGE_ODB ?= $(FLOW_WORK)/3_4_place.odb
IMAGE_PNG ?= $(FLOW_WORK)/musselshell_placed.png
export IMAGE_ODB IMAGE_PNG

image: $(IMAGE_ODB)
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init -gui flow/image.tcl 2>&1 | tail -3
	test -s $(IMAGE_PNG)

# checks run by CI on every landing
CHECK_ODB ?= $(FLOW_WORK)/3_1_global.odb
export CHECK_ODB
export UTILIZATION_TOLERANCE ?= 1.0
export FLOORPLAN_ODB = $(FLOW_WORK)/2_3_pdn.odb
export CHECK_CELLS ?= 0

check-floorplan: $(CHECK_ODB)
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(STAGE_LOG)/check_floorplan.log
	grep -q "^check_floorplan: PASS" $(STAGE_LOG)/check_floorplan.log

check-placed:
	$(MAKE) check-floorplan CHECK_ODB=$(FLOW_WORK)/3_4_place.odb CHECK_CELLS=1

MODES = func shift bist capture

ci-flow: $(FLOW_WORK)/3_1_global.odb
	for mode in $(MODES); do \
		MODE=$$mode $(OPENROAD) flow/ci_checks.tcl 2>&1 | tee $(STAGE_LOG)/ci_checks_$$mode.log; \
		grep -q "^ci_checks: PASS" $(STAGE_LOG)/ci_checks_$$mode.log || exit 1; \
	done
	$(MAKE) check-floorplan
	python3 scripts/check_core_outputs.py
	for bad in tests/cases/core_outputs/*.sdc; do \
		if python3 scripts/check_core_outputs.py $$bad; then echo "check_core_outputs passed a bad input: $$bad"; exit 1; fi; \
	done
	python3 scripts/idle_flops.py $(FLOW_WORK)/1_synth.v
	signoff run signoff/musselshell.toml --early $(FLOW_WORK)/3_1_global.odb

clean-flow:
	rm -rf $(FLOW_WORK)

# unit and project tests
UNIT_TESTS = tests/unit/run_canceller.sh tests/unit/run_align_base.sh tests/unit/run_suppressor.sh tests/unit/run_tdmspi.sh tests/unit/run_seqtop.sh

.PHONY: test unit bist-fault long xprop scan-selftest density-selftest route-layers-selftest utilization-selftest
.PHONY: macro-slack-selftest pad-load-selftest clock-report-selftest gate-activity-selftest gate-activity ci ci-signoff
.PHONY: spare-report-selftest

unit:
	for script in $(UNIT_TESTS); do bash $$script || exit 1; done

bist-fault:
	bash tests/bist_fault/run.sh

long:
	bash tests/long/run.sh

xprop:
	bash tests/xprop/run.sh

scan-selftest:
	bash tests/scan_shift/selftest.sh

density-selftest:
	for case in tests/cases/current_density/*within_limit; do python3 scripts/current_density.py $$case || exit 1; done
	for case in tests/cases/current_density/*over_limit; do \
		if python3 scripts/current_density.py $$case; then echo "current_density passed a bad input: $$case"; exit 1; fi; \
	done

# the kit's own LEFs, read where they are installed
ROUTE_LAYERS_LEFS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef \
                    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef

route-layers-selftest:
	ROUTE_LAYERS_DESIGN=tests/cases/route_layers/within_limit.def ROUTE_LAYERS_LEFS="$(ROUTE_LAYERS_LEFS)" \
		$(OPENROAD) scripts/check_route_layers.tcl 2>&1 | grep "^check_route_layers: PASS"
	for case in $(filter-out %/within_limit.def,$(wildcard tests/cases/route_layers/*.def)); do \
		output=$$(ROUTE_LAYERS_DESIGN=$$case ROUTE_LAYERS_LEFS="$(ROUTE_LAYERS_LEFS)" \
			$(OPENROAD) scripts/check_route_layers.tcl 2>&1); \
		if [ $$? -eq 0 ] || ! grep "^check_route_layers: FAIL nets above" <<< "$$output"; then \
			echo "check_route_layers did not fail a bad input: $$case"; exit 1; \
		fi; \
	done

# a floorplan at the start and final layouts on either side of the bound, and a floorplan below the start
UTILIZATION_LEFS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef \
                   $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
UTILIZATION_CASES = tests/cases/utilization

utilization-selftest:
	FLOORPLAN_ODB=$(UTILIZATION_CASES)/floorplan.def UTILIZATION_ODB=$(UTILIZATION_CASES)/final_within_limit.def \
		UTILIZATION_LEFS="$(UTILIZATION_LEFS)" UTILIZATION_MACROS=0 \
		$(OPENROAD) scripts/check_utilization.tcl 2>&1 | grep "^check_utilization: PASS"
	for pair in floorplan:final_over_limit floorplan_sparse:final_within_limit; do \
		output=$$(FLOORPLAN_ODB=$(UTILIZATION_CASES)/$${pair%:*}.def UTILIZATION_ODB=$(UTILIZATION_CASES)/$${pair#*:}.def \
			UTILIZATION_LEFS="$(UTILIZATION_LEFS)" UTILIZATION_MACROS=0 \
			$(OPENROAD) scripts/check_utilization.tcl 2>&1); \
		if [ $$? -eq 0 ] || ! grep "^check_utilization: FAIL" <<< "$$output"; then \
			echo "check_utilization did not fail a bad input: $$pair"; exit 1; \
		fi; \
	done

macro-slack-selftest:
	bash tests/macro_slack/selftest.sh

PAD_LOAD_LEFS = $(ROUTE_LAYERS_LEFS)
PAD_LOAD_CASES = tests/cases/pad_load

pad-load-selftest:
	PAD_LOAD_DESIGN=$(PAD_LOAD_CASES)/within_limit.def PAD_LOAD_SDC=$(PAD_LOAD_CASES)/board_load.sdc \
		PAD_LOAD_LEFS="$(PAD_LOAD_LEFS)" $(OPENROAD) scripts/check_pad_load.tcl 2>&1 | grep "^check_pad_load: PASS"
	for pair in wire_on_pad_net:board_load within_limit:over_board_load; do \
		output=$$(PAD_LOAD_DESIGN=$(PAD_LOAD_CASES)/$${pair%:*}.def PAD_LOAD_SDC=$(PAD_LOAD_CASES)/$${pair#*:}.sdc \
			PAD_LOAD_LEFS="$(PAD_LOAD_LEFS)" $(OPENROAD) scripts/check_pad_load.tcl 2>&1); \
		if [ $$? -eq 0 ] || ! grep "^check_pad_load: FAIL" <<< "$$output"; then \
			echo "check_pad_load did not fail a bad input: $$pair"; exit 1; \
		fi; \
	done

clock-report-selftest:
	bash tests/clock_report/selftest.sh

gate-activity-selftest:
	bash tests/gate_activity/selftest.sh

spare-report-selftest:
	bash tests/spares/selftest.sh

# the suppressor's saturating steps: the unit bench's patterns against their generator, then six mutants of the limits
# that the bench must fail and the bench's own saturation check failing on halved patterns
.PHONY: suppressor-mutants
suppressor-mutants:
	python3 model/saturation_patterns.py --check
	bash tests/unit/suppressor_mutants.sh

# a frame handed over in the cycle in which the waiting frame is taken, on the RTL, on release 1.1's RTL (which must
# fail with the repeated and the skipped frame) and on a final netlist
.PHONY: overrun overrun-mutants overrun-release overrun-gate overrun-base
OVERRUN_NETLIST ?= $(FLOW_WORK)/6_final.v

overrun:
	bash tests/overrun/run.sh rtl

overrun-mutants:
	bash tests/overrun/mutants.sh

overrun-release:
	mkdir -p $(STAGE_LOG)
	bash tests/overrun/run.sh rtl-release $(RELEASE_1_1) > $(STAGE_LOG)/overrun_release.log 2>&1; \
	status=$$?; grep "^FAIL\|^overrun handover" $(STAGE_LOG)/overrun_release.log; \
	if [ $$status -eq 0 ] || ! grep -q "^FAIL: frame .* processed twice on channel .*, frame .* skipped" \
			$(STAGE_LOG)/overrun_release.log; then \
		echo "overrun-release: release $(RELEASE_1_1) did not fail with a repeated frame"; exit 1; \
	fi; \
	echo "overrun-release: release $(RELEASE_1_1) fails as expected"

overrun-gate:
	bash tests/overrun/run.sh gate $(OVERRUN_NETLIST)

# release 1.1's final netlist, which must fail
overrun-base: $(PATCH_BASE)/6_final.gds
	mkdir -p $(STAGE_LOG)
	bash tests/overrun/run.sh gate $(RELEASE_1_1_FLOW)/6_final.v > $(STAGE_LOG)/overrun_base.log 2>&1; \
	status=$$?; grep "^FAIL\|^overrun" $(STAGE_LOG)/overrun_base.log; \
	if [ $$status -eq 0 ] || ! grep -q "^FAIL: frame .* processed twice on channel .*, frame .* skipped" \
			$(STAGE_LOG)/overrun_base.log; then \
		echo "overrun-base: release $(RELEASE_1_1)'s final netlist did not fail with a repeated frame"; exit 1; \
	fi; \
	echo "overrun-base: release $(RELEASE_1_1)'s final netlist fails as expected"

# the compressor against the G.711 reference encoder on every input of both laws: on the RTL, on release 1.2's RTL
# (which must fail on mu-law alone) and on a final netlist
.PHONY: law-compress law-compress-mutants law-compress-release law-compress-gate law-compress-base
LAW_RELEASE = $(RELEASE_BASE)
LAW_NETLIST ?= $(FLOW_WORK)/6_final.v

law-compress:
	bash tests/law_compress/run.sh rtl

law-compress-mutants:
	bash tests/law_compress/mutants.sh

law-compress-release:
	mkdir -p $(STAGE_LOG)
	bash tests/law_compress/run.sh rtl-release $(LAW_RELEASE) > $(STAGE_LOG)/law_compress_release.log 2>&1; \
	status=$$?; grep "^FAIL\|^A-law\|^law compression" $(STAGE_LOG)/law_compress_release.log; \
	if [ $$status -eq 0 ] || ! grep -q "^FAIL: mu-law [0-9]* of 65536 inputs differ" $(STAGE_LOG)/law_compress_release.log \
			|| ! grep -q "^A-law: 65536 inputs, none differ" $(STAGE_LOG)/law_compress_release.log; then \
		echo "law-compress-release: release $(LAW_RELEASE) did not fail on mu-law alone"; exit 1; \
	fi; \
	echo "law-compress-release: release $(LAW_RELEASE) fails as expected"

law-compress-gate:
	bash tests/law_compress/run.sh gate $(LAW_NETLIST)

# the base's final netlist, which must fail on mu-law alone and match the old rule exactly
law-compress-base: $(PATCH_BASE)/6_final.gds
	mkdir -p $(STAGE_LOG)
	bash tests/law_compress/run.sh gate $(PATCH_BASE)/6_final.v > $(STAGE_LOG)/law_compress_base.log 2>&1; \
	status=$$?; grep "^FAIL\|^A-law\|^law compression" $(STAGE_LOG)/law_compress_base.log; \
	if [ $$status -eq 0 ] || ! grep -q "^FAIL: mu-law [0-9]* of 65536 inputs differ" $(STAGE_LOG)/law_compress_base.log \
			|| ! grep -q "^A-law: 65536 inputs, none differ" $(STAGE_LOG)/law_compress_base.log; then \
		echo "law-compress-base: the base's final netlist did not fail on mu-law alone"; exit 1; \
	fi
	bash tests/law_compress/run.sh gate $(PATCH_BASE)/6_final.v +old_rule > $(STAGE_LOG)/law_compress_base_old.log 2>&1 \
		|| { tail -n 3 $(STAGE_LOG)/law_compress_base_old.log; \
		echo "law-compress-base: the base's final netlist differs from the old rule too"; exit 1; }
	@echo "law-compress-base: the base's final netlist fails as expected and follows the old rule"

# clock gate activity in the power workload, outside the tests since its bench takes about two minutes to build
gate-activity:
	bash scripts/gate_activity.sh

test: unit suppressor-mutants overrun overrun-mutants law-compress law-compress-mutants law-compress-release bist-fault long xprop \
    scan-selftest density-selftest route-layers-selftest utilization-selftest macro-slack-selftest pad-load-selftest \
    clock-report-selftest gate-activity-selftest spare-report-selftest

# continuous integration: sign-off of the sources and bench, the flow to global placement, and the project tests
ci-signoff:
	signoff run signoff/musselshell.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci

ci:
	$(MAKE) -j3 --output-sync=target ci-signoff ci-flow test

# placed timing of one mode, with ideal clocks and placement parasitics
MODE ?= func
timing-placed: $(FLOW_WORK)/3_4_place.odb
	MODE=$(MODE) $(OPENROAD) flow/sta_placed.tcl 2>&1 | tee $(STAGE_LOG)/timing_placed_$(MODE).log

# functional paths into and out of the macros, at least 0.5 ns of setup slack at sign-off's slow corner, timed on a
# sign-off run's database with its Liberty set and parasitics
MACRO_SLACK_SIGNOFF ?= build/signoff/musselshell
export MACRO_SLACK_SIGNOFF
macro-slack:
	mkdir -p $(STAGE_LOG)
	MODE=$(MODE) $(OPENROAD) flow/macro_slack.tcl 2>&1 | tee $(STAGE_LOG)/macro_slack_$(MODE).log
	grep -q "^macro_slack: PASS" $(STAGE_LOG)/macro_slack_$(MODE).log

# worst setup path of the compressor at sign-off's slow corner, a figure for the release records
COMPRESSOR_SLACK_SIGNOFF ?= build/signoff/musselshell
export COMPRESSOR_SLACK_SIGNOFF
.PHONY: compressor-slack
compressor-slack:
	mkdir -p $(STAGE_LOG)
	$(OPENROAD) scripts/compressor_slack.tcl 2>&1 | tee $(STAGE_LOG)/compressor_slack.log
	grep -q "^compressor_slack: .* setup" $(STAGE_LOG)/compressor_slack.log

# the metal and via masks in which the final GDS differs from the base's, fill included
.PHONY: mask-diff
mask-diff: $(FLOW_WORK)/6_final.gds $(PATCH_BASE)/6_final.gds
	mkdir -p $(STAGE_LOG)
	klayout -b -r scripts/mask_diff.py -rd before=$(PATCH_BASE)/6_final.gds -rd after=$(FLOW_WORK)/6_final.gds \
		-rd threads=$(NUM_CORES) 2>&1 | tee $(STAGE_LOG)/mask_diff.log
	grep -q "^mask_diff: .* masks changed" $(STAGE_LOG)/mask_diff.log

# clock network on a flow database at the slow corner with placement parasitics
CLOCK_REPORT_ODB ?= $(FLOW_WORK)/4_1_cts.odb
export CLOCK_REPORT_ODB
.PHONY: clock-report
clock-report:
	mkdir -p $(STAGE_LOG)
	$(OPENROAD) scripts/clock_report.tcl 2>&1 | tee $(STAGE_LOG)/clock_report.log
	grep -q "^clock_report: PASS" $(STAGE_LOG)/clock_report.log

# sign-off: every result rebuilt from the committed files, the sign-off run recorded, and the project's own checks
# on the final database
.PHONY: signoff own-checks macro-slack

SIGNOFF_OUT = build/signoff/musselshell
OWN_CHECK_LOG = $(STAGE_LOG)/own_checks

# A check passes when it exits with 0 and prints its pass line. Every check runs whatever the others gave, and its
# verdict is collected for the summary.
define own_check
@echo "own check $(1)"
@if ( $(2) ) 2>&1 | tee $(OWN_CHECK_LOG)/$(1).log && grep -q "$(3)" $(OWN_CHECK_LOG)/$(1).log; then \
	echo "$(1): PASS" >> $(OWN_CHECK_LOG)/verdicts; \
else \
	echo "$(1): FAIL (log in $(OWN_CHECK_LOG)/$(1).log)" >> $(OWN_CHECK_LOG)/verdicts; \
fi
endef

own-checks: $(FLOW_WORK)/6_final.gds
	rm -rf $(OWN_CHECK_LOG)
	mkdir -p $(OWN_CHECK_LOG)
	$(call own_check,scan_chains,python3 scripts/check_scan_chains.py $(FLOW_WORK)/6_final.v,^scan chains: PASS)
	$(call own_check,scan_shift,bash tests/scan_shift/run.sh $(FLOW_WORK)/6_final.v,^scan shift .*: PASS)
	$(call own_check,macro_slack,MACRO_SLACK_SIGNOFF=$(SIGNOFF_OUT) MODE=func $(OPENROAD) flow/macro_slack.tcl,^macro_slack: PASS)
	$(call own_check,utilization,FLOORPLAN_ODB=$(RELEASE_1_1_FLOW)/2_3_pdn.odb UTILIZATION_ODB=$(FLOW_WORK)/6_final.odb $(OPENROAD) scripts/check_utilization.tcl,^check_utilization: PASS)
	$(call own_check,route_layers,ROUTE_LAYERS_DESIGN=$(FLOW_WORK)/6_final.odb $(OPENROAD) scripts/check_route_layers.tcl,^check_route_layers: PASS)
	$(call own_check,pad_load,PAD_LOAD_DESIGN=$(FLOW_WORK)/6_final.odb $(OPENROAD) scripts/check_pad_load.tcl,^check_pad_load: PASS)
	$(call own_check,idle_power,bash scripts/idle_power.sh,^idle_power: PASS)
	$(call own_check,current_density,python3 scripts/current_density.py $(SIGNOFF_OUT),^current_density: PASS)
	$(call own_check,spares,SPARE_REPORT_ODB=$(FLOW_WORK)/6_final.odb $(OPENROAD) scripts/spare_report.tcl,^spare_report: PASS)
	$(call own_check,law_compress_gate,bash tests/law_compress/run.sh gate $(FLOW_WORK)/6_final.v,^law compression on the netlist .*: PASS)
	$(call own_check,law_compress_base,$(MAKE) --no-print-directory law-compress-base,^law-compress-base: the base's final netlist fails as expected)
	$(call own_check,overrun_gate,bash tests/overrun/run.sh gate $(FLOW_WORK)/6_final.v,^overrun on the netlist .*: PASS)
	$(call own_check,overrun_base,$(MAKE) --no-print-directory overrun-base,^overrun-base: .* fails as expected)
	$(call own_check,overrun_release,$(MAKE) --no-print-directory overrun-release,^overrun-release: .* fails as expected)
	$(call own_check,clock_report,CLOCK_REPORT_SIGNOFF=$(SIGNOFF_OUT) CLOCK_REPORT_TARGETS=1 $(OPENROAD) scripts/clock_report.tcl,^clock_report: PASS)
	@echo "own checks on $(FLOW_WORK)/6_final.odb:"
	@cat $(OWN_CHECK_LOG)/verdicts
	@! grep -q FAIL $(OWN_CHECK_LOG)/verdicts

# The own checks run after sign-off whatever its verdict, and the target fails when either failed.
signoff: views
	mkdir -p $(STAGE_LOG)
	status=0; \
	signoff run signoff/musselshell.toml --record 2>&1 | tee $(STAGE_LOG)/signoff.log || status=1; \
	$(MAKE) own-checks || status=1; \
	echo "sign-off: $$(tail -n 1 $(STAGE_LOG)/signoff.log)"; \
	exit $$status
