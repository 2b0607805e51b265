==============
p2-core-margin
==============

The second pass, after the fixes of ``p1-first-pass``: the core 2.16 um
inside the die, ``scan_en`` and ``test_mode`` free during optimisation, and
the scan ports in func mode bounded by one core period. It reached global
placement, repair and legalisation, and its global route estimate. The
placement stage took 2,052 s at 4 threads.

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - p1-first-pass
     - p2-core-margin
   * - WNS, SS, func (ps)
     - -458.0
     - -464.9
   * - TNS (ps)
     - -843,331
     - -798,078
   * - worst hold (ps)
     - 7.7
     - 5.3
   * - fabric_clk setup (ps)
     - 736.4
     - 495.3
   * - worst port budget slack (ps)
     - 179.1 (``coef_tready``)
     - 194.4 (``coef_tready``)
   * - cell area (um²)
     - 18,822
     - 18,802
   * - utilisation of the rows
     - 0.479
     - 0.484
   * - global route overflow
     - not captured
     - 0
   * - slew and capacitance violations
     - 13,220 (``scan_en``)
     - 0
   * - placement gates
     - failed (VSS, unconstrained scan pins)
     - passed after the SI filter was mended

Global routing of the estimate used 13 % of the M2 to M7 resources, with no
overflow on any layer:

.. code-block:: text

   M2             1578699        415819           26.34%             0 /  0 /  0
   M3             2032162        640221           31.50%             0 /  0 /  0
   M4             1561471         60454            3.87%             0 /  0 /  0
   Total          9779034       1269387           12.98%             0 /  0 /  0

The RUDY map is cool everywhere but along the spectra macros' pin edges,
where the accumulator channel's west side runs warm from end to end. The
cells gather in the band and the front zone, and the lower part of the
accumulator channel stays nearly empty, so the 13 um channel is not short
of room at this stage.

Diagnosis
=========

The timing is unchanged in kind: 2,292 failing endpoints are in the solver,
128 in the FFT and 14 in the accumulator. The worst path again starts at a
multiply-accumulate's ``pshift_q`` register
(``u_solver/g_lane[1].u_lane/u_cmac/pshift_q[0][11]_reg``) and ends in a lane
result register (``w2_re_q[28]_reg``), through the shift, the add, the
saturation and the result decode in one cycle. The floorplan cannot recover
it, and the RTL change proposed in ``p1-first-pass`` stands.

What failed or went unchecked: the gate that skips open SI pins compared
the net of an open pin with an empty list, while OpenSTA returns ``NULL``,
so the stage stopped on 13,411 SI pins that only wait for the chains. The
gate was mended and checked again on this run's database, without a new
placement. ``signoff run --early`` on this run's database gave SIGNOFF
PARTIAL with lock, placement, exceptions, sdc and constrained passed.
