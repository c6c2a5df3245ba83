# Clock tree report

# Check the settings. TREE_ACTIVITY (sign-off's activity script) adds power
# at the typ corner, TREE_SPEF replaces the placement estimate, and
# TREE_HOLD=1 lists hold misses in the flow's constraints.
foreach name {TREE_DB TREE_CORNER TREE_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "tree_report: FAIL, $name is not set"
    exit 1
  }
}
set corner $::env(TREE_CORNER)
switch -- $corner {
  slow { set cell_corner slow_1p08V_125C; set memory_corner slow_1p08V_125C }
  fast { set cell_corner fast_1p32V_m40C; set memory_corner fast_1p32V_m55C }
  typ  { set cell_corner typ_1p20V_25C;   set memory_corner typ_1p20V_25C }
  default { puts "tree_report: FAIL, unknown corner $corner"; exit 1 }
}
set hold [expr {[info exists ::env(TREE_HOLD)] && $::env(TREE_HOLD) eq "1"}]

read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$memory_corner.lib
}
read_db $::env(TREE_DB)
set block [ord::get_db_block]

# The flow's constraints when listing hold misses (they carry the SRAM
# margin), else the functional mode without derates, as the insertion
# delay is reported
set ::clock_tree_built 1
if {$hold} {
  set ::env(SIGNOFF_MODE) flow
} else {
  set ::env(SIGNOFF_MODE) func
}
read_sdc $::env(PROJECT_HOME)/constraints/lagcorr.sdc
if {!$hold} {
  unset_timing_derate
}
if {[info exists ::env(TREE_SPEF)] && $::env(TREE_SPEF) ne ""} {
  read_spef $::env(TREE_SPEF)
  set parasitics "read from $::env(TREE_SPEF)"
} else {
  if {![info exists ::env(PLATFORM_DIR)]} {
    set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/ihp-sg13g2
  }
  source $::env(PROJECT_HOME)/flow/set_rc.tcl
  if {[info exists ::env(TREE_ROUTE)] && $::env(TREE_ROUTE) eq "1"} {
    # Route globally as the flow does, because the placement estimate reads
    # the clock's longest nets at a third of their routed load
    set ::env(MIN_ROUTING_LAYER) Metal2
    set ::env(MAX_ROUTING_LAYER) Metal5
    source $::env(PROJECT_HOME)/flow/fastroute.tcl
    source $::env(PROJECT_HOME)/flow/pre_global_route.tcl
    global_route -congestion_iterations 30
    estimate_parasitics -global_routing
    set parasitics "estimated from global routes with the flow's layer values"
  } else {
    estimate_parasitics -placement
    set parasitics "estimated from placement with the flow's layer values"
  }
}

# Walk the trees from the ports. A sink's group is sram, gates, array,
# sample, regs or aclk. A clock gate counts as a level, and the cells below
# it follow its output's activity.
set sink_group [dict create]
set buffers [dict create]
proc group_of_gate {name} {
  if {[string match u_corr_array* $name]} { return array }
  if {[string match u_sample_buffer* $name]} { return sample }
  return gated
}
foreach clock {clk aclk} {
  set port [$block findBTerm $clock]
  set pending [list [list [$port getNet] 1 [expr {$clock eq "clk" ? "regs" : "aclk"}] "" $clock]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending item]
    lassign $item net level group parent root
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set mname [$master getName]
      if {[$master getType] eq "CORE_ANTENNACELL"} continue
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[$master isBlock]} {
        dict set sink_group $pin [list sram $level]
      } elseif {[$inst findITerm GCLK] ne "NULL"} {
        dict set sink_group $pin [list gates $level]
        set gate_group [group_of_gate [$inst getName]]
        dict set buffers [$inst getName] [list $mname $level $gate_group $root]
        lappend pending [list [[$inst findITerm GCLK] getNet] [expr {$level + 1}] \
          $gate_group [$inst getName] "[$inst getName]/GCLK"]
      } elseif {[$master isSequential]} {
        dict set sink_group $pin [list $group $level]
      } else {
        set outputs [lmap c [$inst getITerms] { if {[$c isOutputSignal]} { set c } else continue }]
        if {[llength $outputs] != 1} {
          dict set sink_group $pin [list logic $level]
          continue
        }
        dict set buffers [$inst getName] [list $mname $level $group $root]
        lappend pending [list [[lindex $outputs 0] getNet] [expr {$level + 1}] $group [$inst getName] $root]
      }
    }
  }
}

