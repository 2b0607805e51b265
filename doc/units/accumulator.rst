Accumulator
===========

The accumulator adds each block's per-bin correlation terms into the bin
records held in the four accumulator macros (``u_acc_ram0`` to
``u_acc_ram3``, macro ``m`` holding record word ``m``). It works through the
bins in natural order, one bin per 8-cycle slot, and every bin takes its slot
whether it is in a band or not, so a block always takes the same time. Four
16x16 multipliers, grouped in two pairs, form the 32 real products of a bin in
eight cycles. The macros are single-port, so the read-modify-write of each bin
and the solver's reads share the port by a fixed schedule.

Block timing
------------

We count cycles from ``acc_start``. If ``acc_start`` is high in cycle ``T``,
cycle ``p`` (0 to 7) of slot ``k`` is cycle ``T + 1 + 8k + p``. Bin ``k`` is
fetched and multiplied in slot ``k`` and written back in slot ``k+1``, so the
block ends with one extra slot, the tail, in which only bin 255 is written
back.

.. list-table::
   :header-rows: 1

   * - Event
     - Cycle
   * - ``acc_start`` high, flags sampled
     - ``T``
   * - slot 0, cycle 0
     - ``T + 1``
   * - last spectra read (slot 255, cycle 3)
     - ``T + 2044``
   * - tail (write-back of bin 255), cycles 0 to 7
     - ``T + 2049`` to ``T + 2056``
   * - ``acc_done`` high
     - ``T + 2057``

``acc_busy`` is high from ``T + 1`` to ``T + 2056``. ``acc_slot`` gives the
slot in progress and stays at 255 during the tail. For example, with
``acc_start`` in cycle 100 the last spectra read is in cycle 2144, and the
spectra macros are free for the next block from cycle 2145. The sequencer may
raise ``acc_start`` again in the cycle of ``acc_done`` or later, never while
``acc_busy`` is high.

Slot schedule
-------------

Each slot overlaps the fetch of bin ``k`` with the write-back of bin ``k-1``.
The table gives the work of every cycle of slot ``k``.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Spectra reads (bin k)
     - Multiplier issue
     - Accumulator macros (bin k-1)
     - Solver reads
   * - 0
     - Y, spectra macro 0
     - R12 (bin k-1)
     - free
     - allowed
   * - 1
     - U1
     - R13 (bin k-1)
     - free
     - allowed
   * - 2
     - U2
     - R23 (bin k-1)
     - free
     - allowed
   * - 3
     - U3
     - Py and R11
     - free
     - allowed
   * - 4
     - 
     - c1
     - read macros 0, 1, 3
     - 
   * - 5
     - 
     - c2
     - read macro 2
     - 
   * - 6
     - 
     - c3
     - write macros 0, 1, 3
     - 
   * - 7
     - 
     - R22 and R33
     - write macro 2
     - 

A bin of band 1 reads its basis words U1 to U3 (streams 1 to 3) from spectra
macro 0, and a bin of band 2 reads them (streams 4 to 6) from spectra macro 1,
at the addresses of the spectra lane map. An out-of-band bin makes no spectra
read and no accumulator macro access, and its record is never written.

Multipliers and terms
---------------------

Every cycle, pair A forms one real part and pair B one real or imaginary part
of a product ``conj(a)*b``. Each multiplier is pipelined as operand
registers, registered 8x8 partial products, and a registered 32-bit product.
The term is the pair's sum or difference shifted by 5, and it is loaded into
the record register three cycles after issue.

.. list-table::
   :header-rows: 1

   * - Issue cycle
     - Pair A
     - Pair B
     - Loaded in cycle
   * - 3 (slot k)
     - Py = conj(Y)*Y
     - R11 = conj(U1)*U1
     - 6
   * - 4
     - c1.re
     - c1.im
     - 7
   * - 5
     - c2.re
     - c2.im
     - 0 (slot k+1)
   * - 6
     - c3.re
     - c3.im
     - 1
   * - 7
     - R22 = conj(U2)*U2
     - R33 = conj(U3)*U3
     - 2
   * - 0 (slot k+1)
     - R12.re
     - R12.im
     - 3
   * - 1
     - R13.re
     - R13.im
     - 4
   * - 2
     - R23.re
     - R23.im
     - 5

The fetched values are held in four registers (Y, U1, U2, U3) from their
read until the last issue that uses them. The order above is chosen so that
every one is used for the last time before the next bin's read overwrites it.
It also lets every macro wait for its own four terms only. Macros 0, 1 and 3
have all four by the end of cycle 4 of slot ``k+1``, and macro 2, which
waits for R23, by the end of cycle 5.

