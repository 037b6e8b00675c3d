# yosys -c scripts/eco/reference.tcl, with RTL_DIR, REFERENCE_JSON, PLATFORM_DIR and PDK_ROOT set
set rtl $::env(RTL_DIR)
set lib $::env(PLATFORM_DIR)/lib

# cells and macros the RTL instantiates stay black boxes
yosys read_liberty -lib $lib/sg13g2_stdcell_typ_1p20V_25C.lib
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
foreach macro {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  yosys read_liberty -lib $srams/${macro}_typ_1p20V_25C.lib
}

# modules come from the folder, one to a file of its name
yosys read_slang -y $rtl --top trg_top --blackboxed-module trg_matcher $rtl/trg_top.sv
yosys hierarchy -check -top trg_top

# named wires must survive for the RTL names, so opt_clean runs without -purge
yosys proc
yosys flatten
yosys memory
yosys opt_clean
yosys techmap
yosys opt_clean
yosys stat
yosys write_json $::env(REFERENCE_JSON)
