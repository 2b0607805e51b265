=============================
Chakwal-DEA specification
=============================

Chakwal-DEA measures how far the power amplifier output of one transmit path
departs from its two predistorted band references. It takes 256-sample blocks
of the observation capture and of both references, turns the capture and six
basis streams into spectra, averages per-bin correlation matrices over a
programmed number of blocks, and solves each bin for three complex
coefficients (linear, self-modulation, cross-modulation) and a residual power.
The adaptation engine reads the results over AHB-Lite or takes them from the
coefficient stream.

The block is one flat design, ``chakwal_dea``, in ASAP7 at 983.04 MHz, with
eleven SRAM macros. It is delivered in two revisions: the base, which uses
every captured block, and the clip-drop revision, ``chakwal_dea_eco``, which
leaves a block with any clipped capture sample out of the average. Ports,
stream formats and registers are in the interface document. This document gives the data flow, the arithmetic, the schedule and
the unit contracts that the RTL, the reference model and the testbench share.

Clocks and domains
==================

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Period
     - Logic
   * - ``core_clk``
     - 983.04 MHz
     - 1017.25 ps
     - every datapath unit, sequencer, output, core side of the crossing
   * - ``fabric_clk``
     - 400 MHz
     - 2500 ps
     - AHB-Lite slave, registers, fabric side of the crossing

The two clocks are asynchronous. Every signal between them passes through
``dea_crossing``.

Numbers and rounding
====================

Every datapath value is a two's complement integer. A right shift ``>>>`` is
an arithmetic shift, so it rounds toward minus infinity. ``sat16(v)`` clamps
``v`` to [-32768, 32767]. A complex sample is a pair (re, im); on a bus the
real part is in the low half. Where this document gives a formula and a bound,
the RTL may use any width that holds the bound, and the reference model uses
unbounded Python integers, so both give the same bits.

Data flow
=========

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Work
   * - input
     - ``dea_input``
     - pairs capture and delayed reference beats, frames 256-sample blocks,
       writes the buffer macro
   * - basis generator
     - ``dea_basis``
     - reads the buffer seven times per block and forms one stream per pass
   * - FFT
     - ``dea_fft``
     - 256-point radix-2² single-path delay feedback FFT, one sample a cycle
   * - spectra writer
     - ``dea_spectra``
     - packs four bins into one 128-bit word of a spectra macro
   * - accumulator
     - ``dea_accumulator``
     - one bin per 8-cycle slot: 16 correlation terms, read-modify-write
   * - solver
     - ``dea_solver``
     - LDLᴴ factor and substitution per bin, writes results
   * - output
     - ``dea_output``
     - result macros, coefficient stream, core-side result reads
   * - registers
     - ``dea_registers``
     - AHB-Lite slave, control and status (fabric)
   * - crossing
     - ``dea_crossing``
     - requests, configuration, status and read handshake between clocks
   * - sequencer
     - ``dea_sequencer``
     - estimate control, block pipeline, accepted-block count

Streams and buffer word
-----------------------

The capture sample ``y`` is ``cap_tdata`` (I in [15:0], Q in [31:16]). The
references are ``x1 = ref_tdata[31:0]`` and ``x2 = ref_tdata[63:32]``, in the
same layout. The buffer macro holds one block, one word per sample at address
``n`` (0 to 255, in arrival order):

.. list-table::
   :header-rows: 1

   * - Bits
     - Content
   * - [31:0]
     - ``y``
   * - [63:32]
     - ``x1``
   * - [95:64]
     - ``x2``
   * - [127:96]
     - zero

Basis streams
-------------

Pass ``s`` of the basis generator emits stream ``s``, one sample per cycle,
samples in address order. With ``p(z) = (z.re*z.re + z.im*z.im) >>> 15``
(0 to 65536) and ``m(x, p) = sat16((x * p) >>> 15)`` applied to each
component:

