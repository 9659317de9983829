# Wire values for estimates, with the clock on M5

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock value (51 ohm/um) is that of the thin layers. The tree
# is routed on M4 and M5 at about 20 ohm/um, and the stock value would have the
# tree builder buffer it as if its wires were 2.5 times as resistive.
set_wire_rc -clock -layer M5
