source [file dirname [info script]]/setup.tcl

# endpoints and inputs without a constraint; names that match nothing are reported by read_sdc above
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set failures 0

# macros: placed, fixed, inside the core, in a strip orientation, apart from each other
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED" && [$inst getPlacementStatus] ne "COVER"} {
    puts "CHECK FAIL macro $name is [$inst getPlacementStatus], not fixed"
    incr failures
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "CHECK FAIL macro $name lies outside the core"
    incr failures
  }
  if {[$inst getOrient] ni {R0 MX}} {
    puts "CHECK FAIL macro $name has orientation [$inst getOrient]"
    incr failures
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] <= $name} { continue }
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      puts "CHECK FAIL macros $name and [$other getName] overlap"
      incr failures
    }
  }
}

# every supply pin of every instance on a supply net
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      if {$unconnected < 10} { puts "CHECK FAIL [$inst getName]/[[$iterm getMTerm] getName] has no supply net" }
      incr unconnected
    }
  }
}
incr failures $unconnected

# legal standard-cell placement
if {[catch {check_placement -verbose} message]} {
  puts "CHECK FAIL placement: $message"
  incr failures
}

puts "CHECK macros [llength $macros], unconnected supply pins $unconnected, failures $failures"
if {$failures} { error "placed design fails $failures checks" }
