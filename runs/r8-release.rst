===========
r8-release
===========

``make signoff`` of both revisions in the release clone, over the build
folder of run ``r6-release``, with the held route's check of commits
4a9244b to 084e8f8 in the route ECO of both revisions. Before it, the
base's route ECO (``8_eco.odb``) was made under ``make route-eco`` and
then, after its held route failed, resumed by hand from its saved
attempts; the steps are below.

Result: SIGNOFF FAIL on both levels, each on one corner-spacing marker of the
router's check on M2 (``_073366_`` and ``net1697``), left by the base's
route ECO after sixteen attempts of its held route, and on pending rows
with nothing failing under them (removed by this commit). LVS, timing in
both modes at every corner, electrical, IR drop, the deck and the clip-drop
revision's frozen items pass on both. Release 1.0 is not made.

Commits and steps
=================

The release clone stood at commit bca0e89 and was moved on, its build
folder kept, as follows.

* de26d1f (a whole-stage check before the stage is called clean):
  ``make route-eco`` ran the shift and functional sessions (231 s and
  347 s: nothing to repair in shift mode; 346 cells added, none moved or
  resized, 684 nets to route) and the held route's attempts 1 to 4 at 8
  threads. Attempt 4's router stood at 12 violations, every one against a
  keep-out and none naming a held net, and the stage failed.