.. list-table::
   :header-rows: 1

   * - Stream
     - Content
   * - 0
     - ``y``
   * - 1
     - ``x1``
   * - 2
     - ``m(x1, p(x1))``
   * - 3
     - ``m(x1, p(x2))``
   * - 4
     - ``x2``
   * - 5
     - ``m(x2, p(x2))``
   * - 6
     - ``m(x2, p(x1))``

FFT arithmetic
--------------

The FFT is the radix-2 decimation-in-frequency algorithm, grouped in pairs
of stages (radix-2²), with the output in bit-reversed order. For a sub-block
of ``M`` samples (256, 64, 16, 4), a stage pair works as follows, with
``q = M/4``:

1. First butterfly, for ``n`` in [0, M/2): ``a[n] = x[n] + x[n+M/2]``,
   ``a[n+M/2] = x[n] - x[n+M/2]``.
2. Trivial rotation: for ``n`` in [M/2 + q, M), ``a[n] = -j * a[n]``, that is
   ``(re, im) -> (im, -re)``.
3. Second butterfly within each half, for ``m`` in [0, q) and half base
   ``h`` in {0, M/2}: ``b[h+m] = a[h+m] + a[h+m+q]``,
   ``b[h+m+q] = a[h+m] - a[h+m+q]``.
4. Twiddle: position ``(M/2)*b1 + q*b2 + m`` is multiplied by ``W^t`` with
   ``t = m*(b1 + 2*b2)`` and ``W = exp(-2πj/M)``. ``M = 4`` has no twiddle.

The four quarters then go through the next stage pair with ``M/4``. After the
last pair, position ``n`` holds bin ``bitrev8(n)``.

Butterflies are exact. A twiddle is stored as
``wr = round(16384*cos(2πt/M))``, ``wi = round(-16384*sin(2πt/M))`` (Python
``round``), and the product is ``re = (ar*wr - ai*wi) >>> 14``,
``im = (ar*wi + ai*wr) >>> 14``. After stage ``k`` (1 to 8) every component
lies within ±sqrt(2)·2^(15+k) plus a few units, so 17+k bits hold it. The
output lane is ``sat16(X >>> fft_shift)`` per component, where ``fft_shift``
(0 to 8) is the CONFIG field.

Spectra lane map
----------------

FFT output position ``n = 4*g + i`` (group ``g`` 0 to 63, ``i`` 0 to 3) holds
bin ``bitrev8(n) = 64*bitrev2(i) + bitrev6(g)``. The spectra writer collects
the four outputs of one group into one word:

* ``j = bitrev6(g)``; the word holds bins ``j``, ``j+64``, ``j+128``,
  ``j+192`` in lanes 0 to 3 (lane ``L`` at bits [32L+31:32L]).
* Output ``i`` goes to lane ``bitrev2(i)``: ``i`` = 0, 1, 2, 3 go to lanes
  0, 2, 1, 3.
* Streams 0 to 3 go to spectra macro 0, streams 4 to 6 to spectra macro 1,
  at address ``64*(s mod 4) + j``.

So bin ``k`` of stream ``s`` is lane ``k >> 6`` of the word at address
``64*(s mod 4) + (k & 63)`` in macro ``s >> 2``. Model, RTL and testbench use
this map alone.

Band of a bin
-------------

A bin ``k`` is in band 1 if ``BAND1.LO <= k <= BAND1.HI``, else in band 2 if
``BAND2.LO <= k <= BAND2.HI``, else out of band. An empty range (LO > HI)
holds no bin. For a band-1 bin the basis is ``u = (U1, U2, U3)`` = streams
1, 2, 3; for band 2, streams 4, 5, 6. ``Y`` is stream 0.

Accumulator terms
-----------------

For each in-band bin, each block adds the 16 terms below; for a pair of
16-bit complex values ``conj(a)*b`` has ``re = a.re*b.re + a.im*b.im`` and
``im = a.re*b.im - a.im*b.re``. Each per-block product ``P`` is scaled to
``P >>> 5`` before it is added, so a term stays within ±2^26 per block and
within ±2^30 over 16 blocks, and no saturation is needed.

