===========
r14-release
===========

The base revision of release 1.1 with every change of the control repairs
and the shift-mode SDC view, laid out on release 1.1's re-derived outline
(die 261.36 um) and signed off. It reuses ``r13-repairs``' stages up to
placement, which the same RTL and scripts had made (the content stamps
matched), and runs every stage from stitching on with the flow of commit
1566c71 (``make gds views``). Every figure below
is from this run unless a row names another.

Clock tree
==========

``r13-repairs`` left the LVT tree's latest sink at 483 to 484 ps on
placement estimates with the committed clusters of 30 registers within
30 um, which routing (0.83 of the estimate on ``r12-clock-power``) would
take to about 400 ps, the insertion bound. Two trees were built on
``r13-repairs``' placement before this run, each from the stitching stage
(``flow/cts.tcl``, latest and earliest sink after the stage's trim,
placement estimates at SS):

.. list-table::
   :header-rows: 1

   * - Variant
     - Sinks (ps)
     - Time
   * - the flow of commit c105368 (LVT buffers), 8 threads
     - 415.2 to 484.1
     - 353 s
   * - the same with the builder's buffers, the sizing steps and the trim
       cell in SLVT (leaf buffers and gates LVT), 6 threads, in a scratch
       folder
     - 362.2 to 412.0
     - 378 s

The SLVT tree took 72 ps off the latest sink. Commit a99a3da takes it,
with the trim cell's step set to its SLVT delay (20 ps). This run's tree
stage then gave:

.. code-block:: text

   skew trim of core_clk: 0 delay cells in, sinks 364.5 to 411.6 ps

and ``make clock-levels`` on ``6_tree.odb`` (placement estimates):

.. code-block:: text

   SS trunk: 1 buffers, first fork at 81.5 ps with 3 loads
   SS flop clock pins               15903  min  344.8  max  411.9  mean  374.0 ps
   SS macro clock pins                 13  min  353.1  max  404.6  mean  371.4 ps
   SS cells from the fork to a flop: 9 to 14
   SS level trunk       81.5 ps  budget   80 ps
   SS level branches   220.3 ps  budget  200 ps
   SS level gates       22.6 ps  budget   30 ps
   SS level leaves      49.6 ps  budget   60 ps
   FF flop clock pins               15903  min  232.3  max  292.9  mean  257.5 ps

against ``r13-repairs``' trunk of 130.0 ps, branches of 332.8 ps and 13 to
18 cells from the fork to a flop.

Route ECO
=========

``r13-repairs``' route ECO took out 150 hold buffers (the recovery that
release 1.0's outline needed for its utilisation), and the resizing that
their drivers then needed for setup brought the nets to route to 505; its
held route had not converged after ten attempts. Commit 6643628 sets the
recovery's count to 0 for release 1.1's outline.

Stages
======

Stitching and the stages after it ran on 8 threads (``FLOW_THREADS``), the
detailed route and the route ECO's routes on 8 (``ROUTE_THREADS``), alone
on the machine from the detailed route on but for the checks named below.
Time and peak memory are from each stage's log.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synthesis to placement
     - 
     - ``r13-repairs``' products, their stamps matching this checkout
   * - stitching
     - 4
     - 110 gate copies, 17 leaf buffers
   * - tree
     - 353
     - 1,935 of the builder's buffers sized down; sinks 364.5 to 411.6 ps
       after trimming (estimates)
   * - tree repair: functional, shift, retiming
     - 241, 95, 145
     - SS setup +0.5 ps, FF hold +10.0 ps (flow estimates); 3,973 hold
       buffers (``r13-repairs``: 4,222)
   * - global route: functional, shift, retiming
     - 3,227, 135, 201
     - no overflow; SS setup +0.2 ps, FF hold +10.0 ps (flow estimates);
       3,604 more hold buffers (``r13-repairs``: 3,302)
   * - detailed route
     - 6,446
     - 0 violations; peak 45.5 GB
   * - route ECO: trim
     - 125
     - extracted sinks at SS without derates 322.4 to 384.1 ps; 4 delay
       cells, then 328.0 to 384.1 ps (new nets timed without wires)
   * - route ECO: shift, functional
     - 146, 207
     - before: SS setup -0.7 ps, hold -21.8 ps at SS and -22.4 ps at FF
       (33 endpoints under 0), 15 slew misses; after: SS setup +20.0 ps,
       FF hold +6.0 ps, no slew miss; 122 hold buffers, 30 cells resized
       (23 of them to another flavour), 1 driver swapped to SLVT for slew,
       no hold buffer taken out; 286 nets to route. The rows then held
       0.528 of cells (``make vt-share`` on ``8_eco_placed.odb``), 1.64 %
       of them SLVT.
   * - route ECO: held route
     - about 7,000 by 06:35, unfinished
     - attempt 1 (from 04:39) routed the 286 nets; the checks after attempts 2,
       5, 8 and 11 found 44, 19, 17 and 16 markers of the stage, all of
       them corner spacing (on M2 and M3, one on M4 after attempt 11), and
       1,062, 587, 282 and 287 that were not the stage's; they released 34,
       17, 17 and 14 nets; the check after attempt 14 found 12 of the
       stage's (all corner spacing) and 262 others; attempt 15 was under
       way at 06:35, when the session's end stopped the run

The held route converges more slowly than ``r12-clock-power``'s (clean
in 3 attempts), though it started from 286 nets where ``r13-repairs``'
started from 505. Few of the stage's markers lie on the
check's tile edges (24 of the 119 corner-spacing markers after attempt 2,
3 of 36 after attempt 8, on lines 35.91 um apart), so most are taken as
real. The held route's router does not judge corner spacing against held
wires, so each attempt can leave new ones that only the check finds.

The stages after the held route (the slew and reroute sessions, the
threshold-voltage recovery, finishing, GDS and views), the own checks and
sign-off had not run when this record was written, and the clip-drop
revision had not been built on this base.

.. image:: r14-release-routed.png
   :width: 400

The detailed route's wires, and below the core clock's nets (from
``8_droute.odb``, ``make picture``).

.. image:: r14-release-clock.png
   :width: 400


Markers of the router's check outside the stage
===============================================

Each check of ``r13-repairs``' held route also found about 1,000 markers
between nets that the stage had not touched (corner spacing, end-of-line
keep-out and metal spacing on M2 to M4). ``drt::check_drc`` over the strip
y = 140 to 155 um of ``r13-repairs``' own detailed route (``8_droute.odb``,
before any ECO, 4 threads, 99 s, 18.4 GB) found 182 markers there, 137 of
them on the lines y = 147.600 and 147.618 um, where the router had
reported 0 violations at the end of its run. In the held route's check the
same kind of markers lie on lines 35.91 um apart, across the block in x
and in y (for example y = 75.78, 111.69, 147.60, 183.51 and 219.42 um),
about half of its 1,027 markers after attempt 7. They come from the check,
not from the held route: the sign-off tool's help (section routing) says
that a bare ``drt::check_drc`` reports false markers at its tiles' edges
and that its own routing check leaves those out. The held route's check
does not leave them out, so a false marker that touches a net of the
stage can be taken for the stage's and send the net round again; how many
of ``r13-repairs``' attempts that cost was not counted.
