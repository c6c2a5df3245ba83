# Spare groups, tie cells and clock taps

read_db $::env(SPARES_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bound [expr {[info exists ::env(SPARES_BOUND)] ? $::env(SPARES_BOUND) : 150}]
set tie_bound [expr {[info exists ::env(TIE_BOUND)] ? $::env(TIE_BOUND) : 60}]
set tie_macro_bound [expr {[info exists ::env(TIE_MACRO_BOUND)] ? $::env(TIE_MACRO_BOUND) : 80}]
set failures 0
set report [open $::env(SPARES_REPORT) w]

proc say {line} {
  puts $::report $line
  puts "spares_report: $line"
}

proc fail {message} {
  say "FAIL $message"
  incr ::failures
}

proc microns {value} {
  format %.1f [expr {$value / double($::dbu)}]
}

proc middle {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc tie_cell {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne "sg13g2_tielo"} {
    return ""
  }
  return [[$driver getInst] getName]
}

# Apply a bad input for the failing case
if {[info exists ::env(SPARES_CASE)]} {
  say "case $::env(SPARES_CASE)"
  source $::env(SPARES_CASE)
}

# Sort the cells into spares, logic and filler
set groups [dict create]
set logic {}
set spare_area 0.0
set cell_area 0.0
set spare_types [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$master getName]
  if {[string match sg13g2_fill_* $name] || [string match sg13g2_decap_* $name]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^(spare_g[0-9]+)_} [$inst getName] -> group]} {
    dict lappend groups $group $inst
    dict incr spare_types $name
    set spare_area [expr {$spare_area + $area}]
  } else {
    lappend logic $inst
  }
}
if {[dict size $groups] == 0} {
  fail "the database holds no spare group"
}

# Spare types, without the tie cells
set types [lsort [lmap name [dict keys $spare_types] {
  if {$name in {sg13g2_tielo sg13g2_tiehi}} continue
  string map {sg13g2_ ""} $name
}]]

# Check each spare: fixed, and either unused (untouched, inputs tied low by
# its group, output free) or used (output loaded, every input driven)
set places {}
set used {}
set unused [dict create]
set held [dict create]
say [format "%-12s %8s %8s  %-31s  %s" group x_um y_um box_um cells]
foreach group [lsort [dict keys $groups]] {
  set members [dict get $groups $group]
  set left 1e18
  set right -1e18
  set bottom 1e18
  set top -1e18
  foreach inst $members {
    set box [$inst getBBox]
    set left [expr {min($left, [$box xMin])}]
    set right [expr {max($right, [$box xMax])}]
    set bottom [expr {min($bottom, [$box yMin])}]
    set top [expr {max($top, [$box yMax])}]
    set master [[$inst getMaster] getName]
    set failures_before $::failures
    if {[$inst getPlacementStatus] ne "FIRM"} {
      fail "[$inst getName] is [$inst getPlacementStatus], not fixed"
    }
    if {$master in {sg13g2_tielo sg13g2_tiehi}} {
      if {![$inst isDoNotTouch]} {
        fail "[$inst getName] is not dont_touch"
      }
      continue
    }
    set type [string map {sg13g2_ ""} $master]
    dict lappend held $group $type

    # Sort the pins and find the output's loads
    set inputs {}
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
        lappend inputs $iterm
      } else {
        set output $iterm
      }
    }
    set net [$output getNet]
    set loads {}
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {$iterm ne $output && [$iterm isInputSignal]} {
          lappend loads [pin_name $iterm]
        }
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          lappend loads [$bterm getName]
        }
      }
    }

    # Unused spare
    if {[llength $loads] == 0} {
      if {$master ne "sg13g2_sdfrbpq_1" && ![$inst isDoNotTouch]} {
        fail "[$inst getName] is not dont_touch"
      }
      foreach iterm $inputs {
        if {[$iterm getNet] eq "NULL"} {
          fail "[pin_name $iterm] is unconnected"
        } elseif {![string match ${group}_* [tie_cell [$iterm getNet]]]} {
          fail "[pin_name $iterm] is not tied low by its group, and the output has no load"
        }
      }
      if {$net ne "NULL"} {
        fail "[pin_name $output] drives [$net getName], which has no load"
      }
      if {$::failures == $failures_before} {
        dict lappend unused $group $type
      }
      continue
    }

    # Used spare. An input may stay on a tie net, but a flop whose clock or
    # reset is still tied low never leaves reset and is never clocked.
    foreach iterm $inputs {
      set input_net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {$input_net eq "NULL"} {
        fail "[pin_name $iterm] is unconnected"
      } elseif {[$input_net getFirstOutput] eq "NULL" &&
                [lsearch -exact [lmap bterm [$input_net getBTerms] {$bterm getIoType}] INPUT] < 0} {
        fail "[pin_name $iterm] is on [$input_net getName], which has no driver"
      } elseif {$master eq "sg13g2_sdfrbpq_1" && $pin in {CLK RESET_B} && [tie_cell $input_net] ne ""} {
        fail "[pin_name $iterm] is tied low, which holds the used flop"
      }
    }
    set drivers [llength [lmap iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set iterm } else continue
    }]]
    incr drivers [llength [lmap bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { set bterm } else continue
    }]]
    if {$drivers > 1} {
      fail "[$net getName] has $drivers drivers, one of them [pin_name $output]"
    }
    lappend used [list $group $inst $type $loads]
  }
  set x [expr {($left + $right) / 2}]
  set y [expr {($bottom + $top) / 2}]
  lappend places [list $group $x $y]
  set names [lsort [lmap inst $members {string map {sg13g2_ ""} [[$inst getMaster] getName]}]]
  set box [join [lmap value [list $left $bottom $right $top] {microns $value}] ,]
  say [format "%-12s %8s %8s  %-31s  %s" $group [microns $x] [microns $y] $box $names]
}

