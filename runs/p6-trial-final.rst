==============
p6-trial-final
==============

``make flow-ci early`` from synthesis on commit 61cc639, the RTL with the
five-stage solver multiply-accumulate and the re-pipelined FFT, in a build
folder of its own. It passed the placement gates, both modes' constraint
names, the floorplan check, the bad floorplan case and ``signoff run
--early`` (SIGNOFF PARTIAL, with lock, placement, exceptions, sdc and
constrained passed). Placement took 1,874 s at 4 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - p5-flow-ci
     - p6-trial-final
   * - cells after synthesis
     - 134,420
     - 135,090
   * - synthesis cell area (um²)
     - 17,338
     - 17,147
   * - WNS, SS, func (ps)
     - -118.3
     - -127.3
   * - TNS (ps)
     - -42,063
     - -59,174
   * - worst hold, ideal clocks (ps)
     - 4.6
     - 4.1
   * - fabric_clk setup (ps)
     - 604.3
     - 572.5
   * - worst port budget slack (ps)
     - 176.5 (``coef_tready``)
     - 175.9 (``coef_tready``)
   * - utilisation of the rows
     - 0.456
     - 0.459
   * - global route overflow
     - 0
     - 0

The two runs differ only in the solver RTL: p5 synthesized an earlier state
of the new multiply-accumulate. The worst path now lies inside the
multiply-accumulate, from the carry-save register ``save_re_q`` through the
49-bit final add and the product shift into ``shifted_re_q`` (about 30 cells,
1,090 ps of arrival against 963 ps required). The add was mapped as a
carry chain of ``MAJx2`` cells, not as the prefix adder that the synthesis
script asks for, so the next fix is either a registered split of that add or
a synthesis recipe that keeps the prefix structure. The normaliser path that
limited p5 is no longer the worst.

Worst slack and failing endpoints by unit, from the placed database:

.. code-block:: text

   u_solver lanes             -127.3 ps   1,016 endpoints
   u_solver/u_reciprocal      -116.0 ps      36
   u_fft/u_twiddle3            -39.6 ps      14
   u_basis                     -35.3 ps      10
   u_fft/u_twiddle1, twiddle2   -4.9 ps       2

Pictures: ``p6-trial-final-placed.png`` and ``p6-trial-final-congestion.png``
(RUDY, cool everywhere but along the spectra macros' pin edges).

The floorplan rule that keeps the accumulator channel two sites above 12 um
was committed after this run started. Its floorplan stage was run again on
the same netlist and gave the same channels (accumulator 12.112 um); the
placement was not repeated. Not run: clock tree, hold repair at FF, routing,
DRC and IR drop. Slack at every macro pin rests on the macros'
typical-only model and is an estimate.
