=================
Chakwal-DEA build
=================

How the block is built, checked and signed off from a checkout. Figures
name the run whose record in ``runs/`` gives them.

Flow stages
===========

The Makefile runs the flow one stage at a time, and every product lands in
``FLOW_DIR`` (``build/flow`` unless given, for example ``make gds
FLOW_DIR=build/trial``).

.. list-table::
   :header-rows: 1

   * - Target
     - Scripts, in order
     - Products
   * - ``synth``
     - ``flow/synth.tcl``
     - ``1_synth.v``
   * - ``floorplan``
     - ``flow/floorplan.tcl``
     - ``2_floorplan.odb``
   * - ``scan``
     - ``flow/scan.tcl``
     - ``3_scan.odb``
   * - ``place``
     - ``flow/place.tcl``
     - ``4_place.odb``
   * - ``stitch``
     - ``flow/stitch.tcl``
     - ``5_stitch.odb``, ``scan_chains.txt``
   * - ``tree``
     - ``flow/cts.tcl``
     - ``6_tree.odb``
   * - ``cts``
     - ``flow/cts_repair.tcl``, ``flow/shift_hold.tcl``,
       ``flow/func_retime.tcl``
     - ``6_cts_func.odb``, ``6_cts_shift.odb``, ``6_cts.odb``
   * - ``groute``
     - ``flow/groute.tcl``, ``flow/shift_hold.tcl``,
       ``flow/func_retime.tcl``
     - ``7_groute_func.odb``, ``7_groute_shift.odb``, ``7_groute.odb``
   * - ``droute``
     - ``flow/droute.tcl``
     - ``8_droute.odb``
   * - ``route-eco``
     - ``flow/route_eco.tcl``, once for each of ``ROUTE_ECO_MODES``
       (trim, shift, func, route, slew, reroute), with
       ``flow/extract.tcl`` for the sessions' parasitics and
       ``flow/held_route.py`` for the two routes
     - ``8_eco.odb``
   * - ``vt-recovery``
     - ``flow/vt_recovery.tcl``, functional then shift mode
     - ``8_vt.odb``
   * - ``final``
     - ``flow/finish.tcl`` on ``FINAL_SOURCE`` (``8_vt``, ``8_eco`` or
       ``8_droute``)
     - ``9_final.odb``, ``.def``, ``.v``, ``.spef``
   * - ``gds``
     - KLayout's ``def2stream.py``
     - ``9_final.gds``
   * - ``views``
     - ``flow/views.tcl``, ``flow/views_spef.tcl``,
       ``flow/views_liberty.tcl``, ``flow/views_sdc.tcl``
     - ``views/``: GDS, LEF, netlists, pins, SPEF, Liberty and SDC

The clip-drop revision is built from the base's finished database by the
targets of ``eco.mk``, in ``build/eco/flow``: ``eco-rtl`` and ``eco-synth``
(the patched RTL and its netlist), ``eco-place`` (``flow/eco_clip.tcl``:
the changed logic copied into the base's routed database, the new flop on
an existing clock leaf and at the end of a core chain, incremental global
route; a gate of the changed cones that the base already holds, under any
name and in as many copies as synthesis and repair made, is taken from the
base, and a new pin joins the net of those copies' buffer trees whose pins
and the new cell span the smallest box), ``eco-route`` (``flow/eco_clip_route.tcl``: detailed route of the
touched nets with ``flow/held_route.py``, filler, ``9_eco.*``),
``eco-timing``, ``eco-gds`` and ``views-eco``. They take the base from
``ECO_BASE_DIR`` (``FLOW_DIR``) and never build it.

Threads and memory
------------------

Every OpenROAD session runs on ``FLOW_THREADS`` threads (8), and detailed
routing and the route ECO's routes on ``ROUTE_THREADS`` (8). Results repeat
exactly only at the same counts, so a release run keeps the defaults.
Neither route starts with less than ``ROUTE_MEMORY_GB`` (30 GB) of memory
available, and each stage's log ends with its time and peak memory. The
detailed route peaked at 43.1 GB on 8 threads (``r12-clock-power``, 6,468 s)
and at 47.5 GB of the machine's 48.3 GB on 12 (``r13-repairs``, 4,886 s),
so it runs alone on the machine at 8. The route ECO's held route sees only
the touched nets, with every other net held as special wires, and each
attempt is followed by the router's own check on the ECO database in
strips of about 25 GB, so the route ECO too needs the machine to itself.

Content stamps
--------------

