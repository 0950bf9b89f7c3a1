# Slice pins: headers on the outer (north) edge, every other pin on the spine (south) edge
set header_pins [get_ports hdr_*]
set spine_pins {}
foreach port [get_ports *] {
  if {![string match hdr_* [get_name $port]]} {
    lappend spine_pins $port
  }
}
set_io_pin_constraint -pin_names $header_pins -region top:*
set_io_pin_constraint -pin_names $spine_pins -region bottom:*
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.192
