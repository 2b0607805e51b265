=========
r11-route
=========

Release 1.1's base revision routed, recovered to RVT and signed off, and its
clip-drop revision placed on it. This is a working run over a kept build
folder, not the release run: the stages up to global route are those of
``r11-groute`` (commit db1864d's flow, whose keys the later commits leave
unchanged), and the stages from detailed routing on ran in this session
with the flow of the commit that lands this record. Every figure below is
from this run unless a row names another.

What ran
========

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - ``make droute`` (8 threads, alone on the machine)
     - 5,653
     - 0 violations after 8 passes; the router's peak 43.2 GB
   * - route ECO, shift session
     - 160
     - no hold repair needed (FF hold +16.5 ps on the scan inputs)
   * - route ECO, functional session
     - 204
     - SS setup -60.9 ps before (162 pins over the slew limit on 5
       nets), +17.5 ps after; 150 hold buffers taken out of 4,657 with at
       least 30 ps in both modes; 5 drivers to SLVT; 9 slew buffers; 2
       hold buffers; 11 cells added, 150 removed, 177 nets to route
   * - route ECO, held route
     - 3,468
     - 8 attempts; the stage's markers 28, then 9, 2, 1, 0; the check over
       all 178 nets of the stage clean (0 markers of the stage)
   * - threshold-voltage recovery, functional and scan sessions
     - 537 and 126
     - see below
   * - finish, GDS, views
     - 151, 15, 563
     -

The first recovery of this run had no slew bar, and sign-off's
``electrical`` group then failed on 6 pins over the 320 ps limit at SS
(worst 341.6 ps, ``u_solver/res_wr_data[171]_reg/D``), whose drivers had
taken their RVT twins. The recovery now gives those back (the physical
document, section Threshold-voltage recovery), and it was run again, with
the finishing stages after it, in a second build folder, from which every
figure of this record comes. The first run's other results were the same.

Two faults of the flow were found and mended on the way:

* The leaf buffers and skew-trim cells of the clock tree drove nets of
  their own names (``core_clk_leaf0``, ``clock_trim1``: 45 nets). SPEF
  writes an internal node NET:INDEX and a pin INST:PIN, so OpenSTA read
  ``core_clk_leaf0:23`` as a pin of the instance and dropped the element
  (STA-1652, more than 1,000 warnings in every session that read an
  extracted SPEF). The recovery stage now renames such nets before it
  extracts (``flow/net_names.tcl``). The route ECO's sessions ran before
  the fix, on SPEFs with those 45 clock nets partly read. The clock tree
  check on the renamed and re-extracted block read 1.5 ps more skew at SS
  than on the detailed-route database read with the fault.
* The clip-drop revision's ECO counted the base's clock gates against the
  patched netlist's and stopped on the tree stage's 110 gate copies and
  one clone of a macro gate that timing repair had made; it now counts
  those apart. Its held route read no RVT cell LEF and stopped at the DEF
  (ODB-0421); ``flow/held_route.py`` now reads it when the database holds
  RVT cells. That line changes the base's route ECO key, so a ``make`` at
  the landing commit runs the base's route ECO again, although for a
  database without RVT cells, as the base's is at that stage, the line
  reads nothing more.

Clock tree
==========

``make clock-tree`` on the finished block with its extracted SPEF, one
corner a session, against release 1.0's routed tree (``r10-release``):

.. list-table::
   :header-rows: 1

   * - core_clk
     - Release 1.0 (r10-release)
     - Release 1.1 (this run)
     - Bound
   * - SS skew
     - 135.7 ps
     - 56.9 ps
     - 60 ps
   * - SS insertion, latest sink
     - 557.1 ps
     - 393.4 ps
     - 400 ps
   * - FF skew
     - 81.1 ps
     - 35.3 ps
     - 60 ps
   * - FF insertion, latest sink
     - not recorded
     - 249.6 ps
     - 400 ps

