==========
p5-flow-ci
==========

``make flow-ci`` from synthesis on the RTL as it stood at the time, with
the solver changed since ``p4-one-timing-round``, and the flow as committed: it passed
the placement gates, both modes' constraint names, the floorplan check and
the bad floorplan case. Run time at 4 threads: synthesis 287 s, floorplan
17 s, scan 3 s, placement with reports and gates 1,910 s, the three checks
about two minutes, 37 minutes in all.

.. list-table::
   :header-rows: 1

   * - Figure
     - p4-one-timing-round
     - p5-flow-ci
   * - synthesis cell area (um²)
     - 17,121
     - 17,338
   * - cells after synthesis
     - 137,584
     - 134,420
   * - scan flops
     - 14,708
     - 16,002
   * - WNS, SS, func (ps)
     - -631.0
     - -118.3
   * - TNS (ps)
     - -1,159,203
     - -42,063
   * - worst hold (ps)
     - 5.7
     - 4.6
   * - fabric_clk setup (ps)
     - 677.8
     - 604.3
   * - worst port budget slack (ps)
     - 152.3 (``coef_tready``)
     - 176.5 (``coef_tready``)
   * - utilisation of the rows
     - 0.468
     - 0.456
   * - global route overflow
     - 0 (12.5 % of M2 to M7 used)
     - 0 (11.3 %)

Worst slack by unit:

.. code-block:: text

   UNIT u_basis        worst    -25.6
   UNIT u_fft          worst    -23.2
   UNIT u_accumulator  worst     23.1
   UNIT u_solver       worst   -118.3
   UNIT u_output       worst    176.5
   UNIT u_crossing     worst     67.8

Of the failing endpoints, 847 are in the solver, 15 in the FFT and 4 in the
basis generator. The worst path runs from ``u_solver/raw_exponent_q[0]_reg``
through three levels of buffers (the block exponent drives the shifters of
all 16 terms), the 55-bit shift and saturation of ``dea_solver_normalise``,
to ``u_solver/g_lane[1].u_lane/c2_im_q[10]_reg``. Registering the normalised
terms before the lanes, or taking each term's saturation flag from its
leading-sign count in the cycle that forms ``merged_length``, splits that
path. The FFT and basis misses are small enough for timing repair after the
clock tree, which this flow does not run yet.

The accumulator's worst path, from ``u_acc_ram3`` to ``record_q[3][63]``,
meets timing by 23.1 ps, an estimate on the macro's typical view.

The accumulator channel came out at 12.11 um and its rows at 12.04 um, so
the floorplan now keeps that channel two sites above the 12 um minimum,
since the rows end on sites. The outline and channels of this netlist are
unchanged by it, which a floorplan and scan run on the same netlist
confirmed. The placement was not run again.

Pictures of this run: ``p5-flow-ci-placed.png`` and
``p5-flow-ci-congestion.png`` (RUDY). Not run: clock tree, hold repair,
detailed routing and DRC. Every slack at a macro pin is an estimate.
