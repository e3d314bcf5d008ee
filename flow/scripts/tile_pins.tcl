# Tile pins by edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr {double([[$block getDieArea] dx]) / $dbu}]

# Sort the ports to their edges
# North faces the SRAM row. Its west part takes the configuration ports, its middle the operand ports
# facing the bank feeder at the middle of the column, and its east part the result and credit ports
# facing the chain stage at the mouth of the next channel. West takes the chain in and east the chain
# out. Clock, reset and scan enable enter at the middle of the north edge.
set middle {}
set config {}
set operand {}
set result {}
set west {}
set east {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  switch -regexp -- $name {
    {^(clk|rst_n|scan_en)$} {
      lappend middle $name
    }
    {^cfg_} {
      lappend config $name
    }
    {^rd_} {
      lappend operand $name
    }
    {^(res_|fwd_crd_in_|drn_crd_in$)} {
      lappend result $name
    }
    {^(act_in_|fwd_in_|fwd_crd_out_|scan_in\[)} {
      lappend west $name
    }
    {^scan_out\[} {
      lappend east $name
    }
    default {
      utl::error FLW 911 "port $name has no edge"
    }
  }
}
puts "tile_pins: [llength $config] configuration, [llength $operand] operand, [llength $result] result,\
  [llength $middle] at the middle, [llength $west] west, [llength $east] east"

# Constrain the edges
set height [expr {double([[$block getDieArea] dy]) / $dbu}]
set centre [expr {$width / 2}]
set window [format "top:%.3f-%.3f" [expr {$centre - 1.5}] [expr {$centre + 1.5}]]
set_io_pin_constraint -pin_names $middle -region $window
set_io_pin_constraint -pin_names $config -region [format "top:1.0-%.3f" [expr {$width * 0.22}]]
set_io_pin_constraint -pin_names $operand -region [format "top:%.3f-%.3f" [expr {$width * 0.24}] [expr {$width * 0.74}]]
set_io_pin_constraint -pin_names $result -region [format "top:%.3f-%.3f" [expr {$width * 0.76}] [expr {$width - 1.0}]]

# Pack the chain pins at the north end of the side edges
# The chain stages then gather at the channel's mouth, and the stream's hop from stage to stage runs in
# the channel beside the SRAM row. With the pins over the upper half of the edge, the stages spread down
# the channels and the hop crossed PE 0, where the top has no horizontal track (run cluster-grt-1).
# 280 west pins at two tracks of M4 take 27 um.
set_io_pin_constraint -pin_names $west -region [format "left:%.3f-%.3f" [expr {$height - 31.0}] [expr {$height - 1.0}]]
set_io_pin_constraint -pin_names $east -region [format "right:%.3f-%.3f" [expr {$height - 31.0}] [expr {$height - 1.0}]]
