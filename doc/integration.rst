=======================
Chakwal-DEA integration
=======================

Chakwal-DEA is handed to the SoC as a hard block. It is the routed, flat
layout of the frequency-domain dual-band DPD error analyzer in ASAP7, on an
L-shaped outline that wraps the observation front end. We deliver two
revisions. The base, ``chakwal_dea``, averages every captured block. The
clip-drop revision, ``chakwal_dea_eco``, is the base RTL with
``eco/clip_drop.patch`` applied, and it leaves out of the average any block
in which a capture sample is flagged clipped. The clip-drop revision is made
as an ECO on the base's routed database, so the two share the outline, the
pins, the power grid and the clock tree, and either one drops into the same
place in the SoC floorplan.

What the block does at its ports and registers is given in the Chakwal-DEA
interface. The floorplan, power grid and constraints are derived in
Floorplan and clocking. This guide collects what the SoC needs from both
and says which views to take and how far to trust them.

Outline
=======

The die is a square box with a notch cut out of its lower left corner. The
observation front end is placed in the notch, with its capture pins facing
ours on the notch's inner vertical edge. Coordinates below are in um from
the lower left corner of the box. The outline is derived from the
synthesized netlist each time the floorplan stage runs (Chakwal-DEA
specification, section RTL freeze and outline), and the clip-drop revision
keeps the base's.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Release 1.1 (derived at the head of ``main``)
     - Release 1.1 runs ``r11-route`` and ``r12-clock-power``
     - Release 1.0 (run ``r3-closure``)
   * - die bounding box
     - 261.36 x 261.36 um, 68,309 um²
     - 263.52 x 263.52 um, 69,443 um²
     - 261.36 x 261.36 um, 68,309 um²
   * - notch
     - 104.544 x 116.64 um, from (0, 0) to (104.544, 116.64)
     - 105.408 x 118.8 um, from (0, 0) to (105.408, 118.8)
     - 104.544 x 116.64 um, from (0, 0) to (104.544, 116.64)
   * - die area of the L
     - 56,115 um²
     - 56,920 um²
     - 56,115 um²
   * - core
     - the L inset by 2.16 um on every edge, notch edges included
     - the same
     - the same

Release 1.1's outline is derived from its own netlist (17,727 um² of cells
after synthesis, 0.8 % more than release 1.0's). With release 1.0's growth
of 1.161 it came out at 263.52 um, and the routed cells then filled 0.522
of the rows on ``r11-route`` and 0.513 on ``r12-clock-power``, whose clock
tree's buffers were sized down, under the specification's band of 52 to
54 %. The outline is therefore derived again with the growth measured on
``r12-clock-power`` (1.123; the Chakwal-DEA specification, section RTL
freeze and outline), which gives release 1.0's outline again: a die of
261.36 um, whose rows forecast a routed 0.523. The die stays under the
specification's goal of 70,586 um². Run ``r14-release`` routed release 1.1
on this outline; its finished cells fill 0.528 of the rows (``make
vt-share`` on ``9_final.odb``), inside the band.

The block's database carries a placement blockage and routing obstructions
on M1 to M9 over the notch. In the LEF abstract the macro's SIZE is the
bounding box, because LEF gives a macro a rectangle, and the L is carried by
the obstructions. These cover the whole L on every metal layer that the
block uses (M1 to M9) and leave the notch free on all of them. The SoC
therefore routes nothing across the block, and it may place and route the
front end anywhere inside the notch.

Pins
====

The block has 298 signal pins, 0.192 um long, on the die edge. Pins on the
vertical edges are on M4 and pins on the horizontal edges on M5. Each group
of ports is spread over its own stretch of edge, on free tracks of its
layer and in bus order, and the capture pins stand 4 tracks (0.192 um)
apart. The west edge and the notch's top edge carry no pin.

