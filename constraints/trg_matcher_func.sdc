source [file join [file dirname [info script]] trg_matcher.sdc]

# functional mode holds scan and test off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
