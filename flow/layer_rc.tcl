# wire values of the platform, with the mesh layers added

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform leaves M8 and M9 without resistance, which stops the drop analysis, so we take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The platform gives the clock 51 ohm/um, while its wires run on M5 at 19.
set_wire_rc -clock -layer M5
