# Alstonite-DMC build

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
TRACKER_DEPTH ?= 24
FLOW_VARIANT ?= base
BUILD ?= build

PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
WORK = $(BUILD)/flow
RESULTS = $(WORK)/results/ihp-sg13g2/alstonite_dmc/$(FLOW_VARIANT)
FUNC_SDC = constraints/alstonite_dmc_func.sdc
SHIFT_SDC = constraints/alstonite_dmc_shift.sdc
VIEWS = $(WORK)/views
ORFS_CALL = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(abspath $(WORK)) \
	NUM_CORES=$(NUM_CORES) TRACKER_DEPTH=$(TRACKER_DEPTH) $(ORFS_INPUTS)
ORFS = $(ORFS_CALL) FLOW_VARIANT=$(FLOW_VARIANT)

.PHONY: all size views stale synth floorplan place cts grt route eco final outline ci-place check-place check-floorplan place-timing place-picture spare-picture sram-crossings unit-bands clean \
	clock-report clock-report-fault gray-report lane-latency lane-relation lane-relation-fault lane-late-build lane-late lane-late-fault scan-flush scan-flush-faults reset-xcheck phy-reset cfg-reset-check \
	cfg-reset-check-fault own-checks signoff signoff-base

all: final

include model/model.mk

# SRAM Liberty copies with the output load limit in picofarads
SRAMS = RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
SRAM_CORNERS = slow_1p08V_125C fast_1p32V_m55C typ_1p20V_25C
SRAM_LIBS = $(foreach sram,$(SRAMS),$(foreach corner,$(SRAM_CORNERS),$(VIEWS)/$(sram)_$(corner).lib))

views: $(SRAM_LIBS)

$(VIEWS)/%.lib: $(PLATFORM_DIR)/lib/%.lib
	mkdir -p $(VIEWS)
	sed -E 's/max_capacitance *: *"6.4e-14"/max_capacitance : 0.064/' $< > $@.tmp
	grep -q "max_capacitance : 0.064" $@.tmp
	mv $@.tmp $@

# Each result keeps the hashes of the hooks and constraints that made it (RESULT.sha256).
# A result whose inputs now hash differently is removed, so that the flow redoes that
# stage and every stage after it. Dates play no part: a touched file with equal content
# redoes nothing, and an older file with new content is still caught.
STAGE_INPUTS = \
	1_2_yosys.v:flow/synth.tcl \
	2_1_floorplan.odb:flow/tracks.tcl,flow/scan_replace.tcl,flow/ties.tcl,flow/layer_rc.tcl \
	2_2_floorplan_macro.odb:flow/macros.tcl \
	2_3_floorplan_tapcell.odb:flow/rows.tcl \
	2_4_floorplan_pdn.odb:flow/pdn.tcl \
	3_2_place_iop.odb:flow/pins.tcl \
	3_3_place_gp.odb:flow/post_global_place.tcl,flow/ties_by_place.tcl,flow/sram_buffers.tcl,flow/spares.tcl,flow/scan_stitch.tcl,flow/scan_port_buffers.tcl,flow/supplies.tcl \
	3_4_place_resized.odb:flow/supplies.tcl \
	3_5_place_dp.odb:flow/post_detail_place.tcl,flow/supplies.tcl \
	4_1_cts.odb:flow/pre_cts.tcl,flow/clock_balance.tcl,flow/post_cts.tcl,flow/supplies.tcl,$(FUNC_SDC) \
	5_1_grt.odb:flow/route_layers.tcl,flow/supplies.tcl \
	5_2_route.odb:flow/decap.tcl \
	5_3_fillcell.odb:flow/supplies.tcl

# The flow itself compares dates on a few inputs. It gets copies of them in the build
# folder that are renewed only when their content changes.
INPUTS = $(WORK)/inputs
TRACKED = $(FUNC_SDC) flow/macros.tcl flow/rows.tcl flow/pdn.tcl
ORFS_INPUTS = SDC_FILE=$(abspath $(INPUTS))/$(notdir $(FUNC_SDC)) \
	MACRO_PLACEMENT_TCL=$(abspath $(INPUTS))/macros.tcl \
	TAPCELL_TCL=$(abspath $(INPUTS))/rows.tcl \
	PDN_TCL=$(abspath $(INPUTS))/pdn.tcl

