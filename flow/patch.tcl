# Metal-only patch on the routed database

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Read the routed database and the sign-off constraints
puts "patch: reading $::env(PATCH_DATABASE)"
read_db $::env(PATCH_DATABASE)
set block [ord::get_db_block]
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(PROJECT_SDC)
source $::env(LAYER_PARASITICS_FILE)

proc read_parasitics {folder} {
  foreach corner {slow fast} {
    puts "patch: reading $folder/$corner.spef for the $corner corner"
    read_spef -corner $corner $folder/$corner.spef
  }
}

# Slack into rdata[8] and rdata[9] from the read index, worst and through
# the decode of index 0, which is the ID read
proc report_id_paths {stage} {
  set decode [get_nets _12143_]
  foreach bit {8 9} {
    set endpoint [get_pins [format {u_axi_regs.rdata\[%d\]$_SDFFE_PN0P_/D} $bit]]
    set from [get_pins {u_axi_regs.read_index*/CLK}]
    foreach {corner kind} {slow max fast min} {
      set check [expr {$kind eq "max" ? "setup" : "hold"}]
      # Read each slack at once, since the next search frees the paths
      set path [find_timing_paths -from $from -to $endpoint -path_delay $kind -corner $corner]
      set worst [format "%.3f ns" [sta::time_sta_ui [$path slack]]]
      set path [find_timing_paths -from $from -through $decode -to $endpoint -path_delay $kind -corner $corner]
      set id [expr {$path eq "" ? "none" : [format "%.3f ns" [sta::time_sta_ui [$path slack]]]}]
      puts [format "patch: %s, rdata\[%d\] %s %s: worst from read_index %s, ID read %s" $stage $bit \
        $corner $check $worst $id]
    }
  }
  puts [format "patch: %s, design setup WNS %.3f ns (slow), hold WNS %.3f ns (fast)" $stage \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]] \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]]
}

source $::env(PROJECT_HOME)/flow/eco_nets.tcl

# Find an instance or net by its netlist name
proc find_object {kind name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set object [$block find$kind $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  error "patch: no [string tolower $kind] $name in the database"
}

# Record every cell and the pins of every net
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
    [$inst getOrient] [$inst getPlacementStatus]]
}
set pins_before [record_net_pins]

# Route changes incrementally with the flow's global routing reserve
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# Timing before the patch, from the global routes and from extraction
estimate_parasitics -global_routing
report_id_paths "before the patch, global routes"
read_parasitics $::env(PATCH_PARASITICS)
report_id_paths "before the patch, extracted"

# Apply the patch file, line by line
set used {}
set edits 0
set file [open $::env(PATCH_FILE)]
foreach line [split [read $file] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set fields [regexp -all -inline {\S+} $line]
  switch -- [lindex $fields 0] {
    net {
      if {[llength $fields] != 2} {
        error "patch: bad line '$line'"
      }
      if {[$block findNet [lindex $fields 1]] ne "NULL"} {
        error "patch: net [lindex $fields 1] exists already"
      }
      odb::dbNet_create $block [lindex $fields 1]
    }
    cut - connect {
      if {[llength $fields] != 4} {
        error "patch: bad line '$line'"
      }
      lassign $fields operation inst_name pin_name net_name
      set inst [find_object Inst $inst_name]
      set net [find_object Net $net_name]
      set iterm [$inst findITerm $pin_name]
      if {$iterm eq "NULL"} {
        error "patch: $inst_name has no pin $pin_name"
      }
      if {[string match spare_g* [$inst getName]] && [lsearch -exact $used $inst] < 0} {
        lappend used $inst
      }
      $inst setDoNotTouch 0
      $net setDoNotTouch 0
      if {$operation eq "cut"} {
        if {[$iterm getNet] ne $net} {
          error "patch: $inst_name/$pin_name is not on $net_name"
        }
        $iterm disconnect
      } else {
        if {[$iterm getNet] ne "NULL"} {
          error "patch: $inst_name/$pin_name is already on [[$iterm getNet] getName]"
        }
        $iterm connect $net
      }
      incr edits
    }
    default {
      error "patch: bad line '$line'"
    }
  }
}
close $file
puts "patch: $edits pin edits on [llength $used] spare cells: [lmap inst $used {$inst getName}]"

# Keep the spares and their tie nets out of reach of later repairs
foreach inst $used {
  $inst setDoNotTouch 1
}
foreach net [$block getNets] {
  if {[string match spare_g*_low_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# Every input of a used spare must now be driven
foreach inst $used {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      error "patch: [$inst getName]/[[$iterm getMTerm] getName] is left unconnected"
    }
  }
}

# Destroy the wires of every net whose pins changed
set changed [destroy_changed_wires $pins_before]
puts "patch: [llength $changed] nets to route again: $changed"

# Route the changed nets globally and judge the patch there
global_route -end_incremental
write_db $::env(RESULTS_DIR)/6_patch_global_route.odb
estimate_parasitics -global_routing
report_id_paths "after the patch, global routes"
if {[info exists ::env(PATCH_STOP)] && $::env(PATCH_STOP) eq "global_route"} {
  puts "patch: stopped after global routing"
  exit 0
}

# Route them in detail, Metal1 to Metal5 only
puts "patch: detailed routing on $::env(NUM_CORES) threads"
detailed_route -output_drc $::env(REPORTS_DIR)/6_patch_drc.rpt -droute_end_iter 64 -verbose 1
if {![design_is_routed -verbose]} {
  error "patch: the design has unrouted nets"
}

# No diode may be added, so an antenna violation stops the stage
set antennas [check_antennas]
if {$antennas > 0} {
  error "patch: $antennas antenna violations after routing"
}

# Nothing may move, change master, appear or disappear
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set record [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  if {![dict exists $cells $name]} {
    puts "patch: FAIL, $name ([lindex $record 0]) was added"
    incr moved
  } elseif {[dict get $cells $name] ne $record} {
    puts "patch: FAIL, $name was [dict get $cells $name], is $record"
    incr moved
  }
}
if {[llength [$block getInsts]] != [dict size $cells]} {
  puts "patch: FAIL, [dict size $cells] cells before, [llength [$block getInsts]] after"
  incr moved
}
if {$moved > 0} {
  error "patch: $moved cells added, removed, moved or changed"
}
puts "patch: [dict size $cells] cells, each in its place with its master"

# Write the database before extraction, which drops the router's patches
write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "patch: wrote $::env(RESULTS_DIR)/6_1_fill.odb"

# Extract the result and report the ID paths again
set ::env(ECO_PARASITICS) $::env(PATCH_PARASITICS_AFTER)
source $::env(PROJECT_HOME)/flow/eco_extract.tcl
read_parasitics $::env(PATCH_PARASITICS_AFTER)
report_id_paths "after detailed routing, extracted"
