source flow/common/libraries.tcl
read_db $::env(INPUT)

write_db $::env(OUT)/trg_matcher.odb
write_def $::env(OUT)/trg_matcher.def
write_verilog -remove_cells $::env(FILL_CELLS) $::env(OUT)/trg_matcher.v