stale:
	@mkdir -p $(RESULTS) $(INPUTS)
	@for entry in $(STAGE_INPUTS); do \
	  result=$(RESULTS)/$${entry%%:*}; \
	  hashes=$$(sha256sum $$(echo $${entry#*:} | tr , ' ')) || exit 1; \
	  if [ -e $$result ] && [ "$$hashes" != "$$(cat $$result.sha256 2>/dev/null)" ]; then \
	    echo "inputs of $$(basename $$result) changed, redoing it"; rm -f $$result; \
	  fi; \
	  [ -e $$result ] || echo "$$hashes" > $$result.sha256; \
	done
	@for input in $(TRACKED); do \
	  cmp -s $$input $(INPUTS)/$$(basename $$input) || cp $$input $(INPUTS)/$$(basename $$input); \
	done
	@# Synthesis reads only its clock period from the constraints, and config.mk sets that,
	@# so a new SDC restarts from 1_synth.odb and keeps the netlist.
	@hash=$$(sha256sum $(FUNC_SDC)); \
	if [ -e $(RESULTS)/1_synth.odb ] && [ "$$hash" != "$$(cat $(RESULTS)/1_synth.odb.sha256 2>/dev/null)" ]; then \
	  echo "$(FUNC_SDC) changed, redoing from 1_synth.odb"; rm -f $(RESULTS)/1_synth.odb; \
	  cp $(FUNC_SDC) $(RESULTS)/1_2_yosys.sdc; \
	fi; \
	[ -e $(RESULTS)/1_synth.odb ] || echo "$$hash" > $(RESULTS)/1_synth.odb.sha256; \
	if [ -e $(RESULTS)/clock_period.txt ]; then touch -r $(RESULTS)/clock_period.txt $(INPUTS)/$(notdir $(FUNC_SDC)); fi

# flow stages, each restarting from the last saved database
synth: views stale
	$(ORFS) synth

floorplan: views stale
	$(ORFS) floorplan

place: views stale
	$(ORFS) place

cts: views stale
	$(ORFS) cts

# global route only, to judge a run before detailed routing
grt: views stale
	$(ORFS) $(abspath $(RESULTS))/5_1_grt.odb

route: views stale
	$(ORFS) route

# Post-route ECO
# The ECO reads the routed database and writes its result as 5_route.odb of a flow variant
# of its own, from which the flow's finish stage then runs. Like the stages above, the ECO
# is redone when the content of its scripts, the constraints, the routed database or its
# settings change. It runs from copies of its scripts, because OpenROAD reads a script
# as it goes and an edit during the run breaks it.
ECO_VARIANT = eco
ECO_RESULTS = $(WORK)/results/ihp-sg13g2/alstonite_dmc/$(ECO_VARIANT)
# Each round runs in a session of its own (flow/eco_round.tcl). The hold margin covers the
# 0.064 ns that the routed wires took from the first round's estimate in run full3 (+0.034
# on the estimate, -0.030 ns extracted at the fast corner); the capacitance margin, in
# percent of the cell library's 0.3 pF, covers the gap between this extraction and the
# sign-off run's.
ECO_ROUNDS ?= 3
ECO_SETUP_MARGIN ?= 0.2
ECO_HOLD_MARGIN ?= 0.1
ECO_CAP_MARGIN ?= 5
ECO_ROUTE_ITERATIONS ?= 16
# reach around routing markers that a round left twice, for the round that reroutes the nets there
# with twice the detailed routing passes
ECO_WIDEN_UM ?= 60
ORFS_ECO = $(ORFS_CALL) FLOW_VARIANT=$(ECO_VARIANT)
ECO_DIR = $(abspath $(WORK))/objects/ihp-sg13g2/alstonite_dmc/$(ECO_VARIANT)/rounds
ECO_INPUTS = flow/eco.tcl flow/eco_round.tcl flow/eco_extract.tcl flow/eco_clock.tcl flow/eco_sram_clock.tcl flow/eco_hold_trim.tcl flow/route_layers.tcl flow/layer_rc.tcl $(FUNC_SDC) $(RESULTS)/5_route.odb

eco: route
	@mkdir -p $(ECO_RESULTS)
	@hashes=$$(sha256sum $(ECO_INPUTS) && echo "$(ECO_ROUNDS) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_CAP_MARGIN) $(ECO_ROUTE_ITERATIONS) $(ECO_WIDEN_UM)") || exit 1; \
	if [ -e $(ECO_RESULTS)/5_route.odb ] && [ "$$hashes" = "$$(cat $(ECO_RESULTS)/5_route.odb.sha256 2>/dev/null)" ]; then \
	  echo "eco: $(ECO_RESULTS)/5_route.odb is up to date"; exit 0; \
	fi; \
	rm -f $(ECO_RESULTS)/5_route.* $(ECO_RESULTS)/6_*; \
	mkdir -p $(ECO_DIR)/scripts && cp flow/eco.tcl flow/eco_round.tcl flow/eco_extract.tcl flow/eco_clock.tcl flow/eco_sram_clock.tcl flow/eco_hold_trim.tcl flow/route_layers.tcl $(ECO_DIR)/scripts/ && \
	ECO_INPUT=$(abspath $(RESULTS))/5_route.odb \
	ECO_INPUT_DRC=$(abspath $(WORK))/reports/ihp-sg13g2/alstonite_dmc/$(FLOW_VARIANT)/5_route_drc.rpt \
	ECO_DIR=$(ECO_DIR) ECO_RESULT=$(abspath $(ECO_RESULTS))/5_route.odb ECO_ROUNDS=$(ECO_ROUNDS) \
	ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_CAP_MARGIN=$(ECO_CAP_MARGIN) \
	ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) ECO_WIDEN_UM=$(ECO_WIDEN_UM) \
	  $(ORFS_ECO) run RUN_SCRIPT=$(ECO_DIR)/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco && \
	echo "$$hashes" > $(ECO_RESULTS)/5_route.odb.sha256

# finish stage and GDS from the ECO's result
final: eco
	@hash=$$(sha256sum $(ECO_RESULTS)/5_route.odb) || exit 1; \
	if [ -e $(ECO_RESULTS)/6_final.gds ] && [ "$$hash" = "$$(cat $(ECO_RESULTS)/6_final.gds.sha256 2>/dev/null)" ]; then \
	  echo "final: $(ECO_RESULTS)/6_final.gds is up to date"; exit 0; \
	fi; \
	rm -f $(ECO_RESULTS)/6_*; \
	$(ORFS_ECO) do-finish do-gds && echo "$$hash" > $(ECO_RESULTS)/6_final.gds.sha256

# outline from the synthesized netlist at the starting utilization
outline: synth
	openroad -python -exit flow/outline.py $(RESULTS)/1_synth.odb

# flow through global placement with its checks, for CI
ci-place: views stale
	$(ORFS) $(abspath $(RESULTS))/3_3_place_gp.odb
	$(MAKE) --no-print-directory -k check-place check-floorplan

PLACED ?= $(RESULTS)/3_3_place_gp.odb
CHECK_PLACE = PLATFORM_DIR=$(PLATFORM_DIR) SRAM_VIEWS=$(VIEWS) PLACED=$(PLACED) \
	openroad -no_splash -threads $(NUM_CORES) -exit scripts/check_place.tcl

check-place:
	MODE=flow SDC=$(FUNC_SDC) SCAN_FREE=1 LAYOUT=1 $(CHECK_PLACE)
	MODE=func SDC=$(FUNC_SDC) SCAN_FREE=0 $(CHECK_PLACE)
	MODE=shift SDC=$(SHIFT_SDC) $(CHECK_PLACE)

# setup slack after detailed placement, by kind of path and by register group
PLACE_TIMING_ODB ?= $(RESULTS)/3_place.odb
place-timing:
	PLATFORM_DIR=$(PLATFORM_DIR) SRAM_VIEWS=$(VIEWS) PLACED=$(PLACE_TIMING_ODB) \
	SDC=$(FUNC_SDC) SCAN_FREE=0 PATHS_FILE=$(WORK)/place_paths.txt \
	openroad -no_splash -threads $(NUM_CORES) -log $(WORK)/place_timing.log -exit flow/place_timing.tcl

# nets that must cross each SRAM, to judge a placement before routing
CROSSINGS_ODB ?= $(RESULTS)/5_1_grt.odb
sram-crossings:
	ODB=$(CROSSINGS_ODB) openroad -no_splash -exit scripts/sram_crossings.tcl 2>&1 | grep "^sram_crossings:"

# cell count and position of each unit against the floorplan bands, and the camera bus layers
UNIT_BANDS_ODB ?= $(RESULTS)/3_place.odb
unit-bands:
	openroad -python -exit scripts/unit_bands.py $(UNIT_BANDS_ODB)

# picture of the placed design, flops coloured by unit (runs/place.png)
place-picture:
	openroad -python -exit flow/place_picture.py $(PLACE_TIMING_ODB) runs/place.png

# map of the spare cell clusters on the placed design (runs/spares.png)
spare-picture:
	openroad -python -exit flow/spare_picture.py $(PLACE_TIMING_ODB) runs/spares.png

FLOORPLAN ?= $(RESULTS)/2_floorplan.odb
FLOW_CONFIG ?= flow/config.mk
check-floorplan:
	openroad -python -exit scripts/check_floorplan.py --config $(FLOW_CONFIG) \
		--floorplan $(FLOORPLAN) --placed $(PLACED) $(CHECK_FLAGS)

# own checks on a built database
# Routed figures take the sign-off run's extracted parasitics when they exist, and the
# router's estimate otherwise. Each report says which it used.
CHECK_ODB ?= $(ECO_RESULTS)/6_final.odb
CHECKS = $(BUILD)/checks
SIGNOFF_OUT = $(BUILD)/signoff/alstonite_dmc
SPEF_SLOW ?= $(wildcard $(SIGNOFF_OUT)/parasitics/slow_*.spef)
SPEF_FAST ?= $(wildcard $(SIGNOFF_OUT)/parasitics/fast_*.spef)
SPEF_TYP ?= $(wildcard $(SIGNOFF_OUT)/parasitics/typ_*.spef)
CHECK_ENV = PLATFORM_DIR=$(PLATFORM_DIR) SRAM_VIEWS=$(VIEWS) ODB=$(CHECK_ODB) SDC=$(FUNC_SDC)

clock-report:
	mkdir -p $(CHECKS)
	status=0; for corner in slow fast typ; do \
	  spef=$$(case $$corner in slow) echo "$(SPEF_SLOW)";; fast) echo "$(SPEF_FAST)";; typ) echo "$(SPEF_TYP)";; esac); \
	  $(CHECK_ENV) CORNER=$$corner SPEF=$$spef openroad -no_splash -threads 4 \
	    -log $(CHECKS)/clock_$$corner.log -exit scripts/clock_report.tcl > /dev/null 2>&1; \
	  grep -E "^(clock|corner|clk|rd_clk|u_|FAIL|CLOCK)" $(CHECKS)/clock_$$corner.log; \
	  grep -q "^CLOCK REPORT PASS" $(CHECKS)/clock_$$corner.log || status=1; \
	done; exit $$status

