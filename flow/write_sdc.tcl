# Standalone constraints of one mode

proc fail {message} {
  puts "write_sdc: FAIL, $message"
  exit 1
}

foreach name {SDC_MODE SDC_DATABASE SDC_OUTPUT SDC_SPEF_SLOW SDC_SPEF_FAST} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set mode $::env(SDC_MODE)
set source_file constraints/lagcorr.sdc
set output_file $::env(SDC_OUTPUT)
if {$mode ni {func shift}} {
  fail "mode must be func or shift, not '$mode'"
}

# Load both corners, so that the reference register is the one nearest the
# mean arrival at each of them
define_corners slow fast
set memories {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
foreach {corner cell_corner memory_corner} {
  slow slow_1p08V_125C slow_1p08V_125C
  fast fast_1p32V_m40C fast_1p32V_m55C
} {
  read_liberty -corner $corner $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib
  foreach memory $memories {
    read_liberty -corner $corner $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${memory}_$memory_corner.lib
  }
}
read_db $::env(SDC_DATABASE)
read_spef -corner slow $::env(SDC_SPEF_SLOW)
read_spef -corner fast $::env(SDC_SPEF_FAST)
puts "write_sdc: $mode mode, database $::env(SDC_DATABASE)"

# Read the block's constraints after the tree, then the parasitics again,
# because a load set after them is otherwise timed wrongly
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
source $source_file
read_spef -corner slow $::env(SDC_SPEF_SLOW)
read_spef -corner fast $::env(SDC_SPEF_FAST)
foreach clock {clk aclk} {
  if {![get_property [get_clocks $clock] is_propagated]} {
    fail "$clock is not propagated"
  }
}

# Replay the constraints in an interpreter of their own, in which each SDC
# command writes itself out with its arguments as evaluated. The mode's
# branches and the port budget procedure are thereby resolved, and
# at_mean_arrival gives the reference pin that the session above found.
set sdc_commands {
  create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
  set_propagated_clock set_case_analysis set_driving_cell set_input_transition set_load
  set_timing_derate set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
  set_multicycle_path set_clock_groups set_disable_timing set_max_transition set_max_fanout
  set_max_capacitance group_path
}
set object_commands {
  get_ports get_pins get_clocks get_nets get_cells all_inputs all_outputs all_clocks all_registers
}

proc format_word {word} {
  if {[string match {\[*\]} $word] || [string is double -strict $word] || [regexp {^\$?[-\w.]+$} $word]} {
    return $word
  }
  return "{$word}"
}

proc format_object {command args} {
  set words [list $command]
  foreach word $args {
    if {[string match -* $word]} {
      lappend words $word
    } else {
      lappend words "{[join $word " "]}"
    }
  }
  return "\[[join $words " "]\]"
}

set pending_comment {}
set pending_references {}
set written_lines {}
proc write_command {command args} {
  if {[llength $::pending_references] > 0} {
    lappend ::written_lines "" "# Registers nearest the mean clock arrival" {*}$::pending_references
    set ::pending_references {}
  }
  if {[llength $::pending_comment] > 0} {
    lappend ::written_lines "" {*}[lmap line $::pending_comment {string cat "# " $line}]
    set ::pending_comment {}
  }
  lappend ::written_lines [join [concat [list $command] [lmap word $args {format_word $word}]] " "]
  return ""
}

proc keep_comment {lines} {
  set ::pending_comment $lines
  return ""
}

proc reference {clock} {
  set words [at_mean_arrival $clock]
  if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
    fail "no mean arrival for $clock: '$words'"
  }
  if {![info exists ::references($clock)]} {
    set ::references($clock) [get_full_name [lindex $words 3]]
    lappend ::pending_references "set ${clock}_register \[get_pins {$::references($clock)}\]"
  }
  return [list -clock $clock -reference_pin "\$${clock}_register"]
}

proc source_helper {path} {
  if {![string match */signoff/sdc.tcl $path]} {
    fail "$::source_file sources $path"
  }
  return ""
}

# Turn each block of comment lines into a call that keeps it
set input [open $source_file]
set text {}
set block {}
foreach line [split [read $input] \n] {
  if {[regexp {^\s*# ?(.*)$} $line -> comment]} {
    lappend block $comment
    continue
  }
  if {[llength $block] > 0} {
    append text "keep_comment [list $block]\n"
    set block {}
  }
  append text $line\n
}
close $input

set replay [interp create]
foreach command $sdc_commands {
  $replay alias $command write_command $command
}
foreach command $object_commands {
  $replay alias $command format_object $command
}
$replay alias keep_comment keep_comment
$replay alias at_mean_arrival reference
$replay alias source source_helper
$replay eval [list set ::SIGNOFF_MODE $mode]
$replay eval [list set ::clock_tree_built 1]
if {[catch {$replay eval $text} message]} {
  fail "replay of $source_file stopped: $message"
}
interp delete $replay

# Write the file, with the mean arrivals for a tool that takes no reference pin
set means {}
foreach clock {clk aclk} {
  lappend means [format "%s %.3f ns slow, %.3f ns fast" $clock \
    [mean_clock_arrival $clock slow] [mean_clock_arrival $clock fast]]
}
set header [list \
  "# lagcorr constraints, $mode mode" \
  "" \
  "# Written by flow/write_sdc.tcl from $source_file and the routed database" \
  "# [file normalize $::env(SDC_DATABASE)]." \
  "# Port budgets count from the mean clock arrival at the block's registers," \
  "# for which the reference registers stand at every corner. The mean arrivals" \
  "# from the clock ports, port driver included, are" \
  "# [join $means {, }]."]
set output [open $output_file w]
puts $output [join [concat $header $written_lines] \n]
close $output
puts "write_sdc: [llength [lsearch -all -regexp $written_lines {^[a-z]}]] commands written to $output_file"
foreach clock {clk aclk} {
  if {![info exists references($clock)]} {
    fail "no port budget counts from $clock"
  }
  puts [format "write_sdc: %s budgets count from %s, mean arrival %.3f ns slow, %.3f ns fast" $clock \
    $references($clock) [mean_clock_arrival $clock slow] [mean_clock_arrival $clock fast]]
}
exit 0
