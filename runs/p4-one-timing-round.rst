====================
p4-one-timing-round
====================

The first clean pass of ``make flow-ci`` on the RTL with the deeper FFT
twiddles and the split reciprocal product: synthesis, floorplan, scan swap,
placement, global route estimate, the floorplan check and the bad-case
check all passed. Global placement ran one timing-driven round, at 64 %
overflow, in place of the default two.

Run time at 4 threads: synthesis 325 s, floorplan 19 s, scan 4 s, placement
with its reports and gates 1,841 s. The checks took under two minutes.

Why one round
=============

A run started as ``p3`` kept the default two rounds and set
``-keep_resize_below_overflow 0``, to make the rounds' repairs virtual. The
log showed ``virtual: true`` and then the same rebuffering table as before,
so it saved nothing and was stopped before its first round ended. With one
round the stage took 1,841 s against 2,052 s in ``p2-core-margin``. The RTL
differs between those runs, so the figure is a guide and not a measurement
of the setting alone.

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - p2-core-margin
     - p4-one-timing-round
   * - synthesis cell area (um²)
     - 16,460
     - 17,121
   * - die box (um)
     - 263.52
     - 267.84
   * - WNS, SS, func (ps)
     - -464.9
     - -631.0
   * - TNS (ps)
     - -798,078
     - -1,159,203
   * - worst hold (ps)
     - 5.3
     - 5.7
   * - fabric_clk setup (ps)
     - 495.3
     - 677.8
   * - worst port budget slack (ps)
     - 194.4 (``coef_tready``)
     - 152.3 (``coef_tready``)
   * - utilisation of the rows
     - 0.484
     - 0.468
   * - global route overflow
     - 0
     - 0

Worst slack by unit, from the placed database:

.. code-block:: text

   UNIT u_input        worst    279.9
   UNIT u_basis        worst    -14.8
   UNIT u_fft          worst    -32.3
   UNIT u_accumulator  worst    -33.0
   UNIT u_solver       worst   -631.0
   UNIT u_output       worst    152.3
   UNIT u_crossing     worst     77.0

Every unit but the solver is within 33 ps of timing, and the FFT, which
missed by 162 ps in ``p1-first-pass``, now misses by 32 ps. All of the 3,000
worst endpoints are in the solver. Its worst path runs from
``u_solver/g_lane[1].u_lane/u_cmac/pshift_q[0][11]_reg`` to
``u_solver/g_lane[1].u_lane/v32_re_q[14]_reg``, 1,588 ps of arrival: buffers
on the shift amount (fanout of the barrel shifter's select), the shift and
the 50-bit add in ``dea_solver_cmac``, then a chain of OR3, OR4 and three OR5
cells (the overflow test of ``sat24``) and the result decode in
``dea_solver_lane``. The fix is in the RTL. Registering the shifted product
ahead of the add, and saturating from a registered sum with the overflow
test written as a reduction of the top bits, gives each stage about half of
the path. It lengthens the multiply-accumulate by one or two cycles, which
the solver's schedule must absorb.

The accumulator's worst path starts at ``u_term_b/second_product[2]_reg``
and ends at ``record_q[3][60]_reg``. It does not pass a macro, so its slack
rests on Liberty views with all corners.

Global routing used 12.5 % of M2 to M7 with no overflow after its extra
iterations. The RUDY map is warm along the spectra macros' pin edges and in
the band's centre, and cool elsewhere.

``signoff run --early`` on this run's database gave SIGNOFF PARTIAL, with
lock, placement (taps), exceptions, sdc and constrained passed. The scan
ports' exceptions match no path until the chains are stitched.

Not run: clock tree, hold repair, detailed routing, and so no DRC count.
The slack at every macro pin rests on the macros' typical-only view and is
an estimate.
