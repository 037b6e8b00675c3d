# The partition's port budgets as its own constraints set them, written out port by port.
foreach name {LIB_FILES NETLIST SDC OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "budgets: $name is not set"
  }
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design trg_matcher
read_sdc $::env(SDC)
write_sdc -no_timestamp $::env(OUT)
