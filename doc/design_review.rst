=============
Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second set of cases came from a later
reading of the same two documents. Each row below is a fault that was shown
on a concrete case, the fix now in the design, and the testbench run, flow
run or check that shows the fix. Testbench runs are named by their
``+test=`` plusarg (see the verification document). A row whose evidence has
not run yet says so.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - Capture gain 1.5 against the references: Py and the cross vector
       exceed every diagonal entry of R, so an exponent from the diagonal
       alone overflows the 24-bit solver operands.
     - serious
     - The block exponent comes from the largest of R11, R22, R33 and Py.
       By Cauchy-Schwarz no entry of R or c is larger.
     - ``+test=gain``
   * - O2
     - One or two blocks give a singular R in every bin, and a bin with no
       cross-modulation energy gives a zero pivot.
     - serious
     - BLOCKS must be 3 to 16 (others are refused). A pivot below
       PIVOT_FLOOR ends the bin with zero coefficients and the
       ill-conditioned flag.
     - ``+test=conditioning``
   * - O3
     - At three lanes four bins in flight are too few for the solver's
       critical path, so the schedule stalls.
     - serious
     - Bins in flight are the critical path divided by the cycles per bin,
       rounded up, for each lane count (solver section of the
       specification).
     - solver bin-latency assertion in every run; ``+test=workload``
       throughput figure
   * - O4
     - Skipped bins keep stale results from an earlier estimate.
     - minor
     - Out-of-band bins are written as zero with the out-of-band flag.
     - ``+test=bands``
   * - O5
     - The FFT's output order must match the spectra word's lane map.
     - minor
     - One lane map in the specification, used by model, RTL and testbench.
     - ``+test=tones``
   * - E1
     - A unit clock gate closed during reset leaves its flops unreset.
     - serious
     - Every unit gate is forced open while the core's synchronised reset is
       asserted; the minimum reset length counts the gate's latch cycle.
     - four-state reset simulation (``make xcheck``)
   * - E2
     - An AHB access in the first cycle after the fabric reset ends is lost
       if the front registers are released one synchroniser stage late.
     - serious
     - The fabric logic takes ``fabric_rst_n`` as a timed synchronous reset.
     - ``+test=resets``
   * - E3
     - Pairing beats by count slips after a lost capture beat.
     - serious
     - Beats pair by time after a programmed reference delay. An unpaired
       beat drops its block, which is counted in DROPPED.
     - ``+test=pairing``
   * - E4
     - The clip-drop change can't stay small without hooks in the base, and
       a front end that clips every block runs an estimate for ever.
     - serious
     - The base registers the block's clip flag and a block-accept bit at
       capture end and carries them to the accumulator's write-enable gate.
       One accepted-block count drives the first-block rule, the final
       block, the solve start and done. CLIPPED counts clipped blocks. Such
       an estimate runs until aborted.
     - ``+test=clipped`` (base counts); the clip-drop revision's own runs
       (not built yet)
   * - E5
     - A stalled stream beat holding the result macro stalls AHB, and a new
       estimate overwrites results that are still streaming.
     - serious
     - The pending beat sits in the output register. The first result
       write of an estimate waits until the previous packet has left.
     - ``+test=stall``
   * - E6
     - Configuration changed mid-estimate.
     - minor
     - START locks the configuration until the estimate ends.
     - ``+test=abort``
   * - E7
     - Abort in the middle of a packet.
     - minor
     - The beat on the port completes, then a closing beat with
       ``coef_tlast`` and the aborted flag.
     - ``+test=abort``
   * - E8
     - Leaving ``test_mode`` leaves scan state behind.
     - minor
     - Both resets are required after ``test_mode`` falls.
     - scan shift simulation (not built yet)
   * - E9
     - The residual can round below zero, and the clipped count can wrap.
     - minor
     - The residual is clamped at zero and the count saturates.
     - ``+test=workload`` model comparison
   * - B1
     - The lower tier of macros does not fit the right column.
     - serious
     - Capture pins land on one register stage in a narrow strip, the
       outline is sized for 2 um halos, channel widths count clear rows.
     - floorplan check (``make check-floorplan``)
   * - B2
     - The solver does not fit a 12 um channel.
     - serious
     - Wider solver channels and the band's east half, unit regions sized
       from the trial synthesis.
     - trial placement record in runs/
   * - B3
     - The throughput goal gave away margin.
     - serious
     - The solve starts during the last block's accumulation and trails
       it. The goal is 35,000 cycles.
     - ``+test=workload`` (FIGURE estimate_cycles); accumulator assertion
       that the solver never reads a bin before its final write
   * - B4
     - Same fault as O3, found on the budget at three lanes.
     - serious
     - As O3.
     - as O3
   * - B5
     - The macro models have a typical corner only.
     - minor
     - Every slack at a macro pin is marked as an estimate.
     - documents and run records
   * - B6
     - A table and one Newton step give 24-bit reciprocals only from a very
       large table.
     - minor
     - The solver section fixes precision, table and Newton steps from the
       error budget.
     - solver error-budget script
   * - B7
     - About 540 nets cross the lower accumulator channel against 510
       tracks.
     - minor
     - Spectra buses cross the spectra macro on M5 to M7.
     - trial placement congestion map in runs/

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With the clip-drop change, a clipped last block still starts the
       solve, because the solve starts on "count is N-1 and accumulation
       begins".
     - serious
     - One registered block-accept bit per block, set at capture end and
       carried with the block, drives the write enables, the count
       advance, the final-block decision, the solve start and the capture
       stop. The base sets it for every block.
     - clip-drop revision's runs (not built yet)
   * - S2
     - An AHB-only reader with ``coef_tready`` tied low hangs the next
       estimate; tied high, it reads results of the next path.
     - serious
     - CONFIG.DELIVERY selects AHB delivery: no packet, results held (HELD)
       until software writes RELEASE.
     - ``+test=ahb_delivery``
   * - S3
     - START while the previous packet is stalled changes ``coef_tid``
       mid-packet, and an abort of the new estimate cuts the old packet.
     - serious
     - The packet takes its path number at its first result write, and an
       abort closes a packet only if it belongs to the aborted estimate.
     - ``+test=stall``
   * - S4
     - The cycle budget leaves out the FFT's fill in every block and comes
       to about 35,320 cycles.
     - serious
     - The next block's passes start one front-end fill before the
       accumulator's last spectra read, so one fill is exposed per
       estimate.
     - ``+test=workload`` (FIGURE estimate_cycles)

