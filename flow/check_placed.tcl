# Placed design checks

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DATABASE)
source $::env(LAYER_PARASITICS_FILE)

set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "flow"}]
set failures 0

proc fail {message} {
  puts "check_placed: FAIL $message"
  incr ::failures
}

# Read the project's constraints and keep the tools' warnings
puts "check_placed: reading $::env(PROJECT_SDC) in mode $mode"
utl::teeStringBegin
read_sdc $::env(PROJECT_SDC)
set messages [utl::teeStringEnd]
set unmatched 0
foreach line [split $messages "\n"] {
  if {[regexp {WARNING STA-[0-9]+\].*not found} $line]} {
    fail "a constraint matches nothing: $line"
    incr unmatched
  }
}
puts "check_placed: $unmatched constraint names match nothing"

# Look for unconstrained endpoints and other gaps in the constraints
estimate_parasitics -placement
utl::teeStringBegin
check_setup -verbose
set report [string trim [utl::teeStringEnd]]

# Drop the spare flops, whose clock pins are tied low on purpose. Any other
# unclocked pin still fails the check.
set spare_pins [regexp -all -line {^\s*spare_g[0-9]+_flop/CLK$} $report]
regsub -all -line {^\s*spare_g[0-9]+_flop/CLK\n?} $report {} report
regsub -line "^Warning: There are $spare_pins unclocked register/latch pins\\.\n?" $report {} report
set report [string trim $report]
puts "check_placed: $spare_pins spare flops with their clock tied low"
if {$report ne ""} {
  fail "check_setup is not clean in mode $mode"
} else {
  puts "check_placed: check_setup is clean in mode $mode"
}

# Check the macros' placement
set block [ord::get_db_block]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    if {$value % $grid} {
      fail "macro $name is off the manufacturing grid"
      break
    }
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set first [[lindex $macros $i] getBBox]
    set second [[lindex $macros $j] getBBox]
    if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
        [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
puts "check_placed: checked [llength $macros] macros"

# Check that every supply pin is on a supply net of its kind
set supply_pins 0
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set kind [[$term getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    incr supply_pins
    set net [$term getNet]
    if {$net eq "NULL"} {
      fail "supply pin [$inst getName]/[[$term getMTerm] getName] is unconnected"
    } elseif {[$net getSigType] ne $kind} {
      fail "supply pin [$inst getName]/[[$term getMTerm] getName] is on [$net getName]"
    }
  }
}
puts "check_placed: checked $supply_pins supply pins"

# Check that the grid reaches every macro and its own pins. Cells are not
# legalized on the rows yet, so they are left to the detailed placement.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "power grid $net: $message"
  } else {
    puts "check_placed: power grid $net is connected"
  }
}

if {$failures} {
  puts "check_placed: $failures failures"
  exit 1
}
set done [open $::env(CHECK_RESULT) w]
puts $done "pass $mode"
close $done
puts "check_placed: PASS in mode $mode"
