===============
r12-clock-power
===============

Release 1.1's base revision with the clock tree's buffers sized down to
their loads, the second attempt at the cells' power on the new clock
structure. The sizing step and its settings were chosen at the tree stage
on the placement of ``r11-route``; the base was then built again from the
stitching stage with commit ab77b5f's flow, over a build folder that kept
that placement (the stages up to placement are ``r11-route``'s, whose keys
the later commits leave unchanged). This is a working run, not the release
run. Every figure below is from this run unless a row names another.

Why the clock network
=====================

``r11-route`` gave 12.57 mW of cell power against the sign-off goal's
10.0 mW. Its per-instance table (sign-off's power group), grouped by a
one-off walk of the core clock's tree from its port on the finished
database (a scratch script, not committed):

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Internal (mW)
     - Switching (mW)
   * - core_clk tree: the builder's BUFx16f (leaf and upper levels, delay
       buffers)
     - 1,673
     - 1.901
     - 1.189
   * - core_clk tree: the builder's BUFx12f and BUFx8, the leaf buffers
       (BUFx4) and trim cells (BUFx3)
     - 279
     - 0.521
     - 0.528
   * - core_clk tree: clock gates (ICGx1)
     - 234
     - 0.114
     - 0.025
   * - flops (SDFHx1, RVT and LVT)
     - 16,136
     - 3.377
     - 0.489
   * - hold buffers
     - 7,713
     - 0.068
     - 0.050

The builder drove every level with BUFx16f: at the tree stage 1,391 of
them drove about ten flops each (14,503 flops), and 266 more drove other
buffers. A BUFx16f
takes about 2.5 times the internal energy of a BUFx6f per transition and
twice its input capacitance (the Liberty tables at TT), and at ten flops
its speed buys a few ps. Leakage (0.07 mW) and the hold buffers (0.12 mW)
leave nothing to recover.

The estimate used to judge trees
================================

``make clock-power-estimate`` (``scripts/clock_power_estimate.tcl``) gives
the clock network's power at TT on placement parasitics, with the activity
of a sign-off run's workload (here ``r11-route``'s): the flops, gates and
other cells take their pins' activity from the run, and every buffer of
the tree takes that of the gate or port at the root of its branch. It
splits the network into the cells above the gates (which toggle every
cycle), the gates, and the cells below them. On ``r11-route``'s finished
database it gave 4.431 mW, and on its tree stage 4.441 mW, where sign-off
gave 4.407 mW. With ``POWER_RUN`` naming a folder without the activity
file it stops (``MACRO_LIBS is not set``, exit 2).

Trees tried at the tree stage
=============================

Each tree was built on ``r11-route``'s placement (``4_place.odb``, or its
``5_stitch.odb``), with the tree stage's skew trimming after it. The sink
range is the trim's own reading: SS arrivals at the flops and macro clock
pins on placement estimates without derates, which on ``r11-route`` read
424.9 to 474.6 ps where the routed check gave 393.4 ps of insertion. So a
tree whose latest sink moves by more than a few ps past 475 ps would miss
the 400 ps bound after routing.

.. list-table::
   :header-rows: 1
   :widths: 8 44 16 16

   * - Tree
     - Change against ``r11-route``
     - Sinks after trim (ps)
     - Clock network estimate (mW)
   * - base
     - none (``r11-route``'s tree stage)
     - 424.9 to 474.6
     - 4.441
   * - T1
     - builder's ``-tree_buf BUFx8``
     - 424.9 to 475.1
     - 4.446 (the builder kept BUFx16f)
   * - T2
     - ``-tree_buf BUFx8``, clusters of 24 sinks within 40 um,
       ``-sink_clustering_buffer BUFx4``
     - 486.0 to 543.0
     - 4.252
   * - T3
     - ``-tree_buf BUFx12f``, clusters of 24 within 40 um,
       ``-sink_clustering_buffer BUFx6f``, gates copied at 240 flops
     - 383.9 to 529.9
     - 3.864
   * - T4
     - own leaf buffers under every gate (groups of 20 flops, BUFx2 to
       BUFx4 by size), the builder given only the ports' nets
     - 592.6 to 1,174.5
     - not run
   * - T5
     - as T4 with groups of 32 (BUFx2 to BUFx6f)
     - 592.5 to 1,174.8
     - not run
   * - T6
     - the builder's buffers sized down to their loads: BUFx4f to 6 fF,
       BUFx6f to 13 fF, BUFx12f to 35 fF
     - 425.5 to 477.3
     - 3.102
   * - T7
     - as T6 with steps of 8, 18 and 40 fF
     - 426.2 to 477.1
     - 2.870
   * - T8
     - as T6 with gates copied at 240 flops
     - 407.6 to 522.7
     - 2.865

The builder's own settings (T1 to T3) either changed nothing or slowed
the tree past the bound, since smaller cluster buffers under large
clusters are slow. Leaf buffers of the flow's own under each gate (T4,
T5) left each ICGx1 driving eight leaf buffers across its group (141 ps
from the gate's clock pin to a leaf buffer's input), and the builder,
given only the ports' nets, did not balance the ungated registers' leaf
buffers against the gates (125 ps against 605 ps before the trim), so the
trim stacked up to 17 delay cells on the early branches. A first run of
T6 read each load after the level below had been swapped, when the swap
had dropped the estimates of the nets on the cell's pins: the upper levels
then read their loads without wire and took BUFx4f, and the latest sink
moved to 556.7 ps; reading every level's loads from fresh estimates before
its swaps mended it (the rows above are from the mended step).

