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

# Reset synchronizers
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n"]
reason = "rst_core_n is asserted asynchronously and released through a two-stage synchronizer in clk_core for each reset branch of the top and each engine link."

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_ring_n"]
to = ["u_reset_ring.rst_sync_n", "u_reset_ring.stage1"]
reason = "rst_ring_n is asserted asynchronously and released through the two-stage synchronizer in clk_ring."

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_wc_n"]
to = ["u_reset_wc.rst_sync_n", "u_reset_wc.stage1"]
reason = "rst_wc_n is asserted asynchronously and released through the two-stage synchronizer in clk_wc."

# Ring FIFOs
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_if.u_inbound.read_clean", "u_ring_if.u_inbound.read_binary[3]", "u_ring_if.u_inbound.read_gray", "u_ring_if.u_inbound.read_running", "u_ring_if.u_inbound.write_binary[3]", "u_ring_if.u_inbound.write_clean", "u_ring_if.u_inbound.write_gray", "u_ring_if.u_inbound.write_run", "u_ring_if.u_outbound.read_binary[3]", "u_ring_if.u_outbound.read_clean", "u_ring_if.u_outbound.read_gray", "u_ring_if.u_outbound.read_running", "u_ring_if.u_outbound.write_binary[3]", "u_ring_if.u_outbound.write_clean", "u_ring_if.u_outbound.write_gray", "u_ring_if.u_outbound.write_run", "u_reset_crossing.rst_sync_n", "u_reset_ring.rst_sync_n"]
reason = "The ring FIFOs pass their Gray pointers, with the binary wrap bit, and their run and clean flags through two-stage synchronizers. Each side's synchronized reset reaches the other side the same way."

[[crossing]]
scheme = "qualified"
from = ["u_ring_if.u_inbound.storage", "u_ring_if.u_outbound.storage"]
reason = "A FIFO word is read only after the synchronized write pointer shows it written, and it is not written again until the synchronized read pointer has passed it."

# Engine scan inputs
[[crossing]]
scheme = "static"
modes = ["func"]
from = ["scan_in"]
to = ["u_engine*.scan_in*"]
reason = "The scan inputs have no input delay in function. scan_en is held low there, so the engines' scan multiplexers never pass them to a register."

# Unused bits of the sounding record
[[allow]]
what = "constant_output"
names = ["snd_data[48]", "snd_data[49]", "snd_data[50]", "snd_data[51]", "snd_data[52]", "snd_data[53]"]
reason = "Bits 53 to 48 of every sounding record are zero."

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

[[coverage.exclude]]
module = "abf"
text = ["test_mode ?"]
reason = "test_mode is held low in function. The reset bypasses serve only scan shift."

# The kit's extra rules are left out, as a release leaves them out for a
# design of over 10,000 cells. With them, the engine's maximal deck had not
# finished when its run was stopped (signoff-engine-5).
[decks]
extra_rules = false
