include = "signoff/trg_top.limits.toml"
design = "designs/trg_top_eco.json"

[files]
synth = "build/eco/trg_top/synth/trg_top.v"
def = "build/eco/trg_top/final/trg_top.def"
gds = "build/eco/trg_top/fill/trg_top.gds"

# release 1.1 against the routed top of release 1.0
[frozen]
start = "build/trg_top/final/trg_top.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the patch's replaced cones lose their old gates, and the reset drivers raised against coupling and the cells raised on the join paths are legalized where the larger cell fits"
# except: written by flow/eco/frozen_except.py from the start and the ECO's final DEF
except = [
  "_12558_",
  "_12559_",
  "_12566_",
  "_12567_",
  "_12570_",
  "_12572_",
  "_12573_",
  "_12574_",
  "_12575_",
  "_13075_",
  "_13080_",
  "_13081_",
  "_13082_",
  "_13119_",
  "_13120_",
  "_13122_",
  "_13123_",
  "_13124_",
  "_13125_",
  "_13126_",
  "_13298_",
  "_13299_",
  "_13307_",
  "_13368_",
  "_13373_",
  "_13374_",
  "_13376_",
  "_13377_",
  "_13378_",
  "_13390_",
  "_13391_",
  "_13395_",
  "_13396_",
  "_13397_",
  "_13398_",
  "_13399_",
  "_13400_",
  "_13403_",
  "_13404_",
  "_13405_",
  "_13406_",
  "_13407_",
  "_13408_",
  "_13451_",
  "_13454_",
  "_13490_",
  "_13509_",
  "_13883_",
  "_13899_",
  "_13911_",
  "_13912_",
  "_13946_",
  "_13953_",
  "_13954_",
  "_13957_",
  "_13958_",
  "_13963_",
  "_14007_",
  "_14008_",
  "_14009_",
  "_14095_",
  "_14096_",
  "_14097_",
  "_14098_",
  "_14099_",
  "_14101_",
  "_14108_",
  "_14109_",
  "_14110_",
  "_14111_",
  "_14152_",
  "_14250_",
  "_14251_",
  "_14252_",
  "_14253_",
  "_14254_",
  "_14256_",
  "_14257_",
  "_14259_",
  "_14262_",
  "_14263_",
  "_14514_",
  "_14516_",
  "_14547_",
  "_14778_",
  "_14779_",
  "_14790_",
  "_14794_",
  "_14795_",
  "_14796_",
  "_14797_",
  "_14798_",
  "_14809_",
  "_14813_",
  "_14814_",
  "_14815_",
  "_14816_",
  "_14817_",
  "_14818_",
  "_14820_",
  "_14821_",
  "_14822_",
  "_14823_",
  "_14824_",
  "_14835_",
  "_14836_",
  "_14989_",
  "_14996_",
  "_15039_",
  "_15042_",
  "_15087_",
  "_15154_",
  "_15505_",
  "_15507_",
  "_15509_",
  "_15510_",
  "_15511_",
  "_15513_",
  "_15514_",
  "_15517_",
  "_15529_",
  "_15540_",
  "_15564_",
  "_15799_",
  "_15800_",
  "_15802_",
  "_15803_",
  "_15808_",
  "_15809_",
  "_15861_",
  "_15869_",
  "_15870_",
  "_15871_",
  "_15872_",
  "_15873_",
  "_15905_",
  "_15906_",
  "_15909_",
  "_15910_",
  "_15913_",
  "_15945_",
  "_15946_",
  "_15957_",
  "_16030_",
  "_16034_",
  "_16039_",
  "_16040_",
  "_16041_",
  "_16042_",
  "_16043_",
  "_16047_",
  "_16068_",
  "_16071_",
  "_16074_",
  "_16078_",
  "_16132_",
  "_16133_",
  "_16134_",
  "_16135_",
  "_16136_",
  "_16137_",
  "_16138_",
  "_16201_",
  "_16213_",
  "_16214_",
  "_16215_",
  "_16216_",
  "_16220_",
  "_16221_",
  "_16222_",
  "_16256_",
  "_16257_",
  "_16258_",
  "_16259_",
  "_16279_",
  "_16285_",
  "_16295_",
  "_16323_",
  "_16326_",
  "_16331_",
  "_16333_",
  "_16334_",
  "_16335_",
  "_16346_",
  "_16358_",
  "_16359_",
  "_16405_",
  "_16408_",
  "_16411_",
  "_16412_",
  "_16414_",
  "_16509_",
  "_16513_",
  "_16515_",
  "_16517_",
  "_16524_",
  "_16528_",
  "_16530_",
  "_16531_",
  "_16565_",
  "_16618_",
  "_16677_",
  "_16698_",
  "_16746_",
  "_16766_",
  "_16777_",
  "_16778_",
  "_16807_",
  "_16824_",
  "_17012_",
  "_18651_",
  "_18652_",
  "_18694_",
  "_18780_",
  "_19376_",
  "_19390_",
  "_19397_",
  "_19460_",
  "_19549_",
  "_19554_",
  "_19635_",
  "_19832_",
  "_19836_",
  "_19838_",
  "_19839_",
  "_19840_",
  "_19842_",
  "_19843_",
  "_20066_",
  "_20078_",
  "_20113_",
  "_20114_",
  "_20122_",
  "_20144_",
  "_20195_",
  "_20199_",
  "_20223_",
  "_20225_",
  "_21523_",
  "_21527_",
  "_21530_",
  "_21531_",
  "_21533_",
  "_21535_",
  "_21536_",
  "_21537_",
  "_21538_",
  "_21542_",
  "_21543_",
  "_21544_",
  "_21546_",
  "_21547_",
  "_21549_",
  "_21550_",
  "_21551_",
  "_21552_",
  "_21553_",
  "_21555_",
  "_21557_",
  "_21558_",
  "_21559_",
  "_21560_",
  "_21561_",
  "_21562_",
  "_21563_",
  "_21564_",
  "_21565_",
  "_21566_",
  "_21567_",
  "_21568_",
  "_21569_",
  "_21570_",
  "_21571_",
  "_21572_",
  "_21573_",
  "_21575_",
  "_21576_",
  "_21577_",
  "_21579_",
  "_21580_",
  "_21581_",
  "_21582_",
  "_21583_",
  "_21585_",
  "_21586_",
  "_21587_",
  "_21588_",
  "_21589_",
  "_21590_",
  "_21591_",
  "_21592_",
  "_21593_",
  "_21594_",
  "_21595_",
  "_21596_",
  "_21597_",
  "_21600_",
  "_21601_",
  "_21602_",
  "_21603_",
  "_21606_",
  "_21607_",
  "_21608_",
  "_21609_",
  "_21610_",
  "_21612_",
  "_21613_",
  "_21614_",
  "_21615_",
  "_21616_",
  "_21874_",
  "_21895_",
  "_21906_",
  "_21926_",
  "_21930_",
  "_21936_",
  "_21976_",
  "_22054_",
  "_22059_",
  "_22113_",
  "_22217_",
  "_22281_",
  "_22296_",
  "_23488_",
  "_23724_",
  "_23843_",
  "_23844_",
  "_23856_",
  "_23867_",
  "_23926_",
  "_24009_",
  "_24067_",
  "fanout7672",
  "fanout8442",
  "fanout9734",
  "fanout9907",
  "fanout9921",
  "hold9410",
  "load_slew10074",
  "load_slew10075",
  "load_slew10099",
  "load_slew11059",
  "load_slew11061",
  "load_slew11062",
  "load_slew11063",
  "load_slew13340",
  "load_slew13341",
  "load_slew13342",
  "load_slew13344",
  "load_slew7422",
  "load_slew7460",
  "load_slew7691",
  "load_slew8435",
  "load_slew8437",
  "load_slew8447",
  "load_slew8450",
  "load_slew9063",
  "load_slew9076",
  "load_slew9077",
  "load_slew9079",
  "load_slew9080",
  "load_slew9085",
  "load_slew9087",
  "load_slew9091",
  "load_slew9092",
  "load_slew9094",
  "load_slew9095",
  "load_slew9099",
  "load_slew9100",
  "load_slew9101",
  "load_slew9105",
  "load_slew9106",
  "load_slew9656",
  "load_slew9697",
  "load_slew9699",
  "load_slew9717",
  "load_slew9722",
  "load_slew9930",
  "max_cap7637",
  "rebuffer13265",
  "rebuffer1764",
  "rebuffer1775",
  "rebuffer1999",
  "rebuffer2215",
  "rebuffer3620",
  "rebuffer3753",
  "rebuffer3754",
  "rebuffer3755",
  "rebuffer3781",
  "rebuffer3859",
  "rebuffer3886",
  "rebuffer3908",
  "rebuffer3939",
  "rebuffer3949",
  "rebuffer3950",
  "rebuffer397",
  "rebuffer4028",
  "rebuffer4099",
  "rebuffer4143",
  "rebuffer4160",
  "rebuffer4163",
  "rebuffer4172",
  "rebuffer4180",
  "rebuffer4203",
  "rebuffer4208",
  "rebuffer4243",
  "rebuffer4282",
  "rebuffer4287",
  "rebuffer4324",
  "rebuffer4325",
  "rebuffer4327",
  "rebuffer4367",
  "rebuffer4396",
  "rebuffer4452",
  "rebuffer4533",
  "rebuffer4570",
  "rebuffer4571",
  "rebuffer4572",
  "rebuffer4577",
  "rebuffer4591",
  "rebuffer4615",
  "rebuffer4630",
  "rebuffer4636",
  "rebuffer4693",
  "rebuffer4695",
  "rebuffer4704",
  "rebuffer4705",
  "rebuffer4728",
  "rebuffer4818",
  "rebuffer4841",
  "rebuffer4866",
  "rebuffer4867",
  "rebuffer4872",
  "rebuffer4915",
  "rebuffer4924",
  "rebuffer4959",
  "rebuffer4964",
  "rebuffer4988",
  "rebuffer5003",
  "rebuffer5037",
  "rebuffer5055",
  "rebuffer5061",
  "rebuffer5114",
  "rebuffer5592",
  "rebuffer5637",
  "rebuffer5662",
  "rebuffer5687",
  "rebuffer5727",
  "rebuffer5755",
  "rebuffer5765",
  "rebuffer5771",
  "rebuffer5779",
  "rebuffer7955",
  "rebuffer7959",
  "rebuffer8695",
  "rebuffer8803",
  "rebuffer8816",
  "rebuffer8819",
  "rebuffer8825",
  "rebuffer8826",
  "rebuffer8827",
  "rebuffer8828",
  "rebuffer8836",
  "rebuffer8837",
  "rebuffer8840",
  "rebuffer8856",
  "rebuffer8857",
  "rebuffer8861",
  "rebuffer8864",
  "rebuffer9055",
  "rebuffer9059",
  "remap8052",
  "remap8086",
  "remap8087",
  "remap8088",
  "remap8103",
  "remap8108",
  "remap8109",
  "remap8159",
  "remap8160",
  "remap8195",
  "remap8224",
  "remap8225",
  "remap8243",
  "remap8304",
  "remap8305",
  "remap8306",
  "remap8353",
  "remap8370",
  "remap8923",
  "remap8924",
  "remap8936",
  "remap8937",
  "remap8959",
  "remap8962",
]

[[mode]]
name = "func"
sdc = ["constraints/trg_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trg_top_shift.sdc"]

[[macro]]
name = "trg_matcher"
lef = "build/eco/trg_matcher/views/trg_matcher.lef"
gds = "build/eco/trg_matcher/fill/trg_matcher.gds"
lib = { slow = "build/eco/trg_matcher/views/trg_matcher_slow.lib", typical = "build/eco/trg_matcher/views/trg_matcher_typ.lib", fast = "build/eco/trg_matcher/views/trg_matcher_fast.lib" }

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
reason = "held by the core from before its acknowledge rises until the request falls; the APB side takes it when its synchronized acknowledge rises"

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