# Every group holds each spare type
dict for {group members} $groups {
  foreach type $types {
    if {![dict exists $held $group] || $type ni [dict get $held $group]} {
      fail "$group holds no $type"
    }
  }
}

# Spare cells by type and their share of the standard-cell area
say ""
say [format "%-18s %6s" type cells]
dict for {name count} $spare_types {
  say [format "%-18s %6d" $name $count]
}
say [format "spare groups %d, spare cells %d, area %.1f um2 of %.1f um2 of standard cells (%.2f%%)" \
  [dict size $groups] [llength [concat {*}[dict values $groups]]] $spare_area $cell_area \
  [expr {100 * $spare_area / $cell_area}]]

# Used spares with their pins and loads
say ""
set used_types [dict create]
foreach item $used {
  lassign $item group inst type loads
  dict incr used_types $type
  set pins [lmap iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    string cat [[$iterm getMTerm] getName] = [expr {$net eq "NULL" ? "-" : [$net getName]}]
  }]
  say [string map {\\ ""} [format "used %-18s %-10s %-10s %s -> %s" [$inst getName] $group $type \
    [join [lsort $pins]] [join [lsort $loads]]]]
}
set counts [join [lmap type [lsort [dict keys $used_types]] {
  string cat $type " " [dict get $used_types $type]
}] ", "]
say "used spares [llength $used][expr {$counts eq "" ? "" : ": $counts"}]"

