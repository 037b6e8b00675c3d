# points whose netlist function differs from the RTL by design, as a full-match regular expression and a reason
macro:u_matcher[0-3]\.scan_in\[[02]\]  the top's own scan chains run through its flops ahead of the partitions
