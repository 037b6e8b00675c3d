set clock_period 40.0
source [file join [file dirname [info script]] trg_matcher.sdc]

# shift mode: every flop shifts, and the reset bypasses its synchronizer
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
