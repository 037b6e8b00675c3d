include = "signoff/trg_matcher.limits.toml"
design = "designs/trg_matcher.json"

[files]
synth = "build/trg_matcher/synth/trg_matcher.v"
def = "build/eco/trg_matcher/final/trg_matcher.def"
gds = "build/eco/trg_matcher/fill/trg_matcher.gds"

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

# release 1.1: the coupling ECO on the released routed partition (run trg_matcher/028)
[frozen]
start = "build/trg_matcher/final/trg_matcher.def"
keep = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree", "placement"]
reason = "the ECO takes out the 700 buffers and inverters of the constant tree behind the clear pins of registers without reset, and its tie cell, for tie cells near the pins, and the drivers that it raises a size move to fit; no other start cell moves"
except = [
  "_088330_", "fanout17445", "fanout17465", "fanout28545", "fanout28546", "fanout28547", "load_slew17287",
  "load_slew17407", "load_slew17410", "load_slew17411", "load_slew17412", "load_slew17533", "load_slew24029",
  "load_slew28647", "load_slew28669", "load_slew31767", "max_cap28544", "max_cap28548", "rebuffer10000",
  "rebuffer10001", "rebuffer10002", "rebuffer10003", "rebuffer10004", "rebuffer10005", "rebuffer10006",
  "rebuffer10007", "rebuffer10008", "rebuffer10009", "rebuffer10010", "rebuffer12493", "rebuffer178", "rebuffer179",
  "rebuffer183", "rebuffer187", "rebuffer188", "rebuffer192", "rebuffer193", "rebuffer195", "rebuffer200",
  "rebuffer203", "rebuffer204", "rebuffer211", "rebuffer212", "rebuffer213", "rebuffer214", "rebuffer215",
  "rebuffer216", "rebuffer217", "rebuffer218", "rebuffer219", "rebuffer220", "rebuffer221", "rebuffer222",
  "rebuffer223", "rebuffer224", "rebuffer231", "rebuffer232", "rebuffer233", "rebuffer234", "rebuffer235",
  "rebuffer236", "rebuffer238", "rebuffer239", "rebuffer240", "rebuffer241", "rebuffer242", "rebuffer243",
  "rebuffer244", "rebuffer245", "rebuffer246", "rebuffer247", "rebuffer248", "rebuffer249", "rebuffer250",
  "rebuffer251", "rebuffer252", "rebuffer25222", "rebuffer25227", "rebuffer25252", "rebuffer25262", "rebuffer25278",
  "rebuffer253", "rebuffer25303", "rebuffer25344", "rebuffer25369", "rebuffer254", "rebuffer25425", "rebuffer25464",
  "rebuffer255", "rebuffer25501", "rebuffer25519", "rebuffer25532", "rebuffer25557", "rebuffer25574", "rebuffer256",
  "rebuffer257", "rebuffer258", "rebuffer259", "rebuffer260", "rebuffer261", "rebuffer262", "rebuffer263",
  "rebuffer264", "rebuffer265", "rebuffer266", "rebuffer267", "rebuffer268", "rebuffer269", "rebuffer270",
  "rebuffer271", "rebuffer272", "rebuffer273", "rebuffer274", "rebuffer275", "rebuffer276", "rebuffer277",
  "rebuffer278", "rebuffer279", "rebuffer280", "rebuffer281", "rebuffer282", "rebuffer283", "rebuffer284",
  "rebuffer285", "rebuffer286", "rebuffer287", "rebuffer288", "rebuffer289", "rebuffer290", "rebuffer291",
  "rebuffer292", "rebuffer293", "rebuffer294", "rebuffer295", "rebuffer296", "rebuffer297", "rebuffer298",
  "rebuffer299", "rebuffer300", "rebuffer301", "rebuffer302", "rebuffer303", "rebuffer304", "rebuffer305",
  "rebuffer306", "rebuffer307", "rebuffer308", "rebuffer309", "rebuffer310", "rebuffer311", "rebuffer312",
  "rebuffer313", "rebuffer314", "rebuffer315", "rebuffer316", "rebuffer317", "rebuffer318", "rebuffer319",
  "rebuffer320", "rebuffer321", "rebuffer322", "rebuffer323", "rebuffer324", "rebuffer325", "rebuffer32532",
  "rebuffer32556", "rebuffer326", "rebuffer327", "rebuffer328", "rebuffer329", "rebuffer330", "rebuffer331",
  "rebuffer332", "rebuffer333", "rebuffer334", "rebuffer335", "rebuffer336", "rebuffer337", "rebuffer338",
  "rebuffer339", "rebuffer340", "rebuffer341", "rebuffer342", "rebuffer343", "rebuffer344", "rebuffer345",
  "rebuffer346", "rebuffer347", "rebuffer348", "rebuffer349", "rebuffer350", "rebuffer351", "rebuffer352",
  "rebuffer353", "rebuffer354", "rebuffer355", "rebuffer356", "rebuffer357", "rebuffer358", "rebuffer359",
  "rebuffer360", "rebuffer361", "rebuffer362", "rebuffer363", "rebuffer364", "rebuffer365", "rebuffer366",
  "rebuffer367", "rebuffer368", "rebuffer369", "rebuffer370", "rebuffer371", "rebuffer372", "rebuffer373",
  "rebuffer374", "rebuffer375", "rebuffer376", "rebuffer377", "rebuffer378", "rebuffer379", "rebuffer380",
  "rebuffer381", "rebuffer382", "rebuffer383", "rebuffer384", "rebuffer385", "rebuffer386", "rebuffer387",
  "rebuffer388", "rebuffer389", "rebuffer390", "rebuffer391", "rebuffer392", "rebuffer393", "rebuffer394",
  "rebuffer395", "rebuffer396", "rebuffer397", "rebuffer398", "rebuffer399", "rebuffer400", "rebuffer401",
  "rebuffer402", "rebuffer403", "rebuffer404", "rebuffer405", "rebuffer406", "rebuffer407", "rebuffer408",
  "rebuffer409", "rebuffer410", "rebuffer411", "rebuffer412", "rebuffer413", "rebuffer414", "rebuffer415",
  "rebuffer416", "rebuffer417", "rebuffer418", "rebuffer419", "rebuffer420", "rebuffer421", "rebuffer422",
  "rebuffer423", "rebuffer424", "rebuffer425", "rebuffer426", "rebuffer427", "rebuffer428", "rebuffer429",
  "rebuffer430", "rebuffer431", "rebuffer432", "rebuffer433", "rebuffer434", "rebuffer435", "rebuffer436",
  "rebuffer437", "rebuffer438", "rebuffer439", "rebuffer440", "rebuffer441", "rebuffer442", "rebuffer443",
  "rebuffer444", "rebuffer445", "rebuffer446", "rebuffer447", "rebuffer448", "rebuffer449", "rebuffer450",
  "rebuffer451", "rebuffer452", "rebuffer453", "rebuffer454", "rebuffer455", "rebuffer456", "rebuffer457",
  "rebuffer458", "rebuffer459", "rebuffer460", "rebuffer461", "rebuffer462", "rebuffer463", "rebuffer464",
  "rebuffer465", "rebuffer466", "rebuffer467", "rebuffer468", "rebuffer469", "rebuffer470", "rebuffer471",
  "rebuffer472", "rebuffer473", "rebuffer474", "rebuffer475", "rebuffer476", "rebuffer477", "rebuffer478",
  "rebuffer479", "rebuffer480", "rebuffer481", "rebuffer482", "rebuffer483", "rebuffer484", "rebuffer485",
  "rebuffer486", "rebuffer487", "rebuffer488", "rebuffer489", "rebuffer490", "rebuffer491", "rebuffer492",
  "rebuffer493", "rebuffer494", "rebuffer495", "rebuffer496", "rebuffer497", "rebuffer498", "rebuffer499",
  "rebuffer500", "rebuffer501", "rebuffer502", "rebuffer503", "rebuffer504", "rebuffer505", "rebuffer506",
  "rebuffer507", "rebuffer508", "rebuffer509", "rebuffer510", "rebuffer511", "rebuffer512", "rebuffer513",
  "rebuffer514", "rebuffer515", "rebuffer516", "rebuffer517", "rebuffer518", "rebuffer519", "rebuffer520",
  "rebuffer521", "rebuffer522", "rebuffer523", "rebuffer524", "rebuffer525", "rebuffer526", "rebuffer527",
  "rebuffer528", "rebuffer529", "rebuffer530", "rebuffer531", "rebuffer532", "rebuffer533", "rebuffer534",
  "rebuffer535", "rebuffer536", "rebuffer537", "rebuffer538", "rebuffer539", "rebuffer540", "rebuffer541",
  "rebuffer542", "rebuffer543", "rebuffer544", "rebuffer545", "rebuffer546", "rebuffer547", "rebuffer548",
  "rebuffer549", "rebuffer550", "rebuffer551", "rebuffer552", "rebuffer553", "rebuffer554", "rebuffer555",
  "rebuffer556", "rebuffer557", "rebuffer558", "rebuffer559", "rebuffer560", "rebuffer561", "rebuffer562",
  "rebuffer563", "rebuffer564", "rebuffer565", "rebuffer566", "rebuffer567", "rebuffer568", "rebuffer569",
  "rebuffer570", "rebuffer571", "rebuffer572", "rebuffer573", "rebuffer574", "rebuffer575", "rebuffer576",
  "rebuffer577", "rebuffer578", "rebuffer579", "rebuffer580", "rebuffer581", "rebuffer582", "rebuffer583",
  "rebuffer5836", "rebuffer584", "rebuffer5842", "rebuffer5845", "rebuffer585", "rebuffer586", "rebuffer5862",
  "rebuffer587", "rebuffer5873", "rebuffer588", "rebuffer5884", "rebuffer589", "rebuffer590", "rebuffer591",
  "rebuffer592", "rebuffer593", "rebuffer5933", "rebuffer5936", "rebuffer594", "rebuffer595", "rebuffer596",
  "rebuffer597", "rebuffer598", "rebuffer5980", "rebuffer599", "rebuffer5999", "rebuffer600", "rebuffer601",
  "rebuffer602", "rebuffer603", "rebuffer604", "rebuffer6041", "rebuffer6046", "rebuffer605", "rebuffer606",
  "rebuffer607", "rebuffer6073", "rebuffer6078", "rebuffer608", "rebuffer609", "rebuffer610", "rebuffer611",
  "rebuffer612", "rebuffer6121", "rebuffer613", "rebuffer614", "rebuffer615", "rebuffer616", "rebuffer6165",
  "rebuffer617", "rebuffer618", "rebuffer619", "rebuffer620", "rebuffer6209", "rebuffer621", "rebuffer622",
  "rebuffer623", "rebuffer624", "rebuffer625", "rebuffer626", "rebuffer6269", "rebuffer627", "rebuffer628",
  "rebuffer629", "rebuffer6293", "rebuffer630", "rebuffer6307", "rebuffer631", "rebuffer6314", "rebuffer6315",
  "rebuffer632", "rebuffer633", "rebuffer634", "rebuffer635", "rebuffer636", "rebuffer6362", "rebuffer637",
  "rebuffer6374", "rebuffer638", "rebuffer639", "rebuffer640", "rebuffer6403", "rebuffer641", "rebuffer642",
  "rebuffer6427", "rebuffer643", "rebuffer644", "rebuffer645", "rebuffer646", "rebuffer647", "rebuffer648",
  "rebuffer649", "rebuffer650", "rebuffer6500", "rebuffer6503", "rebuffer6504", "rebuffer651", "rebuffer652",
  "rebuffer6526", "rebuffer653", "rebuffer6536", "rebuffer654", "rebuffer655", "rebuffer656", "rebuffer6569",
  "rebuffer657", "rebuffer658", "rebuffer659", "rebuffer660", "rebuffer661", "rebuffer662", "rebuffer663",
  "rebuffer664", "rebuffer665", "rebuffer666", "rebuffer667", "rebuffer669", "rebuffer670", "rebuffer671",
  "rebuffer672", "rebuffer673", "rebuffer674", "rebuffer675", "rebuffer676", "rebuffer677", "rebuffer678",
  "rebuffer679", "rebuffer680", "rebuffer681", "rebuffer682", "rebuffer683", "rebuffer684", "rebuffer685",
  "rebuffer686", "rebuffer687", "rebuffer688", "rebuffer689", "rebuffer690", "rebuffer691", "rebuffer692",
  "rebuffer693", "rebuffer694", "rebuffer695", "rebuffer696", "rebuffer697", "rebuffer698", "rebuffer699",
  "rebuffer700", "rebuffer701", "rebuffer702", "rebuffer703", "rebuffer704", "rebuffer705", "rebuffer706",
  "rebuffer707", "rebuffer708", "rebuffer709", "rebuffer710", "rebuffer711", "rebuffer712", "rebuffer713",
  "rebuffer714", "rebuffer715", "rebuffer716", "rebuffer717", "rebuffer718", "rebuffer719", "rebuffer720",
  "rebuffer721", "rebuffer722", "rebuffer723", "rebuffer724", "rebuffer725", "rebuffer726", "rebuffer727",
  "rebuffer728", "rebuffer729", "rebuffer730", "rebuffer731", "rebuffer734", "rebuffer735", "rebuffer738",
  "rebuffer742", "rebuffer743", "rebuffer746", "rebuffer747", "rebuffer748", "rebuffer750", "rebuffer751",
  "rebuffer754", "rebuffer756", "rebuffer758", "rebuffer760", "rebuffer762", "rebuffer764", "rebuffer766",
  "rebuffer767", "rebuffer769", "rebuffer770", "rebuffer771", "rebuffer772", "rebuffer775", "rebuffer783",
  "rebuffer786", "rebuffer794", "rebuffer800", "rebuffer801", "rebuffer802", "rebuffer803", "rebuffer804",
  "rebuffer805", "rebuffer806", "rebuffer813", "rebuffer814", "rebuffer825", "rebuffer826", "rebuffer827",
  "rebuffer828", "rebuffer829", "rebuffer830", "rebuffer831", "rebuffer832", "rebuffer833", "rebuffer834",
  "rebuffer835", "rebuffer836", "rebuffer837", "rebuffer838", "rebuffer839", "rebuffer840", "rebuffer841",
  "rebuffer842", "rebuffer843", "rebuffer844", "rebuffer845", "rebuffer846", "rebuffer847", "rebuffer848",
  "rebuffer849", "rebuffer850", "rebuffer851", "rebuffer852", "rebuffer853", "rebuffer854", "rebuffer855",
  "rebuffer856", "rebuffer857", "rebuffer858", "rebuffer859", "rebuffer860", "rebuffer861", "rebuffer862",
  "rebuffer863", "rebuffer864", "rebuffer865", "rebuffer866", "rebuffer867", "rebuffer868", "rebuffer869",
  "rebuffer870", "rebuffer871", "rebuffer872", "rebuffer873", "rebuffer874", "rebuffer875", "rebuffer876",
  "rebuffer877", "rebuffer878", "rebuffer879", "rebuffer880", "rebuffer881", "rebuffer882", "rebuffer883",
  "rebuffer884", "rebuffer885", "rebuffer886", "rebuffer887", "rebuffer888", "rebuffer889", "rebuffer890",
  "rebuffer891", "rebuffer892", "rebuffer893", "rebuffer894", "rebuffer895", "rebuffer896", "rebuffer897",
  "rebuffer898", "rebuffer899", "rebuffer900", "rebuffer901", "rebuffer902", "rebuffer903", "rebuffer904",
  "rebuffer905", "rebuffer906", "rebuffer907", "rebuffer908", "rebuffer909", "rebuffer910", "rebuffer911",
  "rebuffer912", "rebuffer913", "rebuffer914", "rebuffer915", "rebuffer916", "rebuffer917", "rebuffer918",
  "rebuffer919", "rebuffer920", "rebuffer921", "rebuffer922", "rebuffer923", "rebuffer924", "rebuffer925",
  "rebuffer926", "rebuffer927", "rebuffer928", "rebuffer929", "rebuffer930", "rebuffer931", "rebuffer932",
  "rebuffer933", "rebuffer934", "rebuffer935", "rebuffer936", "rebuffer937", "rebuffer938", "rebuffer939",
  "rebuffer940", "rebuffer941", "rebuffer942", "rebuffer943", "rebuffer944", "rebuffer945", "rebuffer946",
  "rebuffer947", "rebuffer948"
]
