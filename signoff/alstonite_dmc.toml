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

# modes
[[mode]]
name = "func"
sdc = ["constraints/alstonite_dmc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/alstonite_dmc_shift.sdc"]