.. list-table::
   :header-rows: 1

   * - Edge in the pin order file
     - Layer
     - Pins
     - Ports, in order along the edge
     - Stretch (um, run ``r3-closure``)
   * - ``north`` (top)
     - M5
     - 67
     - ``core_rst_n``, then ``ref_tdata[0]`` to ``ref_tdata[63]``,
       ``ref_tvalid``, then ``core_clk``, west to east
     - x 21.4 to 22.9 for the reset, x 23.9 to 93.3 for the reference
       stream, over the FFT channel. From release 1.1 ``core_clk`` stands
       alone at the top of the accumulator channel, the point of the edge
       nearest the clock sinks' centre (x 137.8 to 139.8 on the outline
       derived at the head of ``main``, the same die as release 1.0's);
       in release 1.0 it stood at x 21.4 beside the reset
   * - ``east`` (right)
     - M4
     - 163
     - ``coef_tdata[0]`` to ``[63]``, ``coef_tid[0]`` to ``[2]``,
       ``coef_tlast``, ``coef_tready``, ``coef_tvalid``, then
       ``fabric_clk``, ``fabric_rst_n``, then the AHB-Lite ports
       (``ahb_haddr``, ``ahb_hrdata``, ``ahb_hready``, ``ahb_hreadyout``,
       ``ahb_hresp``, ``ahb_hsel``, ``ahb_hsize``, ``ahb_htrans``,
       ``ahb_hwdata``, ``ahb_hwrite``, ``ahb_irq``), south to north
     - y 89.2 to 124.8 for the coefficient stream, y 125.3 to 126.3 for
       the fabric clock and reset, y 126.8 to 172.0 for AHB-Lite, all in
       the band between the two macro tiers
   * - ``notch_west`` (the notch's inner vertical edge)
     - M4
     - 34
     - ``cap_tdata[0]`` to ``[31]``, ``cap_tuser``, ``cap_tvalid``, south
       to north
     - y 109.1 to 115.6, just below the notch's inner corner
   * - ``south`` (bottom)
     - M5
     - 34
     - ``scan_en``, ``scan_in[0]`` to ``[15]``, ``scan_out[0]`` to
       ``[15]``, ``test_mode``, west to east
     - x 183.4 to 239.4, at the mouth of the lower solver channel

The right-edge pins stay within the band because the result macros stand
flush with that edge above and below it. The counts per edge match the pin
order file of run ``r1-trial-route``, whose ports were the same.

The pin order view, ``chakwal_dea_pins.csv``, has the columns ``port``,
``direction``, ``edge``, ``layer``, ``x_um`` and ``y_um``, one row for each
pin, with the pin's centre. ``flow/views.tcl`` names each edge of the L by
the side that it faces (``east``, ``north``, ``south``, ``west``) and the
two edges of the notch ``notch_west`` and ``notch_south``, since they are
not on the bounding box. Each pin goes to its nearest edge. Rows are sorted
by edge name, then along the edge, west to east on a horizontal edge and
south to north on a vertical one. Within a group the ports stand in the
order in which the floorplan stage placed them, with the bus names in
alphabetical order and each bus from bit 0 up.

Power
=====

The supply pins are the M9 straps of the block's grid, VDD and VSS, and no
other layer carries a supply pin. M8 and M9 carry power only. The M9 straps
run north to south, 1.6 um wide, one VDD and one VSS strap in each 20 um of
width with 1.6 um between them. Under them the M8 straps run east to west
with the same width and pitch, and the block connects M8 to M9 wherever they
cross. The shapes to connect to are the VDD and VSS pins of the LEF
abstract.

On the floorplan of run ``r3-closure`` there are 13 straps of each net,
with VSS to the west in each pair. The five pairs over the notch's columns
start 1 um above the notch's top edge, and the eight pairs east of it run
the full height of the core.

The block's share of the supply budget is a static drop of 3 % per rail
(21 mV of the typical corner's 0.7 V), counted from the M9 pins down to the
cell rails. The drop in the SoC's grid that feeds these pins adds to it, so
the SoC's own share must leave room for the block's full 3 %. On run
``r10-release`` sign-off's power figure was 70.7 mW, which is about 101 mA
per rail, and its static IR check passed with a worst drop of 0.86 %
(6.0 mV). Run ``grid-study`` measured the
present grid at 0.83 % on VDD (5.8 mV) and 0.78 % on VSS (5.5 mV), worst at
``u_fft/u_delay64/u_macro``. Both rest on the specification's macro power
(4 mW a 256x128 macro, 2 mW a two-port macro) and the macros' typical-only
Liberty view, so they are estimates.

Clocks and resets
=================

The block has two clocks, asynchronous to each other, and a reset for each.

.. list-table::
   :header-rows: 1

   * - Port
     - Edge
     - Function
   * - ``core_clk``
     - north
     - 983.04 MHz (1017.25 ps), every datapath unit, the sequencer, the
       output unit and the core half of the crossing
   * - ``core_rst_n``
     - north
     - active low, asserted asynchronously and released through the reset
       synchroniser ``u_sync_reset`` on the second ``core_clk`` edge
   * - ``fabric_clk``
     - east
     - 400 MHz (2500 ps), the AHB-Lite slave, the registers and the fabric
       half of the crossing
   * - ``fabric_rst_n``
     - east
     - active low, used as a synchronous reset, so the SoC's bus reset
       controller must release it on a ``fabric_clk`` edge

``core_rst_n`` must be held low for at least 24 ``core_clk`` cycles and
``fabric_rst_n`` for at least 8 ``fabric_clk`` cycles, with both clocks
running. The fabric clock must run during a core reset, because the fabric
has to drop a pending request before the core leaves reset. What each reset
does alone is given in the Chakwal-DEA interface, section Where requests
meet, and in the specification, section Resets.

Every signal between the clocks passes through ``dea_crossing``. Besides
the reset synchroniser, seven two-flop synchronisers carry levels between
the domains, and the command, read address, locked configuration and read
word are held registers qualified by them.

.. list-table::
   :header-rows: 1

   * - Synchroniser
     - From
     - Into
   * - ``u_sync_reset``
     - ``core_rst_n``
     - core (release only)
   * - ``u_crossing/u_sync_request``
     - fabric request
     - core
   * - ``u_crossing/u_sync_ack``
     - core acknowledge
     - fabric
   * - ``u_crossing/u_sync_busy``, ``u_sync_done``, ``u_sync_aborted``,
       ``u_sync_held``
     - core status levels
     - fabric
   * - ``u_crossing/u_sync_core_reset``
     - core's synchronised reset
     - fabric (STATUS.CORE_RESET)

Each crossing path is bounded by ``set_max_delay -ignore_clock_latency
1017.25`` with its hold check removed, in both directions and both modes.
There is no clock group and no setup false path between the clocks. The
SoC's constraints must keep these bounds, which the SDC views carry.

The clock trees are inside the block. On run ``r10-release`` at SS, on the
extracted database, ``core_clk`` reached its sinks after 421.4 to 557.1 ps
(macro clock pins 452.2 to 547.0 ps) with 135.7 ps of skew, and
``fabric_clk`` after 111.4 to 130.4 ps with 19.0 ps of skew. The core clock missed the
project's working bounds of 60 ps skew and 400 ps insertion. Release 1.1
builds the core clock's tree by a plan with SLVT buffers (the physical
document, section Clock trees). On run ``r14-release``'s finished block
(``make clock-tree``, extracted, without derates), ``core_clk`` reaches its
flops after 290.6 to 345.6 ps at SS with 55.0 ps of skew (macro clock pins
301.3 to 333.9 ps), and after 185.4 to 223.4 ps at FF with 38.0 ps;
``fabric_clk`` after 99.6 to 115.0 ps at SS with 15.4 ps of skew. Both
are inside the project's bounds.

Port timing
-----------

The port budgets count from the mean clock arrival at the block's
registers, which the SDC finds from the clock tree with the sign-off's
``sdc.tcl`` helper. Every input is assumed driven by ``BUFx4_ASAP7_75t_R``
and every port loaded with 5 fF. Minimum delays are 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Functional mode (ps)
     - Shift mode (ps)
   * - ``cap_*`` in
     - ``core_clk``
     - 360
     - bounded by 10,000
   * - ``ref_*`` in
     - ``core_clk``
     - 510
     - bounded by 10,000
   * - ``coef_tready`` in, other ``coef_*`` out
     - ``core_clk``
     - 460
     - bounded by 10,000
   * - ``ahb_*`` in, ``fabric_rst_n``
     - ``fabric_clk``
     - 1,250
     - bounded by 10,000
   * - ``ahb_*`` out
     - ``fabric_clk``
     - 1,100
     - bounded by 10,000
   * - ``scan_in[13:0]``, ``scan_out[13:0]``
     - ``core_clk``
     - bounded by 1,017.25
     - 2,500
   * - ``scan_in[15:14]``, ``scan_out[15:14]``
     - ``fabric_clk``
     - bounded by 1,017.25
     - 2,500
   * - ``core_rst_n``
     - none
     - bounded by 1,017.25
     - bounded by 1,017.25

"Bounded by" is a ``set_max_delay -ignore_clock_latency`` of that many ps
with the hold check removed, for a port that carries no traffic in the mode.

On run ``r10-release`` setup is met in both modes at every corner, with
+13.2 ps at SS in functional mode and +197.0 ps in shift mode, hold is met
everywhere (+6.0 ps at FF, +13.1 ps at SS), and no pin is over the slew
limit, in both revisions. The block's last hold repair works to a 6 ps
margin at FF, of which 5 ps are for the hold that a block loses when a top
times it flat (4 to 6 ps in the sign-off tool's closing notes): a flat
timing of the SoC with this block's netlist and SPEF should find its
internal hold met, with about 1 ps to spare where it loses 5 ps.

Scan and test mode
==================

Every flop of the block is a scan flop apart from the synchronisers, and
every clock gate takes ``scan_en`` on its test enable. There are 16 chains.
Chains 0 to 13 run on ``core_clk`` and chains 14 and 15 on ``fabric_clk``,
so no chain mixes the clocks and no chain ends on a synchroniser. Both
clocks shift at 100 MHz.

.. list-table::
   :header-rows: 1

   * - Port
     - Function
   * - ``test_mode``
     - high during test. It bypasses the core reset synchroniser, so that
       ``core_rst_n`` reaches the core flops directly
   * - ``scan_en``
     - high to shift. Every scan flop then takes its chain input and every
       clock gate is open
   * - ``scan_in[i]``
     - first scan input of chain i
   * - ``scan_out[i]``
     - QN of the last flop of chain i

Every scan flop (``SDFH``) has only a QN output, so each flop inverts the
shifted bit and a chain of n flops gives its stream back after n cycles,
inverted n times. While the chains shift, the tester holds ``core_rst_n``
steady. Leaving ``test_mode`` needs both resets. The RTL ties
``scan_out`` low, because the chains are stitched after placement, so
only the layout netlist carries them.

The chain order file is written by the stitching stage to
``build/flow/scan_chains.txt``, with the header line ``# chain position
clock flop inverting`` and one line for each flop: its chain, its position
from 0 at ``scan_in``, its clock, its instance name and 1 for the
inversion. ``make scan-shift`` simulates the chains against this file. On
run ``r2-freeze-route`` it passed on all 16 chains, 16,136 flops in all.
The clip-drop revision has a file of its own (see Revisions).

Hand-off views
==============

``make views`` writes the base's views from the finished database,
``build/flow/9_final.odb``, into ``build/flow/views``. ``make views-eco``
runs the same rules in the clip-drop revision's build folder,
``build/eco/flow``, on its finished database ``9_eco.odb``, and writes into
``build/eco/flow/views``. It first builds whatever the ECO's stages still
lack, starting from the base's finished database in ``build/flow``
(``ECO_BASE_DIR``). The two sets have the same file names, so they are
kept apart by folder. Each view is made again only when its inputs change,
and each script writes its log under ``logs/`` in the build folder.

.. list-table::
   :header-rows: 1

   * - View
     - Made by
     - Contents
   * - ``chakwal_dea.gds``
     - ``make gds`` (``make eco-gds``), copied
     - the layout, merged in KLayout from the DEF with the platform's LVT,
       RVT and SLVT cell layouts. The SRAM macros have no layout in the kit,
       so their cells are empty
   * - ``chakwal_dea.lef``
     - ``flow/views.tcl``
     - the abstract from ``write_abstract_lef -bloat_occupied_layers``,
       with each full-box obstruction cut back to the L
   * - ``chakwal_dea.v``
     - ``flow/views.tcl``
     - netlist for timing, without supply pins, taps, fillers and decaps.
       Its cells are of three flavours: LVT, RVT (from the
       threshold-voltage recovery, the physical document's section of that
       name) and SLVT, so a flat timing at the SoC reads the platform's
       Liberty files of all three
   * - ``chakwal_dea_power.v``
     - ``flow/views.tcl``
     - netlist for LVS, with supply pins and every cell
   * - ``chakwal_dea_pins.csv``
     - ``flow/views.tcl``
     - pin order (section Pins)
   * - ``chakwal_dea.spef``
     - ``flow/views_spef.tcl``
     - OpenRCX parasitics of the routed block. The platform has one set of
       extraction rules, so the one file serves both corners. The script
       refuses a database without wires
   * - ``chakwal_dea_SS.lib``, ``chakwal_dea_FF.lib``
     - ``flow/views_liberty.tcl``, one session a corner
     - timing model of the block in functional mode, library
       ``chakwal_dea_SS`` or ``chakwal_dea_FF``, cell ``chakwal_dea``
   * - ``chakwal_dea_SS_min.lib``, ``chakwal_dea_FF_min.lib``
     - ``flow/views_liberty.tcl`` with ``VIEWS_SIDE=min``, one session a
       corner
     - the same model with the earliest clock-to-output of each output,
       for the SoC's hold checks
   * - ``chakwal_dea_func.sdc``, ``chakwal_dea_shift.sdc``
     - ``flow/views_sdc.tcl``
     - each mode's constraints as the timer resolved them on the routed
       block at SS

The SDC views are written with ``write_sdc`` after the mode's SDC has been
read on the routed block. They carry the port reference registers that the
SDC chose from the clock arrivals, so the SoC can read them without the
sign-off's helper. The functional view holds ``scan_en`` and
``test_mode`` at 0 on their ports. The shift view holds ``test_mode`` at 1
on its port and ``scan_en``'s 1 on the SE pin of each scan flop (section
Shift-mode timing says why). Neither view names the supply ports, which
the netlist for timing does not have.

Timing models
-------------

The Liberty views come from ``write_timing_model`` on the routed block with
its SPEF, and they need some care:

* The SRAM macros have only a typical Liberty view, which both the SS and
  the FF session read, with the SDC derating the macros by 10 % instead of
  the 5 % of every other cell. Any arc of the models that passes a macro,
  and the power and IR figures that rest on the macro view, are estimates.
* Each view is written in a session that loads one corner only. With both
  corners loaded, the fast view took the slow corner's clock-to-output.
* The models are written from ``build/flow/func_no_driver.sdc``, a copy of
  ``constraints/func.sdc`` without its ``set_driving_cell`` line, because
  ``write_timing_model`` counts a port's driving cell into every arc. The
  SoC's own drivers are then applied to the models' tables by the SoC's
  timer.
* Only the functional mode is modelled. The SoC times shift mode flat
  (section Shift-mode timing).
* The models hold the port arcs only. The crossings and the paths between
  registers are timed inside the block by its sign-off.

The port timing of each Liberty view must agree with the block's own timing
of the same ports at the same corner, as a flat session on the netlist, the
SPEF and the SDC view gives it: the setup and hold constraint at each input
against the input port's path to its first register, and the
clock-to-output of each output against the register-to-port path.
``make views-check`` makes this comparison, with the SDC's derates set
aside on both sides as ``write_timing_model`` sets them aside, and fails on
a difference over 5 ps. On run ``r10-release`` every input arc of the base's views equalled the
flat figure at SS and FF and the clock-to-output arcs came within 0.30 ps.
Against flat timing with the 5 % derates, the models are up to 50.0 ps
optimistic at SS (``scan_out[13]``; 41.5 ps on the data ports, at ``coef_tready``), so the SoC should derate the block's arcs as it derates
its own cells.

``write_timing_model`` writes only the latest clock-to-output of each
output, which would leave the SoC's hold checks against our outputs
optimistic by the spread between the earliest and latest path (382 ps on
``ahb_hrdata`` at SS on a placed test copy). Each corner therefore also has
a min view, which holds the earliest clock-to-output where the view of that
corner holds the latest, with the same setup and hold constraints. The
session writes the model and then moves each clock-to-output table by the
earliest arrival less the latest, both timed as ``write_timing_model``
times them. The SoC reads it as the early library of the same corner, for
example ``read_liberty -corner FF -min chakwal_dea_FF_min.lib`` beside
``read_liberty -corner FF -max chakwal_dea_FF.lib``. ``make views-check``
compares its arcs with the flat earliest arrivals under the same 5 ps bound.
Both views are written with the SDC's derates set aside, so the SoC applies
its own derates to the block's arcs as to any cell's: its late derate to
the late view's arcs and its early derate to the min view's.

``TIMING_SPEF`` selects the parasitics of the Liberty and SDC views. It
defaults to the SPEF view. Left empty, it times the block on placement
estimates, which only serves to work on the scripts, and such views must
not be handed off.

Shift-mode timing
-----------------

The SoC times scan shift flat, on ``chakwal_dea.v``, ``chakwal_dea.spef``
and ``chakwal_dea_shift.sdc``, with the platform's Liberty files of the
corner for all three flavours and the macros' views. In OpenSTA that is,
after the ``read_liberty`` lines:

.. code-block:: tcl

   read_verilog chakwal_dea.v
   link_design chakwal_dea
   read_sdc chakwal_dea_shift.sdc
   read_spef chakwal_dea.spef

The SPEF goes last, because OpenSTA times a port load that is set after
the SPEF wrongly until the SPEF is read again.

The view holds ``scan_en`` at 1 on the SE pins of the scan flops (16,137
of them in run ``r14-release``'s base and 16,138 in its clip-drop
revision, one ``set_case_analysis`` line each) and leaves the port and the
SE pins of the clock gates free. This is because the kit's ICG has a
falling CLK to GCLK arc whose condition is true whenever SE is 1, and
OpenSTA then disables the default arc, which carries the rising edge. A
case of 1 that reaches a gate's SE therefore stops its clock, and every
register behind a gate (most of the block) drops out of setup and hold,
the scan inputs' hold included. The SoC must keep its own shift-mode case
analysis on ``scan_en`` off the block's clock gates when it times with the
kit's Liberty in OpenSTA. It can put the case on the block's scan flops,
as the view does. Leaving ``scan_en`` free instead, as the flow's own
repair sessions do, would leave the scan flops' SE pins without a check
and bring in the D arcs conditioned on SE at 0, which are more
pessimistic than the ones sign-off times. Apart from where this case analysis sits, the view holds
the constraints of ``constraints/shift.sdc`` as sign-off reads them, with
the scan ports' reference registers chosen over every register.

With SE at 1 the timing is as follows:

* Every scan flop's SI has its setup and hold check against the shift
  clock, behind a gate or not.
* The scan flop's D keeps a setup and hold arc without a condition beside
  the ones conditioned on SE, and only the conditioned ones are disabled.
  The functional paths into D are therefore still checked at the shift
  period, as they are in sign-off.
* The functional crossings between ``core_clk`` and ``fabric_clk`` keep
  their bound of one core period without a hold check, on the registers
  behind gates as well.
* The gates' SE pins have no check, because ``scan_en`` carries no input
  delay in shift mode, so ``check_setup`` lists them (237 on the stitched
  block) among the unconstrained endpoints.
* The scan ports' input and output delays count from a register that was
  chosen nearest the mean clock arrival at SS. At FF the scan ports'
  paths differ from the block's own FF timing by that register's latency
  less the latency of the register nearest FF's mean.

``make views-check`` reads the view back in this way at SS and at FF, and
holds each endpoint's setup and hold slack, within 5 ps, to the routed
database timed in OpenROAD with the same view and SPEF. It fails when a
scan flop's SE is not held at 1, when a gate's SE is held or its CLK to
GCLK arc is disabled, when a scan flop's SI lacks a setup or a hold check,
and when an endpoint is checked on one side only. ``make views-check-bad``
gives it a copy of the view with ``scan_en`` held at 1 on the port, on
which it must fail.

Revisions
=========

The two revisions differ in one line of the sequencer (Chakwal-DEA
specification, section Clip-drop revision). The accept bit that each block
carries from the end of its capture is a constant one in the base, and in
the clip-drop revision it is the inverse of the block's clip flag
(``capture_clip``). The accumulator's macro write enables are ANDed with
that bit in both revisions, so the change lands on the setup path to those
write enables.

.. list-table::
   :header-rows: 1

   * - Item
     - ``chakwal_dea``
     - ``chakwal_dea_eco``
   * - Ports, pins and pin order
     - as in section Pins
     - the same, held by the ECO's sign-off
   * - Outline, M8 and M9 grid, clock tree, placement
     - as built
     - the same, held by the ECO's sign-off (at most 200 cells moved)
   * - Register map and ID (0x0DEA0001)
     - as in the interface
     - the same
   * - Top module of the netlists
     - ``chakwal_dea``
     - ``chakwal_dea``
   * - Flops after synthesis (run ``r2-freeze-route``)
     - 16,152
     - 16,153, with the added ``u_input/capture_clip_reg``
   * - Scan chains
     - 16, order in ``build/flow/scan_chains.txt``
     - 16, with ``u_input/capture_clip_reg`` at the end of one core chain,
       order in ``build/eco/flow/scan_chains_eco.txt``
   * - A block with a clipped capture sample
     - averaged in, counted in BLOCKS_DONE
     - captured and transformed in the usual time, writes nothing, not
       counted, and another block is captured in its place

The register names of the two revisions match apart from the added flop,
and the input unit registers the clip flag in both, but the base leaves it
unread, so synthesis removes it there. The base's next-state gate of
``u_sequencer/buffer_accept_q_reg`` is replaced by the patch's logic. In
the base the RTL's ``capture_clip`` is wired to the sequencer and unused.

For software and for the SoC's verification, the outcome differs as the
interface gives it in section Clipped blocks. In the clip-drop revision the
results come from the first BLOCKS clean blocks, CLIPPED counts every
clipped block captured, an estimate takes one more block period (about
3,860 cycles) for each clipped block, and DONE is set only after BLOCKS
clean blocks. If every block clips, the estimate stays BUSY until ABORT,
and CLIPPED shows why. Both revisions count clipped blocks in CLIPPED.

The ECO stage puts the new flop on a leaf of the input unit's clock branch
and at the end of the core chain whose last flop lies nearest. Where that
last flop hangs on another clock leaf, the shift path gets a hold buffer. A
gate of the changed logic that the base already holds is taken from the
base, and each new pin, the new flop's scan enable among them, joins the
net of the base signal's buffer tree whose pins and the new cell span the
smallest box. In run ``r14-release`` on that run's finished base, the stage
added 8 cells (six gates, the flop and the buffer), removed one dead gate,
moved and resized none and routed 20 nets (24 with the held neighbours that
its check released). The new flop joined the end of chain 13. After
extraction the revision's worst setup at SS and worst hold are those of the
base within 0.2 ps in both modes (functional setup +15.3 ps against +15.4
ps, hold +5.1 ps at FF in both), the accumulator macros' write enables keep
351.0 ps of setup slack at SS (351.6 ps on the base), and the new flop's D
has 101.9 ps.

What has been run
=================

Release 1.0 is commit c2ccd79 (run ``r10-release``, one ``make
signoff``): SIGNOFF PASS on ``chakwal_dea`` and ``chakwal_dea_eco``, with
timing, slew, IR drop, power, LVS, equivalence, the router's markers and
the deck's windows passing on each. The views of both revisions were
written from their routed databases in that run and read back (Liberty
within 0.38 ps of the block's own timing at the same corner). One of the
project's own checks misses its bounds inside the block, as
``signoff/pending`` lists after three attempts: the core clock tree (skew
135.7 ps, insertion up to 557.1 ps at SS). It changes none of the ports,
pins, outline or timing views given here; the clock insertion is in the
Liberty views' clock-to-output and setup figures. The routed utilisation
is 0.540 on both revisions, within its band.

Release 1.1's base at the head of ``main`` is run ``r14-release``. Its
sign-off run after the clock-pin slew repair gave SIGNOFF OPEN: 27 groups
passed, timing, slew, IR drop, LVS, equivalence, the router's markers and
the deck's windows among them, and the cells' power goal (11.51 mW against
10.0) stayed open, as ``signoff/pending`` lists.
Its views were written from its finished database and read back by
``make views-check`` in both modes. The clip-drop revision built on that
base gave SIGNOFF PASS in its sign-off run, timing, slew, IR drop, LVS,
equivalence, the frozen placement, clock tree and ports, the router's
markers and the deck's windows among them; its views were written from
its finished database ``9_eco.odb`` and read back by ``make
views-check-eco`` in both modes.

The shift SDC view was read back on ``r14-release``'s finished database
(``make views-check``, VIEWS CHECK shift PASS at SS and FF): with the
view, each of the 16,137 scan flops' SI has a setup and a hold check, each
clock gate's CLK to GCLK arc is enabled, and each of the 33,930 setup and
32,703 hold endpoints at FF has the slack of the database's own shift
session (worst hold 5.1 ps at FF). On a stitched database of the CI flow,
a copy with ``scan_en`` held at 1 on the port gave 404 of the SI pins a
check, against every one with the view.
