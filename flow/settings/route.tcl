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
