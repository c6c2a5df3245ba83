# Timing of the routed block under one SDC

proc fail {message} {
  puts "check_sdc: FAIL, $message"
  exit 1
}

foreach name {CHECK_MODE CHECK_CORNER CHECK_DATABASE CHECK_SPEF CHECK_SDC CHECK_RESULT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set sdc_file $::env(CHECK_SDC)
set result_file $::env(CHECK_RESULT)
foreach file [list $::env(CHECK_DATABASE) $::env(CHECK_SPEF) $sdc_file] {
  if {![file exists $file]} {
    fail "no file $file"
  }
}

# Slack may differ by this much, in ns, at any endpoint. The block's own
# constraints pick the reference register of the port budgets at the one
# corner loaded, and the standalone file fixes one for both corners, which
# moved port paths by up to 5.6 ps on the release database.
set tolerance 0.010

# Load one corner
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
foreach memory {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${memory}_$memory_corner.lib
}
read_db $::env(CHECK_DATABASE)
read_spef $::env(CHECK_SPEF)
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
puts "check_sdc: $mode mode, $corner corner, [file tail $sdc_file]"

# Read the constraints. The block's own file takes its mode from the
# environment, and a standalone file must need nothing of the sort.
if {[info exists ::env(CHECK_BLOCK_SDC)] && $::env(CHECK_BLOCK_SDC) eq "1"} {
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
} else {
  unset -nocomplain ::env(SIGNOFF_MODE)
}
if {[catch {read_sdc $sdc_file} message]} {
  fail "$sdc_file does not read: $message"
}

# Read the parasitics again, because a load set after them is otherwise
# timed wrongly
read_spef $::env(CHECK_SPEF)

# List the slack of every endpoint. OpenSTA's list of endpoints depends on when the
# timing was first searched, so the endpoints of the block's own constraints
# are looked up here too.
proc slack_text {value} {
  if {[string is double -strict $value] && abs($value) < 1e6} {
    return [format %.4f $value]
  }
  return INF
}
set endpoints {}
foreach pin [sta::endpoints] {
  lappend endpoints [list [get_full_name $pin] [slack_text [get_property $pin slack_max]] \
    [slack_text [get_property $pin slack_min]]]
}
if {[info exists ::env(CHECK_REFERENCE)] && $::env(CHECK_REFERENCE) ne ""} {
  set known [dict create]
  foreach endpoint $endpoints {
    dict set known [lindex $endpoint 0] 1
  }
  set input [open $::env(CHECK_REFERENCE)]
  while {[gets $input line] >= 0} {
    set name [lindex $line 0]
    if {[dict exists $known $name]} {
      continue
    }
    set object [expr {[string first / $name] >= 0 ? [get_pins -quiet $name] : [get_ports -quiet $name]}]
    if {[llength $object] != 1} {
      fail "endpoint $name of the block's constraints is not in the design"
    }
    lappend endpoints [list $name [slack_text [get_property $object slack_max]] \
      [slack_text [get_property $object slack_min]]]
  }
  close $input
}
set endpoints [lsort -index 0 $endpoints]
set output [open $result_file w]
puts $output [join $endpoints \n]
close $output

proc summary {endpoints} {
  set setup {}
  set hold {}
  foreach endpoint $endpoints {
    lassign $endpoint name slack_max slack_min
    if {$slack_max ne "INF"} { lappend setup $slack_max }
    if {$slack_min ne "INF"} { lappend hold $slack_min }
  }
  if {[llength $setup] == 0 || [llength $hold] == 0} {
    fail "no constrained endpoint"
  }
  return [list [llength $setup] [llength $hold] [tcl::mathfunc::min {*}$setup] [tcl::mathfunc::min {*}$hold]]
}
lassign [summary $endpoints] setup_count hold_count setup_slack hold_slack
set unconstrained 0
foreach endpoint $endpoints {
  if {[lindex $endpoint 1] eq "INF" && [lindex $endpoint 2] eq "INF"} {
    incr unconstrained
  }
}
puts [format "check_sdc: %d endpoints, %d with setup and %d with hold, %d unconstrained" \
  [llength $endpoints] $setup_count $hold_count $unconstrained]
puts [format "check_sdc: worst setup %.3f ns, worst hold %.3f ns" $setup_slack $hold_slack]

# Report the worst slack of each port class, with the derates and without
set classes {
  smp_* {smp_*}
  vis_* {vis_*}
  s_axi_* {s_axi_*}
  irq {irq}
  scan_* {scan_in[*] scan_out[*]}
}
proc class_slack {patterns direction delay} {
  set ports [get_ports -quiet -filter "direction == $direction" $patterns]
  if {[llength $ports] == 0} {
    return ""
  }
  set worst INF
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  foreach path [find_timing_paths $side $ports -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "INF" || $slack < $worst} {
      set worst $slack
    }
  }
  return [slack_text $worst]
}
set with_derates [dict create]
foreach {class patterns} $classes {
  foreach direction {input output} {
    dict set with_derates $class,$direction \
      [list [class_slack $patterns $direction max] [class_slack $patterns $direction min]]
  }
}
unset_timing_derate
foreach {class patterns} $classes {
  foreach direction {input output} {
    lassign [dict get $with_derates $class,$direction] setup hold
    if {$setup eq ""} {
      continue
    }
    puts [format "check_sdc: %-8s %-7s setup %8s hold %8s ns, without derates %8s %8s ns" $class ${direction}s \
      $setup $hold [class_slack $patterns $direction max] [class_slack $patterns $direction min]]
  }
}

