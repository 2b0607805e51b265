===============
r10-route-drift
===============

A measurement, no stage rebuilt: how far the route ECO's own timing
session stands from sign-off on a routed block, to set the route ECO's
margins. Run ``scripts/estimate_drift.tcl`` with ``DRIFT_STAGE=route`` at
commit c2ccd79 on run ``r9-release``'s finished database (``9_final.odb``)
and its sign-off parasitics, four sessions of one thread side by side.

Sides
=====

* session: the route ECO's kind of session. The database is extracted by
  ``flow/extract.tcl``, both corners are loaded, and the functional SDC is
  read after the parasitics. Timed at one corner.
* extracted: one corner a session, on the SPEF that sign-off extracted, as
  sign-off times it. Compared by hand (an awk one-liner, not kept) with the
  endpoint slacks that r9-release's sign-off run wrote, this side's hold
  slacks matched on all 33,718 endpoints at each corner, with no difference
  at the 0.001 ps that the files print.

Hold slack, session minus extracted (ps)
========================================

Excerpt of ``route_drift.txt``:

.. code-block:: text

   FF hold, route ECO session minus one-corner session on sign-off's parasitics (ps), 0 session endpoints without a match
   class    count    mean    most     p99    p999  most among session slacks under 20 ps
   macro     1289    0.00    0.00    0.00    0.00  0.00 at u_spectra_ram0/u_macro/addr_in[7] (10.25 against 10.25), 49 endpoints
   data     16093    0.01    0.97    0.12    0.97  0.97 at u_registers/config_q[9]_reg/D (11.11 against 10.14), 1578 endpoints
   scan     16120    0.00    0.00    0.00    0.00  0.00 at u_fft/u_stage3/line_re[6][2]_reg/SI (9.47 against 9.47), 9273 endpoints
   gate       112    0.03    0.97    0.12    0.97  none
   output     104   -0.40   -0.12   -0.12   -0.12  none
   all      33718    0.01    0.97    0.12    0.97  0.97 at u_registers/config_q[9]_reg/D (11.11 against 10.14), 10900 endpoints

   SS hold, route ECO session minus one-corner session on sign-off's parasitics (ps), 0 session endpoints without a match
   class    count    mean    most     p99    p999  most among session slacks under 20 ps
   macro     1289    0.00    0.00    0.00    0.00  none
   data     16093   -0.00    0.02    0.02    0.02  none
   scan     16120    0.00    0.00    0.00    0.00  0.00 at u_accumulator/record_q[14][17]_reg/SI (14.42 against 14.42), 3 endpoints
   gate       112   -0.00    0.02    0.02    0.02  none
   output     104    0.24    0.76    0.76    0.76  none
   all      33718   -0.00    0.76    0.02    0.76  0.00 at u_accumulator/record_q[14][17]_reg/SI (14.42 against 14.42), 3 endpoints

   SS slew above 250 ps on either side: 106 pins, sign-off's parasitics over the session's: median 1.0000 p99 1.0000 max 1.0000 (_130572_/A, 250.7 against 250.7 ps)

Diagnosis
=========

The session sees at most 0.97 ps more hold slack than the one-corner
timing on sign-off's parasitics, on 33,718 endpoints, and the same slews.
The route ECO's 10 ps hold margin (the global-route figure of
r2-estimate-drift) was therefore not needed for the session's error. On
r9-release the route ECO found one endpoint under 0 (-3.3 ps) and 315 under
10 ps, and spent 313 of its 314 hold buffers on the second group; its worst
endpoint stopped at 6.67 ps after about 60 of them. The 346 cells that the
stage added took the rows from 0.540 to 0.541, over the band.

Fix
===

Commit c2ccd79 (``flow/route_eco.tcl``): the route ECO's hold margin is
6 ps, 1 ps for the session's error and 5 ps for the hold that a block
loses when a top times it flat (4 to 6 ps in the sign-off tool's closing
notes); its slew and load margins are 5 %, for the wires of the nets that
it changes, which it times without parasitics. The stage also takes out
hold buffers of the earlier stages whose worst path keeps the buffer's own
SS delay plus 15 ps in both modes (at most 150, one per chain of hold
buffers, largest slack first), and swaps a slew-breaking net's driver to
its SLVT twin before ``repair_design``.

A trial of the functional session with a 3 ps margin on r9-release's
detailed route (by hand, work folder not kept) removed 150 buffers (their
SS delays 19.9 to 44.5 ps, slacks from 62.8 ps down), swapped one driver,
added one slew buffer and five hold buffers, and left 163 nets to route
against 684. Its session then read FF hold +2.3 ps and SS setup +13.2 ps,
with no slew or load misses. The run that carries the change is
``r10-release``.

Repeated on r10-release
=======================

The same stage (``DRIFT_STAGE=route``, at commit 8d4d996, whose only change
to the script is that the route and all stages launch their sessions
through one procedure) ran on r10-release's finished block and its sign-off
parasitics: at most 0.97 ps at FF (the same fabric-clock register,
``u_registers/config_q[9]_reg/D``) and 0.76 ps at SS (an output port), the
same slews on the 693 pins above 250 ps, and all 33,718 endpoints matched.
