include = "signoff/trg_top.limits.toml"
design = "designs/trg_top.json"

[files]
synth = "build/trg_top/synth/trg_top.v"
def = "build/trg_top/final/trg_top.def"
gds = "build/trg_top/fill/trg_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/trg_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trg_top_shift.sdc"]

[[macro]]
name = "trg_matcher"
lef = "build/trg_matcher/views/trg_matcher.lef"
gds = "build/trg_matcher/fill/trg_matcher.gds"
lib = { slow = "build/trg_matcher/views/trg_matcher_slow.lib", typical = "build/trg_matcher/views/trg_matcher_typ.lib", fast = "build/trg_matcher/views/trg_matcher_fast.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, "u_matcher*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan segments are stitched after global placement in front of the partition chains, so the partitions' chain inputs come from the top's flops and are held in function"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_matcher0.rst_n", "u_matcher1.rst_n", "u_matcher2.rst_n", "u_matcher3.rst_n"]
modes = ["func"]
reason = "each partition releases rst_n through its own two-flop synchronizer, which the partition's own run checks"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous resets, each released through its own domain's two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_bridge.acknowledge", "u_bridge.armed", "u_bridge.busy"]
reason = "request and acknowledge levels of the APB handshake and the core's reset and busy status, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_write", "u_apb.request_wdata", "u_apb.request_addr"]
to = ["u_bridge.write", "u_bridge.wdata", "u_bridge.addr"]
reason = "held by the APB side from before its request rises until the acknowledge returns; the core takes them when its synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.read_data"]
to = ["u_apb.prdata"]
reason = "held by the core from before its acknowledge rises until the request falls, since no reset clears it and no access loads it earlier; the APB side takes it two cycles after its synchronized acknowledge rises, while the synchronized running status is high"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words, so the byte offset within a word is ignored"

[[allow]]
what = "unread_input"
names = ["hit0_data[12]", "hit1_data[12]", "hit2_data[12]", "hit3_data[12]"]
reason = "peak time bit 0; the aligner puts the join flag in its place, and a candidate carries the peak time at eight-sample resolution"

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
density = true

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the lockup latch where a scan chain passes from the pclk flops to the clk flops"
