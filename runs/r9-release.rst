==========
r9-release
==========

The release run: every part of ``make signoff`` for both revisions in the
release clone at commit 0eaa0d1, over the build folder of run
``r8-release``. Before it, the base's route ECO (``8_eco.odb``) was taken
on by hand from r8-release's saved attempts with the held route's
recurring-net rule, which cleared the one router marker that r8-release
had left, and the clip-drop revision was built again on that base.

Result: SIGNOFF PASS on ``chakwal_dea`` (29 groups passed) and on
``chakwal_dea_eco`` (30 groups passed). The project's own parts: scan
shift, four-state reset check, SLVT share and view read-back PASS on both;
clock tree FAIL and utilisation FAIL on both, with the figures of
r8-release. Release 1.0 is not made: the utilisation miss has had one
attempt (the README says why).

Steps
=====

* Commit 1732360 (``flow/held_route.py``): a net of the stage named again
  by the check takes its markers' held nets with it into the next
  attempt, with no keep-out for those markers; the attempt limit went
  from 16 to 24; the first attempt removes an earlier stage's check
  reports, which the rule reads.
* In the release clone, pulled to 1732360, the base's held route was
  resumed by hand at the check of attempt 16, on r8-release's attempt 16
  database, with the same work folder and report (``HELD_ATTEMPT=16
  HELD_PHASE=check``, 8 threads), 23:00 to 23:13. The route session's
  last lines (read the routed database, check that every net is routed
  and the antennas, connect the supplies, write ``8_eco.odb``) were run
  by hand, as in r8-release: every net routed, 0 antenna violations.
* Commit 715ac08 removed the two routing rows of ``signoff/pending``. The
  clone was pulled to it, ``8_eco.odb`` was stamped (``make stamps
  STAMPED=8_eco.odb``), and ``make signoff`` ran from 23:14. Its base
  parts gave the figures below: finishing, GDS and the hand-off views in
  12 minutes, the base's ``signoff run`` 23:26 to 00:03 (SIGNOFF PASS),
  and the own parts to 00:26. In the clip-drop build that followed, the held
  route's rule of 1732360 ran away: a held neighbour, once released,
  counted as recurring at its first marker and released its own
  neighbours, and the stage's markers went 6, 20, 18 and 32 and its nets
  from 7 to 47 over attempts 5 to 13. ``make signoff`` was stopped at
  01:32.
* Commit 0eaa0d1: a net counts as recurring only when the checks of two
  earlier attempts named it as a net of the stage. On the base's resumed
  attempt 16 this takes the same decision (``net1697`` had been named as
  a net of the stage in four earlier checks), so the base's products were
  stamped at 0eaa0d1 with ``make stamps`` (``8_eco.odb``, ``9_final.*``
  and the views: their inputs' content is unchanged), and the clip-drop
  revision's build (``make eco-gds eco-timing views-eco``) ran alone on
  the machine, 01:33 to 03:03 (peak 41.3 GB).
* From 03:03 the fourteen parts of ``make signoff`` ran at 0eaa0d1 as two
  ``make signoff`` runs side by side, one with the base's seven parts and
  one with the clip-drop revision's seven (``SIGNOFF_PARTS``, each with
  its own ``SIGNOFF_RESULTS`` and ``SIGNOFF_JOBS=6``), to fit the session;
  both builds found their stages made and ran nothing.

The base's sixteen attempts before the resumed ones ran under the rules
of commits before 1732360 (r8-release gives them), so a ``make
route-eco`` from an empty folder at 0eaa0d1 runs every attempt under the
last rule and can differ from this route. That run has not been made.

Held route of the base, attempts 16 to 18
=========================================

From ``reports/held_route_eco.txt``, at 8 threads:

.. code-block:: text

   check16: 1 nets, area (192.905 144.953) - (219.169 167.239) um in 1 strips
   check markers: 22, of which 1 involve this stage's nets or cells (Corner Spacing/M2 1); 21 lie between other nets and cells and are not this stage's
   nets in the markers: 2 _073366_ net1697
   held neighbours of nets that an earlier check named, released with them: 1 _073366_
   attempt 17: nets to route: 2 ... 2.7% of the block ... routing violations: 1, routed after 131 s
   held nets in the violations: 1 _073370_
   keep-outs in the violations, dropped: 1
   attempt 18: nets to route: 3 ... routing violations: 0, routed after 94 s
   check of attempt 18 clean: the check over every net of the stage follows
   check18 all: 714 nets, area (9.341 22.913) - (259.237 255.421) um in 6 strips
   markers within one net of the stage, not released: 16 (net21436, net4026, _026172_, net3381; M2)
   check markers: 1117, of which 0 involve this stage's nets or cells (none); 1101 lie between other nets and cells and are not this stage's
   checked after 504 s

