Solver
======

The solver (``dea_solver``) turns each bin's accumulated record into three
complex coefficients and a residual power. It fetches bins 0 to 255 in
order, normalises each record by a block exponent, factors the 3x3 Hermitian
matrix as R = L·D·Lᴴ, substitutes forward and back for w = R⁻¹c, and writes
one 256-bit result record per bin, in bin order.

The work is spread over ``LANES`` lanes (1, 2 or 3). Each lane has its own
complex-MAC and runs the same fixed 32-cycle schedule, and the lanes start
their bins at evenly spread phases of a 32-cycle round. Each lane decodes
its operation from the next phase of the round into a register, so the
operation of a phase is at hand in that phase without a decode in front of
the operand selects. One pipelined reciprocal unit serves all lanes. Every
bin takes one slot, in band or not, so a result always leaves a fixed number
of cycles after its slot and the writes come out in bin order without
reordering.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Slot phases in the round
     - Cycles per bin
     - Solve of 256 bins, start to done
   * - 1
     - 0
     - 32
     - 8,255
   * - 2
     - 0, 16
     - 16
     - 4,159
   * - 3
     - 0, 11, 22
     - 10.7
     - 2,794

A solve takes 256 slots plus about 63 cycles, since the first slot passes
while the first record is read and the last bin needs 61 cycles after its
slot. With three lanes the slots are 11, 11 and 10 cycles apart, which is
slightly faster than 11 cycles a bin.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock, synchronous active-low reset
   * - ``active``
     - out
     - 1
     - high from the cycle after ``solve_start`` until the cycle after
       ``solve_done``, and low from the cycle after ``abort``
   * - ``solve_start``
     - in
     - 1
     - pulse, starts a solve of bins 0 to 255; ignored while ``active``
   * - ``abort``
     - in
     - 1
     - pulse, stops the solve; no read or write follows
   * - ``band1_lo`` to ``band2_hi``
     - in
     - 8 each
     - band ranges, stable during a solve
   * - ``cfg_pivot_floor``
     - in
     - 24
     - pivot floor, stable during a solve
   * - ``sol_rd_req``, ``sol_rd_bin``
     - out
     - 1, 8
     - read request, a one-cycle pulse with the bin; at most one read is
       outstanding
   * - ``sol_rd_valid``, ``sol_rd_data``
     - in
     - 1, 512
     - the record of the requested bin, one cycle, any time after the
       request
   * - ``res_wr_valid``, ``res_wr_bin``, ``res_wr_data``
     - out
     - 1, 8, 256
     - result write, taken in the cycle it is valid
   * - ``solve_done``
     - out
     - 1
     - pulse in the cycle after the write of bin 255

A read may come back after any delay. The accumulator returns it within 8
cycles in normal operation, and that keeps every slot filled at all three
lane counts, because the solver asks for the next record one cycle before the
slot that frees its record register. A read held longer (the final block)
only leaves empty slots, and the bins already in flight carry on.

Bins outside both band ranges need no read. They pass through a slot and are
written as zero with the out-of-band flag.

Normalisation
-------------

The block exponent ``e`` (0 to 31) is the bit length of
``R11 | R22 | R33 | Py``, where a negative term counts as zero. This equals
the bit length of the largest of the four, and by Cauchy-Schwarz no entry of
R or c is larger. Every term ``t`` of the record becomes the operand

``sat24(floor(t · 2^(23 − e)))``

where ``sat24`` clamps to ±(2^23 − 1). A term is shifted left when ``e`` is
below 23, which is exact, and right otherwise. The limit is symmetric so that
a lane can negate any operand. Saturation only acts on the few units by which
rounding in the accumulator can break Cauchy-Schwarz.

The exponent steers the shifts of all 16 terms, so the normaliser is built
as eight groups of two terms, each with its own copy of the exponent
register, loaded with the record. Synthesis maps the groups apart, so the
copies are not merged and each exponent bit drives only two terms. The group
of a23 also negates its imaginary part, which the lanes take as that of
a32 = conj(a23), so the negation is mapped together with the shift.

So the largest of R11, R22, R33 and Py lands in [2^22, 2^23), and the
operands read as Q0.23 numbers of magnitude below 1. We write a11, a22, a33,
p for the normalised diagonal and Py, a12, a13, a23 for the upper triangle of
R, and c1, c2, c3 for c. The lanes use a32 = conj(a23).

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Range
   * - operands a, c, p, pivots d, v32, z, partial residuals
     - Q0.23 in 24 bits
     - ±(2^23 − 1)
   * - reciprocal mantissa m
     - Q1.22, unsigned
     - [2^22, 2^23 − 1]
   * - scaled factors l̂ and scaled solutions ŷ
     - Q1.22 in 24 bits
     - ±(2^23 − 1)
   * - w2 as an operand of the last substitution
     - Q8.15 in 24 bits
     - ±(2^23 − 1)
   * - coefficient words w1, w2, w3
     - Q9.22 in 32 bits
     - ±(2^31 − 1), about ±512
   * - RESIDUAL word
     - unsigned integer in the units of Py
     - 0 to 2^31 − 1

