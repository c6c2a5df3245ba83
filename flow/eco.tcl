# Timing ECO on the routed database

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Read the routed database
puts "eco: reading $::env(ECO_DATABASE)"
read_db $::env(ECO_DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Read the constraints in the flow's own mode, in which scan_en and test_mode
# are free, so that shift paths get hold repair too
unset -nocomplain ::env(SIGNOFF_MODE)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_dont_use $::env(DONT_USE_CELLS)

# Scale the wire capacitance of each corner as the extraction does, so that
# new wires are estimated on the same terms as the extracted ones
source $::env(LAYER_PARASITICS_FILE)
foreach {corner scale} $::env(ECO_WIRE_SCALE) {
  set scene [sta::find_scene $corner]
  foreach layer [$tech getLayers] {
    if {[$layer getRoutingLevel] == 0} continue
    est::set_layer_rc_cmd $layer $scene [est::layer_resistance $layer $scene] \
      [expr {[est::layer_capacitance $layer $scene] * $scale}]
  }
}

# A round on a database that an earlier round changed estimates the nets
# that it repairs from their placement. Estimates from global routes stop
# there in repair_design on RSZ-0074 (a route that reaches two of a net's
# three pins), although every stored route covers its pins. Nets over
# 100 fF read about 1.25 times their placement estimate once routed.
set estimate $::env(ECO_ESTIMATE)
if {$estimate eq "placement"} {
  set detour 1.25
  foreach {corner scale} $::env(ECO_WIRE_SCALE) {
    set scene [sta::find_scene $corner]
    set resistance [expr {[est::wire_signal_resistance $scene] * $detour}]
    set capacitance [expr {[est::wire_signal_capacitance $scene] * $detour * $scale}]
    est::set_h_wire_signal_rc_cmd $scene $resistance $capacitance
    est::set_v_wire_signal_rc_cmd $scene $resistance $capacitance
    set resistance [expr {[est::wire_clk_resistance $scene] * $detour}]
    set capacitance [expr {[est::wire_clk_capacitance $scene] * $detour * $scale}]
    est::set_h_wire_clk_rc_cmd $scene $resistance $capacitance
    est::set_v_wire_clk_rc_cmd $scene $resistance $capacitance
  }
}
puts "eco: nets that the repairs change are estimated from their $estimate"

proc report_violations {stage} {
  foreach corner {slow fast} {
    set counts {}
    foreach check {max_slew max_capacitance max_fanout} {
      sta::redirect_string_begin
      report_check_types -$check -violators -scenes $corner
      lappend counts [regexp -all {VIOLATED} [sta::redirect_string_end]]
    }
    puts [format "eco: %s, %s corner: %d slew, %d capacitance, %d fanout violations" \
      $stage $corner {*}$counts]
  }
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  puts [format "eco: %s, setup WNS %.3f ns TNS %.3f ns (slow), hold WNS %.3f ns TNS %.3f ns (fast)" $stage \
    [sta::time_sta_ui [sta::worst_slack_scene $slow max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $fast min]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $fast min]]]
}

proc read_parasitics {folder} {
  foreach corner {slow fast} {
    set spef $folder/$corner.spef
    if {![file exists $spef]} {
      set spef [lindex [lsort [glob $folder/${corner}_*.spef]] 0]
    }
    puts "eco: reading $spef for the $corner corner"
    read_spef -corner $corner $spef
  }
}

source $::env(PROJECT_HOME)/flow/eco_nets.tcl
source $::env(PROJECT_HOME)/flow/eco_stale.tcl

# Remove the fillers, then record every cell and the pins of every net
remove_fillers
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
set pins_before [record_net_pins]

set stale [stale_guides]
if {[llength $stale] > 0} {
  error "eco: [llength $stale] nets of the source database have a global route that misses a pin: [lrange $stale 0 9]"
}

# Route changes incrementally with the flow's global routing reserve
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# Take the extracted parasitics for the nets as routed. Nets that the
# repairs change fall back to global routing estimates.
estimate_parasitics -$estimate
read_parasitics $::env(ECO_PARASITICS)
report_violations before
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3
report_checks -path_delay min -corner fast -fields {slew cap fanout} -digits 3

# Repair slew, capacitance and fanout. Long nets read up to 1.4 times their
# estimated load once routed and extracted, and the SRAM pins allow 0.476 ns
# at the typical corner against 0.595 ns at the slow, so repair with 30% to
# spare.
puts "eco: repairing slew, capacitance and fanout"
repair_design -slew_margin 30 -cap_margin 30 -match_cell_footprint
report_violations "after repair_design"

