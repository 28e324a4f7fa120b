# Superion-FBC top level
include = "signoff/superion_fbc.limits.toml"
design = "design.json"

[files]
synth = "build/superion_fbc/synth.v"
def = "build/superion_fbc/final.def"
gds = "build/superion_fbc/final.gds"

[[mode]]
name = "func"
sdc = ["flow/superion_fbc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/superion_fbc/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "scanout_partition"
lef = "build/scanout_partition/scanout_partition.lef"
gds = "build/scanout_partition/final.gds"
lib = { slow = "build/scanout_partition/scanout_partition_slow.lib", typical = "build/scanout_partition/scanout_partition_typ.lib", fast = "build/scanout_partition/scanout_partition_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement, and the RTL ties scan_out low"