* ``R_ij = sum conj(U_i)*U_j`` for i <= j (diagonal terms are real),
* ``c_i = sum conj(U_i)*Y``,
* ``Py = sum |Y|²``.

The first accepted block of an estimate writes the terms without adding. A
block that is not accepted writes nothing. Out-of-band bins are never
written. The 512-bit bin record is spread over the four accumulator macros,
one 128-bit word each at address ``k``, each term 32 bits signed:

.. list-table::
   :header-rows: 1

   * - Macro
     - [31:0]
     - [63:32]
     - [95:64]
     - [127:96]
   * - 0
     - R11
     - R22
     - R33
     - Py
   * - 1
     - R12.re
     - R12.im
     - R13.re
     - R13.im
   * - 2
     - R23.re
     - R23.im
     - c1.re
     - c1.im
   * - 3
     - c2.re
     - c2.im
     - c3.re
     - c3.im

The solver sees the record as ``{macro3, macro2, macro1, macro0}``.

Solver
------

The solver solves ``R w = c`` per bin, so that ``Y ≈ w1*U1 + w2*U2 + w3*U3``,
and gives the residual ``Py - Re(cᴴw)`` clamped at zero. Its formats,
schedule, reciprocal and pivot floor are in the solver section.

Result record
-------------

Each bin has eight 32-bit result words, in two result macros at address
``k``: words 0 to 3 in result macro 0, words 4 to 7 in result macro 1, word
``w`` at bits [32(w mod 4)+31 : 32(w mod 4)].

.. list-table::
   :header-rows: 1

   * - Word
     - Name
     - Content
   * - 0
     - LIN_RE
     - w1 real part
   * - 1
     - LIN_IM
     - w1 imaginary part
   * - 2
     - SELF_RE
     - w2 real part
   * - 3
     - SELF_IM
     - w2 imaginary part
   * - 4
     - CROSS_RE
     - w3 real part
   * - 5
     - CROSS_IM
     - w3 imaginary part
   * - 6
     - RESIDUAL
     - residual power, unsigned
   * - 7
     - INFO
     - [7:0] bin, [8] ill-conditioned, [9] out of band, [10] band (0 for
       band 1, 1 for band 2), [11] aborted (stream only, never stored),
       other bits zero

An out-of-band bin has words 0 to 6 zero and INFO bit 9 set. An
ill-conditioned bin has words 0 to 5 zero, RESIDUAL equal to its normalised
``Py`` term as the solver section defines, and INFO bit 8 set.

Unit contracts
==============

