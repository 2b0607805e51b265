=============
p1-first-pass
=============

The first pass of the full RTL through synthesis, floorplan, scan swap and
placement, with the core on the die edge and the SDC's case analysis in
force during optimisation. Placement took 1,731 s at 4 threads, most of it
in the two rebuffering rounds of timing-driven global placement.

Timing at SS in func mode, with 5 % derates (10 % on the macros) and the
estimated wires of placement:

.. code-block:: text

   core_clk setup             -458.0 ps
   fabric_clk setup            736.4 ps
   capture inputs              424.4 ps
   reference inputs            299.8 ps
   coefficient outputs         221.7 ps
   AHB inputs                  892.4 ps
   TNS                     -843330.8 ps
   worst hold                    7.7 ps

Long paths
==========

Of the failing endpoints, 2,760 lie in the solver and 229 in the FFT. The
worst path runs from ``u_solver/g_lane[0].u_lane/u_cmac/pshift_q[0][10]_reg``
to ``u_solver/g_lane[0].u_lane/y3_re_q[13]_reg`` through 36 cells: the
product's barrel shift by ``pshift_q[2]``, the wide subtraction that makes
``sum_re``, the 24-bit saturation of ``sum_sat_re`` and the operand decode
into the lane's result registers, all in one cycle (1,416 ps of arrival
against 958 ps required). The FFT's worst is the twiddle product sum in
``u_fft/u_twiddle3`` (``ii_low[0]`` to ``y_re[22]``), -162.5 ps. Both are logic
depth rather than wire, so the fix is in the RTL: register the shifted product
in the solver's multiply-accumulate before the add, and saturate in the
stage after the sum, and split the twiddle's partial-product sum over two
stages.

The accumulator's read-modify-write, from ``u_acc_ram3`` through the 32-bit
add to ``record_q``, meets timing by 8.8 ps. The macro's clock to output
(240 ps with its derate) rests on the typical-only model, so this slack is an
estimate.

Faults of the flow
==================

The placement gates stopped the run on two faults of the flow.

.. code-block:: text

   [WARNING PSM-0039] Unconnected instance TAP_TAPCELL_ROW_0_4_6735/VSS at location (205.740um, 0.000um).
   [ERROR PSM-0069] Check connectivity failed on VSS.

With the core on the die edge, the bottom M1 rail lay half outside the die,
pdngen removed its vias (18 ``PDN-0195`` warnings) and the bottom row's tap
and end cells lost VSS. The core now sits 2.16 um inside the die.

``scan_en`` was left with 13,220 loads on one net and a slew of 204 ns,
because repair skips a net that case analysis holds constant. The placement
stage now frees ``scan_en`` and ``test_mode`` while it optimises and holds
them again for its reports. ``check_setup`` also listed the 13,113 open SI
pins and the 16 tied ``scan_out`` ports, which wait for the chains, and the
scan ports in func mode, which had a false path and no bound. Those ports
are now bounded by one core period, and the gate counts unstitched scan
pins apart.

Not done in this run: global routing's overflow was not captured, and no
picture was made.