# Distance from every logic cell to its nearest group, used spares counted
# as logic
lappend logic {*}[lmap item $used {lindex $item 1}]
set worst -1
set worst_cell ""
set beyond 0
set cells {}
foreach inst $logic {
  lassign [middle $inst] x y
  set nearest 1e18
  set nearest_group ""
  foreach place $places {
    lassign $place group group_x group_y
    set distance [expr {abs($x - $group_x) + abs($y - $group_y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set nearest_group $group
    }
  }
  lappend cells [list $inst $x $y $nearest $nearest_group]
  if {$nearest > $worst} {
    set worst $nearest
    set worst_cell $inst
  }
  if {$nearest > $bound * $dbu} {
    incr beyond
    if {$beyond <= 10} {
      fail "[$inst getName] at ([microns $x], [microns $y]) is [microns $nearest] um from every spare group"
    }
  }
}
say ""
say "logic cells [llength $logic], largest distance to a spare group [microns $worst] um\
  ([$worst_cell getName]), bound $bound um, $beyond beyond it"

# Reach of each spare type, counting the unused cells alone. A group that
# has used a type loses it, and the logic left beyond the bound is listed
# but not failed, because a metal-only change cannot add a group. Logic
# beyond the bound of every group that holds the type fails.
say ""
say [format "%-12s %6s %6s %10s %7s" "spare type" unused used largest_um beyond]
foreach type $types {
  set keep {}
  set kept {}
  set hold {}
  set lost {}
  foreach place $places {
    set group [lindex $place 0]
    set holds [expr {[dict exists $held $group] && $type in [dict get $held $group]}]
    if {[dict exists $unused $group] && $type in [dict get $unused $group]} {
      lappend keep $place
      lappend kept $group
    } elseif {$holds} {
      lappend lost $group
    }
    if {$holds} {
      lappend hold $place
    }
  }
  set type_worst -1
  set type_worst_cell ""
  set type_beyond 0
  set type_missing 0
  foreach cell $cells {
    lassign $cell inst x y nearest nearest_group
    if {$nearest_group ni $kept} {
      set nearest 1e18
      foreach place $keep {
        lassign $place group group_x group_y
        set nearest [expr {min($nearest, abs($x - $group_x) + abs($y - $group_y))}]
      }
      if {$nearest > $bound * $dbu && [lindex $cell 3] <= $bound * $dbu} {
        set holding 1e18
        foreach place $hold {
          lassign $place group group_x group_y
          set holding [expr {min($holding, abs($x - $group_x) + abs($y - $group_y))}]
        }
        if {$holding > $bound * $dbu} {
          incr type_missing
          if {$type_missing <= 10} {
            fail "[$inst getName] at ([microns $x], [microns $y]) is [microns $holding] um from every\
              group that holds a $type"
          }
        }
      }
    }
    if {$nearest > $type_worst} {
      set type_worst $nearest
      set type_worst_cell $inst
    }
    if {$nearest > $bound * $dbu} {
      incr type_beyond
    }
  }
  set type_used [expr {[dict exists $used_types $type] ? [dict get $used_types $type] : 0}]
  set reach [expr {$type_worst < 1e18 ? [microns $type_worst] : "none"}]
  say [format "%-12s %6d %6d %10s %7d" $type [llength $keep] $type_used $reach $type_beyond]
  if {[llength $lost] > 0 && [llength $keep] == 0} {
    say "lost $type at [join $lost]: no unused $type is left, $type_beyond logic cells beyond $bound um"
  } elseif {[llength $lost] > 0} {
    say "lost $type at [join $lost]: $type_beyond logic cells beyond $bound um of an unused $type,\
      farthest [$type_worst_cell getName] at $reach um"
  }
}

# Tie cells by load kind, with their fanout and reach
set kinds [dict create]
set ties 0
set tie_loads 0
set tie_worst [dict create 0 0 1 0]
set tie_cells [dict create]
set tie_class_loads [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_tielo sg13g2_tiehi} || [string match spare_g* [$inst getName]]} continue
  incr ties
  set output [$inst findITerm [expr {$master eq "sg13g2_tielo" ? "L_LO" : "L_HI"}]]
  set net [$output getNet]
  if {$net eq "NULL"} {
    fail "tie cell [$inst getName] drives nothing"
    continue
  }
  lassign [middle $inst] x y
  set loads 0
  foreach iterm [$net getITerms] {
    if {$iterm eq $output} continue
    incr loads
    set box [$iterm getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    set macro [[[$iterm getInst] getMaster] isBlock]
    set limit [expr {$macro ? $tie_macro_bound : $tie_bound}]
    dict set tie_worst $macro [expr {max([dict get $tie_worst $macro], $distance)}]
    if {$distance > $limit * $dbu} {
      fail "tie cell [$inst getName] reaches [[$iterm getInst] getName]/[[$iterm getMTerm] getName] over [microns $distance] um"
    }
    set pin [regsub {\[[0-9]+\]$} [[$iterm getMTerm] getName] {}]
    set kind "[string map {sg13g2_ ""} $master] -> [[[$iterm getInst] getMaster] getName]/$pin"
    dict incr kinds $kind
  }
  incr tie_loads $loads
  set ports [llength [$net getBTerms]]
  incr loads $ports
  set class "[string map {sg13g2_ ""} $master] to [expr {$ports ? "output" : $macro ? "SRAM" : "cell"}] pins"
  dict incr tie_cells $class
  dict incr tie_class_loads $class $loads
  if {$loads > 8} {
    fail "tie cell [$inst getName] drives $loads loads"
  }
}
say ""
say [format "%-58s %6s" "tie cell -> load pin" loads]
foreach kind [lsort [dict keys $kinds]] {
  say [format "%-58s %6d" $kind [dict get $kinds $kind]]
}
say ""
say [format "%-24s %10s %6s" "tie cells by load" "tie cells" loads]
foreach class [lsort [dict keys $tie_cells]] {
  say [format "%-24s %10d %6d" $class [dict get $tie_cells $class] [dict get $tie_class_loads $class]]
}
say "tie cells $ties outside the spare groups, $tie_loads loads, largest reach [microns [dict get $tie_worst 0]] um\
  to a cell pin (bound $tie_bound um) and [microns [dict get $tie_worst 1]] um to a macro pin (bound $tie_macro_bound um)"

# Register means and parasitics of make insertion-delay, which must run
# first on the same database
set timing [expr {[info exists ::env(SPARES_TIMING)] ? $::env(SPARES_TIMING) : ""}]
set database [file normalize $::env(SPARES_DB)]
set timing_ready 1
set register_means [dict create]
foreach corner {slow fast} {
  set timing_report [file join $timing $corner.rpt]
  set parasitics [file join $timing $corner.spef]
  if {$timing eq "" || ![file exists $timing_report] || ![file exists $parasitics]} {
    fail "no insertion delay report and parasitics at the $corner corner in '$timing' (make insertion-delay)"
    set timing_ready 0
    continue
  }
  set file [open $timing_report]
  set text [read $file]
  close $file
  if {![regexp -line {^Database: (.*)$} $text -> source] || $source ne $database} {
    fail "$timing_report is not of $database"
    set timing_ready 0
  }
  if {[file mtime $parasitics] < [file mtime $::env(SPARES_DB)]} {
    fail "$parasitics is older than $database"
    set timing_ready 0
  }
  foreach clock {clk aclk} {
    if {![regexp -line "^$clock +(\[-0-9. \]+)\$" $text -> values] || [llength $values] != 11} {
      fail "no register mean of $clock in $timing_report"
      set timing_ready 0
      continue
    }
    dict set register_means $clock $corner [lindex $values end]
  }
}

# Free-running leaf nets of each clock, which reach register clock pins over
# buffers alone and without inversion. A net behind a clock gate is left
# out, because it would clock a spare flop only while the gate is enabled.
set leaves [dict create]
foreach clock {clk aclk} {
  set port [$block findBTerm $clock]
  if {$port eq "NULL"} {
    fail "no port $clock"
    continue
  }
  set pending [list [list [$port getNet] 0]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending item]
    lassign $item net inverted
    if {$net eq "NULL"} continue
    set registers {}
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr sinks
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master getType] eq "CORE_ANTENNACELL" || [$master isBlock] || [$inst findITerm GCLK] ne "NULL"} continue
      set outputs [lmap candidate [$inst getITerms] {
        if {[$candidate isOutputSignal]} { set candidate } else continue
      }]
      set inputs [lmap candidate [$inst getITerms] {
        if {[$candidate isInputSignal]} { set candidate } else continue
      }]
      if {[llength $outputs] == 1 && [llength $inputs] == 1} {
        lappend pending [list [[lindex $outputs 0] getNet] \
          [expr {$inverted ^ [string match *inv* [$master getName]]}]]
      } elseif {[$inst findITerm CLK] ne "NULL"} {
        lappend registers [pin_name $iterm]
      }
    }
    set driver [$net getFirstOutput]
    if {[llength $registers] > 0 && !$inverted && $driver ne "NULL"} {
      dict set leaves [$net getName] [list $clock $net $driver $sinks $registers]
    }
  }
}
puts "spares_report: [dict size $leaves] free-running leaf nets"

