# Timing and size report of a stage

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_DATABASE)
read_sdc $::env(REPORT_SDC)
source $::env(LAYER_PARASITICS_FILE)
set stage [file rootname [file tail $::env(REPORT_DATABASE)]]
if {[string match {[4-6]_*} $stage]} {
  set_propagated_clock [all_clocks]
}
if {[string match {[5-6]_*} $stage] && [file exists $::env(RESULTS_DIR)/6_final.spef] && $stage ne "5_1_grt"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} elseif {$stage eq "5_1_grt"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
puts "report_timing: $stage"

# Count cells, flops and buffers
set block [ord::get_db_block]
set cells 0
set flops 0
set buffers 0
set area 0.0
set units [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] eq "BLOCK"} {
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
    continue
  }
  if {[string match sg13g2_fill_* $name] || [string match sg13g2_decap_* $name]} continue
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
  if {[string match sg13g2_*df* $name]} {
    incr flops
  } elseif {[string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name]} {
    incr buffers
  }
}
set core [$block getCoreArea]
set utilization [expr {100.0 * $area / ([$core dx] / double($units) * [$core dy] / double($units))}]
puts [format "report_timing: %d cells, %d without buffers, %d flops, utilization %.1f%%" \
  $cells [expr {$cells - $buffers}] $flops $utilization]

# Worst setup at the slow corner and worst hold at the fast corner
set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
set setup_total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]]
set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
set hold_total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene fast] min]]
puts [format "report_timing: setup WNS %.3f ns, TNS %.2f ns (slow); hold WNS %.3f ns, TNS %.2f ns (fast)" \
  $setup $setup_total $hold $hold_total]

# Group the failing endpoints by the units at either end
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[regexp {^([^./]+)[./]} $name -> unit]} {
    return $unit
  }
  return "port:[regsub {\[.*} $name {}]"
}
set groups [dict create]
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 5000 \
    -endpoint_path_count 1 -slack_max 0.5] {
  set from [get_property $path startpoint]
  set to [get_property $path endpoint]
  set key "[unit_of $from] -> [unit_of $to]"
  set slack [get_property $path slack]
  if {![dict exists $groups $key]} {
    dict set groups $key [list $slack 0 [get_full_name $from] [get_full_name $to]]
  }
  lassign [dict get $groups $key] worst count first_from first_to
  dict set groups $key [list [expr {min($worst, $slack)}] [expr {$count + 1}] $first_from $first_to]
}
set ranked {}
dict for {key value} $groups {
  lappend ranked [list $key {*}$value]
}
set ranked [lsort -real -index 1 $ranked]
puts "report_timing: setup endpoints within 0.5 ns of failing, by unit pair (slow corner)"
foreach entry [lrange $ranked 0 9] {
  lassign $entry key worst count
  puts [format "  %-48s worst %7.3f ns  %5d endpoints" $key $worst $count]
}
foreach entry [lrange $ranked 0 4] {
  lassign $entry key worst count from to
  puts "report_timing: worst path of $key"
  set from_pin [get_pins -quiet $from]
  if {![llength $from_pin]} {
    set from_pin [get_ports $from]
  }
  set to_pin [get_pins -quiet $to]
  if {![llength $to_pin]} {
    set to_pin [get_ports $to]
  }
  report_checks -path_delay max -corner slow -from $from_pin -to $to_pin \
    -fields {fanout cap slew} -digits 3
}

# Insertion delay to every clock sink, the SRAMs' clock pins included
if {[string match {[4-6]_*} $stage]} {
  foreach corner {slow fast} {
    report_clock_latency -clocks {clk aclk} -scenes $corner -include_internal_latency -digits 3
  }
}

# Hold at the fast corner
report_checks -path_delay min -corner fast -digits 3 -fields {fanout cap slew}
