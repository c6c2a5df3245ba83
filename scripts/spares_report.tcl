# Spare groups and tie cells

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

# Check each spare: fixed, untouched, inputs tied low and outputs free
set places {}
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
    if {[$inst getPlacementStatus] ne "FIRM"} {
      fail "[$inst getName] is [$inst getPlacementStatus], not fixed"
    }
    if {$master ne "sg13g2_sdfrbpq_1" && ![$inst isDoNotTouch]} {
      fail "[$inst getName] is not dont_touch"
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      set pin [$inst getName]/[[$iterm getMTerm] getName]
      if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
        if {$net eq "NULL"} {
          fail "$pin is unconnected"
          continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne "sg13g2_tielo" ||
            ![string match ${group}_* [[$driver getInst] getName]]} {
          fail "$pin is not tied low by its group"
        }
      } elseif {$net ne "NULL" && $master ni {sg13g2_tielo sg13g2_tiehi}} {
        fail "$pin drives [$net getName]"
      }
    }
  }
  set x [expr {($left + $right) / 2}]
  set y [expr {($bottom + $top) / 2}]
  lappend places [list $group $x $y]
  set names [lsort [lmap inst $members {string map {sg13g2_ ""} [[$inst getMaster] getName]}]]
  set box [join [lmap value [list $left $bottom $right $top] {microns $value}] ,]
  say [format "%-12s %8s %8s  %-31s  %s" $group [microns $x] [microns $y] $box $names]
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

# Distance from every logic cell to its nearest group
set worst -1
set worst_cell ""
set beyond 0
foreach inst $logic {
  lassign [middle $inst] x y
  set nearest 1e18
  foreach place $places {
    lassign $place group group_x group_y
    set nearest [expr {min($nearest, abs($x - $group_x) + abs($y - $group_y))}]
  }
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

close $report
if {$failures} {
  puts "spares_report: FAIL, $failures failures"
  exit 1
}
puts "spares_report: PASS"