fabric_clk: 16.6 ps of skew and 127.5 ps of insertion at SS, 9.3 and 77.1
ps at FF. The check passes at both corners.

``make clock-levels`` against the plan's budgets (the physical document,
section Clock trees), SS:

.. list-table::
   :header-rows: 1

   * - Level
     - Budget
     - SS
     - FF
   * - trunk (port to the first fork)
     - 80 ps
     - 50.0 ps
     - 38.4 ps
   * - branches (fork to the gates' clock pins, latest)
     - 200 ps
     - 230.4 ps
     - 140.6 ps
   * - gates (clock pin to output, latest)
     - 30 ps
     - 26.7 ps
     - 14.2 ps
   * - leaves (gate output to flop, latest)
     - 60 ps
     - 59.5 ps
     - 36.0 ps
   * - flop clock pins, mean
     - 370 ps (sum)
     - 366.6 ps (341.8 to 393.4)
     - 229.2 ps (214.3 to 249.6)

The branches take 30 ps over their budget and the trunk 30 ps under it:
the fork lies 50 ps from the port, and the 234 gates' clock pins spread
from 233.5 to 307.5 ps. The 13 macro clock pins arrive at 336.5 to 388.8
ps, inside the flops' range. Ten to twelve cells lie between the fork and
a flop. The tree has 2,240 cells in all (clock buffers, 127 gates, 110 gate
copies and one clone, leaf buffers and trim cells).

Hold buffers
============

``make hold-buffers`` on each stage's database. Each buffer counts once,
by the classes of the endpoints that its output reaches through further
hold buffers and logic. Release 1.0's figures come from its rebuild at
commit 3e294f4 to global route (``r11-clock-study``, the same count
taken again with this script); its route ECO took out 150 and put in 28
in ``r10-release``, which gives about 15,882 at the end, not counted on a
database.

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.0
     - Release 1.1
   * - tree (``6_cts.odb``: functional, shift and retiming sessions)
     - 12,032
     - 4,138
   * - global route (``7_groute.odb``)
     - 16,004
     - 7,861
   * - route ECO (``8_eco.odb``), and finished
     - about 15,882
     - 7,713 (150 taken out, 2 put in)

Release 1.1 ends at 48.6 % of release 1.0's count, under the half that the
requirements ask for. By class, on the finished block (a buffer that
reaches several classes counts in each):

.. list-table::
   :header-rows: 1

   * - Buffers that reach
     - Release 1.0, global route
     - Release 1.1, tree
     - Release 1.1, global route
     - Release 1.1, finished
   * - macro inputs
     - 7,255
     - 3,429
     - 5,098
     - 5,014
   * - scan inputs
     - 9,085
     - 157
     - 2,038
     - 1,973
   * - flop data pins
     - 2,466
     - 1,365
     - 2,218
     - 2,205
   * - clock-gate enables
     - 16
     - 5
     - 8
     - 8
   * - output ports
     - 1
     - 1
     - 3
     - 3

The macro inputs now take two thirds of the hold buffers: the review's
row C6 (macro pins led ahead of their drivers) is still open.

Threshold-voltage recovery
==========================

``reports/vt_recovery.txt``: 140,717 LVT cells outside the clock network
(2,240 cells kept) were candidates.

.. code-block:: text

   slew bar 304.0 ps: 22 pins over it before, 16 after
    guard  swapped slew_back setup_back hold_back held_twins setup_WNS  hold_WNS
      150   103937       16     4388        0    99533      18.2       6.3
       80    18380        1     5624        0   112288      19.2       6.3
       40    11230        1     7210        0   116307      19.4       6.3
       20     3464        0     3003        0   116768      19.0       6.3
       10     1453        1     1394        0   116826      19.0       6.3
   before  func SS setup WNS 16.4 ps, FF hold WNS 6.1 ps
   after   func SS setup WNS 19.0 ps, FF hold WNS 6.3 ps
   Scan mode: swapped flops checked 12796, twins given back 0

116,826 cells (81.6 % of the 143,118 with a signal pin) ended RVT, 26,131
LVT and 161 SLVT. No hold path fell under its bar, so no flop gave its
twin back for hold. Sign-off's leakage of the cells is 0.07 mW (below).

Timing
======

Sign-off (``signoff run signoff/chakwal_dea.toml --record``, one corner a
session) and the finishing stage's ``reports/final_timing.txt`` (one
corner a session as well, ``flow/final_timing.tcl``), functional mode:

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
     - ``final_timing.txt``
     - Release 1.0 sign-off (r10-release)
   * - setup WNS at SS
     - +19.0 ps
     - +19.0 ps
     - +13.2 ps
   * - hold WNS at SS
     - +28.4 ps
     - +28.4 ps
     - +13.1 ps
   * - setup WNS at FF
     - +239.1 ps
     - +239.1 ps
     -
   * - hold WNS at FF
     - +6.3 ps
     - +6.3 ps
     - +6.0 ps