Read-modify-write
-----------------

Each accumulator macro is read once and written once per slot, in slot
``k+1`` for bin ``k``:

.. list-table::
   :header-rows: 1

   * - Macro
     - Read
     - Add
     - Write
   * - 0, 1, 3
     - cycle 4
     - cycle 5
     - cycle 6
   * - 2
     - cycle 5
     - cycle 6
     - cycle 7

In the add cycle the read data, valid for that one cycle, is added lane by
lane to the terms in the record register, and the sum is written the cycle
after. The read and the write-back of a bin lie within one slot, so no other
bin's access falls between them. The RTL asserts that every write follows the
read of the same bin two cycles earlier in the same slot, and that it writes
that read's record plus the terms.

The first accepted block of an estimate (``first_block`` set) writes the
terms without reading the macros. Every later block adds. The record fields
are 32-bit two's complement and the adds wrap, which never happens within the
bound below.

Block accept
------------

``first_block``, ``block_accept`` and ``final_block`` are sampled at
``acc_start`` and held for the block. The macro write enables pass through
one gate, the AND of each write strobe with the block's accept bit, placed
next to the macro write-enable drive. A block with ``block_accept`` low runs
its full schedule and reads its spectra, but writes nothing, so every record
stays as it was. In this revision ``block_accept`` is high for every block.

Band selection
--------------

A bin is in band 1, band 2 or out of band as defined under "Band of a bin".
We look the band up one slot ahead, at ``acc_start`` for bin 0 and in cycle 7
of slot ``k-1`` for bin ``k``, so that the spectra read enables come from
flops. The band inputs must therefore be stable from ``acc_start``
to ``acc_done``. They come from the estimate's locked configuration, which
holds them for the whole estimate.

Solver read port
----------------

The solver asks for one record at a time.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Timing
   * - ``sol_rd_req``
     - in
     - 1
     - pulse, with at most one request outstanding (the next may come in the
       cycle of ``sol_rd_valid``)
   * - ``sol_rd_bin``
     - in
     - 8
     - valid with ``sol_rd_req``
   * - ``sol_rd_valid``
     - out
     - 1
     - pulse, one per request
   * - ``sol_rd_data``
     - out
     - 512
     - ``{macro3, macro2, macro1, macro0}`` of the record, valid only while
       ``sol_rd_valid`` is high

The request is registered, and the macros are read in the first cycle after
it that is free. While a block runs, cycles 0 to 3 of every slot are free.
While the accumulator is idle, every cycle is free. ``sol_rd_valid`` follows
the read by one cycle, so it comes 2 to 6 cycles after the request.

While a block with ``final_block`` set runs, a request for bin ``k`` is also
held until bin ``k``'s last write, in cycle 7 of slot ``k+1``, so the first
allowed read is in cycle 0 of slot ``k+2``. A request for bin 255 waits for
the end of the block. Because the solver trails the accumulator, this hold
only delays reads that come too early. The RTL asserts that no read of a bin
in a final block comes before that bin's last write, and that no solver read
meets a read-modify-write cycle.

Clock gating and abort
----------------------

``active`` is high from a flop while a block runs, while ``acc_done`` is
high, and while a solver request is pending or its data is on the port. A
solver request can arrive while the accumulator is idle and its clock is
stopped, so the unit's clock enable must include ``sol_rd_req`` as a start
input: ``acc_start | sol_rd_req | active | ~rst_n | scan_en``.

``abort`` takes effect at the next clock edge. A macro write in the abort
cycle itself completes, and no macro access follows. ``acc_busy`` and
``active`` are low in the next cycle, and a pending solver request is dropped
without ``sol_rd_valid``. The records are then partly updated, which is
harmless because the next estimate begins with a first block.

Term scaling
------------

A term of one block is ``P >>> 5``, where ``P`` is the exact sum or
difference of two products of 16-bit values. Each product lies within
``±2^30``, and ``|P|`` reaches ``2^31`` only when all four components are
-32768. So a term lies within ``±2^26`` and fits in 28 bits. Over
the specification's largest estimate of 16 blocks a record field stays within
``16 × 2^26 = 2^30``, one bit inside the 32-bit field, and needs no
saturation. For example, 16 blocks of a full-scale ``Y`` of
(-32768, -32768) give ``Py = 2^30`` exactly.

The shift rounds toward minus infinity, as defined under "Numbers and
rounding". The reference model applies it to the exact ``P`` of each block
before the add, as the RTL does, so model and RTL give the same bits.
