# Timing model against flat timing of the routed block

proc fail {message} {
  puts "check_model: FAIL, $message"
  exit 1
}

foreach name {MODEL_SIDE MODEL_CORNER MODEL_VIEWS MODEL_RESULT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set side $::env(MODEL_SIDE)
set corner $::env(MODEL_CORNER)
set views $::env(MODEL_VIEWS)
set result_file $::env(MODEL_RESULT)

# Largest difference in ns between a model arc and flat timing
set tolerance 0.015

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
    fail "corner must be slow or fast, not '$corner'"
  }
}
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib

# Read the ports of the design from the list that the abstract step wrote
set ports {}
set input [open $views/logs/ports.txt]
while {[gets $input line] >= 0} {
  lassign $line name direction type
  if {$type ni {POWER GROUND}} {
    lappend ports $name [string tolower $direction]
  }
}
close $input

# Load the routed block with its parasitics, or the model in a wrapper of the same ports
if {$side eq "flat"} {
  foreach memory {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${memory}_$memory_corner.lib
  }
  read_db $::env(MODEL_DATABASE)
  set spef_file $views/lagcorr_$corner.spef
  read_spef $spef_file
  puts "check_model: flat timing of $::env(MODEL_DATABASE) at the $corner corner"
} elseif {$side eq "model"} {
  set model_file $views/lagcorr_$corner.lib
  if {[info exists ::env(MODEL_LIBRARY)] && $::env(MODEL_LIBRARY) ne ""} {
    set model_file $::env(MODEL_LIBRARY)
  }
  read_liberty $model_file

  # Write the wrapper with each bus at its full width
  set widths [dict create]
  foreach {name direction} $ports {
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
      set width [expr {$index + 1}]
      if {[dict exists $widths $base] && [lindex [dict get $widths $base] 1] > $width} {
        set width [lindex [dict get $widths $base] 1]
      }
      dict set widths $base [list $direction $width]
    } else {
      dict set widths $name [list $direction 0]
    }
  }
  set wrapper_file [file rootname $result_file].v
  set output [open $wrapper_file w]
  puts $output "module lagcorr_wrapper ([join [dict keys $widths] {, }]);"
  dict for {name shape} $widths {
    lassign $shape direction width
    puts $output [expr {$width > 0 ? "  $direction \[[expr {$width - 1}]:0\] $name;" : "  $direction $name;"}]
  }
  puts $output "  lagcorr u_block ([join [lmap name [dict keys $widths] {string cat . $name ( $name )}] {, }]);"
  puts $output "endmodule"
  close $output
  read_verilog $wrapper_file
  link_design lagcorr_wrapper
  puts "check_model: [file tail $model_file] in a wrapper at the $corner corner"
} else {
  fail "side must be flat or model, not '$side'"
}

# Set the same context on both sides: the block's clocks, drivers and loads,
# no uncertainty and no derates, and every port of the four classes timed
# against its clock's edge at the clock pin
create_clock -name clk -period 8.696 [get_ports clk]
create_clock -name aclk -period 17.392 [get_ports aclk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports {scan_en test_mode}]
set data_inputs [lmap {name direction} $ports {
  if {$direction eq "input" && $name ni {clk aclk}} { set name } else { continue }
}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports $data_inputs]
set_load 0.020 [all_outputs]

set classes {smp_* clk vis_* clk s_axi_* aclk irq aclk}
set checked {}
foreach {pattern clock} $classes {
  foreach {name direction} $ports {
    if {![string match $pattern $name]} {
      continue
    }
    set_${direction}_delay 0.0 -clock $clock [get_ports $name]
    lappend checked $name $direction
  }
}
if {$side eq "flat"} {
  read_spef $spef_file
}

# Find the worst slack of the paths through each port
proc port_slack {name direction delay} {
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  set worst ""
  foreach path [find_timing_paths $option [get_ports $name] -path_delay $delay -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "none" : [format %.4f $worst]}]
}
set slacks [dict create]
foreach {name direction} $checked {
  dict set slacks $name [list $direction [port_slack $name $direction max] [port_slack $name $direction min]]
}

