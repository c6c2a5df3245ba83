# Hand-off views

proc fail {message} {
  puts "views: FAIL, $message"
  exit 1
}

foreach name {VIEWS_STEP VIEWS_DATABASE VIEWS_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set step $::env(VIEWS_STEP)
set views $::env(VIEWS_DIR)
set port_list $views/logs/ports.txt

# Abstract with the supply straps as pins
if {$step eq "abstract"} {
  read_db $::env(VIEWS_DATABASE)
  set block [ord::get_db_block]

  # Obstruct every routing layer in full
  set raw_lef $views/logs/lagcorr_raw.lef
  write_abstract_lef -bloat_occupied_layers $raw_lef

  # Drop the TopMetal1 obstruction, because TopMetal1 holds nothing but the
  # supply straps and the chip must reach them there from TopMetal2.
  set input [open $raw_lef]
  set output [open $views/lagcorr.lef w]
  set in_obstruction 0
  set layer ""
  while {[gets $input line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {[regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
      set layer ""
    } elseif {$in_obstruction} {
      regexp {^\s*LAYER\s+(\S+)} $line -> layer
    }
    if {$in_obstruction && $layer eq "TopMetal1"} {
      continue
    }
    puts $output $line
  }
  close $input
  close $output
  puts "views: lagcorr.lef written, TopMetal1 obstruction removed"

  # List the ports for the checks that follow
  set output [open $port_list w]
  foreach term [$block getBTerms] {
    puts $output "[$term getName] [$term getIoType] [$term getSigType]"
  }
  close $output
  puts "views: [llength [$block getBTerms]] ports listed"
  exit 0
}

# Read the abstract back against the routed design
if {$step eq "lef"} {
  read_db $::env(VIEWS_DATABASE)
  set block [ord::get_db_block]
  read_lef $views/lagcorr.lef
  set master [[ord::get_db] findMaster lagcorr]
  if {$master eq "NULL"} {
    fail "lagcorr.lef has no macro lagcorr"
  }
  set units [$block getDbUnitsPerMicron]

  # Compare the size with the die
  set die [$block getDieArea]
  set width [$master getWidth]
  set height [$master getHeight]
  if {[$master getType] ne "BLOCK"} {
    fail "lagcorr is of class [$master getType], not BLOCK"
  }
  if {$width != [$die dx] || $height != [$die dy]} {
    fail [format "LEF size %.2f x %.2f um, die %.2f x %.2f um" [expr {double($width) / $units}] \
      [expr {double($height) / $units}] [expr {double([$die dx]) / $units}] [expr {double([$die dy]) / $units}]]
  }
  puts [format "views: LEF size %.2f x %.2f um equals the die" \
    [expr {double($width) / $units}] [expr {double($height) / $units}]]

  # Check each port against the pin of the same name, and each signal pin's edge
  set edges {smp_* west vis_* east s_axi_* north irq north clk south aclk south rst_n south
    aresetn south scan_* south test_mode south}
  set signal_pins 0
  foreach term [$block getBTerms] {
    set name [$term getName]
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
      fail "port $name has no pin in lagcorr.lef"
    }
    if {[$mterm getIoType] ne [$term getIoType] || [$mterm getSigType] ne [$term getSigType]} {
      fail "pin $name is [$mterm getIoType] [$mterm getSigType], the port [$term getIoType] [$term getSigType]"
    }
    set boxes {}
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
    if {[llength $boxes] == 0} {
      fail "pin $name has no shape"
    }
    if {[$term getSigType] in {POWER GROUND}} {
      foreach box $boxes {
        if {[[$box getTechLayer] getName] ne "TopMetal1"} {
          fail "supply pin $name has a shape on [[$box getTechLayer] getName]"
        }
      }
      puts "views: supply pin $name has [llength $boxes] shapes, all on TopMetal1"
      continue
    }
    set expected ""
    foreach {pattern edge} $edges {
      if {[string match $pattern $name]} {
        set expected $edge
        break
      }
    }
    if {$expected eq ""} {
      fail "pin $name has no edge in the plan"
    }
    foreach box $boxes {
      set touches {}
      if {[$box xMin] == 0} { lappend touches west }
      if {[$box xMax] == $width} { lappend touches east }
      if {[$box yMin] == 0} { lappend touches south }
      if {[$box yMax] == $height} { lappend touches north }
      if {$touches ne [list $expected]} {
        fail "pin $name touches '$touches', the plan puts it on the $expected edge"
      }
    }
    incr signal_pins
  }
  if {[llength [$master getMTerms]] != [llength [$block getBTerms]]} {
    fail "lagcorr.lef has [llength [$master getMTerms]] pins, the design [llength [$block getBTerms]] ports"
  }
  puts "views: $signal_pins signal pins, each on the edge the plan gives"

  # Check that Metal1 to Metal5 are obstructed and nothing else
  set layers [lsort -unique [lmap box [$master getObstructions] {[$box getTechLayer] getName}]]
  if {$layers ne {Metal1 Metal2 Metal3 Metal4 Metal5}} {
    fail "obstructions on '$layers', expected Metal1 to Metal5"
  }
  puts "views: obstructions on $layers"
  exit 0
}

# Timing model and parasitics of one corner, each corner in a session of its
# own, because with several corners loaded the fast model gets the slow
# clock-to-output.
if {$step eq "timing"} {
  set corner $::env(VIEWS_CORNER)
  switch -- $corner {
    slow {
      set cell_corner slow_1p08V_125C
      set memory_corner slow_1p08V_125C
      set capacitance_scale 1.12
    }
    fast {
      set cell_corner fast_1p32V_m40C
      set memory_corner fast_1p32V_m55C
      set capacitance_scale 0.88
    }
    default {
      fail "corner must be slow or fast, not '$corner'"
    }
  }

  # Load the design and the Liberty of its cells and memories
  read_db $::env(VIEWS_DATABASE)
  set block [ord::get_db_block]
  read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib
  set memories [lsort -unique [lmap inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { [$inst getMaster] getName } else { continue }
  }]]
  foreach memory $memories {
    set view $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${memory}_$memory_corner.lib
    if {![file exists $view]} {
      fail "no $corner view of $memory"
    }
    read_liberty $view
  }
  puts "views: $corner corner, cells $cell_corner, memories $memory_corner ([llength $memories] masters)"

  # Extract the routed wires. The kit's rules have one nominal corner, so the
  # capacitance is scaled to the corner's RC: high with slow cells for setup,
  # low with fast cells for hold.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  adjust_rc -cc_factor $capacitance_scale -gndc_factor $capacitance_scale
  write_spef $views/lagcorr_$corner.spef
  read_spef $views/lagcorr_$corner.spef
  puts "views: lagcorr_$corner.spef written, capacitance x $capacitance_scale"

  # Read the constraints in functional mode, then the parasitics again,
  # because a load set after them is otherwise timed wrongly
  set ::env(SIGNOFF_MODE) func
  set ::clock_tree_built 1
  source constraints/lagcorr.sdc
  read_spef $views/lagcorr_$corner.spef

  # Replace the driver of each input by the transition that it gives at the
  # port, and leave the clock ports a sharp edge. write_timing_model would
  # count a driver's delay into every arc, and the chip times its own
  # drivers. OpenSTA has no command that removes a driving cell, so its
  # command is given no cell.
  foreach port [all_inputs] {
    set rise [get_property $port slew_max_rise]
    set fall [get_property $port slew_max_fall]
    sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall all
    if {[get_name $port] ni {clk aclk}} {
      set_input_transition -rise $rise $port
      set_input_transition -fall $fall $port
    }
  }

  write_timing_model -library_name lagcorr_$corner -cell_name lagcorr $views/lagcorr_$corner.lib
  puts "views: lagcorr_$corner.lib written"
  exit 0
}

# Read a timing model back in OpenSTA
if {$step eq "liberty"} {
  set corner $::env(VIEWS_CORNER)
  set library_file $views/lagcorr_$corner.lib
  if {![file exists $library_file] || [file size $library_file] == 0} {
    fail "no timing model $library_file"
  }
  read_liberty $library_file
  set cells [get_lib_cells -quiet lagcorr_$corner/*]
  if {[llength $cells] != 1 || [get_name [lindex $cells 0]] ne "lagcorr"} {
    fail "library lagcorr_$corner holds '[lmap cell $cells {get_name $cell}]', not the one cell lagcorr"
  }

  # Compare the pins with the ports of the design
  set directions [dict create INPUT input OUTPUT output INOUT bidirect]
  set ports [dict create]
  set supplies {}
  set input [open $port_list]
  while {[gets $input line] >= 0} {
    lassign $line name direction type
    dict set ports $name [dict get $directions $direction]
    if {$type in {POWER GROUND}} {
      lappend supplies $name
    }
  }
  close $input
  set pins 0
  foreach pin [get_lib_pins lagcorr_$corner/lagcorr/*] {
    if {[$pin is_bus]} {
      continue
    }
    set name [get_name $pin]
    if {![dict exists $ports $name]} {
      fail "lagcorr_$corner.lib has a pin $name that the design does not"
    }
    set direction [get_property $pin direction]
    # The model lists the supplies as plain inputs
    if {$direction ne [dict get $ports $name] && $name ni $supplies} {
      fail "pin $name is $direction in lagcorr_$corner.lib, [dict get $ports $name] in the design"
    }
    dict unset ports $name
    incr pins
  }
  if {[dict size $ports] > 0} {
    fail "lagcorr_$corner.lib lacks [dict keys $ports]"
  }
  puts "views: lagcorr_$corner.lib reads back with cell lagcorr and all $pins ports"
  exit 0
}

fail "unknown step '$step'"