Hold is met at SS, TT (+15.4 ps) and FF in both modes; shift-mode setup at
SS is +48.0 ps. The finishing stage first read its SPEF once a corner in
one session with both corners loaded, and gave +9.1 ps of FF hold where
sign-off gave +6.3 ps (its two worst endpoints, scan inputs of RVT flops,
came out 2.9 ps better there). It now times each corner in a session of
its own, and the two agree to the tenth of a ps. The database, DEF and
netlist that the changed stage wrote were byte for byte those of the run
that sign-off judged; only the SPEF's date line differed.

Sign-off of the base
====================

``SIGNOFF FAIL chakwal_dea``: 27 groups passed; ``goals`` failed on the
cells' power alone (12.573 mW, at most 10), which ``signoff/pending`` now
lists under the key that sign-off reads (the row written before this run
used a key of the project's own, so the run counted it as unlisted). Every
group that passed in release 1.0 passes: routing (0 router markers), drc
(0 violations in 146 of 729 windows), lvs, electrical, slack, corners,
equiv, power, ir (0.83 %, 5.8 mV), gatesim, mutants (27 of 30, 19 of 20
in control), coverage and the rest. The run took 1,994 s at 8 cores (peak 13.6 GB in one process).

The first sign-off run of this session (before the slew bar) also failed
``electrical``, on the 6 pins named above.

Power
=====

Sign-off's power group (the workload at 983.04 MHz, TT) and
``make power-shares`` on its per-instance table:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (this run)
   * - power in all
     - 71.85 mW
   * - macros (``macro_power_mw``)
     - 59.28 mW
   * - cells (``cell_power_mw``, the goal's figure)
     - 12.57 mW (goal: at most 10.0)
   * - clock network (``clock_power_mw``; 2,240 cells)
     - 4.41 mW (internal 2.62, switching 1.77)
   * - registers (``sequential_power_mw``)
     - 3.89 mW
   * - other logic (``combinational_power_mw`` less the hold buffers)
     - 4.16 mW
   * - hold buffers (7,713)
     - 0.12 mW
   * - leakage of the cells
     - 0.07 mW (1.49 mW with the macros')

Release 1.0's run ``r10-release`` gave 70.74 mW in all and recorded no
split by class, so the comparison by class with release 1.0 has not been
made: it needs a power session on a routed release 1.0, which this run did
not have. What the figures show is that the clock network is a third of
the cells' power. With one level of gating, every branch down to the 238
leaf-level gates and gate copies toggles at every cycle, where release
1.0's unit gates stopped a whole unit's subtree; the review's row C4
foresaw 0.6 to 0.7 mW for an idle solver. The recovery took the leakage
down to a level where it no longer counts at TT, and the hold buffers'
share is small, so the goal cannot be met by either; it needs a cheaper
tree.

Utilisation and area
====================

``make vt-share``: 0.522 of the rows (20,257.3 um2 of cells in 38,843.3
um2), inside the band of 0.52 to 0.54; die 263.52 x 263.52 um less the
notch, 69,443 um2, under the goal's 70,586 um2.

Worst setup paths
=================

``make worst-paths`` (SS, extracted): the ten worst of each mode, with the
clock network delay to the launching and capturing registers. The shift
mode is timed to the scan inputs and outputs only (``scripts/worst_paths.tcl``
says why).

.. code-block:: text

   Worst setup paths, mode func, corner SS, 9_final.odb
   launch, capture: the clock network delay (propagated) to the launching and capturing register
   (ps, '-' for a port); arrival and required: the data path's, the clock edges included
   rank     slack    launch   capture   arrival  required  startpoint -> endpoint
   1         19.0     421.3     371.4    1351.4    1370.4  u_solver/u_reciprocal/estimate5_q[9]_reg -> u_solver/u_reciprocal/correction_high_q[22]_reg
   2         19.4     434.6     384.9    1355.3    1374.7  u_accumulator/u_acc_ram0/u_macro -> u_accumulator/record_q[2][31]_reg
   3         19.7     423.9     364.0    1328.1    1347.8  u_solver/g_normalise[4].u_normalise/exponent[1]_reg -> u_solver/g_lane[0].u_lane/a32_im_q[21]_reg
   4         20.1     421.2     368.9    1344.9    1365.0  u_accumulator/u_term_b/first_b[2]_reg -> u_accumulator/u_term_b/first_high_low[14]_reg
   5         20.1     421.5     357.2    1319.4    1339.5  u_fft/u_twiddle3/sample_im[1]_reg -> u_fft/u_twiddle3/ii[2][25]_reg
   6         20.1     425.8     361.0    1334.9    1355.0  u_fft/u_twiddle2/w_re[11]_reg -> u_fft/u_twiddle2/rr[2][23]_reg
   7         20.2     435.2     369.6    1339.1    1359.3  u_accumulator/u_acc_ram1/u_macro -> u_accumulator/record_q[5][25]_reg
   8         20.2     433.6     376.9    1336.2    1356.5  u_basis/power[13]_reg -> u_basis/re_product_high[20]_reg
   9         20.4     431.5     363.8    1342.8    1363.2  u_fft/u_twiddle2/w_im[7]_reg -> u_fft/u_twiddle2/ii[1][24]_reg
   10        20.4     406.0     364.0    1316.9    1337.3  u_solver/u_reciprocal/estimate_q[3]_reg -> u_solver/u_reciprocal/error1_q[13]_reg

.. code-block:: text

   Worst setup paths, mode shift, corner SS, 9_final.odb
   launch, capture: the clock network delay (propagated) to the launching and capturing register
   (ps, '-' for a port); arrival and required: the data path's, the clock edges included
   rank     slack    launch   capture   arrival  required  startpoint -> endpoint
   1       6760.8     430.0     426.0    1090.3    7851.0  u_input/ring_data[4][34]_reg -> scan_out[12]
   2       6793.3     428.8     426.0    1057.8    7851.0  u_input/ring_valid[13]_reg -> scan_out[11]
   3       6881.0     432.7     426.0     970.0    7851.0  u_basis/re_low[9]_reg -> scan_out[9]
   4       6939.0     420.0     426.0     912.1    7851.0  u_fft/u_twiddle3/sample_re[13]_reg -> scan_out[8]
   5       6972.9     414.9     426.0     878.2    7851.0  u_solver/g_lane[0].u_lane/u_cmac/middle_im_q[0][46]_reg -> scan_out[13]
   6       6982.6     418.4     426.0     868.5    7851.0  u_fft/u_stage6/line_re[3][11]_reg -> scan_out[3]
   7       6982.6     421.8     426.0     868.4    7851.0  u_fft/u_twiddle3/high_re[0]_reg -> scan_out[5]
   8       7018.6     426.0     368.1    3239.5   10258.1  scan_in[13] -> u_input/ring_data[4][37]_reg
   9       7038.8     421.7     426.0     812.3    7851.0  u_accumulator/u_term_b/second_product[26]_reg -> scan_out[7]
   10      7075.6     154.8     159.0     508.4    7584.0  u_registers/config_q[9]_reg -> scan_out[15]

In functional mode the ten worst paths hold 19.0 to 20.4 ps, the setup bar
of the recovery. Their launch delays (406 to 435 ps) stand 42 to 68 ps
above their capture delays (357 to 385 ps); these are the late and early
delays with the SDC's derates, so they spread wider than the tree's skew
of 56.9 ps, which the check reads without derates. The shift paths have
over 6.7 ns to spare; those to ``scan_out`` are timed to the port's
reference register's delay, as the shift SDC sets it.

Clip-drop revision
==================

The clip-drop ECO (``make eco-gds``, base ``build/flow3``) placed the
patched netlist on the new base: 11 cells added (the new flop
``u_input/capture_clip_reg``, nine gates of the changed cones and a scan
hold buffer), the dead gate ``_190561_`` (an RVT AOI21 of the base)
removed, 0 cells moved or resized, 25 nets to route. The new flop went on
the leaf ``clknet_1_1__leaf_core_clk_leaf0`` of ``core_clk`` (34 loads, its
driver 14.7 um away), with its enable on D, and at the end of chain 11,
7.6 um from its last flop. Its global-route estimate gave +241.0 ps of
setup and +34.8 ps of hold at its D pin.

Its held route's check takes about 42 GB a strip on this base (the
kernel's record of the process it killed). Two attempts at it were killed
out of memory while other runs of this session shared the machine; the
third ran alone, and its first check found 19 markers of the stage
(corner spacing on M2 and M3 and 4 shorts on M2), which released 14 nets
for a second attempt. The held route was still running when this record
was committed, so the revision has no sign-off run on the new base yet.

Markers of the route ECO's check
================================

The route ECO's last check covered the area of all 178 nets of the stage
in 5 strips (``reports/held_route_eco_check8_all.rpt``). It found no
marker of the stage, and 1,081 between other nets and cells, which the
stage does not judge. ``scripts/strip_markers.py`` placed each against the
bounds of its strip and against the others:

.. code-block:: text

   markers: 1081; on a strip bound (within 2 nm): 0
   on a line that markers of 5 or more nets share: 837
   (37 lines, such as y = 75.780, 103.752, 111.690, 139.662, 175.572,
   183.510, 211.482, 219.420, 247.392 um and x = 27.900, 31.932, 171.558,
   175.572, 195.480, 199.512, 219.438, 223.452 um)
   elsewhere: 244
   10 nm across or less in one axis: 957 (most are boxes of 8 by 0 or
   8 by 18 nm: end-of-line keep-out and metal spacing on M2 and M3)

None lies at a strip's edge, so the strips do not cause them. Four in five
lie on a few lines, each shared by markers of five or more unrelated nets,
at steps of 35.91 um in y (27.972 and 7.938 um apart in each step) and
about 24 um in x: the tiling of the checker's own windows, whose edge cuts
a wire's end into a sliver that looks like an end-of-line fault. Sign-off's
``routing`` group, which runs the router's checker afresh and leaves out
the markers at its tiles' edges, found 0 markers on the finished block, and
its ``drc`` group found 0 violations in its windows. They are therefore
false markers of the checker's tiles, not of the strips, and nothing was
rerouted for them. The 244 that lie elsewhere were not placed on a line
of their own by this study; sign-off reports none of them either. No
marker of this run lay within one net of the stage (release 1.0's four
nets with end-of-line markers have no counterpart here).

Pictures
========

``runs/r11-route-routed.png`` is the routed block (M2 to M7, from
``make picture`` on the finished database) and ``runs/r11-route-clock.png``
beside it the clock network alone: the 2,242 nets from the clock ports to
the register and macro clock pins, over the macros.