Every product is formed exactly and scaled by an arithmetic right shift, so
it rounds toward minus infinity. A stored 24-bit value saturates to
±(2^23 − 1). Nothing else rounds.

Reciprocal
----------

A pivot d (Q0.23, at least 1) is normalised to f = d·2^s with f in
[2^22, 2^23) and s in 0 to 22. The unit returns s and the mantissa
m ≈ 2^45 / f, so that 1/d = m·2^s in the Q1.22 sense. In integers:

1. ``y0 = T[f[21:16]]``, with ``T[i] = round(32768 / (64.5 + i))``, 64 entries
   of 9 bits (Python ``round``).
2. ``e0 = 2^22 − (f >> 10)·y0``, then ``y1 = (y0·e0) >> 15`` (about 13 bits).
3. ``e1 = (2^37 − f·y1) >> 12``, then ``m = (y1 << 8) + ((y1·e1) >> 17)``,
   clamped to 2^23 − 1.

Over all 2^22 values of f, m is within 1.68 LSB of 2^45 / f, a relative error
of 4·10⁻⁷. One Newton step would need a seed of about 11 bits, a table of
about 2,048 entries, for the same precision.

The unit has seven stages: leading-zero count, normalising shift and table,
e0, y1, e1, the partial products of y1·e1, and m. The last stage has no
register of its own and ends in the lane's mantissa register, so a lane
issues a pivot in cycle t and holds its reciprocal from cycle t + 7, within
the 8 cycles that the architecture allows. Some steps are rearranged to
shorten the logic, with the same results:

* The top seven bits of f >> 10 are 1 and the table index i, so a second
  64-entry table holds ``2^22 − T[i]·(4096 + 64·i)`` and e0 needs only the
  6 x 9 product ``f[15:10]·y0``. Modulo 2^22, ``−(y0 << k)`` is
  ``(~y0 << k) + 2^k``, so e0 is the base, ``f[15:10]`` and six gated rows of
  ``~y0``, reduced in carry-save form and added once.
* The first stage registers the magnitude and its leading-zero count; the
  shift by s is made in the second stage, ahead of the table.
* e1 keeps bits 27 to 12 of ``2^37 − f·y1``, which depend only on the product
  modulo 2^28, where 2^37 vanishes. The y1 stage registers ``−f`` modulo 2^28
  beside y1, so the e1 stage is the single product ``(−f)·y1`` modulo 2^28.
* y1·e1 is formed as two products, split at bit 8 of e1, and m is
  ``((y1 << 25) + y1·e1) >> 17``, which rounds exactly as step 3.

Factorisation and substitution
------------------------------

Small pivots make l and y large, so they are kept scaled by half the pivot's
exponent, which bounds them by √2. With h = floor(s/2) and u = s − h for each
pivot, l̂ = l·2^(−u) and ŷ = y·2^(−u), and the products that use them shift
by u less. Each operation is one issue of a lane's complex-MAC, which
computes ``addend·2^ashift − (A·B >> shift)`` or just ``A·B >> shift``. Only
the real part is kept where the result is real.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Result
     - Operation
     - Shift
   * - 9
     - l̂21
     - conj(a12)·m1
     - 23 − h1
   * - 10
     - l̂31
     - conj(a13)·m1
     - 23 − h1
   * - 14
     - d2
     - a22 − Re(a12·l̂21)
     - 22 − u1
   * - 15
     - v32
     - a32 − a12·l̂31
     - 22 − u1
   * - 17
     - z2
     - c2 − c1·l̂21
     - 22 − u1
   * - 18
     - d3a
     - a33 − Re(a13·l̂31)
     - 22 − u1
   * - 19
     - z3a
     - c3 − c1·l̂31
     - 22 − u1
   * - 24
     - ŷ1
     - c1·m1
     - 23 − h1
   * - 26
     - l̂32
     - v32·m2
     - 23 − h2
   * - 27
     - ŷ2
     - z2·m2
     - 23 − h2
   * - 29
     - resa
     - p − Re(conj(c1)·ŷ1)
     - 22 − u1
   * - 31
     - d3
     - d3a − Re(conj(v32)·l̂32)
     - 22 − u2
   * - 32
     - z3
     - z3a − z2·l̂32
     - 22 − u2
   * - 34
     - resb
     - resa − Re(conj(z2)·ŷ2)
     - 22 − u2
   * - 43
     - ŷ3
     - z3·m3
     - 23 − h3
   * - 44
     - w3
     - z3·m3
     - 23 − s3
   * - 48
     - w2
     - ŷ2·2^u2 − conj(l̂32)·ŷ3
     - 22 − u2 − u3
   * - 52
     - residual
     - resb − Re(conj(z3)·ŷ3)
     - 22 − u3
   * - 54
     - w1a
     - ŷ1·2^u1 − conj(l̂21)·w2op
     - 15 − u1
   * - 55
     - w1
     - w1a − conj(l̂31)·ŷ3
     - 22 − u1 − u3