# a weakened clock tree root must make the clock report fail
clock-report-fault:
	mkdir -p $(CHECKS)/clock_fault
	ODB=$(CHECK_ODB) OUT=$(CHECKS)/clock_fault/weak.odb openroad -no_splash -exit scripts/weak_clock_driver.tcl
	if $(MAKE) --no-print-directory clock-report CHECK_ODB=$(CHECKS)/clock_fault/weak.odb CHECKS=$(CHECKS)/clock_fault; then \
	  echo "FAIL clock report passed with a weakened clock driver"; exit 1; fi; \
	echo "clock report failed on the weakened clock driver, as it must"

gray-report:
	SPEF_SLOW=$(SPEF_SLOW) SPEF_FAST=$(SPEF_FAST) THREADS=4 scripts/gray_report.sh $(CHECK_ODB) $(CHECKS)/gray_report

# The script crashes without a verdict line on a corrupt database, so the line is required.
lane-latency:
	mkdir -p $(CHECKS)
	openroad -python -exit scripts/lane_latency.py $(CHECK_ODB) > $(CHECKS)/lane_latency.log 2>&1; \
	status=$$?; sed -n '/^lane_latency: reading/,$$p' $(CHECKS)/lane_latency.log; \
	if [ $$status -ne 0 ] || ! grep -q '^lane_latency: PASS$$' $(CHECKS)/lane_latency.log; then \
	  echo "FAIL lane_latency: exit $$status, see $(CHECKS)/lane_latency.log"; exit 1; \
	fi

