set clock_period 40.0
source [file join [file dirname [info script]] trg_matcher.sdc]

# in shift mode the reset bypasses its synchronizer
set_case_analysis 1 [get_ports test_mode]
# and every flop shifts
set_case_analysis 1 [get_ports scan_en]