T7 is the step that the flow takes (``flow/settings/cts.tcl``,
``clock_size_steps``; the physical document, section Clock trees). Its
estimate by level, against the base:

.. list-table::
   :header-rows: 1

   * - Part of the network
     - Base: cells, internal, switching (mW)
     - T7: cells, internal, switching (mW)
   * - above the gates (every cycle)
     - 224, 1.276, 1.087
     - 250, 0.623, 1.013
   * - gates
     - 234, 0.113, 0.025
     - 234, 0.117, 0.014
   * - below the gates
     - 1,728, 1.148, 0.777
     - 1,728, 0.400, 0.697
   * - flops (registers' class, for the clock slew's effect)
     - 16,152, 3.482, 0.554
     - 16,152, 3.479, 0.553

The switching power above the gates, 1.0 mW, is mostly the wires of the
tree above the gates, which toggle every cycle with one level of gating;
sizing does not reach it.

What ran
========

Commit ab77b5f's flow from the stitching stage on, in a build folder that
kept ``r11-route``'s stages to placement, 04:50 to 09:05 on 2026-12-26
(``make gds views``; the tree and repair stages on 4 threads, detailed
routing and the route ECO on 8, alone on the machine from detailed routing
on):

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - stitching (gate copies, leaf buffers, chains)
     - 7
     - as in ``r11-route``
   * - tree (builder, sizing, skew trim)
     - 405
     - 1,937 of the builder's buffers sized down; sinks 426.2 to 477.1 ps
       after trimming (estimates)
   * - tree repair: functional, shift, retiming
     - 267, 102, 235
     -
   * - global route: functional, shift, retiming
     - 3,104, 120, 245
     - SS setup -0.9 ps, FF hold +10.0 ps (flow estimates); about 35
       minutes of the functional session are its hold repair
   * - detailed route (8 threads)
     - 6,468
     - 0 violations; 43.1 GB at its peak
   * - route ECO: shift, functional, held route
     - 188, 323, 2,523
     - SS setup -89.2 ps before (187 slew misses), +15.9 ps after; 150
       hold buffers taken out of 4,353 with at least 30 ps in both modes,
       5 put in; held route clean in 3 attempts (30, then 4, then 0
       markers of the stage), the check over every net of the stage clean
   * - threshold-voltage recovery: functional, shift
     - 581, 134
     - 115,635 cells RVT, 208 SLVT, 27,040 LVT; 4 drivers given back
       their LVT cell for slew; no net renamed (0 nets named like an
       instance, against 45 in ``r11-route``)
   * - finish, GDS, views
     - 280, 18, about 300
     - finishing report: SS setup +16.9 ps, FF hold +8.7 ps

Clock tree
==========

``make clock-tree`` on the finished block, extracted, one corner a session:

.. list-table::
   :header-rows: 1

   * - core_clk
     - ``r10-release`` (1.0)
     - ``r11-route``
     - this run
     - Bound
   * - SS skew
     - 135.7 ps
     - 56.9 ps
     - **64.3 ps**
     - 60 ps
   * - SS insertion, latest sink
     - 557.1 ps
     - 393.4 ps
     - 397.2 ps
     - 400 ps
   * - FF skew
     - 81.1 ps
     - 35.3 ps
     - 36.2 ps
     - 60 ps
   * - FF insertion, latest sink
     - not recorded
     - 249.6 ps
     - 232.9 ps
     - 400 ps

