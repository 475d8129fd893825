# Resistance of M8 and M9, which the platform leaves out
# Without it the drop analysis of the final report stops (PSM-0021). The
# values are those of the kit's extraction rules; the capacitance is M7's,
# since no signal runs on either layer.
set_layer_rc -layer M8 -resistance 8.4E-03 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9E-03 -capacitance 1.47030E-01