Every unit runs on ``core_clk`` with a synchronous active-low reset
``rst_n`` (the core's synchronised reset). A unit that can be idle has an
output ``active``: it is high, from a flop, whenever the unit has work in
flight. It also has an input ``clock_enable``, which the top drives with
``start | active | ~rst_n``, where ``start`` is the unit's start input, and
every register of the unit updates only in a cycle in which
``clock_enable`` is high. Synthesis turns each register enable, taken
together with ``clock_enable``, into one clock gate whose test enable is
``scan_en``, so no register is more than one gate from ``core_clk``. A unit
must therefore finish its work and only then drop ``active``. The
accumulator's and the FFT's macros take ``ram_clk``, a clock gated by the
unit's ``clock_enable``.
Macro wrappers have one cycle of read latency: ``rdata`` is valid in the
cycle after a read with ``ce`` high, and holds no defined value otherwise.

The port lists below are the contract between units. Widths are in
brackets; ``pulse`` means high for one cycle.

``dea_input``
   ``clk, clock_enable, rst_n, active``;
   stream inputs ``cap_tvalid, cap_tdata[31:0], cap_tuser, ref_tvalid,
   ref_tdata[63:0]``;
   ``cfg_ref_delay[3:0]`` (stable during an estimate);
   ``capture_start`` (pulse: capture one block), ``abort`` (pulse: give up
   the block in progress);
   ``capture_done`` (pulse), ``capture_clip`` (valid with
   ``capture_done``), ``block_dropped`` (pulse, one per dropped block),
   ``block_clipped`` (pulse with ``capture_done`` when the clip flag is set);
   buffer write port ``buf_ce, buf_we, buf_addr[7:0], buf_wdata[127:0]``.

``dea_basis``
   ``clk, clock_enable, rst_n, active``;
   ``pass_start`` (pulse: seven passes over the buffer), ``abort``;
   buffer read port ``buf_ce, buf_addr[7:0], buf_rdata[127:0]``;
   ``buffer_free`` (pulse after the last buffer read of pass 6);
   sample stream ``smp_valid, smp_data[31:0], smp_stream[2:0]``, one sample a
   cycle for 1,792 cycles, samples in address order.

``dea_fft``
   ``clk, clock_enable, rst_n, active``;
   ``in_valid, in_data[31:0], in_stream[2:0]``, ``cfg_fft_shift[3:0]``,
   ``abort``;
   ``out_valid, out_data[31:0], out_stream[2:0], out_index[7:0]`` (position
   ``n``, so bin ``bitrev8(n)``). The FFT advances one step every cycle while
   active and flushes the last pass by itself. Both delay-line macros are
   inside.

``dea_spectra``
   ``clk, clock_enable, rst_n, active``;
   the FFT's output stream, ``abort``;
   two write ports ``spec0_ce, spec0_we, spec0_addr[7:0], spec0_wdata[127:0]``
   and the same for ``spec1``;
   ``spectra_done`` (pulse after the last word of stream 6 is written).

``dea_accumulator``
   ``clk, clock_enable, rst_n, active``;
   ``acc_start`` (pulse), with ``first_block``, ``block_accept`` and
   ``final_block`` valid at ``acc_start`` and held by the accumulator for the
   block; ``abort``;
   band ranges ``band1_lo[7:0], band1_hi[7:0], band2_lo[7:0], band2_hi[7:0]``;
   ``acc_slot[7:0]`` and ``acc_busy`` (the slot in progress);
   ``acc_done`` (pulse after the last write of slot 255);
   spectra read ports ``spec0_ce, spec0_addr[7:0], spec0_rdata[127:0]`` and
   the same for ``spec1``;
   solver read port ``sol_rd_req, sol_rd_bin[7:0]`` in,
   ``sol_rd_valid, sol_rd_data[511:0]`` out. The accumulator serves a read
   within 8 cycles, and never before the final write of that bin when
   ``final_block`` is set. The four accumulator macros are inside. The
   write enables of the macros are ANDed with ``block_accept``.

``dea_solver``
   ``clk, clock_enable, rst_n, active``;
   ``solve_start`` (pulse), ``abort``, ``band1_lo`` to ``band2_hi``,
   ``cfg_pivot_floor[23:0]``;
   the accumulator read port (``sol_rd_req, sol_rd_bin`` out);
   ``res_wr_valid, res_wr_bin[7:0], res_wr_data[255:0]`` (words 0 to 7,
   word 0 in [31:0]); bins are written in order 0 to 255, one write each;
   ``solve_done`` (pulse after the write of bin 255).

``dea_output``
   ``clk, rst_n``;
   the solver's write port (always accepted in the cycle it is valid);
   ``est_start`` (pulse when an estimate starts), ``est_abort`` (pulse when
   the running estimate is aborted), ``cfg_path[2:0]`` and
   ``cfg_delivery`` of the running estimate, ``release`` (pulse);
   ``results_free`` (level: the next estimate's first result write may go);
   the coefficient stream ports;
   core-side read port ``rd_req, rd_addr[10:0]`` (bin*8 + word),
   ``rd_valid, rd_data[31:0]``. Both result macros are inside.

Sequencer, registers, crossing and top are in the control section.

Schedule and throughput
=======================

A block is captured in 512 cycles (a beat every other cycle) while the
previous block accumulates. The basis generator then reads the buffer seven
times (1,792 cycles) and the FFT writes the spectra one fill later. The
accumulator takes 256 slots of 8 cycles (2,048 cycles). The next block's
first pass starts one front-end fill before the accumulation ends, so that
its first spectra write follows the accumulator's last spectra read, and the
block period is 1,792 + 2,048 = 3,840 cycles. The solve starts during the last
block's accumulation, trails the accumulator at 16 cycles a bin, and ends
about 4,096 cycles after that accumulation started.

For an 8-block estimate, from the first capture beat to the last result
written, with ``F`` the front-end fill:

``512 + 7 × 3,840 + 1,792 + F + 4,096 + solver latency``

which is 33,574 cycles plus the solver's latency for ``F`` = 294 (front end
section). The specification's goal is
``bench_estimate_cycles`` at most 35,000 with two solver lanes.

Size and lane count
===================

The synthesis of the frozen RTL, in the flow's own Yosys script with LVT
cells (run ``p7-freeze``), counts the cells per unit as below. Macros are
counted as one cell each, and their area is in their unit's.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um²), macros included
   * - ``dea_solver`` (two lanes)
     - 61,665
     - 8,090
   * - ``dea_fft``
     - 42,744
     - 6,162
   * - ``dea_accumulator``
     - 15,459
     - 7,380
   * - ``dea_basis``
     - 8,062
     - 949
   * - ``dea_input``
     - 3,735
     - 565
   * - ``dea_output``
     - 1,617
     - 2,941
   * - ``dea_crossing``, ``dea_registers``, ``dea_spectra``,
       ``dea_sequencer``, the macro clock gates, the reset synchroniser and the top
     - 2,530
     - 347
   * - capture buffer and spectra macros
     - 3
     - 4,128
   * - total
     - 135,815
     - 30,560

The lane count was set at the first synthesis (run ``p6-trial-final``,
135,090 cells in all). The solver alone, synthesized the same way, has
36,826 cells with one lane, 58,523 with two and 79,526 with three, so one
lane comes nearest the requirements' estimate of 50,000 cells (about 113,000
in all). One lane takes 32 cycles a bin, and an 8-block estimate then needs
about 37,900 cycles, which misses the specification's goal of 35,000. We
therefore keep two lanes (``LANES`` = 2), which gives 33,753 cycles in the
workload run. The design is about 2.7 times the estimate, mostly because the
FFT and the solver keep exact wide arithmetic with a register stage around
every multiplier. It stays within the specification's planned size (100,000
cells, with synthesis allowed 1.5 times that).