A stage runs again only when its inputs change. Each product has a stamp in
``FLOW_DIR/stamps`` that lists the SHA-1 of every input of its last good
run (its scripts, the settings files that they read, the constraints, the
RTL for synthesis), a digest of the key of the stage before it, and the make
variables that steer it (``FINAL_SOURCE``, ``ROUTE_ECO_MODES``). Make
compares these with the checkout when it reads the Makefile and reruns a
product whose list differs or that is missing. The stamp is written after
the stage succeeds. File dates play no part, so a new checkout over a kept
build folder runs nothing, and an edit to one script reruns its stage and
every stage after it. ``make -n TARGET`` lists what would run. A product
that is deleted and made again does not rerun the stages after it, since
their inputs are unchanged. Because make reads the keys when it starts, a
script edited while a make runs is run by that make under its old key, and
the next make runs that stage again.

The settings are kept by stage. ``flow/settings.tcl`` holds what every
stage reads (names, paths, libraries, routing layers, the don't-use list
and the session procedures), and ``flow/settings/`` holds a file for each
stage's own settings: synthesis, floorplan with pins and power grid, scan,
placement, clock tree, timing repair, global routing, detailed routing and
finishing. Each script names the stage files that it reads on its
``source_settings`` line, and the Makefile takes a stage's settings from
that line of its scripts and of the scripts that they source or start. An
edit to a clock-tree setting therefore reruns stitching (which reads the
gate-copy settings), the clock tree stage and those after it, and leaves
synthesis, floorplan, scan and placement alone.

A folder built before the stamps existed gets them with ``make stamps
FLOW_DIR=...``, which runs nothing and takes every product in the folder as
made by the checkout's own scripts, so it is only for a folder that the
checkout did make. A stamp names the key of the stage before it, not the
content of its product, so after a stage has been run again by hand (a
session of the route ECO, say) the stamps of the stages after it still
match: delete them before ``make``, and never run ``make stamps`` over
them (run ``r14-release``'s record).

Continuous integration
======================

``make ci`` (``.ci/run`` on a clean checkout) runs what continuous
integration runs: the lock, design, bench, coverage and mutant checks of
``signoff``, the four-state reset simulation and its failing case, a
regeneration of the testbench vectors, the flow through global placement
and chain stitching with its constraint, floorplan and chain checks and
their bad case, and ``signoff run --early`` on the placed database. For the
clip-drop revision it runs the bench on the patched RTL and ``signoff run
--early`` on its netlist after the floorplan and scan stages, since the
scan ports' exceptions match no path in a netlist without scan.

The CI flow runs in ``build/ci`` with ``flow/ci_place.tcl`` in place of
``flow/place.tcl``. It places for wire length alone and legalises, without
the timing- and routability-driven rounds and the repairs of the full
placement, and then applies the same gates (constraints that match
nothing, unconstrained endpoints, open or unconnected supplies). Placed
timing and congestion therefore come from ``make place``, not from CI. The
parts run side by side on ``CI_JOBS`` make jobs (4), with placement on
``CI_PLACE_THREADS`` threads (8) and ``signoff`` on ``SIGNOFF_JOBS`` (8),
and ``-k`` lets every part report. Settings pass through ``.ci/run``, for
example ``.ci/run CI_JOBS=2``. A clean clone with an empty ``HOME`` takes
11 to 16 minutes (the README gives the latest).

Sign-off
========

``make signoff`` builds the block from a clean checkout to GDS and the
hand-off views, then runs the parts of the sign-off: the whole ``signoff
run`` (every mode, corner and check group), the scan shift simulation of
every chain on the routed netlist, the four-state reset check, the clock
tree check at both corners, the SLVT share and routed utilisation (``make
vt-share``, within the specification's 53 % by one point, 0.52 to 0.54),
and the read-back of the views. The clip-drop revision's parts follow: its
build (ECO stages, GDS, timing report and views), its ``signoff run`` on
``signoff/chakwal_dea_eco.toml``, and the same own checks on its database
and patched RTL.

The parts run in four phases, one after another: the base's build; the
base's sign-off run with its own checks beside it; the clip-drop
revision's build; its sign-off run with its own checks beside it. Within a
phase at most ``SIGNOFF_PARALLEL`` parts (3) run side by side, so that no
phase holds two sign-off runs or a sign-off run and a held route (a
sign-off run takes about 21 GB at its peak). No part stops the others, so
each gives its figures. Each part's output, exit status and start and end
times are kept in ``build/signoff/parts``; a table of the parts with their
results, start, end and minutes ends the run, and make fails when any
part failed. The ``signoff run`` parts pass only on SIGNOFF PASS, so
SIGNOFF OPEN counts as a failure here. The phases stand in
``SIGNOFF_PHASES`` in ``verify.mk``.

In ``r10-release`` (release 1.0) the base's sign-off run took 31 minutes,
its own parts 27, the clip-drop revision's build 67, its sign-off run 27
and its own parts 30; the base's build from the detailed route on had run
just before. A whole build from an empty folder, both revisions and both
sign-offs take about six and a half hours on this machine (stage times of
``r13-repairs`` and ``r10-release``).
