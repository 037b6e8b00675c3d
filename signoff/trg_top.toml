include = "signoff/trg_top.limits.toml"
design = "designs/trg_top.json"

[files]
synth = "build/trg_top/synth/trg_top.v"
def = "build/trg_top/final/trg_top.def"
gds = "build/trg_top/final/trg_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/trg_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trg_top_shift.sdc"]

[[macro]]
name = "trg_matcher"
lef = "build/trg_matcher/views/trg_matcher.lef"
gds = "build/trg_matcher/final/trg_matcher.gds"
lib = { slow = "build/trg_matcher/views/trg_matcher_slow.lib", typical = "build/trg_matcher/views/trg_matcher_typ.lib", fast = "build/trg_matcher/views/trg_matcher_fast.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan segments are stitched after global placement in front of the partition chains"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous resets, each released through its own domain's two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so scan drives the resets from the pins"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words, so the byte offset within a word is ignored"

# scan ports, at the tester's timing in each mode
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# the functional ports keep their budgets while scan shifts
[[timing.port]]
name = "hit*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["tp_*", "rec_*"]
modes = ["shift"]
input_ns = [0.0, 2.7]
output_ns = [0.0, 2.7]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# the release bar leaves the kit's extra rules out above 10,000 cells, and they take most of the deck's time
[decks]
extra_rules = false

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the lockup latch where a scan chain passes from the pclk flops to the clk flops"
