# ----------------------------------------------------------------------------
# setup.tcl    Layer parasitics read at every stage
# ----------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl

# Clock nets are routed on M5 and up, and the platform's average
# clock resistance (51 ohm/um) is more than twice M5's
set_wire_rc -clock -layer M5

# The platform gives the strap layers no resistance, which stops the grid
# analysis. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
