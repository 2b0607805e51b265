===============
r2-freeze-route
===============

The frozen RTL (commit 9379b31) taken to GDS by the flow of commit
90c13c3 in ``build/flow``, with the M7 power grid, the tree stage that
trims the ungated tree's root delay, the port buffers and the second
electrical repair. Each stage ran from the Makefile at 4 threads, detailed
routing and its repair at 8, with nothing else beside them.

Synthesis
=========

The first change of this run is in synthesis. Yosys's memory passes had
widened the words of the register arrays (the FFT delay lines, the solver's
middle and save rows, the accumulator records), so that a netlist flop such
as ``u_accumulator/record_q[0][100]_reg`` stood for no RTL register, and
sign-off's ``rtl`` check found no partner for 1,377 of them on
``r1-trial-route``. The arrays are now mapped word by word
(``memory_collect`` and ``memory_map``) before the generic passes. The
netlist keeps its 16,152 flops and 112 clock gates and has 134,260 cells
(135,811 before). ``signoff run --only rtl`` on its scanned floorplan
proved all 104 outputs and 16,396 of 16,693 next states, with the rest
resting on 64 random runs of 20,000 cycles without a difference (545 s).

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - SS setup WNS
     - Hold WNS (SS / FF)
     - Note
   * - placement, ideal clocks
     - 1,441 s
     - -33.4 ps (TNS -281 ps)
     - +4.2 ps
     - 18,793 um² of cells, 0.471 of the rows
   * - clock trees and repair
     - 49 s, 349 s
     - -1.0 ps
     - +12.1 / +0.6 ps
     -
   * - global route and repair
     - 1,115 s
     - -10.2 ps (TNS -16.4 ps)
     - +14.7 / +8.4 ps
     - no overflow, 19.8 % of the tracks, 144,977 cells
   * - detailed route
     - 4,257 s
     -
     -
     - 0 violations after 5 iterations, peak 43.6 GB
   * - filler, extraction
     - 127 s
     - +1.9 ps
     - +4.3 / -5.6 ps
     - OpenRCX, flow's own report, from the detailed route
   * - GDS merge
     - under 1 min
     -
     -
     - macro cells empty, as the kit ships them

The worst path at global route ran from the accumulator RAM ``u_acc_ram2``
into ``record_q[8][31]``, -10.2 ps, with the macro's clock arriving 58 ps
after the register's. After detailed routing and extraction the route
repair found no setup violation.

Route repair
============

The first two attempts of the route repair stopped in the incremental
global route (GRT-0116). In the first, legalisation after the hold repair
moved 1,032 cells by 1,814 um in all, among them routed cells next to the
new buffers, and 4,871 nets lost their wires. The stage now locks every
cell that the repair left alone around the legalisation, which left 2,061
nets to route again, and still congested, because the detailed wires fill
some global-route cells beyond the router's estimate. The incremental
route was then run with ``-allow_congestion``. Its detailed route counted
1,276,943 violations at 30 % of the first pass and was killed by the kernel
at 46.7 GB. That option is out of the script again, the lock stays, and the
stage now fails on any violation that the router leaves. Its hold repair
had found 1,073 endpoints under the 10 ps margin, the worst at -5.6 ps, and
no setup violation.

The finished database is therefore taken from the detailed route
(``FINAL_SOURCE = 8_droute``, now the Makefile's default).

Sign-off
========

``signoff run signoff/chakwal_dea.toml -j 8 --record`` took about 27
minutes. The verdict was FAIL only because seven rows of the pending list
now pass and had to be removed (structure, ir, drc, clocks, constrained,
exceptions, record). With the list updated the two open checks are:

.. code-block:: text

   OPEN  slack        hold/func/FF: -0.003895 ns, u_spectra/address[6]_reg/QN to
                      u_spectra_ram0/u_macro/addr_in[6]; 1 of 33614 endpoints miss
                      hold/shift/SS: -0.093882 ns, scan_in[0] to
                      u_solver/g_lane[0].u_lane/u_cmac/middle_im_q[3][29]_reg/SI; 7 endpoints
   OPEN  electrical   slew/func/SS: 181 pins over; worst place2136/A 0.3875 ns (at most 0.32)

Setup is met in both modes at all three corners (worst +1.9 ps at SS).
Passed: lock, size, placement, structure, grid, design, bench (16 of 16),
coverage, equiv, crossings, lvs (metal and vias traced, no device
extraction on this kit), parasitics, corners, macros, sdc, clocks (port
skew within its bound), exceptions, constrained, power (70.7 mW), ir, gatesim
(24 of 24), routing, mutants (27 of 30, 19 of 20 control), rtl (7 of 7,
298 of 50,782 points on random runs), drc (146 of 729 windows, as sign-off
draws them) and goals. Not applicable: frozen, antenna, rebuilt, levels,
faults.

The shift-mode misses are the scan inputs: the flow times the functional
mode only, where ``scan_in`` has no hold check, so no stage buffers them.
The slew misses are on nets that detailed routing lengthened after the last
electrical repair.

Own scripts
===========

``make scan-shift SCAN_DB=build/flow/9_final.odb``: all 16 chains (16,136
flops) and the functional reads after ``test_mode`` falls pass (708 s).
``make vt-share``: 180 SLVT cells of 145,934 (0.12 %), utilisation 0.509.
``make clock-tree`` fails its working bounds on ``core_clk``:

.. code-block:: text

   SS core_clk flops   15914 sinks  insertion min 413.7 max 550.3 mean 487.3 ps  skew 136.6 ps
   SS core_clk macros     13 sinks  insertion min 431.3 max 539.5 mean 483.2 ps  skew 108.2 ps
   SS fabric_clk flops     249 sinks  insertion min 111.7 max 130.5 mean 118.6 ps  skew 18.8 ps
   FF core_clk flops   15914 sinks  insertion min 258.7 max 347.1 mean 304.2 ps  skew 88.4 ps

``make views`` built every hand-off view from this database, each Liberty
view in a session of one corner. ``make xcheck`` was not run on this
commit. Picture: ``r2-freeze-route-routed.png`` (signal wires, M2 to M7).
