# Clock insertion delay

foreach name {INSERTION_DB INSERTION_CORNER INSERTION_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "insertion_delay: FAIL, $name is not set"
    exit 1
  }
}
set database $::env(INSERTION_DB)
set corner $::env(INSERTION_CORNER)
set report_file $::env(INSERTION_REPORT)
set limit 2.7
if {[info exists ::env(INSERTION_LIMIT)] && $::env(INSERTION_LIMIT) ne ""} {
  set limit $::env(INSERTION_LIMIT)
}
if {![file exists $database]} {
  puts "insertion_delay: FAIL, no database $database"
  exit 1
}

# Corner names of the standard cells and of the memories
switch -- $corner {
  slow {
    set cell_corner slow_1p08V_125C
    set memory_corner slow_1p08V_125C
    set corner_text "slow corner (1.08 V, 125 C)"
  }
  fast {
    set cell_corner fast_1p32V_m40C
    set memory_corner fast_1p32V_m55C
    set corner_text "fast corner (1.32 V, -40 C, memories at -55 C)"
  }
  default {
    puts "insertion_delay: FAIL, corner must be slow or fast, not $corner"
    exit 1
  }
}

# Load the database and the Liberty of every master in it
puts "insertion_delay: reading $database"
read_db $database
set block [ord::get_db_block]
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib
set macro_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [lsearch -exact $macro_masters [$master getName]] < 0} {
    lappend macro_masters [$master getName]
  }
}
foreach name $macro_masters {
  set view $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${name}_$memory_corner.lib
  if {![file exists $view]} {
    puts "insertion_delay: FAIL, no $corner view of $name"
    exit 1
  }
  read_liberty $view
}

# Extract the routed wires with the kit's rules
set spef_file [file rootname $report_file].spef
puts "insertion_delay: extracting parasitics"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $spef_file
read_spef $spef_file

# Time the functional mode without OCV derates, because the chip applies
# its own derates to the figure it is given
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc constraints/lagcorr.sdc
unset_timing_derate

# Walk each clock tree from its port. Buffers, inverters and the clock
# gates' outputs are followed. Every register, clock gate and memory clock
# pin on the way is a sink.
set sinks [dict create]
foreach clock {clk aclk} {
  set port [$block findBTerm $clock]
  if {$port eq "NULL"} {
    puts "insertion_delay: FAIL, no port $clock"
    exit 1
  }
  set pending [list [list [$port getNet] 0]]
  set port_loads {}
  set first 1
  while {[llength $pending] > 0} {
    set pending [lassign $pending item]
    lassign $item net inverted
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master getType] eq "CORE_ANTENNACELL"} {
        continue
      }
      set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
      if {$first} {
        lappend port_loads $pin_name
      }
      set outputs [lmap candidate [$inst getITerms] {
        if {[$candidate isOutputSignal]} { set candidate } else { continue }
      }]
      set inputs [lmap candidate [$inst getITerms] {
        if {[$candidate isInputSignal]} { set candidate } else { continue }
      }]
      if {[$master isBlock]} {
        dict lappend sinks $clock [list $pin_name macro $inverted]
      } elseif {[$inst findITerm GCLK] ne "NULL"} {
        dict lappend sinks $clock [list $pin_name gate $inverted]
        lappend pending [list [[$inst findITerm GCLK] getNet] $inverted]
      } elseif {[llength $outputs] == 1 && [llength $inputs] == 1} {
        if {[string match *inv* [$master getName]]} {
          lappend pending [list [[lindex $outputs 0] getNet] [expr {!$inverted}]]
        } else {
          lappend pending [list [[lindex $outputs 0] getNet] $inverted]
        }
      } elseif {[llength $outputs] > 0 && [$inst findITerm CLK] eq "NULL"} {
        dict lappend sinks $clock [list $pin_name logic $inverted]
      } else {
        dict lappend sinks $clock [list $pin_name register $inverted]
      }
    }
    set first 0
  }
  dict set port_pins $clock $port_loads
}

# Latency of every sink, from the port after its driver
proc arrival {pin_name inverted {side max}} {
  set edge [expr {$inverted ? "fall" : "rise"}]
  set value [get_property [get_pins $pin_name] arrival_${side}_$edge]
  if {![string is double -strict $value]} {
    error "insertion_delay: no clock arrival at $pin_name"
  }
  return $value
}

