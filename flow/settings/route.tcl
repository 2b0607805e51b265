# Routing
# Detailed routing peaked at 43.6 GB with 8 threads on r2-freeze-route and
# at 44.3 GB with 6 on r3-closure, so the thread count sets only its time.
# It runs alone on the machine, at 8 threads.
set route_threads 8
if {[info exists ::env(ROUTE_THREADS)] && $::env(ROUTE_THREADS) ne ""} {
  set route_threads $::env(ROUTE_THREADS)
}
# Skew trimming in the route ECO: the window below the latest sink that every
# sink must reach, on the extracted block at SS without derates. The clock
# tree bound is 60 ps; the 5 ps left cover the new cells' wires, which the
# session times without, and the final extraction.
set route_skew_window 55.0
# The trim is on, with a setup margin for the route ECO's own setup repair.
# On r12-clock-power's detailed-route database the trim took the spread from
# 64.6 to 54.4 ps with 6 cells (55.0 ps at SS in the clock tree check after
# the route ECO), but delaying those branches' flops cost the paths that they
# launch: with the flow's setup margin of 0 the functional session ended at
# +1.3 ps of setup at SS against +15.9 ps without the trim, under release
# 1.0's +13.2 ps. With a margin of 20 ps, the recovery's setup bar (release
# 1.0's +13.2 ps, 1 ps for the session and 5 ps for a top's flat timing,
# rounded up), the same session ended at +20.1 ps. With route_skew_trim 0
# the trim session only passes its database on.
set route_skew_trim 1
set route_setup_margin 20
