==============
r4-clock-study
==============

The routed tree of ``r3-closure`` measured 136.0 ps of core_clk skew and up
to 557.3 ps of insertion at SS, over the project's working bounds of 60 and
400 ps. The study ``r2-clock-study`` started from the stock tree of
``r2-freeze-route`` and worked on where the sinks hang (gates moved to
their flops, near macro pins on register leaves, fewer root delay buffers,
cluster settings). It gained 14 ps for 2,539 more hold buffers. This third
attempt goes after the delay of each stage instead. Paths from the port to
the flops pass up to 24 clock buffers and up to two clock gates, all LVT,
so a faster flavour shortens every branch in proportion.

The trees were built on the stitched placement of the current flow
(``5_stitch.odb``, committed scripts) from copies of ``flow/cts.tcl`` in
``build/h_cts``, one folder per variant, and each was read with the
commands of ``make clock-tree`` on placement estimates before timing
repair. ``flow/cts_repair.tcl`` ran on the chosen variant only. Each tree
took 60 to 76 s at 4 threads and 2.5 GB, and the logs are in
``build/h_cts/VARIANT/logs``.

What was tried
==============

#. SLVT clock buffers. The same BUFx16f root and BUFx12f, BUFx8 and BUFx4
   list in SLVT. From the Liberty tables at SS, a BUFx12f driving 30 fF
   takes 30.0 ps in SLVT against 36.8 ps in LVT.
#. SLVT clock gates as well. The 112 ICGx1 gates (six unit gates from the
   RTL, the rest from synthesis) were swapped in place to
   ICGx1_ASAP7_75t_SL before the tree was built. The solver's unit gate
   then takes 45.4 ps instead of 56.8 ps.
#. A fixed buffer distance on top of step 2
   (``-distance_between_buffers 50 -branching_point_buffers_distance 25``),
   to break up the long upper branches of the large trees.
#. The tree of step 2 built on the platform's clock wire estimate
   (51 ohm/um, as the check reads it) instead of M5 (19 ohm/um), to see
   whether the builder's own wire model leaves the imbalance.

Results
=======

Placement estimates, with the SDC's derates removed as the check does.

.. list-table::
   :header-rows: 1

   * - Figure
     - stock tree
     - 1, SLVT buffers
     - 2, and SLVT gates
     - 3, distance 50 um
     - 4, platform wire model
   * - core_clk skew at SS
     - 128.5 ps
     - 105.6 ps
     - 106.6 ps
     - 100.3 ps
     - 105.2 ps
   * - core_clk insertion at SS
     - 564.2 to 692.8 ps
     - 487.6 to 593.2 ps
     - 474.6 to 581.3 ps
     - 602.5 to 702.8 ps
     - 475.5 to 580.7 ps
   * - macro clock pins at SS
     - 585.0 to 646.1 ps
     - 495.2 to 555.1 ps
     - 482.3 to 544.4 ps
     - 622.4 to 702.8 ps
     - 490.5 to 573.5 ps
   * - core_clk skew at FF
     - 94.9 ps
     - 92.1 ps
     - 89.9 ps
     - 79.9 ps
     - 75.9 ps
   * - core_clk insertion max at FF
     - 480.5 ps
     - 448.2 ps
     - 441.6 ps
     - 511.1 ps
     - 426.7 ps
   * - fabric_clk skew at SS
     - 20.0 ps
     - 20.2 ps
     - 16.1 ps
     - 19.4 ps
     - 16.1 ps
   * - delay buffers
     - 164
     - 170
     - 153
     - 215
     - 168

.. code-block:: text

   SS core_clk flops   15914 sinks  insertion min 564.2 max 692.8 mean 621.0 ps  skew 128.5 ps
   SS core_clk flops   15914 sinks  insertion min 474.6 max 581.3 mean 520.4 ps  skew 106.6 ps

The first line is the stock tree, the second step 2. SLVT took a sixth off
the insertion delay and the skew alike, because both are sums of the same
stage delays. Step 3 cut the skew a little but put 62 more delay buffers
in and added 121 ps of insertion, since the extra stages on the deepest
branch were padded into every other branch. Step 4 gave the same figures
at SS as step 2 and 14 ps less skew at FF. The builder's M5 wire model is
therefore not what sets the skew at SS, and step 4 was not taken further,
because it tunes the tree to an estimate that routing does not reproduce.

