# WIRE MODEL
# The kit's wire values come from smaller blocks. On the tile the estimates
# read long spine nets 24 to 38% light in capacitance and leaf clock nets,
# which the router takes on M2 and M3, as M5, so every stage that sources this
# file times the tile with values fitted to its own extraction (units kohm/um
# and fF/um). The resistance of M2 and M3 is the kit's. set_layer_rc sets a
# value that it is not given to zero, so each layer takes both.
foreach {layer resistance capacitance} {
  M2 0.0462311 0.186
  M3 0.0363251 0.194
  M4 0.0213 0.194
  M5 0.0215 0.178
  M6 0.0134 0.218
} {
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
set_wire_rc -signal -resistance 0.0349 -capacitance 0.227
set_wire_rc -clock -resistance 0.0233 -capacitance 0.186
