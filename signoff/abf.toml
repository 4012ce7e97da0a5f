include = "signoff/abf.limits.toml"
design = "designs/abf.json"
patience = 4

[files]
synth = "build/abf/synth/1_2_yosys.v"
odb = "build/abf/final.odb"
gds = "build/abf/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "abf_engine"
lef = "build/abf_engine/views/abf_engine.lef"
gds = "build/abf_engine/final.gds"
lib = { slow = "build/abf_engine/views/abf_engine_slow.lib", typical = "build/abf_engine/views/abf_engine_typ.lib", fast = "build/abf_engine/views/abf_engine_fast.lib" }

# Engine ports and the test ports have no budget among the locked limits;
# half the period on each side of a registered port is the plan's split
[[timing.port]]
name = "*"
input_pct = [0, 50]
output_pct = [0, 50]
driver = "sg13g2_buf_4"
load_ff = 10

[[mode]]
name = "func"
sdc = ["constraints/abf/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/abf/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement"
