===========
eco-clip-r5
===========

The clip-drop ECO's placement stage on the finished database of
``r5-signoff``, run with ``make eco-place
ECO_BASE_DIR=<r5-signoff's build folder>`` from commit e70de0c. It
synthesised the patched RTL (306 s, 134,436 cells against the base's
134,249) and ran ``flow/eco_clip.tcl`` (81 s).

.. code-block:: text

   registers: 16153 in the patched netlist, new: u_input/capture_clip_reg
   cones: 65 gates back to registers and ports, 8 of them feed only the changed registers
   cone gates found in the base: 51, to be added: 7
   clock of u_input/capture_clip_reg: leaf clknet_3_2__leaf_input_clk_regs of 8 on input_clk, driver 7.936 um away
   scan: u_input/capture_clip_reg joins the end of chain 13, 47.113 um from its last flop
   scan: hold buffer eco_capture_clip_scan_hold on the shift path from u_input/ring_data[3][14]_reg
   dead cells removed: 1 _187479_ (AOI21x1_ASAP7_75t_L)
   fill: 9942 cells taken out around the new cells, 9927 put back
   cells added: 9, removed: 1, resized: 0, moved: 0
   nets to route: 21

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells added
     - 9 (7 gates, the flop, a scan hold buffer)
   * - cells removed
     - 1 (the base's next-state gate of ``buffer_accept_q``)
   * - cells moved or resized
     - 0 (goal: at most 200 moved)
   * - nets to route again
     - 21
   * - farthest new cell from its ideal place
     - 6.0 um (``eco_buffer_accept_q_2``)
   * - setup at ``u_sequencer/buffer_accept_q_reg/D``
     - 361.0 ps on global-route estimates, worse of SS and FF
   * - hold at ``u_input/capture_clip_reg`` D and SI
     - 60.3 ps and 37.0 ps on the same estimates

The base had 325.5 ps of setup at the accept registers' inputs on extracted
parasitics, so the change costs about 35 ps of a wide margin there.

The ECO's detailed route (``make eco-route``, the same plain incremental
``detailed_route`` as the base's route ECO) was started on the placed
database at 8 threads. It stopped once with DRT-1231 on
``u_sequencer/clipped_q[9]_reg/SE``, took that net's wires off as the
script provides, and started again. Its second first pass had 319 markers
at 30 % and 40 %, where the base's route ECO had 1,272,417, and its
memory stood at 41 GB. Track assignment handled about 1.04 million wires,
so the router lays out every net with guides again, not only the 21 that
changed. The first pass ended with 1,020 markers and the first repair pass
with 869 (the base's own detailed route went from 27,838 to 2,751 in its
first repair pass), at 43 GB. It was stopped in its second repair pass,
after about 60 minutes, as not converging. The ECO's incremental route
therefore behaves better than the base route ECO's but is no way yet to
a routed ECO database.

Not run: everything after the detailed route (timing on extracted
parasitics, GDS, views, scan shift of the ECO netlist, the ``signoff run``
of ``chakwal_dea_eco``).
