# Doppler checker, revision 3: the function of revisions 0 to 2, with
# revision 3's pins, spares and routing

include $(dir $(DESIGN_CONFIG))../../dck/config.mk

export SPARE_MINIMUM = 1
export SPARE_SPREAD = 6 2

# Hold
# Flat timing took 8.7 ps of hold from a path inside DCK at FF (the energy
# squares, +12.3 ps alone, +3.6 ps across the hierarchy), so DCK keeps 15 ps
# as RCK and the top do.
export HOLD_SLACK_MARGIN = 15

# Memory clock gates in front of the RAMs' clock pins (hooks/memory_gates.tcl)
export MEMORY_GATE_BESIDE_PINS = 1
