source [file join [file dirname [info script]] trg_matcher.sdc]

# functional mode holds test off
set_case_analysis 0 [get_ports test_mode]
# and scan shifting off
set_case_analysis 0 [get_ports scan_en]
