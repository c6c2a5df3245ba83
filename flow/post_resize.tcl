# Buffers at distant macro inputs

# The lanes' port muxes are placed beside the scheduler, where their three
# shared address buses are, so a mux output can cross 850 um of the core to
# its SRAM pin. Give each macro input whose driver is over 100 um away a
# buffer of its own at the pin. The pin then sees a short wire, because the
# SRAM inputs allow only 0.380 ns of slew at the fast corner, and the long
# net is repaired against the cells' own limits. Repeaters on every long net
# of the core were tried instead, and were legalized into the gap between
# the middle lanes, which then overflowed in global routing.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffered 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lassign [[$driver getInst] getLocation] driver_x driver_y
    if {abs($driver_x - $x) + abs($driver_y - $y) <= 100 * $dbu} continue
    insert_buffer -buffer_cell sg13g2_buf_4 \
      -load_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name macro_pin_buffer -net_name macro_pin_net
    incr buffered
  }
}
puts "post_resize: $buffered macro inputs buffered at the pin"

# Connect the supplies of the new buffers
global_connect