The cycle is the issue cycle counted from the bin's slot. A result can be
used five cycles after its issue. The pivots are a11 (issued to the
reciprocal unit in cycle 1), d2 (cycle 19) and d3 (cycle 36). The stored
results saturate to 24 bits, w2op is w2 shifted right by 7 and saturated to
24 bits, and w1a is used at full width. The coefficient words are w1, w2 and
w3 saturated to 32 bits. The residual is the last pivot of the augmented
matrix [R c; cᴴ Py], p − Σ|z_j|²/d_j, which equals Py − Re(cᴴw) in exact
arithmetic but does not depend on the coefficients, so a saturated
coefficient cannot spoil it. It is clamped at zero and written as
``floor(residual · 2^(e − 23))``, in the units of Py.

Pivot floor
-----------

Each pivot, as the signed Q0.23 integer that the table above produces (a11
for the first), is compared with the floor. A pivot below
``max(cfg_pivot_floor, 1)`` makes the bin ill-conditioned, so a pivot of zero
or less always does. The floor is relative to the block exponent: the reset
value 0x000100 stops a solve when a pivot falls below 2^−15 of the largest
diagonal term or Py. An ill-conditioned bin has words 0 to 5 zero, INFO bit
8 set, and RESIDUAL equal to ``floor(p · 2^(e − 23))``, which is the residual
with all coefficients zero. The lane still runs the rest of the schedule for
that bin, and the result is replaced when it is written.

Result record
-------------

.. list-table::
   :header-rows: 1

   * - Bin
     - Words 0 to 5
     - RESIDUAL
     - INFO
   * - solved
     - w1, w2, w3 (Q9.22)
     - residual in units of Py
     - bin, band bit
   * - ill-conditioned
     - zero
     - p in units of Py
     - bin, bit 8, band bit
   * - out of band
     - zero
     - zero
     - bin, bit 9

INFO bit 10 is 0 for band 1 and 1 for band 2, and is 0 for an out-of-band
bin.

Complex-MAC
-----------

Each lane's complex-MAC accepts one operation per cycle and has its result
in a register at the end of the fifth cycle after the issue. The product is
cut into short steps to fit the core clock at the slow corner:

.. list-table::
   :header-rows: 1

   * - Cycle after issue
     - Work
     - Registered at the end
   * - 0
     - operand select in the lane, sign bits flipped
     - operands, with a second, inverted copy of ar, br and bi
   * - 1
     - 48 gated rows and 6 correction terms per output, five carry-save
       levels
     - 8 rows per output
   * - 2
     - four carry-save levels
     - sum and carry per output
   * - 3
     - 49-bit addition, arithmetic right shift, addend shifted left
     - shifted product and base
   * - 4
     - base minus shifted product and previous result minus shifted
       product, one of them or the shifted product chosen after the
       subtractions
     - result, 50 bits
   * - 5
     - 24-bit saturation in the lane
     - the lane's register

The multiplier works on unsigned operands, because signed rows would spread
each sign bit over the whole tree. Flipping the sign bit of a 24-bit
operand x gives xu = x + 2^23, and

``a·b = au·bu − 2^23·(au + bu) + 2^46``

For example, a = −1 and b = 1 give au = 2^23 − 1 and bu = 2^23 + 1, and
(2^46 − 1) − 2^47 + 2^46 = −1. Each real output is the sum of two products,
Re = ar·br + (−ai)·bi and Im = ar·bi + ai·br, so it has 48 rows (au gated by
each bit of bu) and a correction of 2^47 − 2^23 times the sum of its four
offset operands. Modulo 2^49 the correction is the four complemented
operands shifted left by 23, plus 2^47 + 2^25. Both outputs lie within
±2·(2^23 − 1)², inside 49 bits, so the sum taken modulo 2^49 is exactly the
product that the model forms.

The conjugate needs no negation at issue. With xu the offset value of the
imaginary part of a, the offset values of ai and −ai are xu and ~xu + 1 in
some order, because stored values saturate symmetrically and xu is never
zero. The complex-MAC registers xu and ~xu in the order that the conjugate
asks for, and adds the missing 1 as one more row, bu itself, for whichever
of the two products it belongs to. Its correction then takes 2^23 less
(2^47 + 2^24 + 2^23 instead of 2^47 + 2^25).

