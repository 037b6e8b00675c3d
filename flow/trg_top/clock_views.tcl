# The delay of a macro's own clock tree, min or max, after a rising edge of the given slew at
# its clock pin, read between the points of its view's table; empty where the view has none.
proc clock_tree_path {lib_files master kind slew} {
  foreach path $lib_files {
    set file [open $path]
    set text [read $file]
    close $file
    if {![regexp [format {cell\s*\(\s*"?%s"?\s*\)} $master] $text]} {
      continue
    }
    set pattern [format {timing_type\s*:\s*%s_clock_tree_path\s*;\s*cell_rise\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(\s*"([^"]+)"} $kind]
    if {![regexp $pattern $text -> template values]} {
      return ""
    }
    set values [split $values ,]
    if {$template eq "scalar"} {
      return [lindex $values 0]
    }
    if {![regexp [format {lu_table_template\s*\(\s*%s\s*\)\s*\{[^\}]*index_1\s*\(\s*"([^"]+)"} $template] $text -> index]} {
      error "clock_tree_path: the view $path has no template $template"
    }
    set index [split $index ,]
    if {[llength $index] != [llength $values]} {
      error "clock_tree_path: the table of $master in $path does not fit its template"
    }
    for {set i 1} {$i < [llength $index] - 1 && $slew > [lindex $index $i]} {incr i} {}
    set low [lindex $index [expr {$i - 1}]]
    set high [lindex $index $i]
    set share [expr {($slew - $low) / ($high - $low)}]
    return [expr {[lindex $values [expr {$i - 1}]] + $share * ([lindex $values $i] - [lindex $values [expr {$i - 1}]])}]
  }
  error "clock_tree_path: no view of $master"
}
