==============
r1-trial-route
==============

The first pass to GDS. We took the placed database of ``p6-trial-final``
(the trial netlist of commit 61cc639) through the new stages: clock trees,
repair at both corners, global and detailed routing, filler, extraction and
the GDS merge, in a build folder of its own. The placed copy had no scan
chains, because the stitching stage was written during this run, so every
chain item below is a known miss of this layout and not of the flow. Then
``signoff run`` ran on it in both modes, every group, with the RTL of that
commit (2cc7402) checked out beside the main tree.

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - SS setup WNS
     - Hold WNS (SS / FF)
     - Note
   * - clock trees
     - 46 s
     - -167.0 ps
     - -114.4 / -122.2 ps
     - placement parasitics
   * - repair after the trees
     - 527 s
     - -0.9 ps
     - +16.3 / +9.5 ps
     - 1,087 swaps to SLVT, 8,350 hold buffers
   * - global route and repair
     - 1,576 s
     - -4.6 ps
     - +10.0 / +10.0 ps
     - no overflow, 19 % of the tracks used
   * - detailed route
     - 5,035 s
     - 
     - 
     - 8 threads, 0 violations after 4 iterations, peak 42.3 GB
   * - filler, extraction
     - 156 s
     - -0.5 ps
     - -12.8 / -10.8 ps
     - OpenRCX with the platform's rules
   * - GDS merge
     - 16 s
     - 
     - 
     - macro cells empty, as the kit ships them

The first tree attempt took the macros' clock pins off the tree and hung
each on the leaf of its nearest register. For macros whose nearest register
on the same clock net stood far away this gave wire delays up to 612 ps
(``u_buffer/u_macro/clk`` 326 um from its leaf buffer) and 28,325 hold
buffers before the repair gave up (RSZ-0060). The macros now stay on the
tree builder's macro tree.

The first detailed routing stopped at once on a deprecated option
(DRT-0509), and the filler stage failed twice: no SLVT filler for rows that
repair had populated with SLVT cells (DPL-0050), and a system-reserved
obstruction that the DEF step tried to delete (ODB-1111). All three are
fixed in the scripts.

Sign-off
========

``signoff run signoff/chakwal_dea.toml -j 8 -D flow=build/flow_route``
took 26 minutes. The verdict was FAIL, because most rows of the pending
list now pass and must be removed. The checks that failed on the design:

.. code-block:: text

   OPEN  slack        setup/func/SS: -0.000482 ns, u_fft/u_twiddle3/w_re_copy_inverted[3]_reg/QN
                      to u_fft/u_twiddle3/ir[0][26]_reg/D; 1 of 17466 endpoints miss
                      hold/func/SS: -0.026397 ns, cap_tdata[1] to u_input/cap_data[1]_reg/D
                      hold/func/FF: -0.012321 ns; hold/shift/FF: -0.008229 ns
   OPEN  electrical   slew/func/SS: 251 pins over; worst place3565/A 0.4459 ns (at most 0.32)
                      port_buffers: 75 ports meet logic with no buffer or pad between
   OPEN  ir           drop/VDD: 6.0487 % (at most 3), 42.3 mV at u_fft/u_delay128/u_macro
                      drop/VSS: 5.0183 % (at most 3), 35.1 mV at u_spectra_ram0/u_macro
   OPEN  clocks       port_skew/func/SS/core_clk: 0.098475 ns (at most 0.050863),
                      u_output/out_data_q[21]_reg/CLK at 0.6138, mean 0.5153
   FAIL  exceptions   4 of 24 exceptions match no path in any mode (the scan port bounds of func.sdc)
   OPEN  crossings    unlisted/func: 359 crossings with no [[crossing]] entry
   OPEN  structure    unread_input: 25 unread inputs not listed under [[allow]]
                      undriven: 16067 (the SI pins and scan_out, no chains in this layout)
   OPEN  constrained  16082 endpoints unconstrained (the same scan pins)
   OPEN  rtl          28 of 104 outputs, 1562 of 15278 registers differ from the RTL;
                      1377 RTL registers and 1228 netlist registers have no partner
   OPEN  drc          rule/M6.W.2: 156 of 'Max. vertical width of M6 : 640nm'
   OPEN  record       runs/signoff.csv has no row yet

