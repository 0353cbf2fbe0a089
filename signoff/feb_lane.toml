include = ["signoff/feb_lane.limits.toml", "signoff/feb_lane_power.toml"]
design = "designs/feb_lane.json"

# the lane's workload power with its clock gates (release 1.1): release 1.0 measured 25.11 mW,
# of which 15.34 mW in flip-flops and clock tree; the goal takes about 40% of that off
[[goal]]
figure = "power_mw"
max = 19.0

[files]
synth = "build/feb_lane/synth/feb_lane.v"
def = "build/feb_lane/final/feb_lane.def"
gds = "build/feb_lane/final/feb_lane.gds"

[[mode]]
name = "func"
sdc = ["constraints/feb_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/feb_lane_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/feb_lane_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/feb_lane_mbist.sdc"]

# port budgets: the lane keeps 30% of the period after its pins and the top takes 70% in
# front of them (constraints/feb_lane_common.sdc); rst_n fans out to every lane register,
# so the lane keeps half the period for its reset tree
[[timing.port]]
name = ["clk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["rst_n"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = "*"
input_pct = [0.0, 70.0]
output_pct = [0.0, 70.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/models/feb_sram_fault_pkg.sv", "tb/models/RM_IHPSG13_1P_512x32_c2_bm_bist.sv"]

# the ring memories stand in the top's testbench, which tests the lane in place
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/models/feb_sram_fault_pkg.sv", "tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "constant_output"
names = ["est_ctx[102]", "est_ctx[103]", "est_ctx[104]"]
reason = "context bits 104:102 are zero in every context"

[[allow]]
what = "constant_output"
names = ["est_result[16]", "est_result[17]", "est_result[18]", "est_result[19]", "est_result[20]", "est_result[21]", "est_result[22]", "est_result[23]", "est_result[24]", "est_result[64]", "est_result[65]", "est_result[66]", "est_result[67]", "est_result[68]", "est_result[69]", "est_result[70]", "est_result[71]", "est_result[72]", "est_result[73]", "est_result[74]", "est_result[75]", "est_result[76]", "est_result[77]", "est_result[78]", "est_result[79]"]
reason = "bits 24:16 of result beat 0 and 15:0 of beat 1 are zero in the result format"

[[allow]]
what = "unread_input"
names = ["clm_ctx[102]", "clm_ctx[103]", "clm_ctx[104]"]
reason = "context bits 104:102 are zero in every context"

[[allow]]
what = "unread_input"
names = ["win_data[39]"]
reason = "the flag bit of a beat; the lane tells a header by win_first"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "part of the lane's scan interface; the lane has no reset synchronizer for it to bypass"

[[coverage.exclude]]
module = "feb_sine_rom"
reason = "table entries whose index is odd but not 1 mod 8 are never addressed: the chirp's phase n*n + 512*n is 0 mod 4 for even n and 1 mod 8 for odd n, and every twiddle phase is even; the entries that are addressed are checked through the estimates, which match the model bit for bit"
