# Alstonite-DMC sign-off configuration

include = "signoff/alstonite_dmc.limits.toml"
design = "design.json"
patience = 4

# clk_cfg runs at half the clk_core rate with rising edges aligned, and its tree is balanced into
# the clk_core sink range, so the SDC times the two together
related_clocks = [["clk_cfg", "clk_core"]]

[files]
synth = "build/flow/results/ihp-sg13g2/alstonite_dmc/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/alstonite_dmc/eco/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/alstonite_dmc/eco/6_final.gds"

# kit SRAMs
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# scan
# The flow swaps every flop for a scan flop at the floorplan and stitches the chains after
# global placement, so the RTL's scan outputs are rewired and scan enable reaches every flop
# only in the layout. Test mode opens the clock gates only on the tester.
[[inserted]]
hold = { scan_en = 0, test_mode = 0, "sg13g2_slgcp_1/SCE" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis, and test mode is held at 0 in the functional mode"

# modes
[[mode]]
name = "func"
sdc = ["constraints/alstonite_dmc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/alstonite_dmc_shift.sdc"]

# port environment
# Every port is driven by a mid-size buffer and loads 10 fF at the chip top.
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# scan ports in the functional mode, where scan enable holds them out of every register path
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

# tester budget in scan shift, a quarter of the 40 ns test clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# lane crossings
[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_lane_rx.wr_gray"]
reason = "Gray write pointer into clk_core through u_wr_ptr_sync"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_lane_rx.rd_gray"]
reason = "Gray read pointer back into rd_clkN through u_rd_ptr_sync"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_lane_rx.wr_alive"]
reason = "level that the write side is out of reset, into clk_core through u_active_sync"

[[crossing]]
scheme = "qualified"
from = ["g_lane[*].u_lane_rx.entry"]
reason = "buffer entries, read at the core's read pointer, which passes an entry only once the synchronised write pointer covers it. An entry that the writer reaches again before its pop is found from the synchronised pointer distance, and its read ends in SLVERR. A new beat reaches u_lane_merge.merge_word at a clk_core edge only when the Gray step written with it is stable at the first synchroniser stage, setup and 0.1 ns before that edge, so a step that the first stage resolves late comes with the old beat. make lane-relation checks this on the routed database at both corners (specification, Read capture and merge)"

# resets
# The test-mode bypass of each reset synchroniser is held off in func, and shift is not searched.
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "asserted asynchronously, released through u_rst_core on clk_core and, with rst_phy_n, through each lane's u_rst_lane on rd_clkN"

[[crossing]]
scheme = "reset"
from = ["rst_phy_n"]
modes = ["func"]
reason = "asserted asynchronously, released through u_rst_phy_core on clk_core and each lane's u_rst_lane on rd_clkN"

[[crossing]]
scheme = "reset"
from = ["rst_cfg_n"]
modes = ["func"]
reason = "asserted asynchronously and released through u_rst_cfg on clk_cfg. The register values take its output only through the second synchroniser u_cfg.u_reset_sync, so they are reset at a clk_cfg edge"

# unread inputs
[[allow]]
what = "unread_input"
names = [
  "axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]",
]
reason = "byte in beat, taken as 0 because every beat is 8 bytes (interface specification, AXI4 host port)"

[[allow]]
what = "unread_input"
names = [
  "axi_araddr[28]", "axi_araddr[29]", "axi_araddr[30]", "axi_araddr[31]",
  "axi_awaddr[28]", "axi_awaddr[29]", "axi_awaddr[30]", "axi_awaddr[31]",
]
reason = "above the 256 MB device, ignored, so the device appears 16 times (specification, Address map)"

[[allow]]
what = "unread_input"
names = ["axi_wlast"]
reason = "the number of write beats comes from AWLEN and WLAST is not checked (interface specification, Requests)"

[[allow]]
what = "unread_input"
names = [
  "cfg_awaddr[0]", "cfg_awaddr[1]", "cfg_awaddr[8]", "cfg_awaddr[9]", "cfg_awaddr[10]", "cfg_awaddr[11]",
  "cfg_awaddr[12]", "cfg_awaddr[13]", "cfg_awaddr[14]", "cfg_awaddr[15]", "cfg_awaddr[16]", "cfg_awaddr[17]",
  "cfg_awaddr[18]", "cfg_awaddr[19]", "cfg_awaddr[20]", "cfg_awaddr[21]", "cfg_awaddr[22]", "cfg_awaddr[23]",
  "cfg_awaddr[24]", "cfg_awaddr[25]", "cfg_awaddr[26]", "cfg_awaddr[27]", "cfg_awaddr[28]", "cfg_awaddr[29]",
  "cfg_awaddr[30]", "cfg_awaddr[31]", "cfg_araddr[0]", "cfg_araddr[1]", "cfg_araddr[8]", "cfg_araddr[9]",
  "cfg_araddr[10]", "cfg_araddr[11]", "cfg_araddr[12]", "cfg_araddr[13]", "cfg_araddr[14]", "cfg_araddr[15]",
  "cfg_araddr[16]", "cfg_araddr[17]", "cfg_araddr[18]", "cfg_araddr[19]", "cfg_araddr[20]", "cfg_araddr[21]",
  "cfg_araddr[22]", "cfg_araddr[23]", "cfg_araddr[24]", "cfg_araddr[25]", "cfg_araddr[26]", "cfg_araddr[27]",
  "cfg_araddr[28]", "cfg_araddr[29]", "cfg_araddr[30]", "cfg_araddr[31]",
]
reason = "only the register offset in bits [7:2] is decoded (interface specification, AXI4-Lite configuration port)"

[[allow]]
what = "unread_input"
names = ["cfg_awprot", "cfg_arprot"]
reason = "AXI4-Lite protection is ignored (interface specification, AXI4-Lite configuration port)"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no register has a field above bit 27, the top of REFRESH.ref_window (interface specification, Registers)"

# constant outputs
# With registers kept apart in synthesis, axi_bresp[0], axi_rresp[0] and cfg_rdata[31:28]
# come from registers whose input is constant, and the check no longer finds them constant.
[[allow]]
what = "constant_output"
names = ["cfg_bresp", "cfg_rresp"]
reason = "every AXI4-Lite response is OKAY (interface specification, AXI4-Lite configuration port)"

# hand-off views
# make handoff builds them from the routed database and the sign-off run's parasitics, and
# make handoff-update copies them over the committed ones.
[[rebuilt]]
committed = "views/alstonite_dmc.lef"
built = "build/handoff/alstonite_dmc.lef"

[[rebuilt]]
committed = "views/alstonite_dmc_slow_1p08V_125C.lib"
built = "build/handoff/alstonite_dmc_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "views/alstonite_dmc_typ_1p20V_25C.lib"
built = "build/handoff/alstonite_dmc_typ_1p20V_25C.lib"

[[rebuilt]]
committed = "views/alstonite_dmc_fast_1p32V_m40C.lib"
built = "build/handoff/alstonite_dmc_fast_1p32V_m40C.lib"

[[rebuilt]]
committed = "views/alstonite_dmc.sdc"
built = "build/handoff/alstonite_dmc.sdc"

[[rebuilt]]
committed = "views/alstonite_dmc_gray_report.txt"
built = "build/handoff/alstonite_dmc_gray_report.txt"

[[rebuilt]]
committed = "doc/integration_pins.rst"
built = "build/handoff/alstonite_dmc_pins.rst"