# Gray write pointer step against a new beat at u_lane_merge.merge_word, per lane and corner
LANE_RELATION_MARGIN ?= 0.1
lane-relation:
	SPEF_SLOW=$(SPEF_SLOW) SPEF_FAST=$(SPEF_FAST) THREADS=4 PLATFORM_DIR=$(PLATFORM_DIR) SRAM_VIEWS=$(VIEWS) \
	SDC=$(FUNC_SDC) LANE_RELATION_MARGIN=$(LANE_RELATION_MARGIN) scripts/lane_relation.sh $(CHECK_ODB) $(CHECKS)/lane_relation

# a Gray bit of lane 1 detoured through 16 buffers must make the relation fail on lane 1
lane-relation-fault:
	rm -rf $(CHECKS)/lane_relation_fault && mkdir -p $(CHECKS)/lane_relation_fault
	openroad -python -exit scripts/bad_gray_detour.py $(CHECK_ODB) $(CHECKS)/lane_relation_fault/detour.odb
	if $(MAKE) --no-print-directory lane-relation CHECK_ODB=$(CHECKS)/lane_relation_fault/detour.odb \
	  CHECKS=$(CHECKS)/lane_relation_fault > $(CHECKS)/lane_relation_fault/check.log 2>&1; then \
	  echo "FAIL lane relation passed with a detoured Gray bit"; exit 1; fi
	grep -E "^(FAIL .*lane 1 margin|1 )" $(CHECKS)/lane_relation_fault/check.log
	grep -q "^FAIL slow: lane 1 margin" $(CHECKS)/lane_relation_fault/check.log
	@echo "lane relation failed on the detoured Gray bit, as it must"