Passed: lock, size, design, bench (16 of 16), coverage (lines 99.3 %,
branches 98.4 %), mutants (28 of 30 on that RTL), gatesim on the routed
netlist, equivalence of the synthesized and the final netlist, placement,
macros, grid, routing (0 router violations, no open, no short), antenna
(the kit has no rules), parasitics, corners, power, sdc, lvs (metal and
vias traced to the cells' pins, no device extraction on this kit) and
goals.

Main figures: 143,889 placed cells, 19,676 um² of cells, 47.6 % by the
sign-off's own measure (cells, taps and macros over the core), 713,497 um
of signal wire and 1,325,600 vias, 70.9 mW in the workload (59.3 mW of it
in the macros, from Liberty and the specification's 4 mW and 2 mW).

The worst setup path, at SS, runs through the FFT's last twiddle: a
twiddle copy register drives 89 loads through one SLVT buffer, then about
20 adder cells.

.. code-block:: text

   0.5049 ^ u_fft/u_twiddle3/w_re_copy_inverted[3]_reg/CLK (SDFHx1_ASAP7_75t_L)
   0.5726 v u_fft/u_twiddle3/w_re_copy_inverted[3]_reg/QN
   0.6150 v place5992/Y (BUFx8_ASAP7_75t_SL)       fanout 89, 70.0 fF
   0.7747 v _148741_/Y (AND2x2_ASAP7_75t_L)
   ...
   1.4400 ^ u_fft/u_twiddle3/ir[0][26]_reg/D
   slack -0.0005 ns

The worst hold path is a capture input. The port's delay counts from the
mean clock arrival, and this capture register is clocked about 60 ps after
the reference register that stands for the mean, so the hold miss is the
port-register skew again.

.. code-block:: text

   0.4733   clock at the reference register u_input/ring_data[1][34]_reg
   0.5318 v cap_tdata[1] (in), then u_input/cap_data[1]_reg/D
   slack -0.0264 ns at SS

Diagnosis and fixes
===================

* Slew: setup repair after global route resized and cloned drivers and
  left nets over the 320 ps limit, with no electrical repair after it. The
  global-route stage now runs ``repair_design`` once more after the timing
  repair.
* Port buffers: inputs fed logic directly. The repair stage after the
  trees now runs ``buffer_ports -inputs -outputs``.
* IR drop: over a macro the supply climbs from its M4 pins to the M5 and M6
  straps and then runs sideways on thin M6 to the nearest M5-to-M8 stack
  outside the macro. The grid needs a vertical M7 layer and a way up over
  the macros.
* M6.W.2: the M5-to-M8 via stacks leave M6 landing pads as tall as the
  1.6 um M8 straps. The same M7 layer, with M6 to M7 to M8 connections,
  replaces the stacks.
* Port skew and port hold: the output registers' gated branch reaches them
  100 ps after the mean. The tree stage must balance the port registers.
* Crossings and unread inputs: entries with their reasons are needed in
  the configuration.
* rtl: the comparison found no partner for 1,377 RTL registers, so it
  could not prove the outputs behind them. The bench on the routed netlist
  and the equivalence of the two netlists both passed.

Own scripts on the routed database (``make clock-tree vt-share``). SLVT
holds 1,620 of 143,889 cells (1.13 %), and cells with taps fill 0.489 of the
rows.

.. code-block:: text

   SS core_clk flops   15844 sinks  insertion min 432.0 max 588.6 mean 491.9 ps  skew 156.6 ps
   SS core_clk macros     13 sinks  insertion min 454.2 max 578.9 mean 495.4 ps  skew 124.7 ps
   SS fabric_clk flops     249 sinks  insertion min 112.9 max 131.2 mean 119.9 ps  skew 18.3 ps

Route repair
============

``flow/route_repair.tcl`` ran three times on this database, in a folder of
its own. Its setup repair resized one cell, and its hold repair took the
324 endpoints from -12.8 ps to +10.0 ps for 0.1 % more cell area. Each
time the detailed router, which works over the whole die even when only the
touched nets lack wires, was killed by the kernel for memory, the last time
at 44.6 GB with a placement running beside it. The stage therefore needs
the machine to itself, like the detailed route, and has no result yet.

Hand-off views
==============

``make views`` built every view from this database at 2 threads: the GDS,
the LEF abstract (50 kB, obstructions cut to the L), the netlists with and
without supply pins, the SPEF, Liberty models for SS and FF from sessions
of their own, the SDC of each mode and the pin order file (163 pins on the
east edge, 67 on the north, 34 on the south and 34 on the notch's inner
edge). They describe the trial netlist and are not for hand-off.

Not run on this layout: the scan shift simulation (no chains).

Picture: ``r1-trial-route-routed.png`` (signal wires on M2 to M7).
