==========
r6-release
==========

The release run: one ``make signoff`` from a clean clone, over the build
folder of ``r5-signoff``, whose stamps kept every stage up to the detailed
route. The route ECO ran again with its detailed route replaced by the held
route (``flow/held_route.py``), the block was finished from it
(``FINAL_SOURCE=8_eco``), and the clip-drop revision was built for the
first time through its sign-off.

Result: SIGNOFF FAIL on both levels, and release 1.0 is not made. On
``chakwal_dea`` setup and hold are met in both modes at every corner and
no pin is over the slew limit: the last hold endpoint and the slew net of
``r5-signoff`` are closed. What fails is the held route's work: 139
corner-spacing markers of the router's check (``routing``) and 62 of the
deck (``drc``). ``slack`` and ``electrical`` failed only because
``signoff/pending`` still listed them with nothing failing under them.
``chakwal_dea_eco`` meets timing as the base does and keeps everything
frozen (0 cells moved), but adds two shorts of its own held route
(``lvs``) to the base's markers, and its ``record`` group had no rows.

Commits and restarts
====================

The clone started at commit 1fc2c49 and was moved on three times, each
time with its build folder kept, so that only the stages whose inputs had
changed ran again:

* 1fc2c49: the held route's first attempt stood at 10 shorts on M2 against
  held wires from its tenth pass on. It was stopped, and commit 45159a3
  made the route release the held nets that the router's last violations
  name and route again (at most three attempts of 15 passes).
* 45159a3: the second attempt finished clean, but it ran as a child of the
  first, both held a scratch database of about 25 GB, and the kernel's
  out-of-memory killer took the first, so the route session failed.
  Commit 2b15a4b makes a further attempt replace the process. The
  session's last lines (read the routed database, check that every net is
  routed and the antennas, connect the supplies, write ``8_eco.odb``) were
  run by hand on the second attempt's database, ``8_eco.odb`` was stamped
  with ``make stamps STAMPED=8_eco.odb``, and ``make final`` and ``make
  signoff`` ran on. That sign-off run failed LVS's ``gds/wires`` item: 18
  wire ends of the database were missing from the GDS.
* cdd2995 and b41ba03: the cause was the repair sessions' extraction, which
  ordered the database's wires before the sessions wrote it (the physical
  document, section Routing and finishing). A copy of that finished
  database with the copied wires split (cdd2995) still lacked 13 wire ends
  in sign-off's LVS group. From b41ba03 the sessions take their parasitics
  from ``flow/extract.tcl`` in a session of its own, and ``make signoff``
  ran again from the route ECO; the figures below are from this last
  start, which ran without a hand step.

While the base's sign-off run went on, the clip-drop revision's build
(``make eco-gds eco-timing views-eco``) ran beside it in the same clone,
so that ``make signoff`` found its stages made. Its first start stopped on
the route's memory guard (26 GB free against 30) and ran again with
``ROUTE_MEMORY_GB=12``. To have the clip-drop revision's figures early, a
``signoff run`` of ``chakwal_dea_eco`` with ``--out`` of its own
(``eco_preview``) ran beside the base's own parts; its router check was
killed by the kernel (exit -9) while two sign-off runs shared the memory.
``make scan-shift-eco`` also ran beside ``make signoff``. A second make of
the other clip-drop checks started at the same time raced it on the
patched RTL copy (``eco-rtl``) and stopped; it left a nested copy of
``rtl/`` inside ``build/eco/rtl``, which was deleted by hand, the patched
sources being unchanged. ``make signoff`` ran the clip-drop revision's
``signoff run`` and own parts itself.

Route ECO of the base
=====================

.. list-table::
   :header-rows: 1

   * - Session
     - Time
     - What it did
   * - shift
     - 231 s
     - nothing to repair: shift hold +39.1 ps at SS and +13.3 ps at FF
   * - func
     - 351 s
     - 24 slew and 2 capacitance misses (32 buffers on 25 nets), no setup
       miss, 1 hold endpoint under 0 and 313 more under the 10 ps margin
       (314 hold buffers, stopped at the cap of 0.2 % new cells); 346
       cells added, none moved or resized, 684 nets to route
   * - route (held route)
     - 2,242 s
     - attempt 1: 684 nets, 10 shorts on M2 against 10 held nets after 15
       passes (1,243 s); attempt 2: those 10 released, 694 nets, 0
       violations (968 s); no path split; peak about 26 GB at 8 threads;
       no antenna violation

