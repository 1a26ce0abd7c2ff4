# Netlist readers take no parameters on a black box, and the lane is hardened at its default anyway.
setparam -unset TWIDDLE_MULTIPLIERS t:dmt_lane
