include = "signoff/trg_matcher.limits.toml"
design = "designs/trg_matcher.json"

[files]
synth = "build/trg_matcher/synth/trg_matcher.v"
def = "build/trg_matcher/final/trg_matcher.def"
gds = "build/trg_matcher/fill/trg_matcher.gds"

[[mode]]
name = "func"
sdc = ["constraints/trg_matcher_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trg_matcher_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous core reset, released through the partition's two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizer, so scan drives the reset from the pin"

# the top's flop beside each partition pin and its wiring take the rest of the period, in both modes
[[timing.port]]
name = ["hit_*", "cand_*", "cfg_*", "scan_in*", "scan_out*"]
input_ns = [0.1, 1.2]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[[allow]]
what = "unread_input"
names = ["hit_data[13]", "hit_data[14]"]
reason = "peak time bits 2:1; a candidate carries the peak time at eight-sample resolution, and bit 12 is the join flag"

# the release bar leaves the kit's extra rules out above 10,000 cells, and they take most of the deck's time
[decks]
extra_rules = false
density = true