The session's own timing on extracted parasitics before and after
(``reports/eco_func_before_timing.txt`` and ``_after_``, before the held
route):

.. code-block:: text

   before  SS setup WNS 13.2 ps  hold WNS 12.7 ps
           FF setup WNS 241.6 ps hold WNS -3.3 ps   1 hold endpoint below 0, 38 slew misses
   after   SS setup WNS 13.2 ps  hold WNS 14.4 ps
           FF setup WNS 241.6 ps hold WNS 6.7 ps    0 hold endpoints below 0, 0 slew misses

After the held route, the finishing stage's report on OpenRCX parasitics
(``reports/final_timing.txt``):

.. code-block:: text

   SS   func  setup WNS     13.2 ps  TNS        0.0 ps  hold WNS     14.4 ps  TNS        0.0 ps
   FF   func  setup WNS    240.6 ps  TNS        0.0 ps  hold WNS      1.6 ps  TNS        0.0 ps

with no slew or capacitance miss (``reports/final_electrical.txt`` empty)
and 366.7 ps of setup slack at the accumulator macros' write enables
(``reports/final_accept.txt``).

Stages after the route ECO: finishing 155 s, GDS 14 s, views 13 s, SPEF
view 54 s, Liberty views 106 s (SS) and 102 s (FF), SDC views 85 s and
75 s.

Sign-off of the base
====================

``signoff run signoff/chakwal_dea.toml`` (the ``chakwal_dea.run`` part):

