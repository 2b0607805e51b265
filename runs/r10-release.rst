===========
r10-release
===========

The release run: one ``make signoff`` at commit c2ccd79 in the release
clone (a clean checkout of that commit, ``git status`` clean) over the build
folder of run ``r9-release``. Commit c2ccd79 changed only
``flow/route_eco.tcl`` among the flow's inputs, so the content stamps reran
the base's route ECO from ``8_droute.odb`` and every stage after it, and
the clip-drop revision's build; nothing before the route ECO ran. The
base's build (``make gds views``, the first part of ``make signoff``) was
started first as a part of its own (``make signoff
SIGNOFF_PARTS=chakwal_dea.build``, 05:08 to 06:00), so that its figures
could be read before the rest; the one ``make signoff`` that followed (from
06:01) found the base's build made, ran nothing for it, and ran all
fourteen parts in turn.

Result: SIGNOFF PASS on ``chakwal_dea`` (29 groups passed) and on
``chakwal_dea_eco`` (30 groups passed). The project's own parts: scan
shift, four-state reset check, SLVT share, utilisation and view read-back
PASS on both; clock tree FAIL on both, the miss listed after three
attempts. The routed utilisation, 0.541 on r9-release, is 0.540 on both
revisions. The run took 06:01 to 09:03; ``make signoff`` exits 1 because
of the two clock-tree parts, as it should. This is release 1.0
(commit c2ccd79).

Utilisation, before and after
=============================

.. list-table::
   :header-rows: 1

   * - Figure
     - r9-release
     - r10-release
   * - Routed utilisation of the rows (``make vt-share``), base
     - 0.541 (20,580.3 um2), FAIL
     - 0.540 (20,541.3 um2), PASS
   * - The same, clip-drop revision
     - 0.541 (20,581.2 um2), FAIL
     - 0.540 (20,542.2 um2), PASS
   * - Route ECO: cells added / removed
     - 346 / 0
     - 29 / 150
   * - Route ECO: hold margin, hold buffers added
     - 10 ps, 314
     - 6 ps, 28
   * - Route ECO: nets routed, held-route attempts
     - 684, 18 (over two sessions)
     - 209, 5
   * - Sign-off hold at FF / setup at SS
     - +7.9 / +13.2 ps
     - +6.0 / +13.2 ps

The cells before the route ECO (``8_droute.odb``, unchanged between the
two runs) covered 20,549.7 um2, 0.53997 of the rows; the route ECO of
r9-release added 30.6 um2 and that of r10-release took 8.5 um2 away.

Base route ECO (commit c2ccd79)
===============================

Sessions (``/usr/bin/time``): shift 243 s, functional 335 s, route 1,947 s,
at 8 threads; the route's peak memory was not measured (the router's own
peak in the scratch database was 10.6 GB).

* Shift session: no hold repair needed (FF hold +13.3 ps on the scan
  inputs); every hold buffer's shift-mode slack written for the recovery.
* Functional session: 150 hold buffers of the tree and global-route stages
  taken out (of 6,420 with at least 30 ps in both modes; their worst paths
  had 36.1 to 62.8 ps of hold slack, their SS delays 19.9 to 44.5 ps; listed
  in ``reports/eco_recovered_buffers.txt``); one driver swapped to SLVT
  (``place2538``, BUFx5) for the 38 slew misses of its net; one slew
  buffer; one hold buffer for the one miss (-3.3 ps at
  ``u_solver/u_reciprocal/error0_q[7]_reg/SI``) and 27 for the endpoints
  under the 6 ps margin. 29 cells added, 1 resized, 0 moved, 150 removed,
  209 nets to route (684 on r9-release).

.. code-block:: text

   before  SS setup WNS 13.2 ps  hold WNS 12.7 ps;  FF hold WNS -3.3 ps;  slew misses 38
   after   SS setup WNS 13.2 ps  hold WNS 13.1 ps;  FF hold WNS  6.0 ps;  slew misses 0

Held route (``reports/held_route_eco.txt``, 8 threads):

.. list-table::
   :header-rows: 1

   * - Attempt
     - Nets routed
     - Route
     - Check's markers of the stage
   * - 1
     - 209 (26.0 % of the block)
     - 323 s, 0 violations
     - 27 (corner spacing 6 on M2, 21 on M3), 420 s
   * - 2
     - 22
     - 180 s, 0 violations
     - 5 (corner spacing 2 on M2, 3 on M3), 303 s
   * - 3, 4
     - 5, then 6 (one held net released after a router violation)
     - 103 s, 61 s
     - 2 (corner spacing on M3), 17 s; two nets named by two earlier
       checks took their held neighbours along
   * - 5
     - 4
     - 60 s, 0 violations
     - 0, and 0 over all 212 nets of the stage (5 strips, 432 s)