# Compare with the block's own constraints
if {![info exists ::env(CHECK_REFERENCE)] || $::env(CHECK_REFERENCE) eq ""} {
  exit 0
}
set input [open $::env(CHECK_REFERENCE)]
set reference [lmap line [split [string trim [read $input]] \n] {set line}]
close $input
lassign [summary $reference] reference_setup_count reference_hold_count reference_setup reference_hold

set failed 0
foreach index {1 2} check {setup hold} {
  set here [lmap endpoint $endpoints {
    if {[lindex $endpoint $index] eq "INF"} { continue } else { lindex $endpoint 0 }
  }]
  set there [lmap endpoint $reference {
    if {[lindex $endpoint $index] eq "INF"} { continue } else { lindex $endpoint 0 }
  }]
  if {$here ne $there} {
    set here_names [dict create {*}[concat {*}[lmap name $here {list $name 1}]]]
    set there_names [dict create {*}[concat {*}[lmap name $there {list $name 1}]]]
    set missing [lmap name $there { if {[dict exists $here_names $name]} { continue } else { set name } }]
    set extra [lmap name $here { if {[dict exists $there_names $name]} { continue } else { set name } }]
    puts [format "check_sdc: FAIL, %s is checked at %d endpoints, under the block's constraints at %d" \
      $check [llength $here] [llength $there]]
    puts "check_sdc: unchecked here: [lrange $missing 0 4]"
    puts "check_sdc: checked only here: [lrange $extra 0 4]"
    set failed 1
  }
}
foreach check {setup hold} here [list $setup_slack $hold_slack] there [list $reference_setup $reference_hold] {
  puts [format "check_sdc: worst %s %.4f ns, under the block's constraints %.4f ns" $check $here $there]
  if {abs($here - $there) > $tolerance} {
    puts [format "check_sdc: FAIL, worst %s differs by %.4f ns" $check [expr {$here - $there}]]
    set failed 1
  }
}

# Find the largest change at any one endpoint
set reference_slacks [dict create]
foreach endpoint $reference {
  dict set reference_slacks [lindex $endpoint 0] [lrange $endpoint 1 2]
}
set largest 0.0
set largest_name ""
foreach endpoint $endpoints {
  set name [lindex $endpoint 0]
  if {![dict exists $reference_slacks $name]} {
    continue
  }
  foreach here [lrange $endpoint 1 2] there [dict get $reference_slacks $name] {
    if {$here ne "INF" && $there ne "INF" && abs($here - $there) > abs($largest)} {
      set largest [expr {$here - $there}]
      set largest_name $name
    }
  }
}
puts [format "check_sdc: largest change at one endpoint %.4f ns (%s)" $largest $largest_name]
if {abs($largest) > $tolerance} {
  puts [format "check_sdc: FAIL, slack at %s differs by more than %.3f ns" $largest_name $tolerance]
  set failed 1
}

if {$failed} {
  exit 1
}
puts "check_sdc: PASS, same endpoints and worst slack as the block's own constraints"
exit 0
