# Scanout partition, hardened once and placed four times at the top
include = "signoff/scanout_partition.limits.toml"
design = "designs/scanout_partition.json"

[files]
synth = "build/scanout_partition/synth.v"
def = "build/scanout_partition/final.def"
gds = "build/scanout_partition/final.gds"

[[mode]]
name = "func"
sdc = ["flow/scanout_partition/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/scanout_partition/shift.sdc"]

# Boundary budgets: every functional signal is registered on both sides, so each side gets about half of the cycle.
[[timing.port]]
name = ["core_rst_n", "pf_*", "line_*", "cfg_*", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 3.1]

[[timing.port]]
name = ["stat_*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 3.1]

[[timing.port]]
name = ["sd_*"]
modes = ["func"]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 20]
output_pct = [0, 20]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement and the RTL ties scan_out low, and both test inputs are 0 in functional use"

[[allow]]
what = "latch"
names = ["gen_lane*.u_decoder.u_reconstruct.gen_history_slot*.slot_value*"]
reason = "the decoder lane keeps its pixel history in 32 slots of 30 latches written in place, each slot opened by its own clock gate for the high phase after its load"