The check fails at SS: the flops arrive at 332.8 to 397.2 ps and the 13
macro clock pins at 336.4 to 388.4 ps. Only 48 of the 15,914 flops arrive
more than 60 ps before the latest, 42 of them in the solver's reciprocal
(``u_solver/u_reciprocal``: ``error0_q``, ``estimate_q`` and their
neighbours), and 34 arrive at 395 ps or later. On the tree stage's
estimates the same tree spanned 50.9 ps; routing widened it by 13.4 ps,
where it widened ``r11-route``'s by 7.2 ps (49.7 to 56.9 ps): the smaller
buffers leave more of each stage's delay to its wires, which the
placement estimate reads less well. fabric_clk: 17.3 ps of skew and 127.3
ps of insertion at SS, 8.9 and 76.9 ps at FF.

``make clock-levels`` against the plan's budgets:

.. list-table::
   :header-rows: 1

   * - Level
     - Budget
     - ``r11-route`` SS
     - this run SS
     - this run FF
   * - trunk (port to the first fork)
     - 80 ps
     - 50.0 ps
     - 50.3 ps
     - 35.8 ps
   * - branches (fork to the gates' clock pins, latest)
     - 200 ps
     - 230.4 ps
     - 234.8 ps
     - 134.3 ps
   * - gates (clock pin to output, latest)
     - 30 ps
     - 26.7 ps
     - 22.2 ps
     - 11.5 ps
   * - leaves (gate output to flop, latest)
     - 60 ps
     - 59.5 ps
     - 56.8 ps
     - 31.4 ps
   * - flop clock pins, mean
     - 370 ps (sum)
     - 366.6 ps
     - 364.0 ps (332.8 to 397.2)
     - 213.0 ps

The gates' clock pins arrive at 253.1 to 324.9 ps (``r11-route``: 233.5
to 307.5 ps): the branches above the gates, sized down, are about 18 ps
slower, and the gates and leaves, which now drive smaller inputs, about
7 ps faster.

Hold buffers
============

``make hold-buffers`` on each stage's database:

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.0
     - ``r11-route``
     - this run
   * - tree (``6_cts.odb``)
     - 12,032
     - 4,138
     - 4,010
   * - global route (``7_groute.odb``)
     - 16,004
     - 7,861
     - 7,522
   * - route ECO (``8_eco.odb``), and finished
     - about 15,882
     - 7,713
     - 7,377 (150 taken out, 5 put in)

7,377 is 46.4 % of release 1.0's. By class on the finished block (a
buffer that reaches several classes counts in each): macro inputs 4,887,
flop data pins 1,901, scan inputs 1,959, clock-gate enables 4, output
ports 3 (``r11-route``: 5,014, 2,205, 1,973).

Power
=====

``make power-shares`` on sign-off's per-instance table of each run (TT,
sign-off's workload; internal, switching and leakage in mW):

.. list-table::
   :header-rows: 1

   * - Class
     - ``r11-route``: cells; internal, switching, leakage; total
     - this run: cells; internal, switching, leakage; total
   * - clock network
     - 2,240; 2.616, 1.774, 0.017; 4.407
     - 2,266; 1.218, 1.612, 0.007; 2.837
   * - hold buffers
     - 7,713; 0.068, 0.050, 0.001; 0.118
     - 7,377; 0.060, 0.045, 0.001; 0.105
   * - registers
     - 16,152; 3.388, 0.490, 0.013; 3.891
     - 16,152; 3.370, 0.486, 0.014; 3.870
   * - other logic
     - 1.956, 2.159, 0.041; 4.156
     - 1.963, 2.167, 0.043; 4.173
   * - cells in all (the goal's figure)
     - 12.573, of which leakage 0.072
     - 10.985, of which leakage 0.064

The clock network's 2.837 mW is within 1 % of the tree stage's estimate
(2.870 mW). The cells stay 0.99 mW over the goal's 10.0 mW: the clock
network above the gates, which toggles every cycle with one level of
gating, the flops' clock pins (3.4 mW of internal power in the registers'
class) and the other logic (4.2 mW) are what is left, and sizing does not
reach them.

Utilisation
===========

``make vt-share``: 0.513 of the rows (19,910.4 um2 of cells in 38,843.3
um2), under the band of 0.52 to 0.54, which ``r11-route`` met at 0.522
(20,257.3 um2). The sized tree and the fewer hold buffers took 347 um2
out. The requirements ask for the outline to be derived again from this
release's netlist and its measured growth when the rows fall below 52 %;
that changes the floorplan and every stage after it, and has not been run.
SLVT: 0.15 % of the cells (limit 28 %).

Sign-off
========

``signoff run signoff/chakwal_dea.toml -j 8 -D flow=build/flow4 --record``
(09:01 to about 09:45): SIGNOFF FAIL, 26 groups pass, ``electrical``
fails and ``goals`` is open (``cell_power_mw`` 10.985 mW against 10.0).

