# tclsh scripts/current_bound_table.tcl FOLDER BOUND_MA GRADE...
# the rows of scripts/current_bound.tcl for each grade, corner and kind, with the worse of the slow and the fast
# corner as each grade's worst case
lassign $argv folder bound
set grades [lrange $argv 2 end]
if {![string is double -strict $bound] || [llength $grades] == 0} {
  error "usage: current_bound_table.tcl FOLDER BOUND_MA GRADE..."
}

set lines [list [format "%-6s %-12s %-11s %10s %9s %11s %9s" grade corner kind power_mw supply_v current_ma bound_pct]]
proc add_line {grade corner kind power supply current} {
  global lines bound
  lappend lines [format "%-6s %-12s %-11s %10.2f %9.2f %11.2f %8.0f%%" $grade $corner $kind $power $supply \
    $current [expr {100.0 * $current / $bound}]]
}

foreach grade $grades {
  foreach kind {vectorless workload} {
    set worst {}
    foreach corner {typ slow fast} {
      set path $folder/$grade.$corner.$kind.row
      if {![file exists $path]} {
        error "missing figure: $path"
      }
      set file [open $path]
      set row [string trim [read $file]]
      close $file
      if {[llength $row] != 7 || [lrange $row 0 2] ne [list $grade $corner $kind]} {
        error "unread row in $path: $row"
      }
      lassign [lrange $row 3 5] power supply current
      foreach figure [list $power $supply $current] {
        if {![string is double -strict $figure] || $figure <= 0.0} {
          error "unread row in $path: $row"
        }
      }
      add_line $grade $corner $kind $power $supply $current
      if {$corner ne "typ" && ($worst eq {} || $current > [lindex $worst 3])} {
        set worst [list $corner $power $supply $current]
      }
    }
    lassign $worst corner power supply current
    add_line $grade worst:$corner $kind $power $supply $current
  }
}

set file [open $folder/current_bound.txt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