proc role_of {name} {
  foreach {pattern role} {clkbuf_single* single clkbuf_balance* balance clkbuf_leaf* leaf delaybuf* delay clkload* dummy
                          clkbuf_regs* root clkbuf_* tree} {
    if {[string match $pattern $name]} { return $role }
  }
  if {[string match *gate* $name]} { return gate }
  return other
}

set report [open $::env(TREE_REPORT) w]
puts $report "Clock tree of [file normalize $::env(TREE_DB)]"
puts $report "Corner: $cell_corner; parasitics $parasitics"
puts $report ""

# Buffers by master, role and group
set by_master [dict create]
set by_role [dict create]
set by_level [dict create]
dict for {name info} $buffers {
  lassign $info mname level group root
  set role [role_of $name]
  dict incr by_master $mname
  dict incr by_role "$role $group $mname"
  dict incr by_level "$level $mname"
}
puts $report "Clock-network cells by master:"
foreach key [lsort [dict keys $by_master]] {
  puts $report [format "  %-22s %6d" $key [dict get $by_master $key]]
}
puts $report "By role, group and master (leaf, tree, root and delay from the builder, dummy loads, single and balance from post_cts, gate):"
foreach key [lsort [dict keys $by_role]] {
  puts $report [format "  %-40s %6d" $key [dict get $by_role $key]]
}
puts $report "By level from the port (a clock gate counts as a level):"
foreach key [lsort -dictionary [dict keys $by_level]] {
  puts $report [format "  level %-30s %6d" $key [dict get $by_level $key]]
}
puts $report ""

# Largest fanout of a clock-network cell, antenna diodes left out, and the
# worst slew at a sink
set worst_fanout 0
dict for {name info} $buffers {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set loads [llength [lmap load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [[[$load getInst] getMaster] getType] ne "CORE_ANTENNACELL"} { set load } else continue
    }]]
    if {$loads > $worst_fanout} {
      set worst_fanout $loads
      set worst_fanout_cell $name
    }
  }
}
set worst_slew 0
dict for {pin info} $sink_group {
  set slew [get_property [get_pins $pin] slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_slew_pin $pin
  }
}
puts $report [format "Largest fanout in the tree: %d (%s); worst sink slew %.3f ns (%s)" \
  $worst_fanout $worst_fanout_cell $worst_slew $worst_slew_pin]
puts [format "tree_report: %s fanout %d, sink slew %.3f ns" $corner $worst_fanout $worst_slew]
puts $report ""