# Buffer each SRAM input whose slew is over 70% of its limit at either
# corner. Its driver is at its largest size, or is slowed by its own input
# ramp, which repair_design leaves alone while that ramp is within the cells'
# limit. Sign-off's extraction read one such pin 10% over the slew that this
# session estimated, and the typical corner's limit (0.476 ns) is 80% of the
# slow one's.
set sram_margin 0.7
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[llength [$net getITerms]] < 2} continue
    set name [$inst getName]/[[$iterm getMTerm] getName]
    set pin [get_pins $name]
    set worst 0.0
    foreach corner {slow fast} {
      sta::redirect_string_begin
      report_check_types -max_slew -net [get_nets -of_objects $pin] -scenes $corner -max_count 1000 -digits 3
      foreach line [split [sta::redirect_string_end] "\n"] {
        lassign [regexp -all -inline {\S+} $line] word limit slew
        if {$word eq $name && [string is double -strict $limit] && $limit > 0} {
          set worst [expr {max($worst, $slew / $limit)}]
        }
      }
    }
    if {$worst <= $sram_margin} continue
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin -location [list $x $y] \
      -buffer_name eco_sram_buffer -net_name eco_sram_net
    puts [format "eco: buffered %s at %.0f%% of its slew limit" $name [expr {100 * $worst}]]
  }
}

# Give a clock buffer of its own to each register that the tree left on a
# trunk net. Its clock pin sees the trunk's slew, which can exceed the 150 ps
# that sign-off allows at the typical corner. The buf_4 leaves give up to
# 0.14 ns at the slow corner (0.19 ns at an SRAM's clock pin), which the
# typical corner reads at two thirds, so 0.19 ns marks a pin off the leaves.
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] <= 0.19} continue
  set location [[sta::sta_to_db_inst [$pin instance]] getLocation]
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin \
    -location [lmap coordinate $location {expr {$coordinate / double($dbu)}}] \
    -buffer_name eco_clock_buffer -net_name eco_clock_net
  puts "eco: buffered the clock pin [get_full_name $pin]"
}
report_violations "after buffering SRAM inputs and clock pins"

# Repair setup, then hold. The fast corner's extraction gives less delay than
# the estimates on new nets, so hold gets 0.08 ns to spare.
puts "eco: repairing setup"
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -match_cell_footprint
report_violations "after setup repair"

# Hold repair legalizes its buffers as it goes, so lock every cell that the
# repairs have not touched before it starts
set locked {}
foreach inst [$block getInsts] {
  set record [list [[$inst getMaster] getName] [$inst getLocation] PLACED]
  if {[dict exists $placed [$inst getName]] && [dict get $placed [$inst getName]] eq $record} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco: repairing hold, [llength $locked] cells locked"
repair_timing -hold -hold_margin 0.08 -match_cell_footprint
report_violations "after hold repair"

# Legalize the new and resized cells only, then unlock the others
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Destroy the wires of every net whose pins were added, removed, resized or moved
puts "eco: [llength [destroy_changed_wires $pins_before]] nets to route again"

# Route the changed nets
global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -droute_end_iter 64 -verbose 1]
puts "eco: detailed routing on $::env(NUM_CORES) threads"
detailed_route {*}$route_args

# Repair antennas on the rerouted nets and route again. The margin of 20%
# saves a round, because each round is a detailed route of the whole block.
# The nets that take a diode lose their wires and are routed globally again.
set rounds 0
while {[check_antennas] > 0 && $rounds < 3} {
  set antenna_pins [dict create]
  foreach net [$block getNets] {
    dict set antenna_pins [$net getName] [llength [$net getITerms]]
  }
  global_route -start_incremental
  repair_antennas -ratio_margin 20
  set diode_nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[dict exists $antenna_pins [$net getName]] &&
        [dict get $antenna_pins [$net getName]] == [llength [$net getITerms]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr diode_nets
  }
  global_route -end_incremental
  puts "eco: detailed routing after antenna repair on $diode_nets nets"
  detailed_route {*}$route_args
  incr rounds
}
if {![design_is_routed -verbose]} {
  error "eco: the design has unrouted nets"
}

# Report the nets whose stored global route misses a pin. The repairs
# estimate their nets through the incremental router as they go, and a net
# that is routed then and has a pin moved across a routing cell later is
# not stored again. Its detailed route is right, and the stored routes are
# taken from the wires in a session of their own after this one.
set stale [stale_guides]
puts "eco: [llength $stale] nets whose stored global route misses a pin: [lrange $stale 0 9]"

# Count the new cells by kind
set added [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $placed [$inst getName]]} continue
  regsub {_?[0-9]+$} [$inst getName] {} kind
  dict incr added "$kind [[$inst getMaster] getName]"
}
dict for {kind count} $added {
  puts "eco: added $count $kind"
}

# Fill and connect the supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Write the database before extraction, which drops the router's patches
write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "eco: wrote $::env(RESULTS_DIR)/6_1_fill.odb"

# Extract the result and report it
set ::env(ECO_PARASITICS) $::env(ECO_PARASITICS_AFTER)
source $::env(PROJECT_HOME)/flow/eco_extract.tcl
read_parasitics $::env(ECO_PARASITICS)
report_violations after
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3
report_checks -path_delay min -corner fast -fields {slew cap fanout} -digits 3