# Routed shapes of each leaf net, or its pins where it has no wire
set iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set shapes [dict create]
set lengths [dict create]
dict for {name leaf} $leaves {
  set net [lindex $leaf 1]
  set wire [$net getWire]
  set boxes {}
  if {$wire ne "NULL"} {
    set length 0
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set box [$path_shape cget -shape]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {![$box isVia]} {
          set length [expr {$length + abs([$box getDX] - [$box getDY])}]
        }
      }
    }
    dict set lengths $name [expr {$length / double($dbu)}]
  } else {
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    dict set lengths $name 0
  }
  set left [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
  set bottom [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
  set right [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
  set top [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
  dict set shapes $name [list [list $left $bottom $right $top] $boxes]
}

# Nearest leaf net of each clock to every group's flop clock pin, and the
# nearest with room below the fanout limit of 8
set fanout_limit 8
set used_insts [lmap item $used {lindex $item 1}]
set taps {}
foreach group [lsort [dict keys $groups]] {
  set flop ""
  foreach inst [dict get $groups $group] {
    if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
      set flop $inst
    }
  }
  if {$flop eq ""} {
    lappend taps [list $group none ""]
    continue
  }
  set box [[$flop findITerm CLK] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set state [expr {$flop in $used_insts ? "used" : "unused"}]
  foreach clock {clk aclk} {
    set best [list "" 1e18]
    set room [list "" 1e18]
    dict for {name leaf} $leaves {
      if {[lindex $leaf 0] ne $clock} continue
      lassign [dict get $shapes $name] outline boxes
      lassign $outline left bottom right top
      set bound_distance [expr {max(0, $left - $x, $x - $right) + max(0, $bottom - $y, $y - $top)}]
      if {$bound_distance >= [lindex $best 1] && $bound_distance >= [lindex $room 1]} continue
      set distance 1e18
      foreach box $boxes {
        lassign $box left bottom right top
        set distance [expr {min($distance, max(0, $left - $x, $x - $right) + max(0, $bottom - $y, $y - $top))}]
      }
      if {$distance < [lindex $best 1]} {
        set best [list $name $distance]
      }
      if {[lindex $leaf 3] < $fanout_limit && $distance < [lindex $room 1]} {
        set room [list $name $distance]
      }
    }
    lappend taps [list $group $state $clock {*}$best {*}$room]
  }
}

# Delay tables of the leaf drivers and the flop's clock pin capacitance at
# the slow corner
proc liberty_cell {text name} {
  set start [string first "cell ($name) \{" $text]
  if {$start < 0} {
    return ""
  }
  set end [string first "\n  cell (" $text [expr {$start + 1}]]
  return [string range $text $start [expr {$end < 0 ? "end" : $end}]]
}

proc rise_table {text} {
  if {![regexp {cell_rise \([^)]*\) \{\s*index_1 \("([^"]*)"\);\s*index_2 \("([^"]*)"\);\s*values \(([^;]*)\);} \
      $text -> slews loads values]} {
    return ""
  }
  set slews [split [string map {" " ""} $slews] ,]
  set loads [split [string map {" " ""} $loads] ,]
  set values [split [string map {\\ "" \" "" " " "" \n ""} $values] ,]
  set rows {}
  for {set index 0} {$index < [llength $values]} {incr index [llength $loads]} {
    lappend rows [lrange $values $index [expr {$index + [llength $loads] - 1}]]
  }
  if {[llength $rows] != [llength $slews]} {
    return ""
  }
  return [list $slews $loads $rows]
}

# Interpolate a table, and extrapolate from its last segments beyond them
proc table_delay {table slew load} {
  lassign $table slews loads rows
  set row [expr {max(0, min([llength $slews] - 2, [llength [lmap value $slews {
    if {$value <= $slew} { set value } else continue
  }]] - 1))}]
  set column [expr {max(0, min([llength $loads] - 2, [llength [lmap value $loads {
    if {$value <= $load} { set value } else continue
  }]] - 1))}]
  set s0 [lindex $slews $row]
  set s1 [lindex $slews $row+1]
  set c0 [lindex $loads $column]
  set c1 [lindex $loads $column+1]
  set u [expr {($slew - $s0) / ($s1 - $s0)}]
  set v [expr {($load - $c0) / ($c1 - $c0)}]
  set d00 [lindex $rows $row $column]
  set d01 [lindex $rows $row $column+1]
  set d10 [lindex $rows $row+1 $column]
  set d11 [lindex $rows $row+1 $column+1]
  expr {(1 - $u) * (1 - $v) * $d00 + (1 - $u) * $v * $d01 + $u * (1 - $v) * $d10 + $u * $v * $d11}
}

set liberty_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set file [open $liberty_file]
set liberty [read $file]
close $file
set clock_pin_cap ""
if {![regexp {pin \(CLK\) \{[^\}]*?rise_capacitance : ([0-9.eE+-]+);} \
    [liberty_cell $liberty sg13g2_sdfrbpq_1] -> clock_pin_cap]} {
  fail "no clock pin capacitance of sg13g2_sdfrbpq_1 in $liberty_file"
}
set tables [dict create]
foreach tap $taps {
  set name [lindex $tap 3]
  if {$name eq ""} continue
  set driver [[[lindex [dict get $leaves $name] 2] getInst] getMaster]
  if {[dict exists $tables [$driver getName]]} continue
  set table [rise_table [liberty_cell $liberty [$driver getName]]]
  if {$table eq ""} {
    fail "no rise delay table of [$driver getName] in $liberty_file"
    continue
  }
  dict set tables [$driver getName] $table
}

# Time the tap nets at both corners, each in its own session as make
# insertion-delay does. The cases that must fail leave this out.
set arrivals [dict create]
set tap_nets [lsort -unique [lmap tap $taps {
  set name [lindex $tap 3]
  if {$name eq ""} continue
  set name
}]]
if {[info exists ::env(SPARES_CASE)]} {
  say ""
  say "clock taps not timed, because a failing case is applied"
} elseif {$timing_ready} {
  set folder [file dirname [file normalize $::env(SPARES_REPORT)]]
  set file [open $folder/tap_nets.txt w]
  foreach name $tap_nets {
    lassign [dict get $leaves $name] clock net driver sinks registers
    set driver_inst [$driver getInst]
    set driver_input [lmap iterm [$driver_inst getITerms] {
      if {[$iterm isInputSignal]} { pin_name $iterm } else continue
    }]
    puts $file [list $clock $name $driver_input [pin_name $driver] $registers]
  }
  close $file
  set threads [expr {[info exists ::env(CHECK_THREADS)] ? $::env(CHECK_THREADS) : 4}]
  foreach corner {slow fast} {
    puts "spares_report: timing [llength $tap_nets] tap nets at the $corner corner"
    set ::env(TAPS_DB) $::env(SPARES_DB)
    set ::env(TAPS_CORNER) $corner
    set ::env(TAPS_SPEF) [file join $timing $corner.spef]
    set ::env(TAPS_NETS) $folder/tap_nets.txt
    set ::env(TAPS_OUT) $folder/taps_$corner.txt
    file delete $folder/taps_$corner.txt
    if {[catch {exec openroad -no_init -no_splash -threads $threads -exit \
        [file join [file dirname [info script]] spare_taps.tcl] > $folder/taps_$corner.log 2>@1}]} {
      fail "the tap nets could not be timed at the $corner corner ($folder/taps_$corner.log)"
      continue
    }
    set file [open $folder/taps_$corner.txt]
    foreach line [split [string trim [read $file]] \n] {
      dict set arrivals $corner [lindex $line 0] [lrange $line 1 end]
    }
    close $file
    foreach name $tap_nets {
      if {![dict exists $arrivals $corner $name]} {
        fail "no $corner timing of $name in $folder/taps_$corner.txt"
      }
    }
  }
}

# Clock taps for the spare flops, with the load that a tap adds to its leaf
# driver at the slow corner: the clock pin, and a wire as long as the
# distance at the net's own capacitance per micron
say ""
say [format "%-5s %-10s %-7s %-28s %6s %5s %7s %7s %6s %6s %7s  %s" clock group flop tap_net um sinks \
  slow_ns fast_ns add_fF pin_ps wire_ps "nearest net below 8 sinks, um"]
set summary [dict create]
foreach tap [lsort -index 2 -decreasing [lsort -index 0 $taps]] {
  lassign $tap group state clock name distance room_name room_distance
  if {$state eq "none"} {
    say [format "%-5s %-10s %s" - $group "no flop"]
    continue
  }
  if {$name eq ""} {
    fail "no leaf net of $clock for $group"
    continue
  }
  set sinks [lindex [dict get $leaves $name] 3]
  set columns [list $clock $group $state $name [microns $distance] $sinks]
  set values [dict create]
  foreach corner {slow fast} {
    if {[dict exists $arrivals $corner $name]} {
      dict set values $corner [dict get $arrivals $corner $name]
      lappend columns [format %.3f [lindex [dict get $arrivals $corner $name] 0]]
    } else {
      lappend columns -
    }
  }
  set driver [[[lindex [dict get $leaves $name] 2] getInst] getMaster]
  if {[dict exists $values slow] && [dict exists $tables [$driver getName]] && $clock_pin_cap ne ""} {
    lassign [dict get $values slow] mean slew delay total wire
    set table [dict get $tables [$driver getName]]
    set length [dict get $lengths $name]
    set wire_cap [expr {$length > 0 ? $wire / $length * $distance / $dbu : 0}]
    set present [table_delay $table $slew $total]
    set pin_change [expr {1000 * ([table_delay $table $slew [expr {$total + $clock_pin_cap}]] - $present)}]
    set wire_change [expr {1000 * ([table_delay $table $slew [expr {$total + $clock_pin_cap + $wire_cap}]] - $present)}]
    lappend columns [format %.1f [expr {1000 * ($clock_pin_cap + $wire_cap)}]] [format %.1f $pin_change] \
      [format %.1f $wire_change]
    dict lappend summary $clock,pin $pin_change
    dict lappend summary $clock,wire $wire_change
    dict lappend summary $clock,added [expr {1000 * ($clock_pin_cap + $wire_cap)}]
    dict lappend summary $clock,model [expr {1000 * abs($present - $delay)}]
  } else {
    lappend columns - - -
  }
  if {$sinks >= $fanout_limit} {
    lappend columns [expr {$room_name eq "" ? "none" : "$room_name [microns $room_distance]"}]
    dict incr summary $clock,full
    if {$room_name ne ""} {
      dict lappend summary $clock,room $room_distance
    }
  } else {
    lappend columns ""
  }
  say [string trimright [format "%-5s %-10s %-7s %-28s %6s %5s %7s %7s %6s %6s %7s  %s" {*}$columns]]
  dict lappend summary $clock,distance [list $distance $group]
  foreach corner {slow fast} {
    if {[dict exists $values $corner]} {
      dict lappend summary $clock,$corner [lindex [dict get $values $corner] 0]
    }
  }
}

# Summary of the taps by clock
say ""
foreach clock {clk aclk} {
  if {![dict exists $summary $clock,distance]} continue
  lassign [lindex [lsort -real -index 0 [dict get $summary $clock,distance]] end] farthest farthest_group
  set full [expr {[dict exists $summary $clock,full] ? [dict get $summary $clock,full] : 0}]
  set line "taps $clock: largest distance [microns $farthest] um ($farthest_group), $full of\
    [llength [dict get $summary $clock,distance]] nearest nets at $fanout_limit sinks"
  if {[dict exists $summary $clock,room]} {
    append line ", for those the nearest net below $fanout_limit sinks is at most\
      [microns [tcl::mathfunc::max {*}[dict get $summary $clock,room]]] um away"
  }
  say $line
  foreach corner {slow fast} {
    if {![dict exists $summary $clock,$corner] || ![dict exists $register_means $clock $corner]} continue
    set delays [dict get $summary $clock,$corner]
    say [format "taps %s: insertion delay at the tap nets %.3f to %.3f ns at the %s corner, register mean %.3f ns" \
      $clock [tcl::mathfunc::min {*}$delays] [tcl::mathfunc::max {*}$delays] $corner \
      [dict get $register_means $clock $corner]]
  }
  if {[dict exists $summary $clock,pin]} {
    say [format "taps %s: a tap adds %.2f fF of clock pin, %.1f to %.1f fF with its wire, and slows the leaf\
      driver by up to %.1f ps (pin) and %.1f ps (with wire) at the slow corner" $clock \
      [expr {1000 * $clock_pin_cap}] [tcl::mathfunc::min {*}[dict get $summary $clock,added]] \
      [tcl::mathfunc::max {*}[dict get $summary $clock,added]] \
      [tcl::mathfunc::max {*}[dict get $summary $clock,pin]] [tcl::mathfunc::max {*}[dict get $summary $clock,wire]]]
    say [format "taps %s: the Liberty estimate of the present leaf driver delay is within %.1f ps of the timed one" \
      $clock [tcl::mathfunc::max {*}[dict get $summary $clock,model]]]
  }
}

close $report
if {$failures} {
  puts "spares_report: FAIL, $failures failures"
  exit 1
}
puts "spares_report: PASS"
