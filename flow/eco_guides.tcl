# Stored global routes of the ECO's result

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/6_1_fill.odb
source $::env(PROJECT_HOME)/flow/eco_stale.tcl
set block [ord::get_db_block]

# Route again each net whose stored global route misses a pin. The repairs
# estimate their nets through the incremental router as they go, and a net
# that is routed then and has a pin moved into another routing cell later
# keeps its old route, although its wires reach the pin. The global router
# takes a wired net's route as stored, so the net loses its wires and its
# route and is routed from scratch.
set stale [stale_guides]
puts "eco: [llength $stale] nets whose stored global route misses a pin: [lrange $stale 0 9]"
if {[llength $stale] > 0} {
  remove_fillers
  foreach name $stale {
    set net [$block findNet $name]
    $net clearGuides
    odb::dbWire_destroy [$net getWire]
  }
  source $::env(FASTROUTE_TCL)
  source $::env(PRE_GLOBAL_ROUTE_TCL)
  global_route
  set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_guides_drc.rpt -droute_end_iter 64 -verbose 1]
  detailed_route {*}$route_args

  # Repair antennas on the rerouted nets as the ECO does
  set rounds 0
  while {[check_antennas] > 0 && $rounds < 3} {
    set antenna_pins [dict create]
    foreach net [$block getNets] {
      dict set antenna_pins [$net getName] [llength [$net getITerms]]
    }
    global_route -start_incremental
    repair_antennas -ratio_margin 20
    foreach net [$block getNets] {
      if {[dict exists $antenna_pins [$net getName]] &&
          [dict get $antenna_pins [$net getName]] == [llength [$net getITerms]]} continue
      $net clearGuides
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    global_route -end_incremental
    global_route
    detailed_route {*}$route_args
    incr rounds
  }
  if {![design_is_routed -verbose]} {
    error "eco: the design has unrouted nets"
  }
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
}

set stale [stale_guides]
if {[llength $stale] > 0} {
  error "eco: [llength $stale] nets whose stored global route misses a pin: [lrange $stale 0 9]"
}
puts "eco: every net's stored global route reaches all of its pins"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