# One lane buffer alone, overwritten in the cycle of a pop while the pointer step resolves late.
# lane-late runs the cases that the timing relation allows, lane-late-fault the one it excludes,
# which must show a wrong beat passing unflagged.
LANE_LATE = $(BUILD)/lane_late
lane-late-build:
	mkdir -p $(LANE_LATE)
	iverilog -g2012 -s lane_rx_late_tb -o $(LANE_LATE)/lane_late.vvp \
	  tests/lane_rx_late_tb.sv rtl/dmc_sync.sv rtl/dmc_lane_rx.sv

lane-late: lane-late-build
	vvp -n $(LANE_LATE)/lane_late.vvp | tee $(LANE_LATE)/sim.log
	grep -q '^LANE LATE PASS$$' $(LANE_LATE)/sim.log

lane-late-fault: lane-late-build
	vvp -n $(LANE_LATE)/lane_late.vvp +broken | tee $(LANE_LATE)/broken.log
	grep -q '^FAIL lane_late relation broken: .* a wrong beat passes unflagged$$' $(LANE_LATE)/broken.log
	grep -q '^LANE LATE FAIL' $(LANE_LATE)/broken.log
	@echo "lane late failed with the timing relation broken, as it must"

scan-flush:
	scripts/scan_flush.sh $(CHECK_ODB) $(CHECKS)/scan_flush

# each seeded fault must make the flush fail
scan-flush-faults:
	mkdir -p $(CHECKS)/scan_faults
	for fault in skip enable reset; do \
	  ODB=$(CHECK_ODB) FAULT=$$fault OUT=$(CHECKS)/scan_faults/$$fault.odb \
	    openroad -no_splash -threads 4 -exit scripts/scan_flush_fault.tcl || exit 1; \
	  if scripts/scan_flush.sh $(CHECKS)/scan_faults/$$fault.odb $(CHECKS)/scan_faults/$$fault; then \
	    echo "FAIL scan flush passed with fault $$fault"; exit 1; fi; \
	done

RESET_NETLIST ?= $(RESULTS)/1_2_yosys.v
reset-xcheck:
	scripts/reset_xcheck.sh $(RESET_NETLIST) $(CHECKS)/reset_xcheck

phy-reset:
	python3 scripts/check_phy_reset.py $(RESET_NETLIST)

# register file against a configuration reset that lands on a clk_cfg edge
CFG_RESET_RTL ?= rtl
cfg-reset-check:
	scripts/cfg_reset_check.sh $(CFG_RESET_RTL) $(CHECKS)/cfg_reset

# register values reset straight from the asynchronous net must make the check fail
cfg-reset-check-fault:
	rm -rf $(CHECKS)/cfg_reset_fault && mkdir -p $(CHECKS)/cfg_reset_fault/rtl
	cp rtl/dmc_pkg.sv rtl/dmc_sync.sv rtl/dmc_reset_sync.sv $(CHECKS)/cfg_reset_fault/rtl/
	sed 's/if (!reset_sync_n) begin/if (!rst_n) begin/' rtl/dmc_cfg.sv > $(CHECKS)/cfg_reset_fault/rtl/dmc_cfg.sv
	grep -q 'if (!rst_n) begin' $(CHECKS)/cfg_reset_fault/rtl/dmc_cfg.sv
	if scripts/cfg_reset_check.sh $(CHECKS)/cfg_reset_fault/rtl $(CHECKS)/cfg_reset_fault > $(CHECKS)/cfg_reset_fault/check.log; then \
	  echo "FAIL cfg_reset passed with the register values reset from the asynchronous net"; exit 1; fi; \
	grep "^FAIL" $(CHECKS)/cfg_reset_fault/check.log | head -3; \
	echo "cfg_reset failed on the register values reset from the asynchronous net, as it must"

