==========
r5-signoff
==========

The closure run of the frozen netlist, made by one ``make signoff`` from a
clean clone. The clone started at commit f71a66e and was moved to commit
a561014 once placement had begun, when the port-register search of
``flow/repair.tcl`` was found to need a command that OpenSTA lacks; the
stamps kept synthesis, floorplan and scan, and placement ran again. After
the route ECO's detailed route was stopped (below), the clone took commit
ec2a629, which finishes from the detailed route, and ``make signoff`` ran
again with the base revision's seven parts named in ``SIGNOFF_PARTS`` on
the command line; the stamps kept every stage up to the detailed route.
The clip-drop revision's parts were left out of this run.

Result: SIGNOFF FAIL on ``chakwal_dea``. Setup is met in both modes at
every corner, and 26 checks pass, DRC and LVS among them. Open are one hold
endpoint (-3.3 ps at FF), 38 pins over the slew limit on a single net, the
figures record (which held ``r3-closure``'s figures; it now holds this
run's), and the core clock's skew and insertion against the working bounds.

What changed since r3-closure
=============================

* Shift mode: the flow's shift sessions now leave ``scan_en`` and
  ``test_mode`` free, so OpenSTA times the gated registers. The tree
  stage's shift session found -108.8 ps at SS on the scan inputs, as
  sign-off had, and 33 buffers took it to +10.0 ps.
* Port registers: the global-route sessions give the registers that a
  capture, reference, coefficient-ready or scan input reaches with under
  40 ps of hold slack 20 ps more hold margin (physical document, section
  Repair margins). It found 1,055 such registers in functional mode and 7
  in shift mode.
* Route ECO: its detailed route keeps the guides of the routed nets.

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - SS setup WNS
     - Hold WNS (SS / FF)
     - Note
   * - synthesis, floorplan, scan
     - 318 s, 21 s, 3 s
     -
     -
     - 134,249 cells
   * - placement, ideal clocks
     - 1,923 s
     - -42.8 ps (TNS -481 ps)
     - +4.7 ps
     - as r3-closure
   * - tree, functional repair
     - 65 s, 530 s
     - -0.3 ps
     - +10.8 / +3.7 ps
     - 11,999 hold buffers
   * - shift session, retiming
     - 161 s, 234 s
     - +0.1 ps
     - shift +10.8 / +10.0 ps
     - shift found -108.8 ps at SS, 33 hold buffers
   * - global route, repair
     - 3,869 s
     - -0.0 ps
     - +12.8 / +10.0 ps
     - no overflow, 3,333 endpoints under the margins, 1,131 hold buffers
   * - shift session, retiming
     - 167 s, 268 s
     - +0.1 ps
     - +12.8 / +10.0 ps
     - 33 shift and 6 functional hold buffers
   * - detailed route, 8 threads
     - 4,889 s
     -
     -
     - 0 violations after 27,838 in the first pass, peak 45.5 GB
   * - route ECO, shift and functional sessions
     - 191 s, 259 s
     - +13.2 ps
     - see below
     - no shift miss; 1 functional hold miss and 38 slew misses found,
       314 hold buffers and 32 other cells placed
   * - route ECO, detailed route
     - stopped at about 13 min
     -
     -
     - 0 markers at 20 % of the first pass, 1,272,417 at 30 %, 45 GB
   * - filler, extraction (from the detailed route)
     -
     - +13.2 ps
     - +12.7 / -5.4 ps
     - TNS -7.0 ps at FF on the flow's extraction

The route ECO's repair sessions timed the detailed route on extracted
parasitics before they changed it:

.. code-block:: text

   shift  SS   setup WNS    196.0 ps  hold WNS     39.1 ps
   shift  FF   setup WNS    516.4 ps  hold WNS     13.3 ps
   func   SS   setup WNS     13.2 ps  hold WNS     12.7 ps
   func   FF   setup WNS    241.6 ps  hold WNS     -3.3 ps  TNS -3.3 ps
   hold endpoints below 0: 1  slew misses: 38

Sign-off
========

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 600 s
           fail slew/func/SS: 38 pins over; worst _233801_/A 0.35 ns (at most 0.32)
           fail slew/func/FF: 25 pins over; worst _233801_/A 0.3393 ns (at most 0.32)
   OPEN  slack        40 of 42 items passed, 603 s
           fail hold/func/FF: -0.003344 ns (at least 0), u_solver/raw_record_q[207]_reg/QN
             to u_solver/u_reciprocal/error0_q[7]_reg/SI; 1 of 33614 endpoints miss
           fail hold/shift/FF: -0.003344 ns (at least 0), the same path; 1 of 32559 endpoints miss
   FAIL  record       15 of 16 items passed, 0 s
           fail hold_slack_ns: -0.003344, recorded as -0.10798 (within 0.0203)
   figures: ... die_area_um2=68309 core_area_um2=66070 cell_area_um2=20336
     wire_length_um=7.2305e+05 power_mw=70.741 period_ns=1.0172
     setup_slack_ns=0.013238 hold_slack_ns=-0.003344 ...
   SIGNOFF FAIL chakwal_dea (not signed off): 26 passed; failed: electrical, record;
     open: slack; not applicable: frozen, antenna, rebuilt, levels, faults

The slack lines carry the pending row of r3-closure, which has since been
replaced. Hold at SS is +12.7 ps and at TT +3.9 ps in both modes. Setup is
+13.2 ps at SS in functional mode and +196.0 ps in shift mode. The IR drop
is 0.86 % (6.0 mV), power 70.7 mW, clock skew by sign-off's measure
132.1 ps.

Own checks
==========

The other parts of ``make signoff`` on the finished database:

.. code-block:: text

   SCAN SHIFT PASS (16 chains, 16136 flops)
   XCHECK PASS
   FAIL SS core_clk skew over 15927 sinks: 135.7 ps (limit 60.0 ps)
   FAIL SS core_clk insertion max: 557.1 ps (limit 400.0 ps)
   PASS SS fabric_clk skew over 249 sinks: 19.0 ps (limit 60.0 ps)
   FAIL FF core_clk skew over 15927 sinks: 81.1 ps (limit 60.0 ps)
   PASS SLVT share: 0.12 % of cells (limit 28 %)
   PASS utilisation: 0.540, 20549.7 um2 of cells in 38056.7 um2 of rows (band 0.52 to 0.54)
   VIEWS CHECK PASS   (LEF abstract, netlists, pin order, SPEF, Liberty at SS and FF, GDS)

In the view read-back, every input arc of the Liberty views equalled flat
timing with the derates set aside (0.00 ps), and the clock-to-output arcs
came within 0.30 ps, against a bound of 5 ps. With the SDC's 5 % derates
the flat figures are up to 32.4 ps away, which is the derate that
``write_timing_model`` leaves out (integration guide, section Timing
models).

The routed block fills 54.0 % of the rows, at the edge of the band of 53 %
within one point. The port registers' margin added most of the 1,131
global-route hold buffers, about 0.3 point more than on r3-closure (53.6 %).

Causes
======

The hold miss is a scan link from ``raw_record_q[207]`` straight to the SI
pin of ``error0_q[7]``, with no logic between. The capture flop's clock
arrives 70 ps after the launch flop's at FF, so the link relies on hold
buffers. Global routing left it at its 10 ps margin and detailed routing
took 13.3 ps. The capture inputs that missed on r3-closure all pass, so the
port registers' margin did its work, but the register-to-register drift
reaches 13 ps on this link, more than the 10 ps margin. The route ECO's
functional session buffered it (1 buffer to 0 ps, then 313 to 10 ps at its
cap of 0.2 % new cells).

The 38 slew misses all sit on ``net2538``, which ``place2538`` (BUFx5)
drives to 94 sinks. The global-route repair held its slew under 256 ps
(the 20 % margin), and the routed wire took it to 350 ps. The route ECO's
functional session buffered it. An in-place swap of the driver to
``BUFx5_ASAP7_75t_SL`` (``ECO_MODE=swap`` of ``flow/route_eco.tcl``, run
on a copy of the detailed route) needs no rerouting and took the worst
slew to 334.8 ps with 25 pins still over, so it was not taken.

The route ECO's detailed route read the repaired database, 684 nets
without wires among 150,608, and went from 0 markers at 20 % of its first
pass to 1,272,417 at 30 %, with its memory at 45 GB of the machine's 47,
and was stopped. r3-closure's attempt, with the routed nets' guides set
aside, reached the same count, so the guides are not the cause. The count
is the same on two different databases, which points at the router's
reading of the routed nets' existing wires rather than at the ECO's cells.
This was not proven, and nothing else was tried this run. The closing
notes describe two ways that avoid the existing wires: routing the changed
nets with every other net held as special wires in a scratch session, and
destroying every wire and routing again from the guides.

Block-accept path
=================

From ``reports/final_accept.txt`` at SS: the accumulator macros' write
enables have 366.8 ps of setup slack, the four registered accept bits'
inputs 325.5 ps, and the paths from them 494.0 ps. The clip-drop change
adds one flop and a few gates on this path.

Before and after
================

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - r2-freeze-route
     - r3-closure
     - r5-signoff
   * - setup WNS, SS functional
     - +1.9 ps
     - +8.1 ps
     - +13.2 ps
   * - hold WNS, FF functional
     - -3.9 ps (1 endpoint)
     - -8.3 ps (5 endpoints)
     - -3.3 ps (1 endpoint)
   * - hold WNS, shift
     - -93.9 ps at SS (7 endpoints)
     - -108.0 ps at SS (7 endpoints)
     - -3.3 ps at FF (the same endpoint as functional)
   * - pins over the slew limit at SS
     - 181
     - 0
     - 38 (one net)
   * - cell area
     - 20,069 um²
     - 20,174 um²
     - 20,336 um²
   * - die bounding box
     - 265.68 x 265.68 um
     - 261.36 x 261.36 um
     - 261.36 x 261.36 um
   * - core_clk skew (sign-off)
     - 136.6 ps
     - 136.0 ps
     - 132.1 ps
   * - detailed route
     - 4,257 s at 8 threads, 43.6 GB
     - 6,316 s at 6 threads, 44.3 GB
     - 4,889 s at 8 threads, 45.5 GB

Not run: the route ECO's detailed route to its end, any run of detailed
routing at 4 threads (its peak memory is therefore measured at 6 and 8
threads only), and the clip-drop revision's ECO on this database. Picture:
``r5-signoff-routed.png`` (signal wires, M2 to M7).
