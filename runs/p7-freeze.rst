=========
p7-freeze
=========

The frozen RTL (commit 9379b31) on the outline that it gives at 53 %,
through placement, chain stitching, clock trees with repair and global
route with repair, in ``build/flow``. Detailed routing was not started in
this session: it needs about 42 GB for an hour and a quarter (run
``r1-trial-route``), which this machine could not give beside the checks
that had to run.

Synthesis and outline
=====================

135,811 cells after synthesis (135,815 in the per-unit count, which keeps
the units apart), 17,672 um² of standard cells. With the growth of 1.15 the
floorplan stage gives a die of 265.68 um square with a notch of 106.272 x
118.80 um (57,961 um²), 4.32 um narrower each way than the trial outline.
Every rule of the floorplan check passes on the stitched database, among
them 0.470 of the rows filled after placement and the accumulator channel at
12.04 um.

Timing by stage
===============

.. list-table::
   :header-rows: 1

   * - Stage
     - SS setup WNS
     - TNS
     - Hold WNS (SS / FF)
     - Cells, area, rows filled
   * - placement, ideal clocks
     - -27.7 ps
     - -312 ps
     - +5.0 ps (SS)
     - 18,750 um², 0.470
   * - clock trees and repair
     - -0.0 ps
     - -0.0 ps
     - -47.6 / -46.1 ps
     - 
   * - global route and repair
     - -0.2 ps
     - -0.2 ps
     - +5.7 / +4.7 ps
     - 146,654 cells, 20,237 um², 0.508

Placement took 1,764 s at 4 threads, the tree stage 56 s, its repair 412 s
and global route with repair 2,097 s. Global route had no overflow (19 %
of the tracks, M2 42 %, M7 4 %), no electrical violation was left after the
second electrical repair, and 105 cells (0.07 %) ended in SLVT. The
utilisation and SLVT figures are those of ``make vt-share``, which counts
taps with the cells.

The placed paths that fail are in the accumulator (the second term's
product into ``record_q``, -27.7 to -6.3 ps, 11 endpoints) and in the
reciprocal's y1 stage (``seed3_q`` to ``estimate_q[14]``, -25.1 ps). The
solver lanes, the twiddles and the basis generator meet at placement.

With the M7 grid
================

``make ci`` on a clean checkout of commit 0550931, which adds the M7 power
straps, placed the same netlist at WNS -41.9 ps and TNS -439 ps, with 0.470
of the rows filled and no global-route overflow (placement 1,914 s). The
straps take M7 tracks that the placement's route estimate counts, so the
placement came out differently. It stays within the issue's -50 ps, and
the repairs after the tree took -27.7 ps to -0.2 ps before.

Port buffers
============

The repair after the trees now buffers every data port: 162 input and 120
output buffers (RSZ-0027, RSZ-0028).

Scan
====

Chains 0 to 8 hold 1,136 flops, chains 9 to 13 hold 1,135, and the fabric
chains 119 and 118, 16,136 in all. ``make scan-shift`` on the stitched
placed database:

.. code-block:: text

   simulated 2304 shift cycles and the functional case in 123 s
   chain clock       length  measured  inverted  flops misplaced
   0     core_clk      1136      1136        no                0
   ...
   14    fabric_clk     119       119       yes                0
   15    fabric_clk     118       118        no                0
   functional read 0x0000: 0x0dea0001 after 0 wait states
   functional checks done, 0 errors
   SCAN SHIFT PASS (16 chains, 16136 flops)

Hold on the chains
==================

After the trees, hold repair reported 6,237 endpoints and stopped with
RSZ-0064 at -47.4 ps, nearly all on SI pins. The worst is a chain step
from an FFT register to a basis register:

.. code-block:: text

   290.2 ^ u_fft/u_stage3/line_re[1][205]_reg/CLK     fft_clk_regs leaf
   318.5 v .../QN, then three hold buffers
   349.7 v u_basis/smp_stream[2]_reg/SI
   398.9 ^ u_basis/smp_stream[2]_reg/CLK               basis_clk leaf
   slack -46.1 ps at FF

The chains are ordered by place alone, so a chain steps between gated
branches whose clocks differ by up to 110 ps, and every such step needs
several hold buffers on its SI pin. The repair after global route brought
the worst to -6.4 ps on the same pin before it stopped. The stitching
should keep each chain within a gated branch where it can, and the delay
cells that the platform's don't-use list bars (HB1xp67 and its kin) would
give more delay per cell.

Not run on this database: detailed routing, extraction, sign-off and the
shift simulation of a routed netlist.

Picture: ``p7-freeze-groute-cells.png`` (cells and macros after global route).
