read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# extraction
# The kit's rules are nominal alone. As in sign-off, the slow corner takes 12% more
# capacitance and the fast corner 12% less, by the unit of capacitance in each file, and the
# cuts take the LEF's resistances, which this session has from reading the LEF alone.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
set nominal $::env(OUT)/trg_matcher_nominal.spef
write_spef $nominal

set file [open $nominal]
set text [read $file]
close $file
file delete $nominal
foreach {corner scale} {slow 1.12 typ 1 fast 0.88} {
  if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled]} {
    error "spef: $nominal gives no capacitance unit of 1 PF"
  }
  set file [open $::env(OUT)/trg_matcher_$corner.spef w]
  puts -nonewline $file $scaled
  close $file
  puts "spef: $::env(OUT)/trg_matcher_$corner.spef with capacitance scaled by $scale"
}