own-checks:
	$(MAKE) --no-print-directory -k clock-report gray-report lane-latency lane-relation lane-late scan-flush reset-xcheck phy-reset cfg-reset-check

# the level from a clean checkout: flow to GDS, hand-off views, the sign-off run, own checks
# The views are built from the sign-off's own extraction, taken first, so that the whole run
# compares the committed views with views of this very layout. The whole run repeats the
# extraction exactly. The sign-off is kept when it passed on inputs of equal content: every
# committed file except the documents and the files of release 1.2's ECO (the pin table and
# the record of figures are counted), the layout and netlist, and the tool's version.
BASE_SIGNOFF_INPUTS = $(filter-out README.md Makefile .ci/% doc/% runs/% eco/% views/eco1/% flow/eco1.tcl \
	flow/eco1_picture.py scripts/eco_signals.py scripts/eco1_paths.tcl scripts/eco_wire_diff.py \
	signoff/alstonite_dmc_eco1.toml,$(TRACKED_FILES)) doc/integration_pins.rst runs/signoff.csv \
	$(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.gds $(RESULTS)/1_2_yosys.v
TRACKED_FILES = $(shell git ls-files 2>/dev/null)

# The hash is taken again after the run, because --record rewrites runs/signoff.csv.
BASE_SIGNOFF_HASH = { sha256sum $(BASE_SIGNOFF_INPUTS) && signoff --version; } | sha256sum
signoff-base: final
	@hashes=$$($(BASE_SIGNOFF_HASH)) || exit 1; \
	if grep -q '"verdict": *"PASS"' $(SIGNOFF_OUT)/report.json 2>/dev/null && \
	  [ "$$hashes" = "$$(cat $(SIGNOFF_OUT).inputs.sha256 2>/dev/null)" ]; then \
	  echo "signoff-base: $(SIGNOFF_OUT) passed on inputs of equal content, kept"; exit 0; \
	fi; \
	rm -f $(SIGNOFF_OUT).inputs.sha256; \
	signoff run signoff/alstonite_dmc.toml --only parasitics -j $(NUM_CORES) --out $(SIGNOFF_OUT) && \
	$(MAKE) --no-print-directory handoff && \
	signoff run signoff/alstonite_dmc.toml $(SIGNOFF_FLAGS) -j $(NUM_CORES) --out $(SIGNOFF_OUT) && \
	{ $(BASE_SIGNOFF_HASH); } > $(SIGNOFF_OUT).inputs.sha256

signoff:
	status=0; $(MAKE) --no-print-directory signoff-base || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; exit $$status

# cell counts at the tracker depths of the size record
size:
	for depth in 24 32 48; do scripts/count_cells.sh $$depth $(BUILD)/size || exit 1; done

clean:
	rm -rf $(foreach dir,results logs reports objects,$(foreach variant,$(FLOW_VARIANT) $(ECO_VARIANT),$(WORK)/$(dir)/ihp-sg13g2/alstonite_dmc/$(variant)))

include flow/handoff.mk

# capacitance of the kit's decap cells at the typical corner, for flow/decap.tcl
decap-cap:
	mkdir -p $(BUILD)/decap
	cp $(PDK_ROOT)/ihp-sg13g2/libs.tech/ngspice/.spiceinit $(BUILD)/decap/
	cp scripts/decap_cap.cir $(BUILD)/decap/
	cd $(BUILD)/decap && PDK=ihp-sg13g2 ngspice -b decap_cap.cir | grep -E "^decap_[48]_ff"

# setup, hold and limit misses on the global route's own estimate
GRT_TIMING_ODB ?= $(RESULTS)/5_1_grt.odb
grt-timing:
	PROJECT_DIR=$(CURDIR) PLATFORM_DIR=$(PLATFORM_DIR) SRAM_VIEWS=$(VIEWS) ODB=$(GRT_TIMING_ODB) SDC=$(FUNC_SDC) \
	CHECKS_FILE=$(WORK)/grt_checks.txt \
	openroad -no_splash -threads $(NUM_CORES) -log $(WORK)/grt_timing.log -exit flow/grt_timing.tcl > /dev/null; \
	status=$$?; grep "^grt_timing:" $(WORK)/grt_timing.log; exit $$status
