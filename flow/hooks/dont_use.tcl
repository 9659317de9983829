# The cells kept out of repair, which the stock step leaves unset here
set_dont_use $::env(DONT_USE_CELLS)
