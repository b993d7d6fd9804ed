include = "signoff/harmonium.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/harmonium_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/harmonium_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

# scan ports in functional mode: a nominal budget keeps them constrained
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 10

# functional ports in shift mode are held by the tester
[[timing.port]]
name = "pix_*"
modes = ["shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "det_*"
modes = ["shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "rst_*"
modes = ["shift"]
input_ns = [0.0, 12.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rst_*"
modes = ["func"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "clk_*"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "test_mode"
driver = "sg13g2_buf_4"