0 antenna violations. r9-release's base needed eighteen attempts over two
sessions for 684 nets; this route ECO ran whole from ``8_droute.odb`` with
every attempt under the last rules, which closes the item that r9-release
left open (a route ECO run from its start under the last rules).

Sign-off of the base
====================

``signoff run signoff/chakwal_dea.toml`` (the ``chakwal_dea.run`` part,
06:01 to 06:32):

.. code-block:: text

   PASS  lock, size, structure, placement, design, grid, bench, crossings,
         equiv, coverage, lvs (7 of 7), parasitics, electrical (13 of 13),
         slack (42 of 42), corners, power, exceptions, clocks, sdc,
         constrained, gatesim, macros, ir, routing (6 of 6), mutants,
         drc (3 of 3), rtl, goals, record
         note: the deck ran on 146 of the die's 729 windows; --seed draws others
         note: 76050 markers lie in 18 rules that stock blocks break too, and are not judged
   N/A   rebuilt, frozen, antenna, levels, faults
   SIGNOFF PASS chakwal_dea: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Worst paths of the run's reports and its figures:

.. code-block:: text

   func  SS setup  +13.2 ps  (setup_slack_func_SS_ns 0.013238)
   func  FF hold    +6.0 ps  u_solver/raw_record_q[427]_reg -> u_solver/g_normalise[5].u_normalise/exponent[4]_reg
   func  SS hold   +13.1 ps  u_solver/raw_record_q[451]_reg -> u_accumulator/record_q[14][6]_reg
   shift SS setup +197.0 ps  core_rst_n (input port) -> u_fft/u_stage2/g_rotate.u_operand/take_rotate_reg
   shift FF hold    +6.0 ps  u_solver/raw_record_q[427]_reg -> u_solver/g_normalise[5].u_normalise/exponent[4]_reg

Setup +13.2 ps (func SS), +178.2 ps (func TT), +241.6 ps (func FF); hold
+13.1 ps (SS), +9.8 ps (TT), +6.0 ps (FF), the same in both modes; power
70.7 mW; IR drop 0.86 % (6.0 mV); cell area 20,328 um2 (sign-off's
figure); wire 722,867 um; 1,356,154 vias; router_violations 0;
drc_violations 0; core_clk skew 132.1 ps and port skew 62.1 ps as sign-off
measures them.

Against r9-release, FF hold fell from +7.9 to +6.0 ps, the route ECO's new
margin: the route comparison of ``r10-route-drift``, run again on this
run's block and sign-off parasitics, again gave at most 0.97 ps between
the route ECO's session and sign-off (0.76 ps at SS).

Own parts of the base: scan shift PASS (16 chains, 16,136 flops);
four-state reset check PASS; clock tree FAIL (core_clk skew 135.7 ps and
insertion up to 557.1 ps at SS, skew 81.1 ps at FF; fabric_clk within
bounds); SLVT share PASS (0.12 %) and utilisation PASS (0.540: 20,541.3
um2 of cells in 38,056.7 um2 of rows, band 0.52 to 0.54; 0.541 on
r9-release); view read-back PASS (Liberty against flat timing within
0.30 ps; up to 50.0 ps optimistic against flat timing with the SDC's
derates, on ``scan_out[13]`` at SS).

The layout picture is ``runs/r10-release-routed.png`` (``make picture``
with ``PICTURE_DB`` set to the finished database, in a scratch folder).

Clip-drop revision
==================

``make eco-gds eco-timing views-eco`` (the ``chakwal_dea_eco.build``
part, 06:59 to 08:06, alone on the machine). The synthesis of the patched
RTL was made already (its inputs unchanged). The placement stage on the
new base: 9 cells added, 1 dead gate removed (``_187479_``), 0 moved or
resized, 21 nets to route; the new flop ``u_input/capture_clip_reg`` on
the leaf ``clknet_3_2__leaf_input_clk_regs`` and at the end of chain 13.
Its held route (``reports/held_route_eco_clip.txt``, 8 threads, 07:01 to
07:47):

.. list-table::
   :header-rows: 1

   * - Attempts
     - Nets routed
     - Router's violations
     - Check's markers of the stage
   * - 1
     - 21 (20.5 % of the block), 224 s
     - 0
     - 18: corner spacing 14 on M3, 4 shorts on M2
   * - 2
     - 13
     - 0
     - 5: corner spacing 2 on M2, 3 on M3
   * - 3, 4
     - 6, then 7
     - 1, then 0
     - 2 (corner spacing on M2)
   * - 5 to 12
     - 1 to 4
     - 0 to 4 an attempt (held nets released)
     - 4, 2, 3, 1 after attempts 6, 8, 10 and 12
   * - 13
     - 1
     - 0
     - 1 (corner spacing on M3); the net had been named in two earlier
       checks, so its held neighbour ``_018183_`` was released with it
   * - 14
     - 2, 53 s
     - 0
     - 0, and 0 in the check over all 30 nets that the stage routed (3
       strips, 259 s)