RTL freeze and outline
======================

The RTL is frozen at the commit that made the datapath timing changes
(``9379b31``). A later RTL change needs a reason from a report, a review
finding or a failing test, and the functional revision that drops clipped
blocks is made as an ECO on the routed database of this RTL.

The outline follows from the frozen netlist. The rows, which are the L less
the macros and their halos, must hold the routed cells at 53 %. The cells
grow from synthesis to routing by the scan swap, the clock trees, the hold
buffers and the repairs. On the first routed run of the frozen netlist
(``r2-freeze-route``) they grew from 17,471 um² to 20,289 um², a factor of
1.161, and that run's rows lost 15,819 um² to the macros and halos. Since
most macros stand flush with the core's edges, this is less than the full
halo area. The L's notch scales with the die, so the floorplan stage tries
each core width on the 2.16 um grid and takes the one whose rows give the
routed utilisation nearest 53 %.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - cell area after synthesis
     - 17,471 um²
     - standard cells of the frozen netlist, from their LEF sizes
   * - growth to the routed block
     - 1.161
     - measured on ``r2-freeze-route``, as above
   * - row area needed
     - 38,272 um²
     - 17,471 × 1.161 / 0.53
   * - rows lost to macros and halos
     - 15,819 um²
     - measured on ``r2-freeze-route``, L core 55,684 um² less rows 39,865 um²
   * - core box
     - 257.04 × 257.04 um
     - rows of 38,057 um² and a routed utilisation of 0.533. The widths one
       grid step either side give 0.548 and 0.522
   * - die box
     - 261.36 × 261.36 um
     - core plus a margin of 2.16 um on each side, 68,309 um² against the
       specification's goal of at most 70,586 um²
   * - notch
     - 104.544 × 116.64 um
     - 0.40 of the die width on the 0.432 um grid, 0.45 of the die height
       on the 2.16 um grid
   * - die area
     - 56,115 um²
     - 261.36² − 104.544 × 116.64