if {$side eq "flat"} {
  set output [open $result_file w]
  dict for {name values} $slacks {
    puts $output "$name $values"
  }
  close $output
  puts "check_model: [dict size $slacks] ports timed, written to $result_file"
  exit 0
}

# Compare each port with flat timing and sum up by class
set flat_file [file dirname $result_file]/flat_$corner.txt
if {![file exists $flat_file]} {
  fail "no flat timing $flat_file"
}
set flat [dict create]
set input [open $flat_file]
while {[gets $input line] >= 0} {
  dict set flat [lindex $line 0] [lrange $line 1 end]
}
close $input

set failed 0
set output [open $result_file w]
puts $output [format "%-16s %-6s %9s %9s %9s %9s" port side "flat max" "model" "flat min" "model"]
foreach {pattern clock} $classes {
  set count 0
  set largest [dict create]
  set earliest 0.0
  set worst_model [dict create]
  set worst_flat [dict create]
  dict for {name values} $slacks {
    if {![string match $pattern $name]} {
      continue
    }
    incr count
    if {![dict exists $flat $name]} {
      puts "check_model: FAIL, $name has no flat timing"
      set failed 1
      continue
    }
    lassign $values direction model_max model_min
    lassign [dict get $flat $name] flat_direction flat_max flat_min
    puts $output [format "%-16s %-6s %9s %9s %9s %9s" $name $direction $flat_max $model_max $flat_min $model_min]
    foreach delay {max min} model_slack [list $model_max $model_min] flat_slack [list $flat_max $flat_min] {
      if {($model_slack eq "none") != ($flat_slack eq "none")} {
        puts "check_model: FAIL, $name $delay has a path in one of the two only (model $model_slack, flat $flat_slack)"
        set failed 1
        continue
      }
      if {$model_slack eq "none"} {
        continue
      }
      set delta [expr {$model_slack - $flat_slack}]
      foreach worst {worst_model worst_flat} slack [list $model_slack $flat_slack] {
        if {![dict exists [set $worst] $direction,$delay] || $slack < [dict get [set $worst] $direction,$delay]} {
          dict set $worst $direction,$delay $slack
        }
      }

      # The model has one clock-to-output arc, the latest, so the earliest
      # change of an output is measured and not held to the tolerance.
      if {$direction eq "output" && $delay eq "min"} {
        set earliest [expr {max($earliest, $delta)}]
        continue
      }
      if {![dict exists $largest $direction,$delay] || abs($delta) > abs([dict get $largest $direction,$delay])} {
        dict set largest $direction,$delay $delta
      }
      if {abs($delta) > $tolerance} {
        puts [format "check_model: FAIL, %s %s slack %.3f ns in the model, %.3f ns flat" \
          $name $delay $model_slack $flat_slack]
        set failed 1
      }
    }
  }
  if {$count == 0} {
    puts "check_model: FAIL, no port matches $pattern"
    set failed 1
    continue
  }
  set parts {}
  foreach {key label} {input,max setup input,min hold output,max "clock to output"} {
    if {[dict exists $largest $key]} {
      lappend parts [format "%s %+.4f" $label [dict get $largest $key]]
    }
  }
  set line [format "check_model: %-8s %3d ports, model minus flat: %s ns" $pattern $count [join $parts ", "]]
  if {[dict exists $largest output,max]} {
    append line [format ", outputs change up to %.4f ns before the model's arc" $earliest]
  }
  puts $line
  set parts {}
  foreach {key label} {input,max setup input,min hold output,max "clock to output" output,min "earliest change"} {
    if {[dict exists $worst_model $key]} {
      lappend parts [format "%s %+.4f" $label [expr {[dict get $worst_model $key] - [dict get $worst_flat $key]}]]
    }
  }
  puts [format "check_model: %-8s worst of the class, model minus flat: %s ns" $pattern [join $parts ", "]]
}
close $output

if {$failed} {
  exit 1
}
puts [format "check_model: PASS, every setup, hold and clock-to-output arc of lagcorr_%s.lib within %.3f ns of flat timing" \
  $corner $tolerance]
exit 0
