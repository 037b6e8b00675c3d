# shift mode
# One tester clock drives clk and pclk in shift, so the crossings between them are timed for
# hold there, which the functional constraints leave out. Each corner gets a shift scene, and
# repairs and reports take all scenes.
read_sdc -mode shift $::env(SHIFT_SDC)
set_mode shift
set_propagated_clock [all_clocks]
set_mode func
foreach corner $::env(CORNERS) {
  define_scene ${corner}_shift -mode shift -liberty $::env([string toupper $corner]_LIB_FILES)
}

proc scene_names {} {
  return [lmap scene [get_scenes] { get_name $scene }]
}

proc report_slacks {stage} {
  foreach scene [scene_names] {
    puts "timing: $stage $scene setup wns [format %.3f [sta::worst_slack -max -scene $scene]]\
      tns [format %.3f [sta::total_negative_slack -max -scene $scene]],\
      hold wns [format %.3f [sta::worst_slack -min -scene $scene]] tns [format %.3f [sta::total_negative_slack -min -scene $scene]]"
  }
}