Release 1.1 derives the outline again from its own netlist (17,726.5 um²
after synthesis). With release 1.0's growth of 1.161 it took a die of
263.52 um, on which its routed cells filled 0.522 of the rows on
``r11-route`` and, with the clock tree's buffers sized down, 0.513 on
``r12-clock-power``, under the band. The growth measured on that run,
19,910.4 um² routed over 17,726.5 um² (taps included, as the utilisation
counts them), is 1.123, and 18,819.6 um² placed gives 1.062. With 1.123 the
rows needed are 37,560 um², and the floorplan stage takes a core of 257.04
um and a die of 261.36 x 261.36 um with a notch of 104.544 x 116.64 um
(56,115 um² of die), whose rows of 38,057 um² forecast a routed 0.523 (the
floorplan stage's own report; no run has routed this
outline with release 1.1's netlist yet).

The placed block is checked against a band scaled by the growth still to
come. Placement left the cells at 1.076 times the synthesis area on
``r2-freeze-route``, so that for release 1.0 a placed utilisation of 0.482
to 0.500 corresponded to a routed 0.52 to 0.54; with release 1.1's 1.062
and 1.123 the placed band is 0.492 to 0.511.

The notch holds the observation front end's capture pins on its inner edge,
and its 12,194 um² are not part of the block.

Clip-drop revision
==================

The clip-drop revision differs from the base in one line of the sequencer.
The accept bit that each block carries from the end of its capture is loaded
with the inverse of the block's clip flag (``capture_clip``) instead of a
constant one. Everything that follows the bit is already in the base: the
AND of the accumulator's write strobes with ``block_accept``, the capture
count, BLOCKS_DONE, ``first_block``, ``final_block`` and the solve start. A
clipped block therefore still runs through the capture buffer, the front end
and the accumulator in its usual time, writes nothing and does not count,
and the sequencer captures another block in its place. The outcome at the
ports and registers of both revisions is compared in the interface document,
section Clipped blocks.

The change is kept as a patch on the frozen RTL, ``eco/clip_drop.patch``.
``make eco-rtl`` copies ``rtl/`` to ``build/eco/rtl`` and applies the patch
there, and fails if any hunk does not apply exactly. ``make eco-synth``
synthesizes that copy with the base's synthesis script and settings into
``build/eco/flow``. The frozen RTL and its netlist stay as they are.

The patch adds one flop, ``u_input/capture_clip_reg``. The input unit
registers the clip flag in the base too, but nothing reads it there, so
synthesis removes it. Every other register keeps its name and count.
Synthesis of the patched copy (``make eco-synth``) against the frozen
netlist of ``r2-freeze-route``, which a fresh synthesis of ``rtl/`` with the
same script reproduces bit for bit:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Flops
     - Area (um²)
   * - base, ``chakwal_dea``
     - 134,260
     - 16,152
     - 30,359.3
   * - clip-drop, ``chakwal_dea_eco``
     - 134,436
     - 16,153
     - 30,388.3

Most of the 176 extra cells are not the change. ``dea_basis``, whose RTL the
patch does not touch, maps to 184 more cells, and ``dea_sequencer`` to 13
fewer. The synthesis is repeatable, so this is the mapping's response to a
changed netlist around an unchanged module, whose cause we have not traced.
The change itself is the new flop and the gates that only the two changed registers
(``u_input/capture_clip_reg`` and ``u_sequencer/buffer_accept_q_reg``) use:
eight gates in the patched netlist against one in the base.

.. include:: units/front.rst

.. include:: units/accumulator.rst

.. include:: units/solver.rst

.. include:: units/control.rst
