# Clock arrival at the spare tap nets

foreach name {TAPS_DB TAPS_CORNER TAPS_SPEF TAPS_NETS TAPS_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "spare_taps: FAIL, $name is not set"
    exit 1
  }
}
set corner $::env(TAPS_CORNER)
switch -- $corner {
  slow {
    set cell_corner slow_1p08V_125C
    set memory_corner slow_1p08V_125C
  }
  fast {
    set cell_corner fast_1p32V_m40C
    set memory_corner fast_1p32V_m55C
  }
  default {
    puts "spare_taps: FAIL, corner must be slow or fast, not $corner"
    exit 1
  }
}

# Load the database, its Liberty and the parasitics of make insertion-delay
puts "spare_taps: reading $::env(TAPS_DB) at the $corner corner"
read_db $::env(TAPS_DB)
set block [ord::get_db_block]
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib
set macro_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ni $macro_masters} {
    lappend macro_masters [$master getName]
  }
}
foreach name $macro_masters {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${name}_$memory_corner.lib
}
read_spef $::env(TAPS_SPEF)

# Time the functional mode without derates, as make insertion-delay does
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints lagcorr.sdc]
unset_timing_derate

proc arrival {pin_name side} {
  set value [get_property [get_pins $pin_name] arrival_${side}_rise]
  if {![string is double -strict $value]} {
    error "spare_taps: no clock arrival at $pin_name"
  }
  return $value
}

# Port delay of each clock, left out of the latency
set port_delays [dict create]
foreach clock {clk aclk} {
  set pins {}
  foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  dict set port_delays $clock [tcl::mathfunc::min {*}[lmap pin_name $pins {arrival $pin_name max}]]
}

# Register latency, driver slew and delay, and load of each tap net
set input [open $::env(TAPS_NETS)]
set output [open $::env(TAPS_OUT) w]
set count 0
foreach line [split [string trim [read $input]] \n] {
  lassign $line clock name driver_input driver_output registers
  set latencies [lmap pin_name $registers {
    expr {([arrival $pin_name min] + [arrival $pin_name max]) / 2 - [dict get $port_delays $clock]}
  }]
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  set slew [get_property [get_pins $driver_input] slew_max_rise]
  set delay [expr {[arrival $driver_output max] - [arrival $driver_input max]}]
  set net [get_nets $name]
  set total [expr {1e12 * [$net capacitance [sta::cmd_scene] max]}]
  set wire [expr {1e12 * [$net wire_capacitance [sta::cmd_scene] max]}]
  puts $output [list $name $mean $slew $delay $total $wire]
  incr count
}
close $input
close $output
puts "spare_taps: $count nets timed"