# Insertion delay of each sink group, from the port
proc arrival {pin} {
  set value [get_property [get_pins $pin] arrival_max_rise]
  if {![string is double -strict $value]} { return "" }
  return $value
}
set groups [dict create]
set levels [dict create]
dict for {pin info} $sink_group {
  lassign $info group level
  set value [arrival $pin]
  if {$value eq ""} {
    puts "tree_report: FAIL, no clock arrival at $pin"
    exit 1
  }
  dict lappend groups $group $value
  dict lappend levels $group $level
}
puts $report "Insertion delay by sink group (ns, from the clock port, no derates):"
puts $report [format "  %-8s %6s %8s %8s %8s %8s %8s" group sinks min mean max spread levels]
foreach group {sram gates array sample regs aclk logic} {
  if {![dict exists $groups $group]} continue
  set values [dict get $groups $group]
  set lv [dict get $levels $group]
  set min [tcl::mathfunc::min {*}$values]
  set max [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts $report [format "  %-8s %6d %8.3f %8.3f %8.3f %8.3f %8s" $group [llength $values] $min $mean $max \
    [expr {$max - $min}] "[tcl::mathfunc::min {*}$lv]-[tcl::mathfunc::max {*}$lv]"]
  puts [format "tree_report: %s %s %d sinks min %.3f mean %.3f max %.3f" $corner $group [llength $values] $min $mean $max]
}
set all {}
foreach group {sram array sample regs} {
  if {[dict exists $groups $group]} { lappend all {*}[dict get $groups $group] }
}
puts $report [format "  clk sinks other than gates: min %.3f mean %.3f max %.3f" \
  [tcl::mathfunc::min {*}$all] [expr {[tcl::mathop::+ {*}$all] / [llength $all]}] [tcl::mathfunc::max {*}$all]]
puts $report ""

# Power at the typical corner with the workload's activity
if {$corner eq "typ" && [info exists ::env(TREE_ACTIVITY)] && $::env(TREE_ACTIVITY) ne ""} {
  namespace eval ::so {}
  source $::env(TREE_ACTIVITY)
  # A clock-network cell follows its root: the port's clock or the gate's
  # output, whose activity the workload gives
  set clock_cells [dict keys $buffers]
  dict for {name info} $buffers {
    lassign $info mname level group root
    set key [string map {\\ "" / .} $root]
    if {[info exists ::so::activity($key)]} {
      lassign $::so::activity($key) density duty
    } elseif {[string first / $root] >= 0} {
      puts "tree_report: FAIL, the activity has no $key"
      exit 1
    } else {
      set period [get_property [get_clocks $root] period]
      set density [expr {2.0 / ($period * 1e-9)}]
      set duty 0.5
    }
    foreach pin [get_pins -of_objects [get_cells $name]] {
      if {[get_property $pin direction] eq "output" || [string match */A $pin] || [string match */GCLK $pin]} {
        sta::set_power_pin_activity $pin $density $duty
      }
    }
  }
  set total 0.0
  set clock_power 0.0
  set by_group [dict create]
  foreach inst [sta::network_leaf_instances] {
    set power [sta::instance_power $inst [sta::cmd_scene]]
    set sum [lindex $power 3]
    set total [expr {$total + $sum}]
  }
  foreach name $clock_cells {
    set inst [get_cells $name]
    set power [sta::instance_power $inst [sta::cmd_scene]]
    set sum [lindex $power 3]
    set clock_power [expr {$clock_power + $sum}]
    lassign [dict get $buffers $name] mname level group root
    set role [role_of $name]
    set key "$role $group $mname"
    if {![dict exists $by_group $key]} { dict set by_group $key [list 0 0.0] }
    lassign [dict get $by_group $key] count group_power
    dict set by_group $key [list [incr count] [expr {$group_power + $sum}]]
  }
  puts $report [format "Power at the typical corner with the workload's activity: %.2f mW in all, clock network %.2f mW" \
    [expr {$total * 1e3}] [expr {$clock_power * 1e3}]]
  foreach key [lsort [dict keys $by_group]] {
    lassign [dict get $by_group $key] count group_power
    puts $report [format "  %-36s %6d %8.3f mW" $key $count [expr {$group_power * 1e3}]]
  }
  puts [format "tree_report: power %.2f mW, clock network %.2f mW" [expr {$total * 1e3}] [expr {$clock_power * 1e3}]]
  puts $report ""
}

# Count the repair's hold buffers by the group of the first endpoint that
# each one reaches, through other buffers and gates
set hold_groups [dict create]
set hold_count 0
foreach inst [$block getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
  incr hold_count
  set group other
  set pending [list $inst]
  set seen 0
  while {[llength $pending] > 0 && [incr seen] < 200 && $group eq "other"} {
    set pending [lassign $pending current]
    foreach output [$current getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      foreach load [[$output getNet] getITerms] {
        if {![$load isInputSignal]} continue
        set load_inst [$load getInst]
        set master [$load_inst getMaster]
        if {[$master isBlock]} {
          set group sram
        } elseif {[$master isSequential] && [$load_inst findITerm GCLK] eq "NULL"} {
          set key "[$load_inst getName]/CLK"
          if {[dict exists $sink_group $key]} {
            set group [lindex [dict get $sink_group $key] 0]
          }
        } else {
          lappend pending $load_inst
          continue
        }
        break
      }
      if {$group ne "other"} break
    }
  }
  dict incr hold_groups $group
}
if {$hold_count > 0} {
  puts $report "Hold buffers of the flow's repair by the group of the first endpoint they reach:"
  foreach group [lsort [dict keys $hold_groups]] {
    puts $report [format "  %-8s %6d" $group [dict get $hold_groups $group]]
  }
  puts $report "  in all: $hold_count"
  puts $report ""
  puts "tree_report: $corner $hold_count hold buffers"
}

# Hold misses by launching and capturing group, before hold repair
if {$hold} {
  set margin 0.10
  if {[info exists ::env(HOLD_SLACK_MARGIN)]} { set margin $::env(HOLD_SLACK_MARGIN) }
  set paths [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $margin -sort_by_slack]
  # Sink pins by their names without escapes, as the timer gives them
  set plain_pins [dict create]
  foreach pin [dict keys $sink_group] {
    dict set plain_pins [string map {\\ ""} $pin] $pin
  }
  # Read every path before asking for any arrival, which frees the paths
  set rows [lmap path $paths {
    list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
      [get_property $path slack]
  }]
  set table [dict create]
  foreach row $rows {
    lassign $row start end slack
    set capture_group port
    set launch_group port
    foreach {which name} [list capture $end launch $start] {
      set inst [string range $name 0 [expr {[string last / $name] - 1}]]
      if {[string match *u_macro $inst]} {
        set side [expr {[string match */B_* $name] ? "B_CLK" : "A_CLK"}]
        set candidates [list "$inst/$side"]
      } else {
        set candidates [list $name "$inst/CLK"]
      }
      foreach candidate $candidates {
        if {[dict exists $plain_pins $candidate]} {
          set pin [dict get $plain_pins $candidate]
          set ${which}_group [lindex [dict get $sink_group $pin] 0]
          set ${which}_pin $pin
          break
        }
      }
    }
    set skew ""
    if {$launch_group ne "port" && $capture_group ne "port" && [info exists launch_pin] && [info exists capture_pin]} {
      set la [arrival $launch_pin]
      set ca [arrival $capture_pin]
      if {$la ne "" && $ca ne ""} { set skew [expr {$ca - $la}] }
    }
    set key "$launch_group -> $capture_group"
    if {![dict exists $table $key]} { dict set table $key [list 0 0.0 0.0 0 1e9] }
    lassign [dict get $table $key] n skew_sum need_sum nskew worst
    incr n
    set need_sum [expr {$need_sum + $margin - $slack}]
    if {$skew ne ""} { set skew_sum [expr {$skew_sum + $skew}]; incr nskew }
    dict set table $key [list $n $skew_sum $need_sum $nskew [expr {min($worst, $slack)}]]
    unset -nocomplain launch_pin capture_pin
  }
  puts $report "Hold endpoints under a slack of $margin ns ($corner corner, flow constraints, estimated wires):"
  puts $report [format "  %-20s %9s %10s %14s %14s" "launch -> capture" endpoints "worst ns" "mean need ns" "mean skew ns"]
  set count 0
  foreach key [lsort [dict keys $table]] {
    lassign [dict get $table $key] n skew_sum need_sum nskew worst
    incr count $n
    puts $report [format "  %-20s %9d %10.3f %14.3f %14s" $key $n $worst [expr {$need_sum / $n}] \
      [expr {$nskew ? [format %.3f [expr {$skew_sum / $nskew}]] : "-"}]]
  }
  puts $report "  in all: $count endpoints. Need is the margin less the slack; skew is the capture"
  puts $report "  clock's arrival less the launch clock's (positive: the capture clock is later)."
  puts "tree_report: $corner hold endpoints under $margin ns: $count"
}
close $report
puts "tree_report: written $::env(TREE_REPORT)"
