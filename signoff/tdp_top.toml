include = "signoff/tdp_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/tdp_top/1_synth.v"
odb = "build/tdp_top/final.odb"
gds = "build/tdp_top/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Port budgets of the interface specification that the locked limits leave
# open: resets and scan, and the stream and AXI4-Lite budgets in shift mode.
[[timing.port]]
name = "rst_core_n"
input_ns = [0.0, 4.0]

[[timing.port]]
name = "rst_cfg_n"
input_ns = [0.0, 8.3]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "s_*"
modes = ["shift"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "r_*"
modes = ["shift"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 4.2]

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 8.3]
output_ns = [0.0, 8.3]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement"