set report [open $report_file w]
puts $report "Clock insertion delay of lagcorr, $corner_text"
puts $report ""
puts $report "Database: [file normalize $database]"
puts $report "Parasitics: extracted from the routed wires (OpenRCX, IHP SG13G2 rules)"
puts $report "Timing: constraints in functional mode, clocks propagated, no OCV derates"
puts $report ""
puts $report [format "%-6s %6s %9s %6s %6s %8s %8s %8s %8s %8s %10s %14s" \
  clock sinks registers gates macros "port ns" "min ns" "mean ns" "max ns" "skew ns" "leaf skew" "register mean"]

set failed 0
set details {}
foreach clock {clk aclk} {
  if {![dict exists $sinks $clock]} {
    puts "insertion_delay: FAIL, no sinks on $clock"
    exit 1
  }
  set port_delay [tcl::mathfunc::min {*}[lmap pin_name [dict get $port_pins $clock] {arrival $pin_name 0}]]
  set latencies {}
  set kinds [dict create register 0 gate 0 macro 0 logic 0]
  foreach sink [dict get $sinks $clock] {
    lassign $sink pin_name kind inverted
    dict incr kinds $kind
    lappend latencies [list [string map {\\ ""} $pin_name] $kind \
      [expr {[arrival $pin_name $inverted] - $port_delay}]]
  }
  set latencies [lsort -real -index 2 $latencies]
  set values [lmap item $latencies {lindex $item 2}]
  set minimum [lindex $values 0]
  set maximum [lindex $values end]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set leaves [lmap item $latencies {
    if {[lindex $item 1] eq "gate"} { continue } else { lindex $item 2 }
  }]
  set leaf_skew [expr {[tcl::mathfunc::max {*}$leaves] - [tcl::mathfunc::min {*}$leaves]}]

  # Average the registers alone, midway between early and late arrival,
  # because the port budgets count from that mean
  set registers [lmap sink [dict get $sinks $clock] {
    lassign $sink pin_name kind inverted
    if {$kind ne "register"} { continue }
    expr {([arrival $pin_name $inverted min] + [arrival $pin_name $inverted max]) / 2 - $port_delay}
  }]
  if {[llength $registers] == 0} {
    puts "insertion_delay: FAIL, no registers on $clock"
    exit 1
  }
  set register_mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]

  puts $report [format "%-6s %6d %9d %6d %6d %8.3f %8.3f %8.3f %8.3f %8.3f %10.3f %14.3f" \
    $clock [llength $values] [dict get $kinds register] [dict get $kinds gate] \
    [dict get $kinds macro] $port_delay $minimum $mean $maximum [expr {$maximum - $minimum}] $leaf_skew \
    $register_mean]
  puts [format "insertion_delay: %s at the %s corner, %d sinks, min %.3f mean %.3f max %.3f skew %.3f ns,\
    register mean %.3f ns" $clock $corner [llength $values] $minimum $mean $maximum \
    [expr {$maximum - $minimum}] $register_mean]

  if {[dict get $kinds logic] > 0} {
    puts "insertion_delay: FAIL, $clock reaches [dict get $kinds logic] logic inputs"
    set failed 1
  }
  if {$corner eq "slow" && $maximum > $limit} {
    puts [format "insertion_delay: FAIL, %s maximum %.3f ns exceeds the limit of %.3f ns" $clock $maximum $limit]
    set failed 1
  }

  lappend details "" "Latest sinks of $clock:"
  foreach item [lrange [lreverse $latencies] 0 4] {
    lappend details [format "  %8.3f  %-8s %s" [lindex $item 2] [lindex $item 1] [lindex $item 0]]
  }
  lappend details "Earliest sinks of $clock:"
  foreach item [lrange $latencies 0 4] {
    lappend details [format "  %8.3f  %-8s %s" [lindex $item 2] [lindex $item 1] [lindex $item 0]]
  }
}

puts $report ""
puts $report "Latency counts from the clock port. The column \"port ns\" is the delay of"
puts $report "the port driver that the constraints assume and of the wire to the first"
puts $report "cell, which is left out because the chip's clock tree owns the driver."
puts $report "The leaf skew leaves out the clock gates' inputs, which sit upstream of"
puts $report "their registers."
puts $report "The register mean averages the registers' clock pins alone, without the"
puts $report "clock gates and the memories, midway between early and late arrival."
puts $report "The port budgets count from this mean, so the chip's registers that"
puts $report "exchange data with the block are balanced to it."
if {$corner eq "slow"} {
  puts $report [format "The maximum at the slow corner may be at most %.3f ns: %s." \
    $limit [expr {$failed ? "missed" : "met"}]]
}
puts $report [join $details \n]
close $report
puts "insertion_delay: report written to $report_file"

if {$failed} {
  exit 1
}
puts "insertion_delay: PASS"
