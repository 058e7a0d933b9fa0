# Alstonite-DMC build

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
TRACKER_DEPTH ?= 32
FLOW_VARIANT ?= base
BUILD ?= build

PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
WORK = $(BUILD)/flow
RESULTS = $(WORK)/results/ihp-sg13g2/alstonite_dmc/$(FLOW_VARIANT)
FUNC_SDC = constraints/alstonite_dmc_func.sdc
SHIFT_SDC = constraints/alstonite_dmc_shift.sdc
VIEWS = $(WORK)/views
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(abspath $(WORK)) FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(NUM_CORES) TRACKER_DEPTH=$(TRACKER_DEPTH)

.PHONY: all views stale synth floorplan place cts route final outline ci-place check-place check-floorplan place-timing clean

all: final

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

# A newer hook or constraint file removes the result of the stage that reads it, so that
# the flow redoes that stage and those after it. The flow tracks the other scripts itself.
STAGE_INPUTS = \
	2_1_floorplan.odb:flow/tracks.tcl,flow/scan_replace.tcl \
	3_2_place_iop.odb:flow/pins.tcl \
	3_3_place_gp.odb:flow/post_global_place.tcl,flow/scan_stitch.tcl,flow/supplies.tcl \
	4_1_cts.odb:flow/post_cts.tcl

stale:
	@for entry in $(STAGE_INPUTS); do \
	  result=$(RESULTS)/$${entry%%:*}; \
	  for input in $$(echo $${entry#*:} | tr , ' '); do \
	    if [ -e $$result ] && [ $$input -nt $$result ]; then \
	      echo "$$input changed, redoing $$result"; rm -f $$result; \
	    fi; \
	  done; \
	done
	@if [ -e $(RESULTS)/1_2_yosys.sdc ] && [ $(FUNC_SDC) -nt $(RESULTS)/1_2_yosys.sdc ]; then \
	  echo "$(FUNC_SDC) changed, redoing from 1_synth.odb"; cp $(FUNC_SDC) $(RESULTS)/1_2_yosys.sdc; \
	fi

# flow stages, each restarting from the last saved database
synth: views stale
	$(ORFS) synth

floorplan: views stale
	$(ORFS) floorplan

place: views stale
	$(ORFS) place

cts: views stale
	$(ORFS) cts

route: views stale
	$(ORFS) route

final: views stale
	$(ORFS) finish

# outline from the synthesized netlist at the starting utilization
outline: synth
	openroad -python -exit flow/outline.py $(RESULTS)/1_synth.odb

# flow through global placement with its checks, for CI
ci-place: views stale
	$(ORFS) $(abspath $(RESULTS))/3_3_place_gp.odb
	$(MAKE) --no-print-directory check-place check-floorplan

PLACED ?= $(RESULTS)/3_3_place_gp.odb
CHECK_PLACE = PLATFORM_DIR=$(PLATFORM_DIR) SRAM_VIEWS=$(VIEWS) PLACED=$(PLACED) \
	openroad -no_splash -threads $(NUM_CORES) -exit scripts/check_place.tcl

check-place:
	MODE=flow SDC=$(FUNC_SDC) SCAN_FREE=1 LAYOUT=1 $(CHECK_PLACE)
	MODE=func SDC=$(FUNC_SDC) SCAN_FREE=0 $(CHECK_PLACE)
	MODE=shift SDC=$(SHIFT_SDC) $(CHECK_PLACE)

# setup slack after detailed placement and the worst paths by register pair
place-timing:
	PLATFORM_DIR=$(PLATFORM_DIR) SRAM_VIEWS=$(VIEWS) PLACED=$(RESULTS)/3_place.odb \
	SDC=$(FUNC_SDC) SCAN_FREE=0 \
	openroad -no_splash -threads $(NUM_CORES) -log $(RESULTS)/place_timing.log -exit flow/place_timing.tcl

check-floorplan:
	openroad -python -exit scripts/check_floorplan.py --config flow/config.mk \
		--floorplan $(RESULTS)/2_floorplan.odb --placed $(PLACED) $(CHECK_FLAGS)

clean:
	rm -rf $(foreach dir,results logs reports objects,$(WORK)/$(dir)/ihp-sg13g2/alstonite_dmc/$(FLOW_VARIANT))