* 0117db4 (a later attempt's scratch database cut to the union of each
  net's own area; a keep-out that the route cannot keep clear of is
  dropped and its marker's held nets released): the held route was
  resumed by hand at the check of attempt 4, on attempt 4's written
  database, with the same work folder and report.
* 9a8f385 (a marker within one net of the stage is listed, not
  released) was pulled in before the check of attempt 9, and a17273a
  (markers left after the last attempt are listed and the database
  written) during the route of attempt 10. Attempt 10's route still ran
  the code before a17273a, stood at 8 violations against held nets that
  the last attempt could no longer release, and failed. Its check, run by
  hand with a17273a, found 4 markers, one a short on M2 (``net1792`` and
  ``net21447``). ``make signoff`` was started on that database and
  stopped during its finishing stage.
* 084e8f8 (sixteen attempts): the held route was resumed by hand at the
  check of attempt 10 and ran attempts 11 to 16. The route session's last
  lines (read the routed database, check that every net is routed and
  the antennas, connect the supplies, write ``8_eco.odb``) were run by
  hand, ``8_eco.odb`` was stamped with ``make stamps STAMPED=8_eco.odb``
  at commit 4ae6865, and ``make signoff`` ran from 18:59 at that commit.

A ``make route-eco`` from an empty folder at 4ae6865 runs all sixteen
attempts with that commit's rules, so its attempts 3 and 4 may be cut
to their nets' area and its result can differ from this one.

Held route of the base
======================

From ``reports/held_route_eco.txt``. Route times are each attempt's own,
at 8 threads; "cut" is the share of the block that the scratch database
kept.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Nets routed
     - Scratch database
     - Router's violations
     - Check's markers of the stage
     - Route, check
   * - 1
     - 684
     - not cut (94.7 %)
     - 10 against 10 held nets, released
     - not checked
     - 1,293 s
   * - 2
     - 694
     - not cut
     - 0
     - 151: corner spacing 62 on M2 and 77 on M3, 12 end-of-line and
       spacing on M2; 139 keep-outs
     - 1,075 s, 494 s
   * - 3
     - 89
     - not cut (90.6 %), 139 keep-outs
     - 18; 4 held nets released
     - not checked
     - 1,416 s
   * - 4
     - 93
     - not cut
     - 12 against keep-outs: the stage failed (de26d1f)
     - 41 (checked by hand with 0117db4): corner spacing 15 on M2 and
       14 on M3, 12 end-of-line and spacing on M2
     - 1,263 s, 455 s
   * - 5
     - 30
     - 20.3 % (30 regions)
     - 23; 8 keep-outs dropped, 6 held nets released
     - not checked
     - 1,260 s
   * - 6, 7
     - 36, 36
     - 20.5 %
     - 1 (a keep-out dropped), then 0
     - 26 after attempt 7: corner spacing 7 on M2 and 3 on M3, 16
       end-of-line and spacing on M2
     - 459 s, 393 s, 488 s
   * - 8, 9
     - 12, 18
     - 12.1 %, 14.5 %
     - 6 (3 keep-outs dropped, 6 held nets released), then 0
     - 13 after attempt 9: corner spacing 6 on M2 and 7 on M3; markers
       within one net listed apart from here on
     - 637 s, 226 s, 347 s
   * - 10
     - 7
     - 8.3 %
     - 8 against held nets; the stage failed (code before a17273a)
     - 4: corner spacing 1 on M2 and 2 on M3, a short on M2
       (``net1792``, ``net21447``)
     - 430 s, 130 s
   * - 11 to 15
     - 3, 5, 2, 3, 3
     - 2.7 to 3.1 %
     - 4, 0, 2, 2, 0
     - 7 after attempt 12, 1 after attempt 15 (corner spacing)
     - 87 to 204 s a route, 26 to 29 s a check
   * - 16
     - 1
     - 2.7 %
     - 1 against a held net (``_073370_``) and a dropped keep-out
     - 1: corner spacing on M2 at (218.0, 164.1) um, ``net1697``
       against a held neighbour; listed, the database written
     - 132 s, 24 s

Every attempt after the first spot went round the same few nets near
(192 to 222, 138 to 167) um: ``net1697``, ``net1792`` and ``net21447``
came back in attempts 8 to 16. The check of attempt 16 covered only
``net1697``'s area: since no attempt after the first checked clean, the
check over every net of the stage did not run, and sign-off's routing
group is the whole-block check of this database.

Markers within one net of the stage, listed and not released (checks of
attempts 9 and 10): end-of-line keep-out and spacing markers, each a few
nanometres across, on ``net4026``, ``net21436``, ``_026172_`` and
``net3381`` (M2), which stay in the database, and on ``net1697`` (M3),
which was rerouted after and had none in the later checks.

Peak memory: 37.7 GB in the uncut attempts (router's report), about 23 GB
in attempt 5 (cut to 20 %), 10 GB in attempts 11 to 16; a check strip
about 25 GB. The route ECO ran alone on the machine.

Finishing and sign-off of the base
==================================

``make signoff`` at commit 4ae6865 from 18:59: finishing, GDS and the
hand-off views (part ``chakwal_dea.build``) PASS; then the base's
``signoff run`` (part ``chakwal_dea.run``, 19:06 to 19:49):

.. code-block:: text

   PASS  lock, size, placement, structure, grid, design, bench, crossings,
         coverage, equiv, lvs (7 of 7), electrical (13 of 13), parasitics,
         slack (42 of 42), corners, macros, exceptions, sdc, clocks,
         constrained, gatesim, power, ir, rtl, mutants, goals, record
   FAIL  drc          3 of 4 items passed
         fail pending/*: nothing fails under the pending row chakwal_dea:drc: remove the row
         note: the deck ran on 146 of the die's 729 windows; --seed draws others
   OPEN  routing      5 of 6 items passed
         fail rules/Corner_Spacing/M2: 1 ...: _073366_ and net1697 at 212.605 165.141 um
   SIGNOFF FAIL chakwal_dea (not signed off): 27 passed; failed: drc; open: routing

The deck's corner-spacing rules (M2.S.6, M3.S.6) found nothing in their
windows, against r6-release's 62, and LVS passes. What keeps the base from
SIGNOFF PASS is the one router marker and the stale ``chakwal_dea:drc``
row, which this commit removes.

Worst paths of the sign-off run's reports (``timing/MODE/CORNER``), and
the run's figures:

.. code-block:: text

   func  SS setup  +13.2 ps  (setup_slack_func_SS_ns 0.01322)
   func  FF hold    +7.9 ps  u_accumulator/y_hold[28]_reg -> u_accumulator/u_term_a/second_b[12]_reg
   func  SS hold   +14.4 ps  u_solver/raw_record_q[469]_reg -> u_accumulator/record_q[14][17]_reg
   shift SS setup +196.7 ps  core_rst_n (input port) -> u_fft/u_stage2/g_rotate.u_operand/take_rotate_reg
   shift FF hold    +7.9 ps  u_accumulator/y_hold[28]_reg -> u_accumulator/u_term_a/second_b[12]_reg

Setup +13.2 ps (func SS), +178.4 ps (func TT), +241.6 ps (func FF);
hold +14.4 ps (SS), +11.6 ps (TT), +7.9 ps (FF), the same in both modes;
power 70.7 mW; IR drop 0.86 % (6.0 mV); cell area 20,367 um2; wire
723,335 um; 1,359,129 vias; router_violations 1; drc_violations 0.

Own parts of the base: scan shift PASS (16 chains, 16,136 flops, 123 s);
four-state reset check PASS; clock tree FAIL (core_clk skew 135.8 ps and
insertion up to 557.2 ps at SS, skew 81.1 ps at FF); SLVT share PASS
(0.12 %) and utilisation FAIL (0.541: 20,580.3 um2 of cells in
38,056.7 um2 of rows, band 0.52 to 0.54); view read-back PASS (Liberty against flat timing within 0.38 ps, up to 50.0 ps optimistic against flat timing with the SDC's derates).

The layout picture is ``runs/r8-release-routed.png`` (``make picture``
with ``PICTURE_DB`` set to the finished database).

Clip-drop revision
==================

The ECO's stages on this run's finished base (``make eco-gds eco-timing
views-eco``, commit 4ae6865) were started beside the base's sign-off run,
as in r6-release, and the first strip of the held route's first check was
killed by the kernel out of memory (status -9), which failed the stage.
They were started again when the base's sign-off run had ended, beside
the base's own parts, and ``make signoff`` was held (SIGSTOP) before the
base's last own part until they had finished, so that it found the ECO's
stages made. Synthesis of the patched RTL and the placement stage were
kept by their stamps from the first start.

Held route of the clip-drop nets (``reports/held_route_eco_clip.txt``), at
8 threads, every attempt cut to its nets' areas:

.. list-table::
   :header-rows: 1

   * - Attempts
     - Nets routed
     - Router's violations
     - Check's markers of the stage
   * - 1
     - 21 (20.5 % of the block)
     - 0
     - 19: corner spacing 15 on M3, 4 shorts on M2 (the r6-release and
       r7-held-check shorts round ``u_input/capture_clip_reg``)
   * - 2, 3
     - 14, 15
     - 1 (held ``clknet_2_2__leaf__075874_`` released), then 0
     - 5: corner spacing 2 on M2 and 3 on M3; no short
   * - 4, 5
     - 6, 7
     - 1, then 0
     - 2 (corner spacing on M2)
   * - 6 to 13
     - 1 to 4
     - 0 to 4 an attempt (keep-outs dropped, held nets released)
     - 4, 2, 3, 1 after attempts 7, 9, 11 and 13
   * - 14, 15
     - 1, 1
     - 0, 0
     - 1 after attempt 14; 0 after attempt 15, and 0 in the check over
       all 30 nets that the stage routed (3 strips, 335 s)

Route times 56 to 301 s, checks 19 to 306 s; the stage's held route took
about an hour. Markers outside the stage's nets and cells in the
checked area (679) are not the stage's; the base's one marker lies among
them.

``signoff run signoff/chakwal_dea_eco.toml`` (the ``chakwal_dea_eco.run``
part, 21:20 to 22:14):

.. code-block:: text

   PASS  frozen       10 of 10 items passed
   PASS  goals        3 of 3 items passed (0 cells moved)
   PASS  equiv, slack (42 of 42), electrical, corners, mutants, power, ir,
         gatesim, rtl, record and the rest
   FAIL  lvs          7 of 8 items passed
         fail pending/*: nothing fails under the pending row chakwal_dea_eco:lvs: remove the row
   OPEN  routing      5 of 6 items passed
         fail rules/Corner_Spacing/M2: 1 ...: _073366_ and net1697 at 212.605 165.141 um
   FAIL  drc          3 of 4 items passed
         fail pending/*: nothing fails under the pending row chakwal_dea_eco:drc: remove the row
   SIGNOFF FAIL chakwal_dea_eco (not signed off): 27 passed; failed: drc, lvs; open: routing

Figures: setup +13.2 ps (func SS), hold +7.9 ps (FF), power 70.8 mW, IR
drop 0.86 %, cell area 20,368 um2, wire 723,912 um, 134,425 cells after
synthesis of the patched RTL, 16,153 registers, router_violations 1
(the base's), drc_violations 0. The ECO placement stage: 9 cells added,
1 dead gate removed (``_187479_``), 0 moved or resized, 21 nets to route.
Timing before (base) and after (ECO) on extracted parasitics
(``reports/eco_clip_timing.txt``):

.. code-block:: text

   base  func  SS setup WNS  13.2 ps  hold WNS 14.4 ps
   base  func  FF setup WNS 241.6 ps  hold WNS  7.9 ps
   base  shift SS setup WNS 196.7 ps  hold WNS 14.4 ps
   eco   func  SS setup WNS  13.2 ps  hold WNS 14.4 ps
   eco   func  FF setup WNS 241.6 ps  hold WNS  7.9 ps
   eco   shift SS setup WNS 196.7 ps  hold WNS 14.4 ps

Own parts of the clip-drop revision: scan shift PASS (16 chains, 16,137
flops); four-state check of the patched RTL PASS; clock tree FAIL with the base's
figures (core_clk skew 135.8 ps, insertion up to 557.2 ps at SS; 81.1 ps
of skew at FF); SLVT share PASS (0.12 %) and utilisation FAIL (0.541:
20,581.2 um2 of cells in 38,056.7 um2 of rows); view read-back PASS (Liberty against
flat timing within 0.38 ps, up to 54.5 ps optimistic against flat timing
with the SDC's derates, on ``scan_out[13]``).

The table that ended ``make signoff``:

.. code-block:: text

   Part                         Result
   chakwal_dea.build            PASS
   chakwal_dea.run              FAIL
   chakwal_dea.scan-shift       PASS
   chakwal_dea.xcheck           PASS
   chakwal_dea.clock-tree       FAIL
   chakwal_dea.vt-share         FAIL
   chakwal_dea.views-check      PASS
   chakwal_dea_eco.build        PASS
   chakwal_dea_eco.run          FAIL
   chakwal_dea_eco.scan-shift   PASS
   chakwal_dea_eco.xcheck       PASS
   chakwal_dea_eco.clock-tree   FAIL
   chakwal_dea_eco.vt-share     FAIL
   chakwal_dea_eco.views-check  PASS

``make signoff`` ran from 18:59 to 22:31 with the hold from 19:57 to
21:17 (the ECO's build beside it, 19:49 to 21:17). A clean clone of commit
c9178d7 (this record's first full form) passed ``.ci/run`` in 11 min 32 s
(57 min of CPU), beside the last own parts of ``make signoff``.
