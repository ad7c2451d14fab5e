# Moves bus_in[5] one M5 track east, off the x of bus_out[5] and off the mirror of bus_in[58].
set block [ord::get_db_block]
set box [[lindex [[$block findBTerm "bus_in\[5\]"] getBPins] 0] getBBox]
set units [$block getDbUnitsPerMicron]
set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units + 0.048}]
set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
place_pin -pin_name "bus_in\[5\]" -layer M5 -location [list $x $y] -pin_size {0.024 0.240}
