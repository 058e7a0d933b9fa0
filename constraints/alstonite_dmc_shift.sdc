# Alstonite-DMC scan shift mode

source /opt/signoff/sdc.tcl

# All six clock ports are driven from the 25 MHz test clock. They keep their functional
# names so that each chain is timed on the clock of its own domain.
foreach port {clk_core clk_cfg rd_clk0 rd_clk1 rd_clk2 rd_clk3} {
  create_clock -name $port -period 40.0 [get_ports $port]
}

set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold scan enable and test mode on for the whole shift. Test mode opens every clock gate
# and takes the resets past their synchronizers.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# Hold the resets off, as the tester does through the shift, since test mode takes them
# straight to every register and any pulse would clear the chains.
set_case_analysis 1 [get_ports {rst_core_n rst_cfg_n rst_phy_n}]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# tester budget
# Every port is held to the tester's window of 10 ns on the clock of its own domain, the
# scan ports on the clock of their chain and the lanes on their own rd_clk. Chains 0 to 7 run on clk_core, chain 8 on clk_cfg
# and chains 9 to 12 on rd_clk0 to rd_clk3.
proc tester_budget {clock patterns} {
  set edge [at_mean_arrival $clock]
  set inputs {}
  set outputs {}
  foreach port [get_ports $patterns] {
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  if {[llength $inputs]} {
    set_input_delay {*}$edge -max 10.0 $inputs
    set_input_delay {*}$edge -min 0.0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$edge -max 10.0 $outputs
    set_output_delay {*}$edge -min 0.0 $outputs
  }
}

set chain_clocks {clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_cfg rd_clk0 rd_clk1 rd_clk2 rd_clk3}
for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
  tester_budget [lindex $chain_clocks $chain] [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
tester_budget clk_core {axi_* phy_* cam_*}
tester_budget clk_cfg cfg_*
foreach lane {0 1 2 3} {
  tester_budget rd_clk$lane lane${lane}_*
}

# lane crossings
# Shift never crosses between the lane clocks and clk_core, because every chain stays in
# one domain. The functional crossings keep the bound of the functional mode.
foreach lane {0 1 2 3} {
  # The Gray pointers, alive flag and entries of a lane, as in the functional mode.
  set_max_delay 5.5 -ignore_clock_latency -from [get_clocks rd_clk$lane] -to [get_clocks clk_core]
  set_false_path -hold -from [get_clocks rd_clk$lane] -to [get_clocks clk_core]

  # The Gray read pointer back into rd_clk.
  set_max_delay 5.5 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks rd_clk$lane]
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks rd_clk$lane]
}
