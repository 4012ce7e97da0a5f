include = "signoff/abf_engine.limits.toml"
design = "designs/abf_engine.json"

[files]
synth = "build/abf_engine/synth/1_2_yosys.v"
odb = "build/abf_engine/final.odb"
gds = "build/abf_engine/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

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
sdc = ["constraints/abf_engine/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/abf_engine/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement"

# Core reset synchronizer
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n"]
to = ["u_reset_sync.rst_sync_n", "u_reset_sync.stage1"]
reason = "rst_core_n is asserted asynchronously and released through the two-stage synchronizer in clk_core."

# Unused bits of the detection record
[[allow]]
what = "constant_output"
names = ["det_data[56]", "det_data[57]", "det_data[58]", "det_data[59]", "det_data[60]", "det_data[61]"]
reason = "Bits 61 to 56 of every detection record word are unused and sent as zero."

# Code that no functional input reaches

[[coverage.exclude]]
module = "abf_engine"
text = ["assign rst_n = test_mode ? rst_core_n : rst_sync_n;"]
reason = "test_mode is held low in function. The reset bypass serves only scan shift."

[[coverage.exclude]]
module = "abf_engine_beams"
text = ["if (first_beam + 7'(LANES) > 7'd64) begin"]
reason = "The engine is built with two lanes, so every beam round is full and the condition never holds. Only a three-lane build has a short last round."

[[coverage.exclude]]
module = "abf_engine_walk"
text = ["if (load_grant) begin"]
reason = "With two lanes every lane has a beam in every denominator and norm round, so a load step always has its grant and the other arm is never taken."

[[coverage.exclude]]
module = "abf_engine_beams"
text = ["default: begin"]
reason = "No input leads to an unused state code."

[[coverage.exclude]]
module = "abf_engine_denominators"
text = ["default: begin"]
reason = "No input leads to an unused state code."

[[coverage.exclude]]
module = "abf_engine_sequencer"
text = ["default: begin"]
reason = "No input leads to an unused state code."

# The kit's extra rules are left out, as a release leaves them out for a
# design of over 10,000 cells. With them, the engine's maximal deck had not
# finished when its run was stopped (signoff-engine-5).
[decks]
extra_rules = false

# Reset of the engine alone, judged at its own ports
[[extra_bench]]
top = "abf_engine_reset_tb"
files = ["tb/abf_engine_reset_tb.sv"]
plusargs = ["+test=reset"]

# Detection records of one engine, word for word against the model's, also
# with NORM_START landing early, midway and late in a snapshot, and with the
# receiver stalled at beams 55 to 59 of a ping or draining slowly
[[extra_bench]]
top = "abf_engine_records_tb"
files = ["tb/abf_engine_records_tb.sv"]
plusargs = [
  "+case=workload +engine=0",
  "+case=short_pings +engine=1",
  "+case=zero_beams +engine=3",
  "+case=long_ping +engine=3",
  "+test=norm_start +case=short_pings +engine=2 +landing=100",
  "+test=norm_start +case=short_pings +engine=2 +landing=900",
  "+test=norm_start +case=short_pings +engine=2 +landing=1500",
  "+test=det_stall +case=short_pings +engine=0 +stall_word=165",
  "+test=det_stall +case=short_pings +engine=1 +stall_word=172",
  "+test=det_stall +case=short_pings +engine=3 +stall_word=179",
  "+test=det_slow +case=short_pings +engine=2",
]
