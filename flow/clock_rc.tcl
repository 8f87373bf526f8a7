# clock layers
# Clock nets are routed on Metal4 and Metal5 and estimated there. Metal5 has about half the capacitance per um of
# Metal2 to Metal4, and the trunk's long branches keep off the crowded lower layers.
set ::clock_layers Metal4-Metal5
set_wire_rc -clock -layers {Metal4 Metal5}
