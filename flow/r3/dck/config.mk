# Doppler checker, revision 3: the function of revisions 0 to 2, with
# revision 3's pins, spares and routing

include $(dir $(DESIGN_CONFIG))../../dck/config.mk

export SPARE_MINIMUM = 1
export SPARE_SPREAD = 6 2