.. code-block:: text

   PASS  parasitics, corners, lvs, power, macros, clocks, exceptions, sdc,
         constrained, gatesim, ir, rtl, mutants, goals, record and the
         functional groups
   FAIL  electrical   13 of 14 items passed
         fail pending/*: nothing fails under the pending row chakwal_dea:electrical: remove the row
   FAIL  slack        42 of 43 items passed
         fail pending/*: nothing fails under the pending row chakwal_dea:slack: remove the row
   FAIL  drc          3 of 5 items passed
         fail rule/M2.S.6: 28 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
         fail rule/M3.S.6: 34 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
         note: the deck ran on 146 of the die's 729 windows; --seed draws others
   FAIL  routing      5 of 7 items passed
         fail rules/Corner_Spacing/M2: 62 ...: _000811_ and net2523 at 138.450 138.339 um ...
         fail rules/Corner_Spacing/M3: 77 ...: _000812_ and net1885 at 140.859 138.373 um ...
   SIGNOFF FAIL chakwal_dea (not signed off): 25 passed; failed: routing, drc, slack, electrical

Worst paths of the sign-off run's reports (``timing/MODE/CORNER``):

.. code-block:: text

   func  SS setup  +13.2 ps  u_accumulator/u_acc_ram1/u_macro -> u_accumulator/record_q[6][31]_reg
   func  FF hold    +7.9 ps  u_accumulator/y_hold[28]_reg -> u_accumulator/u_term_a/second_b[12]_reg
   shift SS setup +196.8 ps  core_rst_n (input port) -> u_fft/u_stage2/g_rotate.u_operand/take_rotate_reg
   shift FF hold    +7.9 ps  u_accumulator/y_hold[28]_reg -> u_accumulator/u_term_a/second_b[12]_reg

Figures: setup +13.2 ps (func SS), +196.8 ps (shift SS); hold +14.4 ps
(SS), +11.6 ps (TT), +7.9 ps (FF), the same in both modes; power 70.7 mW;
IR drop 0.86 % (6.0 mV); cell area 20,367 um2; wire 723,338 um.

The router's corner-spacing markers each pair a net of the held route with
a neighbour. The held route's router reported 0 violations: it takes the
held nets as special wires and does not judge corner spacing against them
(the physical document, section Routing and finishing, gives the next
step).

Own parts of the base: scan shift PASS (16 chains, 16,136 flops, 838 s);
four-state reset check PASS; view read-back PASS (Liberty against flat
timing within 0.38 ps, up to 50.0 ps optimistic against flat timing with
the SDC's derates); clock tree FAIL (core_clk skew 135.7 ps and insertion
up to 557.2 ps at SS, skew 81.1 ps at FF); SLVT share PASS (0.12 %) and
utilisation FAIL (0.541 against the band 0.52 to 0.54).

Clip-drop revision
==================

The ECO stages on this run's finished base (``make eco-gds eco-timing
views-eco``): synthesis of the patched RTL 348 s, placement stage 96 s
(9 cells added: seven gates, the flop ``u_input/capture_clip_reg`` on leaf
``clknet_3_2__leaf_input_clk_regs`` and at the end of chain 13, a scan hold
buffer; 1 dead gate removed, ``_187479_``; 0 moved or resized; 21 nets),
held route 407 s (21 nets, 0 violations in one attempt, 332 s, peak
8.9 GB), no antenna violation. Timing before (base) and after (ECO) on
extracted parasitics, ``reports/eco_clip_timing.txt``:

.. code-block:: text

   base     func  SS setup WNS     13.2 ps  hold WNS     14.4 ps
   base     func  FF setup WNS    241.6 ps  hold WNS      7.9 ps
   base     shift SS setup WNS    196.8 ps  hold WNS     14.4 ps
   eco      func  SS setup WNS     13.2 ps  hold WNS     14.4 ps
   eco      func  FF setup WNS    241.6 ps  hold WNS      7.9 ps
   eco      shift SS setup WNS    196.8 ps  hold WNS     14.4 ps

The paths to ``u_sequencer/front_accept_q_reg`` keep 324.2 ps of setup
slack at SS on the ECO.

``signoff run signoff/chakwal_dea_eco.toml`` (the ``chakwal_dea_eco.run``
part):

.. code-block:: text

   PASS  frozen       10 of 10 items passed (0 changes to ports, clock tree,
         placement, pins, pin order, outline, M8, V8, M9)
   PASS  goals        cells_moved 0 (at most 200), die 68,309 um2
   PASS  equiv, slack, electrical, gatesim, power, ir, mutants and the rest
   FAIL  lvs          fail shorts: 2 shorts: net3932 to net3933 to the inside of
         u_input/capture_clip_reg, _018199_ to net702
   FAIL  routing      Corner_Spacing/M2: 62, Corner_Spacing/M3: 92,
         Short/M2: 4 (_018199_ and net702 at 37.062 221.445 um,
         inst:u_input/capture_clip_reg and net3932, and net3933, and 1 more)
   FAIL  drc          M2.S.6: 28, M3.S.6: 41 in the deck's windows
   FAIL  record       runs/signoff.csv has no row for chakwal_dea_eco
   SIGNOFF FAIL chakwal_dea_eco (not signed off): 26 passed; failed: routing, drc, lvs, record

Figures: setup +13.2 ps (func SS), hold +7.9 ps (FF), power 70.8 mW, IR
drop 0.86 %, 134,425 cells after synthesis of the patched RTL, 16,153
registers. The ``record`` rows of this revision are added to
``runs/signoff.csv`` from the ``eco_preview`` run's figures, which a
later run has to confirm. The held route's two shorts lie where held
wires cross the new flop and its neighbour: its router does not judge one
fixed shape against another.

Own parts of the clip-drop revision: scan shift PASS (16 chains, 16,137
flops, 961 s, run beside ``make signoff`` and kept by its stamp);
four-state check of the patched RTL PASS; clock tree FAIL with the base's
figures (core_clk skew 135.7 ps, insertion up to 557.2 ps at SS; 81.1 ps
of skew at FF); SLVT share PASS (0.12 %) and utilisation FAIL (0.541);
view read-back PASS (Liberty against flat
timing within 0.38 ps, up to 54.5 ps optimistic against flat timing with
the SDC's derates, on ``scan_out[13]``).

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

Time
====

The last start of ``make signoff`` (commit b41ba03) ran from 06:35 to
about 09:40: the route ECO 55 minutes (shift and functional sessions 4
and 6 minutes, the held route 37), finishing, GDS and views 10, the base's
sign-off run 35 and its own parts about 30, then the clip-drop
revision's sign-off run 35 and its own parts about 30, its build having
run beside the base's. A clean clone of commit b41ba03 passed ``.ci/run``
in about 14 minutes (09:08 to 09:22 by its log's times) beside it.
