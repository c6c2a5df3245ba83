# Nets with stale global routes

# Return the nets whose stored global route misses one of their pins. The
# next round's repair builds its wire estimates from these routes and stops
# on such a net (RSZ-0074).
proc stale_guides {} {
  set stale {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    set boxes [lmap guide [$net getGuides] {$guide getBox}]
    foreach iterm [$net getITerms] {
      set pin [$iterm getBBox]
      set hit 0
      foreach box $boxes {
        if {[$box xMin] <= [$pin xMax] && [$box xMax] >= [$pin xMin] &&
            [$box yMin] <= [$pin yMax] && [$box yMax] >= [$pin yMin]} {
          set hit 1
          break
        }
      }
      if {!$hit} {
        lappend stale [$net getName]
        break
      }
    }
  }
  return $stale
}
