# Threshold-voltage recovery on the routed database (flow/vt_recovery.tcl)
# The physical document, section Threshold-voltage recovery, derives each
# figure.

# Setup slack at SS that every path through a swapped cell keeps, in ps:
# release 1.0's signed-off +13.2 ps, which release 1.1 must not fall under,
# 1 ps for the session against sign-off and 5 ps for a top's flat timing,
# rounded up.
set vt_setup_slack 20.0
# Hold slack that every path through a swapped cell keeps at either corner,
# and that a swapped flop's own checks keep in scan mode, in ps: the route
# ECO's hold margin
set vt_hold_margin 6.0
# Rounds of swaps. Each round swaps every candidate whose worst path has at
# least vt_setup_slack plus the round's guard, then gives back the twins on
# every path that fell under either bar.
set vt_round_guards {150 80 40 20 10}
# Slew: the swaps leave no more pins over the Liberty limit less this
# margin (percent) than there were; an RVT twin drives more weakly. The
# route ECO's slew margin, for want of a measured one (its session gave the
# same slews as sign-off on every pin above 250 ps).
set vt_slew_limit 320.0
set vt_slew_margin 5
