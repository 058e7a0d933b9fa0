# Alstonite-DMC flow settings

export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export DESIGN_NAME = alstonite_dmc
export DESIGN_NICKNAME = alstonite_dmc
export PLATFORM = ihp-sg13g2

# sources and constraints
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export TRACKER_DEPTH ?= 24
export VERILOG_TOP_PARAMS = TRACKER_DEPTH $(TRACKER_DEPTH)
export SDC_FILE = $(PROJECT_DIR)/constraints/alstonite_dmc_func.sdc

# The flow unsets SDC_FILE after synthesis, so the hooks that read the constraints again
# take them from here.
export FUNC_SDC = $(SDC_FILE)

# Scan enable and test mode stay free in the flow, so that the scan enable tree is
# buffered and shift paths get hold repair. The sign-off modes hold them by case analysis.
export SCAN_FREE = 1

# SRAM views, both corners
# The Liberty files come from run-time copies in the build folder (Makefile, target views),
# whose A_DOUT max_capacitance is 0.064 pF. The kit's files give 6.4e-14 pF, a value in
# farads, which stops the resizer.
SRAMS = RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
export SRAM_VIEWS ?= $(WORK_HOME)/views
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(PLATFORM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(SRAM_VIEWS)/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(SRAM_VIEWS)/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAMS),$(SRAM_VIEWS)/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)
export CORNERS = slow fast

# synthesis
# Map against the slow corner, where the clock is signed off. ABC's area script maps for
# delay and gives faster logic on this kit than its speed script.
export LIB_FILES = $(SLOW_LIB_FILES)
export SYNTH_HDL_FRONTEND = slang
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7272.7

# Own synthesis steps keep every register apart and name it after its RTL wire, so that
# the netlist pairs register for register with the RTL.
export SYNTH_SCRIPT = $(PROJECT_DIR)/flow/synth.tcl

# floorplan
# Outline at 52% starting utilization and 1.3:1 from the synthesized netlist (make outline).
export DIE_AREA = 0 0 2066.40 1598.94
export CORE_AREA = 10.08 11.34 2056.32 1587.60
export MAKE_TRACKS = $(PROJECT_DIR)/flow/tracks.tcl
export MIN_ROUTING_LAYER = Metal2
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/layer_rc.tcl
export MAX_ROUTING_LAYER = TopMetal1

# ABC leaves about one buffer for every logic cell. Remove them at the floorplan and let
# placement buffer what needs it.
export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_replace.tcl

# Tie cells are shared by up to eight loads (flow/ties.tcl, sourced by the floorplan hook).
export SKIP_REPAIR_TIE_FANOUT = 1
export MACRO_PLACE_HALO = 20 20
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macros.tcl
export TAPCELL_TCL = $(PROJECT_DIR)/flow/rows.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl

# placement
export PRE_IO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/pins.tcl
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/sram_buffers.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/post_global_place.tcl
export POST_RESIZE_TCL = $(PROJECT_DIR)/flow/supplies.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/post_detail_place.tcl
export PLACE_DENSITY = 0.60

# Repair before routing with margins, so that the routed design starts inside the limits.
# With Metal5 corrected (layer_rc.tcl), catching every slew and capacitance miss of run
# full1 from its global-route database took 14% and 25%. The setup margin covers the
# 0.19 ns by which run full5's extraction read worse than its global-route estimate
# (+0.086 ns at global route, -0.105 ns extracted before the ECO).
export CAP_MARGIN ?= 25
export SLEW_MARGIN ?= 20
export SETUP_SLACK_MARGIN ?= 0.25

# clock tree
# Buffers 300 um apart on the trunk took clk_core's insertion from 2.9 to 2.2 ns at the
# slow corner against 100 um, with the same spread.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 300
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.03

# reports
# The stage reports time the whole design at both corners and take minutes at this size.
# make place-timing gives the placed figures instead.
export SKIP_REPORT_METRICS ?= 1

# routing and finish
# Detailed routing stops after eight passes. With Metal5 kept off the SRAMs the markers
# fell from 23,362 to none in seven passes. Before that, in the first routing trial, they
# crept from 297 after eight passes at over ten minutes a pass, and a run that does the same
# should stop and leave its markers to the sign-off run.
export DETAILED_ROUTE_END_ITERATION ?= 8
# The layer adjustments are set again just before global routing, so that the placer
# keeps the platform's lighter ones.
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/route_layers.tcl
# Global routing may end with overflow and leave it to detailed routing. In run full2 the
# last dozen overflows sat in gcells at the mouths of the SRAM channels, several of them
# with no capacity left at all next to the SRAM edge, and each extra round of the router
# took five minutes to move them. The stage log gives the overflow that is left.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 60 -congestion_report_iter_step 10 -allow_congestion -verbose
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/supplies.tcl
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/decap.tcl
export POST_FILLCELL_TCL = $(PROJECT_DIR)/flow/supplies.tcl

# Decap goes in ahead of detailed routing (flow/decap.tcl). The filler that follows
# routing takes fill cells only, since decap placed after routing breaks the kit's rule M1.b.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