The operands ar, br and bi each feed two products. They are registered
twice, the second copy inverted so that synthesis cannot merge it with the
first, and each copy drives one product. This halves the fanout of those
operand bits.

The lane writes its registers from the saturated result, six cycles after
the issue. The six operations that follow their producer by exactly five
cycles (d2, v32, resa, d3, resb and w2) take that operand from the
saturated result register instead, and the pivots d2 and d3 go to the
reciprocal unit from there too.

Schedule and bins in flight
---------------------------

The critical path of a bin is the pivot chain: three reciprocals of 7 cycles
and seven dependent lane operations of 5 cycles (l̂21, d2, l̂32, d3, ŷ3, w2,
w1), 56 cycles. Five single cycles add to it: the issue of a11, a free
cycle before l̂21, one more cycle before w1a because it takes w2op from its
register rather than the bypass, w1a itself, behind which w1 is chained, and
the write. From the slot to the write it takes 61 cycles. The number of bins in
flight is this path divided by the cycles per bin, rounded up:

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Cycles per bin
     - Bins in flight
     - Contexts held
     - Record arrival to write, at most
   * - 1
     - 32
     - 2
     - 2
     - 93
   * - 2
     - 16
     - 4
     - 4
     - 77
   * - 3
     - 10.7
     - 6
     - 6
     - 72

A bin lives 61 cycles in its lane, less than two rounds, so a lane holds two
contexts, its current bin and the one before. Values read after cycle 32 of
their bin (l̂21, l̂31, s1, p, the flags and the bin number) are kept per
context, and every other register is last read before the next bin rewrites
it. The twenty operations fall on distinct cycles of the 32-cycle round. The
three pivots of each lane fall on cycles 1, 19 and 4 of the round (cycle 36
of the bin before), so the lanes' pivots never meet at the reciprocal unit
for any lane count. The longest wait of a record is one slot spacing (32, 16
or 11 cycles), so the arrival-to-write bound is that spacing plus 61. With a
read served within 8 cycles of its request, request to write is at most 8
cycles more.

Assertions
----------

The RTL checks, with the simulator's assertions enabled:

* each reciprocal is present, valid and tagged for the lane, in the cycle the
  lane takes it, 6 cycles after the pivot;
* the reciprocal's input in cycles 19 and 36 is the result of that bin's own
  d2 or d3 operation;
* every operand taken from the bypass is the result of that bin's own
  producer, issued five cycles before;
* every in-band bin is written within the arrival-to-write bound above;
* results are written in bin order, and no record arrives without a request.

Error budget
------------

``model/solver_budget.py`` builds records the way the accumulator does, from
band-limited references, a capture made from them by a polynomial amplifier
model with noise, the basis generator's products, an FFT and the per-block
``>>> 5`` scaling. It then compares each bin of ``model/dea_solver.py`` with
a float64 solution of the same integer record. The excess error is the extra
error power that the coefficient error causes,
(w − ŵ)ᴴR(w − ŵ), relative to Py. Run with ``python3
model/solver_budget.py``:

.. list-table::
   :header-rows: 1

   * - Case
     - Bins solved
     - Worst excess error
     - Worst residual error
     - Median residual
   * - gain 1.0, 8 blocks
     - 92 of 92
     - −89.9 dB
     - −57.9 dB
     - −31.5 dB
   * - gain 1.5, 8 blocks
     - 92 of 92
     - −75.7 dB
     - −46.6 dB
     - −17.3 dB
   * - gain 0.9, 16 blocks, low noise
     - 92 of 92
     - −91.7 dB
     - −59.0 dB
     - −27.2 dB
   * - 3 blocks
     - 82 of 92
     - −83.0 dB
     - −59.3 dB
     - exact fit
   * - 2 blocks
     - 0 of 92
     -
     -
     -
   * - band 2 idle
     - 0 of 92
     -
     -
     -

All figures are relative to each bin's Py. The coefficient error itself
reaches 2·10⁻³ of the bin's largest coefficient, but only along directions
in which R is nearly singular, which is why the excess error stays below
−75 dB. The residual carries an error floor near −58 dB of Py, set by the
24-bit operands: ``p - |c1|²/d1`` cancels most of Py, and the floor rises to
−47 dB when a small pivot amplifies the error of z. At eight blocks each bin
has only five degrees of freedom for its residual, so the estimate itself
scatters by far more than this. Rounding to nearest instead of down lowers
the floor by only 1 to 3 dB, so we keep the arithmetic shift.
