# Alstonite-DMC sign-off configuration

include = "signoff/alstonite_dmc.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/alstonite_dmc/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/alstonite_dmc/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/alstonite_dmc/base/6_final.gds"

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
