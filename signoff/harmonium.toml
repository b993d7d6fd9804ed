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

# structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from the clk_core tree to the clk_pix tree"

[[allow]]
what = "unread_input"
names = ["pix_data[26]", "pix_data[27]"]
reason = "ignored in every word kind of the pixel stream (Interface, pixel stream words)"

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2"]
reason = "core reset input, asserted asynchronously and released through the core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_pix_n"]
to = ["u_pix_reset.stage1", "u_pix_reset.stage2"]
reason = "pixel reset input, asserted asynchronously and released through the pixel reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage2", "u_pix_reset.stage2"]
reason = "each domain's reset crosses into the other domain's reset synchronizer, so a port stays closed while the logic behind it is in reset"

[[crossing]]
scheme = "other"
from = ["u_pix_fifo.write_gray"]
to = ["scan_out"]
reason = "the last flop of scan chain 7 holds a bit of the FIFO write pointer; scan_out carries data only in shift mode, where clk_scan drives both trees"

[[crossing]]
scheme = "synchroniser"
from = ["u_pix_fifo.read_gray", "u_pix_fifo.write_gray"]
stages = 4
reason = "Gray-coded FIFO pointers, four stages so that the pointers cross after the crossed resets"

[[crossing]]
scheme = "qualified"
from = ["u_pix_fifo.g_word[*].word"]
to = ["u_pix_fifo.g_slot[*].slot"]
reason = "a FIFO word is read only after the synchronized write pointer has passed it"

# clock network and total power at typical on the workload
[[goal]]
figure = "clock_power_mw"
max = 40.0

[[goal]]
figure = "power_mw"
max = 112.0