Cost of repair
==============

``flow/cts_repair.tcl`` on the tree of step 2 (419 s, 2.8 GB):

.. code-block:: text

   [INFO RSZ-0094] Found 102 endpoints with setup violations.
   [INFO RSZ-0046] Found 5743 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 10303 hold buffers.
   SS   func  setup WNS      0.9 ps  TNS        0.0 ps  hold WNS     15.5 ps  TNS        0.0 ps
   FF   func  setup WNS    251.5 ps  TNS        0.0 ps  hold WNS      3.8 ps  TNS        0.0 ps

Setup went from -121.5 ps before repair to +0.9 ps, with 32 buffers and 48
Vt swaps. The 10,303 hold buffers lie inside the range of the same stage
on earlier placements (10,015 on the stock tree in ``r2-clock-study``,
11,999 in ``r3-closure``). The stock tree on the same placement, repaired by
the same script in the release build (``6_cts_func``), took 11,999 hold
buffers and ended at -0.3 ps of setup and +10.8 / +3.7 ps of hold at SS and
FF, so the SLVT tree saves 1,696 hold buffers there as well.
``make vt-share`` on the repaired database counts 1,737 SLVT cells, 1.22 %
of cells against the limit of 28 %. By the Liberty tables the SLVT tree
and gates leak about 0.44 mW at SS against 0.07 mW in LVT (72 against
7 µW at TT).

What limits the tree
====================

Arrivals at SS on the estimates, grouped by the gate above each flop:

.. list-table::
   :header-rows: 1

   * - Point
     - stock tree
     - step 2
   * - first fork after the port (two repeaters)
     - 150.0 ps
     - 122.9 ps
   * - solver unit gate, clock pin
     - 279.6 ps
     - 234.8 ps
   * - solver's 3,293 directly gated flops
     - 621.9 to 692.8 ps
     - 522.8 to 581.3 ps
   * - FFT's 5,690 directly gated flops
     - 564.2 to 632.3 ps
     - 474.6 to 532.5 ps
   * - 266 ungated registers
     - 580.1 to 641.6 ps
     - 483.8 to 534.4 ps

* Insertion is set by depth. The port stands on the top edge above the
  notch, and the trunk to the first fork takes 123 ps even in SLVT. The
  solver's branch then has three buffers to its unit gate and ten below it
  (six levels and four delay buffers), since its 64 synthesis gates hang
  on a three-level tree of their own and the directly gated flops are
  padded to match. The builder pads every other branch to that depth, so
  the ungated registers sit behind 17 to 23 buffers. At about 25 to 30 ps a
  stage in SLVT, that depth alone is over 400 ps.
* Skew has two parts of similar size. Each of the two large trees spreads
  by about 58 ps by itself, and their means stand 51 ps apart (497.5 ps for
  the FFT, 548.7 ps for the solver), an offset that the builder leaves
  between gated branches.
* The ungated registers (with the coefficient stream's port registers)
  arrive 30 ps before the mean of all flops, against 21 ps in the stock
  tree. The four root delay buffers that ``flow/cts.tcl`` takes off were
  counted on an LVT tree.

Decision
========

Step 2 gives the largest gain of the three attempts, 22 ps of skew and
111 ps of insertion at SS on the estimates, with a repair cost inside the
range of earlier runs. It is proposed for ``flow/cts.tcl`` and the clock
tree settings as the patch ``runs/r4-clock-study.diff``, and has not been
applied. The bounds of 60 and 400 ps are still
missed by a wide margin, so the clock tree stays open in the pending list
with the routed figures of ``r3-closure`` until a routed run of the SLVT
tree gives new ones. Closing the gap between the FFT and solver trees with
delay inserted after the tree (``insert_buffer`` on the early leaf nets)
would remove up to about 50 ps of skew but add nothing to insertion, and
was not tried.

Not run: routing of any variant, the repair of the stock tree and of
steps 1, 3 and 4, sign-off with the SLVT gates in the netlist (where they
change cell name), a new count of root delay buffers to take off for the
port registers, and larger gates or root buffers.