Timing before (base) and after (ECO) on extracted parasitics
(``reports/eco_clip_timing.txt``):

.. code-block:: text

   base  func  SS setup WNS  13.2 ps  hold WNS 13.1 ps
   base  func  FF setup WNS 241.6 ps  hold WNS  6.0 ps
   base  shift SS setup WNS 197.0 ps  hold WNS 13.1 ps
   eco   func  SS setup WNS  13.2 ps  hold WNS 13.1 ps
   eco   func  FF setup WNS 241.4 ps  hold WNS  6.0 ps
   eco   shift SS setup WNS 196.9 ps  hold WNS 13.1 ps

At the block-accept registers and the accumulator macros' write enables
(SS, functional; ``reports/eco_clip_timing_*_func_SS.paths``): the base's
write enables keep 366.9 ps of setup slack (``u_accumulator/phase_q[0]_reg``
to ``u_acc_ram2``) and ``front_accept_q`` 325.5 ps; on the clip-drop
revision ``buffer_accept_q`` has 376.4 ps from the clip flag and
``front_accept_q`` 324.0 ps.

``signoff run signoff/chakwal_dea_eco.toml`` (the ``chakwal_dea_eco.run``
part, 08:06 to 08:33):

.. code-block:: text

   PASS  lock, size, placement, structure, grid, bench, equiv, design,
         crossings, frozen (10 of 10), coverage, parasitics, electrical
         (13 of 13), slack (42 of 42), corners, lvs (7 of 7), macros,
         power, clocks, sdc, exceptions, constrained, gatesim, ir, mutants,
         routing (6 of 6), rtl, drc (3 of 3), goals (3 of 3), record
         note: clock_tree: frozen.except allows 1 changes
         note: placement: frozen.except allows 1 changes
         note: the deck ran on 146 of the die's 729 windows; --seed draws others
   N/A   rebuilt, antenna, levels, faults
   SIGNOFF PASS chakwal_dea_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Figures: setup +13.2 ps (func SS), hold +13.1, +9.8 and +6.0 ps (SS, TT,
FF), power 70.74 mW, IR drop 0.86 % (6.0 mV), cell area 20,329 um2, wire
723,444 um, 1,356,812 vias, 134,425 cells after synthesis of the patched
RTL, 16,153 registers, router_violations 0, drc_violations 0,
cells_moved 0.

Own parts of the clip-drop revision (08:33 to 09:03): scan shift PASS (16
chains, 16,137 flops); four-state check of the patched RTL PASS; clock
tree FAIL with the base's figures (core_clk skew 135.7 ps, insertion up to
557.1 ps at SS; 81.1 ps of skew at FF); SLVT share PASS (0.12 %) and
utilisation PASS (0.540: 20,542.2 um2 of cells in 38,056.7 um2 of rows);
view read-back PASS (Liberty against flat timing within 0.38 ps, up to
54.5 ps optimistic against flat timing with the SDC's derates, on
``scan_out[13]``).

The table that ended the ``make signoff`` run:

.. code-block:: text

   Part                         Result
   chakwal_dea.build            PASS
   chakwal_dea.run              PASS
   chakwal_dea.scan-shift       PASS
   chakwal_dea.xcheck           PASS
   chakwal_dea.clock-tree       FAIL
   chakwal_dea.vt-share         PASS
   chakwal_dea.views-check      PASS
   chakwal_dea_eco.build        PASS
   chakwal_dea_eco.run          PASS
   chakwal_dea_eco.scan-shift   PASS
   chakwal_dea_eco.xcheck       PASS
   chakwal_dea_eco.clock-tree   FAIL
   chakwal_dea_eco.vt-share     PASS
   chakwal_dea_eco.views-check  PASS
   make: *** [verify.mk:95: signoff] Error 1

Part times: the base's sign-off run 06:01 to 06:32, its own parts to
06:59 (the scan shift 785 s); the clip-drop build 06:59 to 08:06; its
sign-off run to 08:33; its own parts to 09:03.

Weaknesses seen in this run
===========================

* The finishing stage's report (``reports/final_timing.txt``) gave FF hold
  +0.1 ps where sign-off gave +6.0 ps: ``flow/finish.tcl`` reads its SPEF
  once with both corners loaded, which the sign-off tool's closing notes
  name as a cause of a fast-corner hold about 6 ps off. Not corrected in
  this run (it reruns every stage from the finishing one).
* The recovery of hold buffers does not time the shift mode again after
  its removals, and times the merged nets without their new wires; sign-off
  found both modes met and no slew miss.
* The SS slew of 693 pins lies between 250 and 320 ps (106 on r9-release),
  since the route ECO's slew margin is now 5 % rather than 20 %; none is
  over the limit.
* The run's CI: a clean clone of commit 8d4d996 (the flow's inputs as at
  c2ccd79, with the drift script's refactor and records) passed
  ``.ci/run`` in 10 min 42 s beside the clip-drop revision's own parts.