* Setup at SS +16.9 ps functional, +46.4 ps shift (``r11-route``: +19.0
  and +48.0); hold +28.9, +15.3 and +8.7 ps at SS, TT and FF in both modes
  (+28.4, +15.4, +6.3). The finishing stage's own report gave the same
  +16.9 and +8.7 ps.
* ``electrical``: 6 pins over the 320 ps slew limit at FF in both modes,
  up to 321.7 ps (``_236262_/A`` and ``_236472_/B``, OR3x1 RVT loads of
  ``net13841``, 111 loads driven by ``wire13923``, a BUFx24). The route
  ECO's held route named ``net13841`` in a marker of its first attempt and
  released and rerouted it. The route ECO's sessions time a rerouted net
  without its new wire, and the threshold-voltage recovery only keeps the
  count of pins over its slew bar from rising, so nothing after the held
  route repairs such a pin; ``r11-route`` had none. Not yet answered.
* 0 router markers, 0 deck markers in the 146 windows drawn, LVS clean,
  IR drop 0.83 % (5.8 mV), mutants 27 of 30 (19 of 20 in control logic),
  line coverage 99.4 %, branch 98.7 %.
* ``--record`` wrote this run's figures into ``runs/signoff.csv`` in place
  of ``r11-route``'s.

What the head of ``main`` changes after this run
================================================

Each change below was tried on this run's databases in a second build
folder (``flow5``) that shares this run's stages up to detailed routing,
restamped for the head's scripts, and in scratch sessions; none has been
through a whole run with finishing and sign-off.

* A skew trim on the extracted block, as the first session of the route
  ECO (``ECO_MODE=trim``; the physical document, section Clock trees),
  with a window of 55 ps under the 60 ps bound and no growth of insertion.
  A first form inside the shift session crashed OpenSTA (signal 11 in
  ``delaysInvalidFromFanin``) when the session read its SDC again after
  the trim's edits, so the trim has a session of its own. In ``flow5`` it
  put in 6 BUFx3 cells, legalised them and released 12 nets, and took the
  spread from 64.6 to 54.4 ps by its own reading (the new nets timed
  without wires; the session's SDC keeps the clock port's driving cell,
  which adds about 41 ps to every arrival). The route ECO then routed its
  nets clean in 4 attempts, and ``make clock-tree`` on its database read
  55.0 ps of skew and 398.0 ps of insertion at SS (32.5 and 233.3 ps at
  FF), within the bounds. But its functional session ended at +1.3 ps of
  setup at SS (this run: +15.9 ps) and put in 49 hold buffers (this run:
  5): the delayed flops launch paths that had counted on their early
  clock.
* A setup margin of 20 ps for the route ECO's own setup repair
  (``route_setup_margin``, the recovery's bar), where the flow's margin of
  0 had served. The functional session run again on ``flow5``'s trimmed
  shift-session database with it ended at +20.1 ps of setup and +6.3 ps of
  hold at FF, with no slew or capacitance miss, resizing 27 cells (6
  without it).
* The outline derived again with the growth measured here, 1.123 (19,910.4
  over 17,726.5 um², taps included as the utilisation counts them), which
  gives a die of 261.36 um, release 1.0's, whose rows forecast a routed
  0.523 (the floorplan stage's own report on this run's synthesis netlist).
  CI's floorplan check on its short placement passed in the new placed band
  (0.503 against 0.492 to 0.511).
* The threshold-voltage recovery gives the LVT drivers of the nets whose
  pins are over its slew bar (304 ps) their SLVT twins, of the same
  footprint, after its rounds. In ``flow5`` it swapped the BUFx24 of
  ``net13841`` and took its worst pin from 321.7 to 320.6 ps, with 4 pins
  still over the 320 ps limit: the wire sets that net's slew, so the miss
  needs a buffer and a route, which no stage after the held route makes.
  The slew miss stays open.

What was not run
================

The clip-drop revision on this base: its ECO stage placed it (11 cells
added, the dead gate ``_190561_`` removed, 0 moved; the new flop on leaf
``clknet_1_1__leaf_core_clk_leaf0_net``, at the end of chain 11), and its
held route, timing and sign-off were not run. Nor were the base's scan
shift simulation, view read-back and worst-path reports on this block, nor
a power session on release 1.0.

Pictures
========

``runs/r12-clock-power-routed.png`` is the routed block (M2 to M7, ``make
picture PICTURE_DB=build/flow4/9_final.odb``) and
``runs/r12-clock-power-clock.png`` beside it the clock network alone, over
the macros.