The resumed part took 13 minutes; its peak resident memory was 40.0 GB
(``/usr/bin/time``, the check over every net). The 16 markers within
single nets of the stage are end-of-line and spacing markers a few
nanometres across, listed and not released (r8-release found the same);
sign-off's routing group found none of them (below). The 1,101 markers
between other nets and cells involve none of the stage's nets or cells;
sign-off's routing group, which judges the whole block, passed.

Sign-off of the base
====================

The base's ``signoff run`` ran twice on the same products: in ``make
signoff`` at 715ac08 (23:26 to 00:03, alone) and in the base's parts at
0eaa0d1 (03:04 to 03:47, beside the clip-drop revision's). Both gave the
same groups, items and figures line (the runs' logs compared):

.. code-block:: text

   PASS  lock, size, placement, structure, design, grid, bench, crossings,
         equiv, coverage, lvs (7 of 7), parasitics, electrical (13 of 13),
         slack (42 of 42), corners, macros, exceptions, clocks, sdc,
         constrained, power, gatesim, routing (6 of 6), ir, mutants,
         drc (3 of 3), rtl, goals, record
         note: the deck ran on 146 of the die's 729 windows; --seed draws others
         note: 76060 markers lie in 18 rules that stock blocks break too, and are not judged
   N/A   frozen, rebuilt, antenna, levels, faults
   SIGNOFF PASS chakwal_dea: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Worst paths of the run's reports (``timing/MODE/CORNER``) and its
figures:

.. code-block:: text

   func  SS setup  +13.2 ps  (setup_slack_func_SS_ns 0.01322)
   func  FF hold    +7.9 ps  u_accumulator/y_hold[28]_reg -> u_accumulator/u_term_a/second_b[12]_reg
   func  SS hold   +14.4 ps  u_solver/raw_record_q[469]_reg -> u_accumulator/record_q[14][17]_reg
   shift SS setup +196.7 ps  core_rst_n (input port) -> u_fft/u_stage2/g_rotate.u_operand/take_rotate_reg
   shift FF hold    +7.9 ps  u_accumulator/y_hold[28]_reg -> u_accumulator/u_term_a/second_b[12]_reg

Setup +13.2 ps (func SS), +178.4 ps (func TT), +241.6 ps (func FF);
hold +14.4 ps (SS), +11.6 ps (TT), +7.9 ps (FF), the same in both modes;
power 70.7 mW; IR drop 0.86 % (6.0 mV); cell area 20,367 um2; wire
723,335 um; 1,359,134 vias; router_violations 0; drc_violations 0;
core_clk skew 132.2 ps and port skew 62.2 ps as sign-off measures them
(``clock_skew_ns``, ``port_skew_ns``).

Own parts of the base: scan shift PASS (16 chains, 16,136 flops);
four-state reset check PASS; clock tree FAIL (core_clk skew 135.8 ps and
insertion up to 557.2 ps at SS, skew 81.1 ps at FF); SLVT share PASS
(0.12 %) and utilisation FAIL (0.541: 20,580.3 um2 of cells in
38,056.7 um2 of rows, band 0.52 to 0.54); view read-back PASS (Liberty against flat timing within 0.38 ps, up to 50.0 ps optimistic against flat timing with the SDC's derates, on ``scan_out[13]``).

The layout picture is ``runs/r9-release-routed.png`` (``make picture``
with ``PICTURE_DB`` set to the finished database).

Clip-drop revision
==================

``make eco-gds eco-timing views-eco`` at 0eaa0d1, alone on the machine,
01:33 to 03:03 (peak 41.3 GB). The placement stage on the new base: 9
cells added, 1 dead gate removed (``_187479_``), 0 moved or resized, 21
nets to route. Its held route (``reports/held_route_eco_clip.txt``, 8
threads, every attempt cut to its nets' areas):

.. list-table::
   :header-rows: 1

   * - Attempts
     - Nets routed
     - Router's violations
     - Check's markers of the stage
   * - 1
     - 21 (20.5 % of the block)
     - 0
     - 19: corner spacing 15 on M3, 4 shorts on M2 (as in r8-release)
   * - 2, 3
     - 14, 15
     - 1, then 0
     - 5: corner spacing 2 on M2, 3 on M3
   * - 4, 5
     - 6, 7
     - 1, then 0
     - 2 (corner spacing on M2)
   * - 6 to 13
     - 1 to 4
     - 0 to 4 an attempt (keep-outs dropped, held nets released)
     - 4, 2, 3, 1 after attempts 7, 9, 11 and 13
   * - 14
     - 1
     - 0
     - 1 (corner spacing on M3); the net had been named in two earlier
       checks, so its held neighbour ``_018183_`` was released with it
   * - 15
     - 2
     - 0
     - 0, and 0 in the check over all 31 nets that the stage routed (3
       strips, 312 s)

Route times 57 to 305 s, checks 18 to 335 s. Markers outside the stage's
nets and cells in the checked area (678) are not the stage's.

Timing before (base) and after (ECO) on extracted parasitics
(``reports/eco_clip_timing.txt``):

.. code-block:: text

   base  func  SS setup WNS  13.2 ps  hold WNS 14.4 ps
   base  func  FF setup WNS 241.6 ps  hold WNS  7.9 ps
   base  shift SS setup WNS 196.7 ps  hold WNS 14.4 ps
   eco   func  SS setup WNS  13.2 ps  hold WNS 14.4 ps
   eco   func  FF setup WNS 241.6 ps  hold WNS  7.9 ps
   eco   shift SS setup WNS 196.7 ps  hold WNS 14.4 ps

``signoff run signoff/chakwal_dea_eco.toml`` (the ``chakwal_dea_eco.run``
part, 03:03 to 03:48, beside the base's):

.. code-block:: text

   PASS  lock, size, placement, structure, grid, design, bench, coverage,
         equiv, frozen (10 of 10), parasitics, electrical (13 of 13),
         slack (42 of 42), corners, crossings, lvs (7 of 7), power,
         exceptions, clocks, sdc, constrained, ir, macros, gatesim,
         routing (6 of 6), rtl, mutants, drc (3 of 3), goals (3 of 3),
         record
         note: clock_tree: frozen.except allows 1 changes
         note: placement: frozen.except allows 1 changes
         note: the deck ran on 146 of the die's 729 windows; --seed draws others
   N/A   rebuilt, antenna, levels, faults
   SIGNOFF PASS chakwal_dea_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Figures: setup +13.2 ps (func SS), hold +7.9 ps (FF), power 70.75 mW, IR
drop 0.86 % (6.0 mV), cell area 20,368 um2, wire 723,911 um, 1,359,819
vias, 134,425 cells after synthesis of the patched RTL, 16,153 registers,
router_violations 0, drc_violations 0, cells_moved 0.

Own parts of the clip-drop revision: scan shift PASS (16 chains, 16,137
flops); four-state check of the patched RTL PASS; clock tree FAIL with the
base's figures (core_clk skew 135.8 ps, insertion up to 557.2 ps at SS;
81.1 ps of skew at FF); SLVT share PASS (0.12 %) and utilisation FAIL
(0.541: 20,581.2 um2 of cells in 38,056.7 um2 of rows); view read-back
PASS (Liberty against flat timing within 0.38 ps, up to 54.5 ps
optimistic against flat timing with the SDC's derates, on
``scan_out[13]``).

The tables that ended the two ``make signoff`` runs (03:03 to 04:07 and
03:04 to 04:07; the machine's free memory fell to 4.4 GB at 03:24 with
both sign-off runs at work):

.. code-block:: text

   Part                         Result
   chakwal_dea.build            PASS
   chakwal_dea.run              PASS
   chakwal_dea.scan-shift       PASS
   chakwal_dea.xcheck           PASS
   chakwal_dea.clock-tree       FAIL
   chakwal_dea.vt-share         FAIL
   chakwal_dea.views-check      PASS

   Part                         Result
   chakwal_dea_eco.build        PASS
   chakwal_dea_eco.run          PASS
   chakwal_dea_eco.scan-shift   PASS
   chakwal_dea_eco.xcheck       PASS
   chakwal_dea_eco.clock-tree   FAIL
   chakwal_dea_eco.vt-share     FAIL
   chakwal_dea_eco.views-check  PASS

A clean clone of commit 0eaa0d1 passed ``.ci/run`` in 11 min 35 s (58 min
of CPU), beside the own parts of both revisions.