Clock distribution review
=========================

Release 1.1 changes the clock port's place and moves the unit gates' enables
into the register enables, so the clock plan of the Floorplan and clocking
document (section Clock trees) was reviewed with the requirements before
any RTL or flow change, by a reviewer who had no part in it. The reviewer
recomputed the budgets from the Liberty tables and the platform's wire
model and timed release 1.0's tree again on placement estimates. Rows C1
to C10 are its findings. The rows marked "review" under Covered by were
worked through by the reviewer and have no run of their own yet.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The FFT's largest gate (3,352 flops, 5,688 before the change) needs
       228 to 305 ps from its clock pin to its flops, against the plan's
       170 ps for a gate and its leaves, and spreads by 52 ps by itself.
     - serious
     - The tree stage splits every gate of more than 120 flops into copies
       on the same enable, one for each cluster of at most 120 flops,
       placed at the cluster's centre.
     - tree study ``r11-clock-study``; ``make clock-levels`` on the
       routed block of ``r11-route``: gates 26.7 ps and leaves 59.5 ps at
       SS
   * - C2
     - The branches from the fork to the farthest gates (about 230 um) take
       at least 117 ps on a repeated M5 line, over the plan's 110 ps.
     - moderate
     - The budgets were set again from the study's figures (physical
       document, section Clock trees).
     - ``r11-clock-study``
   * - C3
     - The builder pads shallow gates to the deepest one: 160 to 270 ps of
       padding, 500 to 700 delay buffers.
     - moderate
     - Follows from C1: with gate copies the gates' trees differ by one
       level at most.
     - ``r11-clock-study`` (delay buffer count)
   * - C4
     - With the gates one level above the leaves, an idle unit's branch
       above its gates keeps toggling: about 0.6 to 0.7 mW for an idle
       solver, where the unit gate near the root left about 0.01 mW.
     - moderate
     - None in the structure, since one level of gating is what closes
       the tree. The cost is measured in the power comparison of release
       1.0 and 1.1.
     - ``r11-route``: the clock network takes 4.41 mW of the cells'
       12.57 mW; the comparison with release 1.0 by class is not run yet
   * - C5
     - The two macro-group gates are ICGx1 cells, each with 100 to 140 fF
       of macro pins and wire behind it, which would give 560 to 730 ps if
       nothing buffered them.
     - serious
     - The macro groups stay on the tree builder, which builds a tree below
       each group gate as below any gate. On the study's trees the macro
       pins arrived within the flops' range.
     - ``r11-clock-study``; sign-off's electrical group (clock slew)
   * - C6
     - At FF each macro input needs 50 ps of hold plus uncertainty and
       derate, short by about 44 ps with the pin at its drivers' mean
       arrival: 5,000 to 8,000 hold buffers.
     - moderate
     - Open. The macro pins are not yet led ahead of their drivers; the
       hold buffers at the macro inputs are counted by class in the run
       record.
     - ``make hold-buffers`` in ``r11-route``: 5,014 of the 7,713 hold
       buffers reach macro inputs
   * - C7
     - ``flow/cts.tcl`` took four delay buffers off the root of the
       ungated registers' tree, a count tuned on release 1.0's tree, which
       would put those registers about 80 ps early on the new one.
     - minor
     - The step is retired. The ungated registers get leaf buffers of
       their own before the tree is built, and the tree stage trims the
       skew afterwards.
     - ``r11-clock-study``
   * - C8
     - A scan link between flops of different gates can need about 31 ps of
       hold at FF; 3,131 of 11,210 mapped links cross gates.
     - minor
     - The chains take the flops one clock net at a time, after the gate
       copies, so that neighbours share a gate.
     - ``r11-clock-study``: scan input hold buffers at the tree stage fell
       from 5,405 to 82
   * - C9
     - No gate carries the clip-drop flop's enable. It becomes an
       enable-mux flop on ``core_clk``, which works only while the ECO
       adds fewer than four flops on one enable.
     - minor
     - The plan states the rule: new flops of the ECO go on an ungated leaf
       of their unit with the enable on D.
     - clip-drop revision's build in ``r11-route``: the new flop went on
       a leaf of ``core_clk`` 14.7 um from its driver, with its enable on D
   * - C10
     - The specification's unit contracts still described a gate per unit,
       and the integration guide's pin table still places ``core_clk`` at
       x = 21.4 um.
     - minor
     - The specification was changed with the RTL. The pin table changes
       with the floorplan.
     - this document set
   * - C11
     - A unit gate used to be forced open while the core reset is asserted.
       With one level of gating every gate that synthesis makes must be.
     - serious
     - Every unit enable keeps its ``~rst_n`` term, and each synthesis gate
       takes the unit enable ANDed with the register's own, so a reset
       register's gate is open through the reset. A SAT check on the
       synthesised netlist showed every gate whose flops reset on
       ``rst_n`` open while it is low.
     - review; ``make xcheck``; ``+test=resets``. The mutant that drops the
       solver's reset term survives both (verification document, section
       Mutation results)
