=======================
Floorplan and clocking
=======================

Chakwal-DEA is placed and routed flat as one L-shaped block. The observation
front end sits in a notch at the lower left corner, and we wrap around it:
the capture buffer, the FFT and its two delay lines stand in the front zone
above the notch, and the spectra, accumulator and result macros stand in two
tiers in the back zone, the full-height column on the right. The flow is our
own Yosys and OpenROAD Tcl, one script per stage under ``flow/``, with every
size and rule that this document derives set once in the flow's settings
(``flow/settings.tcl`` and a file for each stage under ``flow/settings/``).

Outline
=======

The outline is sized so that the routed cells fill 53 % of the rows, the
area left by the macros and their halos. The floorplan stage computes it from
the synthesis netlist every time it runs and prints the steps to
``reports/outline.txt`` in the build folder. It then measures the rows as cut
and stops if they would give a routed utilisation more than one point from
53 %. The derivation and the frozen outline are given in the Chakwal-DEA
specification, section RTL freeze and outline. The rows lost to the macros
(15,819 um²) in ``flow/settings/floorplan.tcl`` were measured on
``r2-freeze-route``, whose outline had been sized with the growth of the
trial route and an estimate of the macro area that counted every halo in
full, and which therefore came out at 0.509. Release 1.0 took its growth
factor (1.161) from the same run. Release 1.1 takes 1.123, measured on
``r12-clock-power``, whose sized clock tree and fewer hold buffers left the
rows at 0.513 of the 263.52 um die that 1.161 had given.

The L is a real polygon. OpenROAD 26Q2 accepts a six-vertex die and core
area, cuts the rows to the L and reports the bounding box as its core area,
so its own utilisation figures count the notch. Our utilisation is the cell
area over the area of the rows, which are exactly the L less the macros and
halos. The notch also carries a placement blockage and routing obstructions
on M1 to M9, so that no router takes the bounding box for the block.

The core sits 2.16 um inside the die. With the core on the die edge, the
bottom M1 rail was half outside the die, pdngen removed its vias and the tap
and end cells of the bottom row were left without VSS (run
``p1-first-pass``). The margin is one macro grid step, so the macros stay on
their tracks.

Grids
-----

Macro origins lie on a grid of 0.432 um in x and 2.16 um in y. That grid is
common to the sites (0.054 um), the rows (0.27 um), the M5 tracks (0.048 um)
and the M4 tracks (0.048 um from 0.012 um), so the macros' M4 pins line up
with the routing tracks in either orientation. Die and core sizes are
multiples of the same grid.

Macro placement
===============

The data flow sets the order. Samples enter at the notch, pass the buffer,
the basis generator and the FFT in the front zone, and leave the FFT as
spectra that the accumulator reads in the back zone. The accumulator and
solver work between the accumulator macros, and the solver writes the
result macros beside the AHB and coefficient pins on the right edge.

Every macro has all its pins on one vertical edge, on M4, so it stands
upright: R0 keeps the pins on the west edge and MY turns them to the east.
Macros are found by instance name, and their places are computed from the
outline and the unit areas, never typed in.

.. list-table::
   :header-rows: 1

   * - Instance
     - Master
     - Zone
     - Orientation
     - Pins face
   * - ``u_buffer/u_macro``
     - fakeram_256x128
     - front, west edge, top
     - MY
     - FFT channel
   * - ``u_fft/u_delay128/u_macro``
     - fakeregfile_128x64
     - front, east side, top
     - R0
     - FFT channel
   * - ``u_fft/u_delay64/u_macro``
     - fakeregfile_64x64
     - front, east side, below the 128x64
     - R0
     - FFT channel
   * - ``u_spectra_ram0/u_macro``, ``u_spectra_ram1/u_macro``
     - fakeram_256x128
     - back, lower and upper tier, west
     - MY
     - accumulator channel
   * - ``u_accumulator/u_acc_ram0/u_macro``, ``u_acc_ram2``
     - fakeram_256x128
     - back, lower and upper tier, west of the pair
     - R0
     - accumulator channel
   * - ``u_accumulator/u_acc_ram1/u_macro``, ``u_acc_ram3``
     - fakeram_256x128
     - back, lower and upper tier, east of the pair
     - MY
     - solver channel
   * - ``u_output/u_result_ram0/u_macro``, ``u_result_ram1``
     - fakeram_256x128
     - back, lower and upper tier, east edge
     - R0
     - solver channel

The tiers are flush with the bottom and top core edges, which keeps short
rows, which get no tap, away from the macros. The accumulator pair stands back
to back with no rows between, since neither back edge has pins. Both tiers
share one set of columns, so the accumulator and solver channels run
straight through the band between the tiers.

Halos and channels
------------------

Each macro keeps a 2 um halo on every side, in which the rows are cut, so no
cell is placed there. The halo is the room that pin access on the macro edge
needs, and the rows in front of it hold the hold buffers of the macro inputs.
Every pin edge faces a channel of at least 12 um of placeable rows.

In the back zone the column width left after the four macro widths, six halos
and the capture strip is split between the accumulator and solver channels
in proportion to their units' synthesis areas (1,921 and 7,668 um² in run
``p5-flow-ci``). The accumulator channel keeps at least the 12 um minimum
plus two sites, since the rows end on sites, and the solver takes the rest.

.. list-table::
   :header-rows: 1

   * - Channel
     - Clear width (um)
     - Holds
   * - capture strip
     - 5.3
     - the capture port registers, along the notch's inner edge
   * - accumulator channel
     - 12.1
     - accumulator read and write logic, spectra read pins
   * - solver channel
     - 61.8
     - solver lanes and reciprocal, result write pins
   * - band between tiers
     - 91.3
     - output unit, registers, crossing, sequencer, solver overflow
   * - front zone channel
     - 76.1
     - input unit, basis generator, FFT, spectra writer

The widths are printed to ``build/flow/reports/channels.txt`` and the
floorplan check measures each macro's channel again from the rows. The input
unit, basis generator, FFT and spectra writer come to 7,296 um² (8,760 um²
with the growth), more than the front zone's 12,800 um² of rows hold at 60 %
local density, so the FFT's last stages spill into the band, beside the
spectra macros that they write.

Pins
====

Each group of ports is spread over its own stretch of edge, in bus order, on
the free tracks of its layer. Tracks under supply wires are skipped, which is
why the pins are placed after the power grid. Pins are 0.192 um long. The
capture pins stand 4 tracks apart, and the other groups are spread evenly
over their stretch.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Stretch
     - Layer
   * - ``cap_*``
     - the notch's inner vertical edge
     - 6.5 um just below the inner corner
     - M4
   * - ``core_rst_n``
     - top
     - west end of the FFT channel, next to the buffer
     - M5
   * - ``core_clk``
     - top
     - middle of the accumulator channel, nearest the clock sinks' centre
     - M5
   * - ``ref_*``
     - top
     - over the FFT channel
     - M5
   * - ``coef_*``
     - right
     - lower 45 % of the band between the tiers
     - M4
   * - ``fabric_clk``, ``fabric_rst_n``
     - right
     - between the coefficient and AHB pins
     - M4
   * - ``ahb_*``
     - right
     - upper 55 % of the band
     - M4
   * - ``scan_*``, ``test_mode``
     - bottom
     - mouth of the lower solver channel
     - M5

The right-edge pins stay inside the band because the result macros stand
flush with that edge and block M4 behind them.

Power grid
==========

The grid carries VDD and VSS from the M9 straps, which are the block's
supply pins, down to the M1 and M2 rails. M8 and M9 carry power only. M7
carries signals between power straps that stand 10.8 um apart, so signals
keep M2 to M7.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - rails on every row
   * - M5
     - vertical
     - 0.12
     - 5.4
     - straps, VDD and VSS in pairs 0.072 apart
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - straps
   * - M7
     - vertical
     - 0.544
     - 10.8
     - straps, VDD and VSS in pairs 0.576 apart
   * - M8
     - horizontal
     - 1.6
     - 20
     - mesh
   * - M9
     - vertical
     - 1.6
     - 20
     - mesh and block pins
   * - M5 over macros
     - vertical
     - 0.12
     - 2.16
     - macro grid on the macros' M4 supply pins

Each layer connects only to the next one. The rails reach the M5 straps
through stacked vias, and M5 then meets M6, M6 meets M7, M7 meets M8 and M8
meets M9 wherever their straps cross. We avoid a via stack from M5 straight
to M8, because its M6 landing pad is as tall as the 1.6 um M8 strap and the
deck allows M6 no taller than 0.64 um (rule M6.W.2). For the same reason the
M7 straps are 0.544 um wide, under the 0.64 um limit on M7 and an odd
multiple of 32 nm, as the deck's width rule requires. The M6 to M7 and M7 to
M8 arrays use a cut pitch of 0.078 um and the M8 to M9 arrays 0.114 um, to
keep the V6, V7 and V8 spacing rules.

The macro grids add only the M5 straps over the M4 pins. The core's M6 and
M7 straps run on over the macros, so that a macro's current climbs to the
mesh right above it. Without M7, it had to run sideways on M6 past the
macro's edge and then along the thin M5 straps to an M8 crossing.

Current and drop
----------------

At the workload's power of 70.9 mW (typical corner, 0.7 V) each rail carries
101 mA, and the specification's 3 % per rail is 21 mV. The macros take
59.3 mW of it, each the specification's 4 or 2 mW plus its Liberty power. A
256x128 macro that works every cycle (buffer, spectra and results) draws
6.8 mW, which is 9.7 mA per rail. An accumulator macro draws 6.7 mA and a
two-port macro 4.7 mA. The logic shares the remaining 17 mA.

A 256x128 macro is 16.72 um wide and 84 um tall, so one or two M7 straps of
each rail and four M8 straps cross it. Its current climbs through 15 to 32
M6 to M7 arrays of 28 cuts (0.29 ohm each, at the kit's 8.2 ohm a cut) and 4
to 8 M7 to M8 arrays of 147 cuts (0.06 ohm each), then runs at most 10 um
along M7 (0.74 ohm a um) and 10 um along M8 (0.25 ohm a um) to the M9 pins.
The two-port macros are only 8.36 um wide and get one M7 strap of each rail,
which makes them the worst places on the block.

The M7 pitch sets both the drop and the cost in M7 tracks. Each strap takes
about ten M7 tracks, so the pairs at 10.8 um take 12 % of the M7 tracks,
where global routing had used 3 % of M7. At 21.6 um the straps take 6 %, but
the drop at the two-port macros rose to 1.44 % in an OpenROAD analysis with
the same resistances and power as sign-off's. We keep 10.8 um, since the
drop in the SoC's grid above our M9 pins adds to ours and the package budget
is shared.

The drop was measured in run ``grid-study`` with sign-off's power and IR
checks, on the database of ``r1-trial-route`` with its grid replaced by this
one (the signal routes were kept as they were). The macro power is the
specification's estimate plus a typical-only Liberty view, so these figures
are estimates too.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD drop
     - VSS drop
     - Worst instance
   * - M5 to M8 stacks, no M7 (``r1-trial-route``)
     - 6.05 % (42.3 mV)
     - 5.02 % (35.1 mV)
     - ``u_fft/u_delay128/u_macro``, ``u_spectra_ram0/u_macro``
   * - M7 straps at 10.8 um (``grid-study``)
     - 0.83 % (5.8 mV)
     - 0.78 % (5.5 mV)
     - ``u_fft/u_delay64/u_macro`` on both rails

The platform gives M8 and M9 no resistance, so the flow sets 8.4e-3 and
8.9e-3 ohm a square from the extraction rules before it runs
``check_power_grid``. Sign-off uses the kit's own resistances.

Clocks and constraints
======================

The constraints are split by mode, ``constraints/func.sdc`` and
``constraints/shift.sdc``, each arranged by clock and then by interface.
Units are ps and fF. The same files serve the flow and sign-off.

.. list-table::
   :header-rows: 1

   * - Clock
     - func period (ps)
     - shift period (ps)
     - Setup / hold uncertainty (ps)
   * - ``core_clk``
     - 1017.25
     - 10000
     - 30 / 8 in func, 75 / 8 in shift
   * - ``fabric_clk``
     - 2500
     - 10000
     - 75 / 8

``test_mode`` and ``scan_en`` are held by case analysis, both low in
``func`` and both high in ``shift``. The placement stage frees them for its
optimisation, so that ``scan_en`` (about 16,100 loads) and the reset bypass are
buffered, and holds them again for its timing reports.

Port budgets count from the mean clock arrival at the registers: each SDC
sources the sign-off's ``sdc.tcl`` and takes ``at_mean_arrival`` for the
port's clock. Before the clock tree this is the plain clock. Every input is
driven by ``BUFx4_ASAP7_75t_R`` and every port carries 5 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - func (ps)
     - shift
   * - ``cap_*`` in
     - core_clk
     - 360
     - bounded by 10,000
   * - ``ref_*`` in
     - core_clk
     - 510
     - bounded by 10,000
   * - ``coef_tready`` in, ``coef_*`` out
     - core_clk
     - 460
     - bounded by 10,000
   * - ``ahb_*`` in
     - fabric_clk
     - 1250
     - bounded by 10,000
   * - ``ahb_*`` out
     - fabric_clk
     - 1100
     - bounded by 10,000
   * - ``fabric_rst_n`` in
     - fabric_clk
     - 1250
     - bounded by 10,000
   * - ``scan_in[13:0]``, ``scan_out[13:0]``
     - core_clk
     - bounded by 1017.25
     - 2500
   * - ``scan_in[15:14]``, ``scan_out[15:14]``
     - fabric_clk
     - bounded by 1017.25
     - 2500

Minimum delays are 0 throughout. A port that carries no traffic in a mode
and has no budget in the specification's limits for it is bounded by
``set_max_delay -ignore_clock_latency`` of one period with its hold check
removed, like an asynchronous port. ``core_rst_n`` is asynchronous in both
modes and bounded the same way by one core period. ``fabric_rst_n`` is timed
as an AHB input, since the bus reset controller releases it on a
``fabric_clk`` edge and the registers use it synchronously.

The two clocks are asynchronous. Every crossing is bounded by
``set_max_delay -ignore_clock_latency 1017.25`` with ``set_false_path
-hold``, in both directions and in both modes. There is no clock group and
no false path between the clocks.

Every cell and net delay is derated by 5 % (0.95 early, 1.05 late), and the
SRAM macros by 10 %, because they have a typical view only. Every slack at a
macro pin is therefore an estimate.

Scan
====

After floorplan, ``flow/scan.tcl`` rebuilds every ``DFFHQN`` flop as the
``SDFH`` flop of the same drive, under its own name. ``scan_replace`` fails
on this kit. Both masters have only QN, so the function keeps its polarity.
Flops under an instance named ``u_sync*`` are the synchronisers' and stay
plain, as does the reset synchroniser's ``DFFASRHQN``. SE of every scan flop
and of every clock gate goes to ``scan_en``. Synthesis inserted its clock
gates with SE tied low, and the scan stage moves them.

The chains are stitched after placement by ``flow/stitch.tcl``, so that
their order follows the cells' places. There are 16 chains, chains 0 to 13
on ``core_clk`` and 14 and 15 on ``fabric_clk``. Each flop's domain is found
by tracing its clock pin back through clock gates, buffers and inverters to
the clock port, so no chain mixes clocks, and the synchronisers are in no
chain, so none ends on one. The stage first makes the gate copies and leaf
buffers of the clock structure (section Clock trees), and then takes the
flops one clock net at a time, so that neighbours in a chain share a gate:
the nets are walked as a snake by their centres, in bands ten rows tall,
each net's flops the same way by their own places, and the walk is split
into runs of equal length. In release 1.0 the flops were walked in one
snake by place alone, and more than half of the scan links joined flops of
different branches of the tree, where their skew cost hold buffers (run
``r11-clock-study``: 5,405 hold buffers on scan inputs at the tree stage,
against 82 with the chains taken by clock net). The chains' wire grew from
31,122 to 55,053 um.
``scan_in[i]`` drives the first SI of chain i, and the last flop's QN drives
``scan_out[i]``. SDFH has only QN, so every flop inverts the shifted bit.
The stage writes the chain order to ``build/flow/scan_chains.txt``, one
line for each flop, which the shift simulation reads.

On the trial netlist the core chains hold 1,130 or 1,131 flops and the
fabric chains 118 and 119, 16,066 flops in all. The 16 flops left out are
the 14 crossing synchroniser stages and the two stages of the reset
synchroniser.

``make scan-shift`` writes the netlist of a database (by default the
stitched one, in ``make signoff`` the final one) and simulates it in
Verilator with the platform's cell models. With ``test_mode`` and
``scan_en`` high and both clocks at 10 ns, a random stream longer than the
longest chain is shifted into all 16 chains. Each ``scan_out`` must give the
stream back, delayed by its chain's length and inverted once a flop, and
over 16 cycles every flop must hold the bit that its place in the order file
predicts. Then both resets are asserted, ``test_mode`` falls, the resets are
released and four AHB reads in functional mode must return the reset
values. ``make scan-shift-bad`` swaps two flops of chain 0 in a copy of the
order file and exchanges the two fabric chains in another, and passes only
when both runs fail.

Clock trees
===========

Release 1.0 built the core clock's tree with the tree builder's stock
structure and measured 135.7 ps of skew and up to 557.1 ps of insertion at
SS after routing (run ``r10-release``). Three attempts at the builder's
settings and at the cells' flavour (records ``r2-clock-study`` and
``r4-clock-study``) left the structure alone and moved the figures little.
Release 1.1 plans the distribution as a structure, level by level, with a
delay budget for each level, and builds that structure.

What limited release 1.0
------------------------

* The port stood on the top edge above the notch, at x = 21.7 um, about
  220 um (Manhattan) from the sinks' centre of gravity at (140.0, 155.8) um.
  The trunk took 150 ps before its first fork at SS on placement estimates.
* Gates were nested two deep. Each unit had a clock gate from the RTL, and
  synthesis put 99 more gates below them for the register enables. The
  solver's unit gate had 64 synthesis gates below it, and the builder padded
  every other branch to that depth, the ungated registers included.
* Eight of the thirteen macro clock pins hung on the builder's own macro
  tree at 523 to 610 ps, later than any register.
* The FFT's 5,690 and the solver's 3,293 directly gated flops spread by
  about 80 ps in their own upper levels.

The cost is margin as well as hold buffers. Sign-off times a setup path's
launch clock 5 % late and its capture clock 5 % early, so the part of the
tree that launch and capture do not share costs 10 % of its delay. On a
path whose two ends share little of a 550 ps tree that is about 55 ps of
setup.

Plan
----

Every figure below is an arrival at SS, 0.63 V, 100 C, at the clock pins,
with the SDC's derates removed, on the routed block with sign-off's
parasitics, as ``make clock-tree`` measures it. Insertion must stay at or
below 400 ps and skew at or below 60 ps, over the flops and the macro
clock pins of each clock, at SS and at FF.

The first version of this plan gave 70 ps to the trunk, 110 to the
branches, 60 to a gate and 110 to the leaves. Its review (design review
document, rows C1 to C11) showed that the largest gate's tree alone needs
more than the gate and leaf levels together, and that the branches cannot
reach the farthest gates in 110 ps on M5. The tree study
``r11-clock-study`` then measured what the tree builder makes of each
level on the placed block. The budgets below are the fixed plan. Release
1.0's tree routed at 0.80 of its placement estimate (557.1 ps against
692.8 ps), and the study's estimates scaled by that factor are given
beside each budget.

.. list-table::
   :header-rows: 1
   :widths: 12 44 20 12 12

   * - Level
     - Structure
     - Cells
     - Budget (ps)
     - Study (ps)
   * - Trunk
     - ``core_clk`` enters on the top edge at the mouth of the accumulator
       channel (x = 138.9 um), the point of that edge nearest the sinks'
       centre at (140.0, 155.8) um. The builder's root buffer stands at
       that centre in the band between the tiers, so the trunk is one wire
       straight down the channel, which routing takes on M6 and M7 with
       the builder's rule for root nets.
     - BUFx16f at the fork
     - 80
     - 71
   * - Branches
     - The tree builder's buffered tree from the fork to the clock pins of
       the gates and of the leaf buffers, balanced by delay, and afterwards
       trimmed (below).
     - BUFx16f, BUFx12f, BUFx8
     - 200
     - 194
   * - Gates
     - Exactly one level. Every gated register sits behind one gate that
       synthesis makes, whose enable is its unit's enable AND the
       register's own. A gate of more than 120 flops is copied, one copy
       for each group of at most 120 flops on the same enable, placed at
       the group's centre. The registers directly on ``core_clk`` get a
       leaf buffer for each group of at most 20.
     - ICGx1, BUFx4
     - 30
     - 22
   * - Leaves
     - The builder's buffers below each gate and leaf buffer, and the wires
       to the clock pins.
     - BUFx16f, BUFx12f
     - 60
     - 49
   * - Sum
     -
     -
     - 370
     - 336

That leaves 30 ps of the 400 ps bound. Skew is set by how well the
branches are balanced, because the trunk is common to every sink and each
gate's tree is at most two buffers deep. The builder balances on its own
delay model, which left 115 ps between the earliest and latest sink on the
study's placement. The tree stage therefore trims the skew on the STA's
arrivals at SS: it takes out the builder's delay buffers above the latest
sinks, and then puts BUFx3 cells (20 ps each in SLVT) ahead of the branches whose
sinks arrive more than 40 ps before the latest. On the study's placement
that took the skew at SS from 115.4 to 65.8 ps and at FF to 59.9 ps, and
the latest sink from 490.7 to 449.9 ps (estimates).

The builder groups the sinks into clusters of at most 30 registers within
30 um (``clock_cluster_size`` and ``clock_cluster_diameter``). Left to
choose, it took 50 um on the placement of release 1.1's outline, and its
deeper tree left the latest sink at 549 ps after trimming, against 483 ps
with 30 um (run ``r13-repairs``, tree study, LVT buffers). Diameters of 20
and 40 um were worse on that placement (543 and 597 ps), so the choice is a
narrow one and must be judged again whenever the placement changes.

The tree's buffers are SLVT. On the same placement, with the same
clusters, the LVT tree's latest sink stood at 484.1 ps after trimming and
the SLVT tree's at 411.6 ps (estimates, run ``r14-release``). Routing took
``r12-clock-power``'s latest sink to 0.83 of its estimate, which puts the
LVT tree at the 400 ps bound and leaves the SLVT tree about 60 ps inside
it. The cost is power: by the Liberty tables at TT an SLVT buffer takes
10 to 20 % more internal energy a transition than its LVT twin, and the
tree leaks about ten times as much (72 against 7 uW at TT on the
``r4-clock-study`` tree, whose gates were SLVT as well), both small beside the cells' 11 mW. The gates
and the leaf buffers that stitching adds stay LVT.

One level of gating moves the unit enables into the registers. Each unit
that had a gate (input, basis, FFT, spectra, accumulator and solver) now
takes ``core_clk`` and a ``clock_enable`` input, the former gate's enable,
and every register of the unit updates only while that enable is high.
Synthesis then gates each register enable with one ICG whose enable is the
product of the two. The two groups of macros that ran on unit clocks keep
them, on one gate each with the unit's enable: the accumulator's four
macros and the FFT's two delay lines. The unit enables keep their
``~rst_n`` term, so every gate that synthesis makes is open while the core
reset is asserted and every gated register sees the synchronous reset.
The cost is clock power while a unit is idle: its branch above the gates
keeps toggling, about 0.6 to 0.7 mW for an idle solver by the review's
estimate, where the old unit gate near the root left almost nothing.

The macros' clock pins stay on the builder, which puts the two macro-group
gates and the five ungated macro pins on its tree like any other sink. On
the study's trees they arrived within the flops' range (393.1 to 437.7 ps
against 384.1 to 449.9 ps). Leading them ahead of the registers that drive
their inputs, which would save hold buffers at the macro inputs (design
review, row C6), is not done yet.

New flops of an ECO go on a leaf buffer of the registers on ``core_clk``
in their unit, with their enable as a multiplexer on D. Four or more new
flops on one enable would make a new gate, which the frozen tree does not
allow.

Each level's figure is read by ``make clock-levels`` (``CHECK_DB`` selects
the database) and compared with its budget in the run record. The report
names the levels by the cells it finds: the chain of single buffers from
the port (the trunk), the gates' clock pins, the gates' outputs, the
leaf drivers' inputs and the sinks.

On the first routed run of the plan (``r11-route``, extracted, SS) the
tree came out at 56.9 ps of skew and 393.4 ps of insertion (35.3 and
249.6 ps at FF), within the bounds, against the budgets: trunk 50.0 ps
(80), branches 230.4 ps (200), gates 26.7 ps (30), leaves 59.5 ps (60),
and the flops' mean arrival 366.6 ps against the sum of 370. The fork lies
nearer the port than planned and the branches take what the trunk leaves.
Its 2,240 cells take 4.41 mW on sign-off's workload, a third of the cells'
power, and the cells' power is over the sign-off configuration's goal
(run record and ``signoff/pending``).

Flow
----

The gate copies and leaf buffers are made by the scan stitching stage,
ahead of the chains. ``flow/cts.tcl`` runs the tree builder with BUFx16f at the root and BUFx12f, BUFx8
and BUFx4 below, all SLVT, with clock wires estimated on M5 (19 mohm a
square against the platform's 51). It then sizes the builder's buffers
down to their loads and trims the skew (``flow/clock_structure.tcl``), and
legalises again.

The builder drives every level with its largest cells: on ``r11-route``
1,391 BUFx16f drove about ten flops each at the tree stage, and the 1,673
BUFx16f of the core clock's finished tree took 3.1 mW, most of the clock
network's 4.41 mW (run record ``r12-clock-power``). The sizing step works from the
leaves up, one level of the tree at a time on fresh placement estimates
(a swap drops the estimates of the nets on the cell's pins), and gives each
of the builder's buffers the smallest of BUFx4f (up to 8 fF at SS), BUFx6f
(18 fF) and BUFx12f (40 fF) that serves its load, never a larger cell than
the builder's. Each step keeps the stage within about 10 ps of a BUFx16f
at the same load (the LVT Liberty tables at SS, 20 ps input slew: 34.3 against
25.4 ps at 11.5 fF for BUFx4f, 38.8 against 30.0 ps at 23 fF for BUFx6f),
and a smaller cell's input loads the level above it less, so the tree
keeps its depth. The step and its settings were chosen at the tree stage
(run record ``r12-clock-power``): on the r11-route base's placement the
estimated clock network fell from 4.44 to 2.87 mW, with the sinks at 426.2
to 477.1 ps after trimming against 424.9 to 474.6 ps without the step.

At the tree stage the functional repair put in 4,364 hold buffers for
2,371 endpoints on the study's placement, where release 1.0's put in 11,999
for 6,250 (run ``r11-clock-study``).

``flow/cts_repair.tcl`` then reads the SDC again, so that the port delays
count from the mean arrival with the tree in, buffers every data port, and
repairs slew, setup (with SLVT allowed) and hold (10 ps margin) at SS and
FF together. ``flow/shift_hold.tcl`` repairs hold in shift mode at both
corners, and ``flow/func_retime.tcl`` times the functional mode again and
repairs what the shift buffers changed. The shift session leaves scan_en
and test_mode free, because a clock gate whose SE is held at 1 passes no
rising edge in OpenSTA. Read with the SDC's case analysis, the gated
registers were untimed and the session saw +10.1 ps at FF where their scan
inputs were at -61.1 ps. ``make clock-tree`` measures insertion delay and
skew at the flops and macro clock pins, one corner a session. The figures
of each run are in its record.

Routing moves the arrivals that the tree stage trimmed on placement
estimates. With the sized tree of ``r12-clock-power`` the spread grew from
50.9 ps on those estimates to 64.3 ps routed at SS, over the 60 ps bound,
where ``r11-route``'s grew from 49.7 to 56.9 ps: smaller buffers leave more
of each stage's delay to wires. The route ECO has a first session that
trims the skew once more on the extracted block (``flow/route_eco.tcl``,
``ECO_MODE=trim``): without derates, each branch whose earliest sink lies
more than 55 ps (``route_skew_window``) before the latest gets the fewest
BUFx3 delay cells that bring that sink into the window, as long as the
branch's latest sink stays at or before the block's latest; a branch too
wide for that has its children padded instead. On ``r12-clock-power``'s
detailed-route database it put in 6 cells and took the spread from 64.6 to
54.4 ps (the session's own reading, with the new nets timed without
wires), and the clock tree check after the route ECO read 55.0 ps of
skew and 398.0 ps of insertion at SS (32.5 and 233.3 ps at FF). But the
flops that it delays launch paths that had counted on their early clock:
with the flow's setup margin of 0 the functional session after it ended at
+1.3 ps of setup at SS, against +15.9 ps without the trim, under release
1.0's +13.2 ps. The route ECO's own setup repair (sizing and flavour only,
no new wires) therefore works to a margin of its own, 20 ps
(``route_setup_margin``, the recovery's setup bar): on the same trimmed
database that session ended at +20.1 ps, resizing 27 cells where it had
resized 6, with 49 hold buffers put in against 5 without the trim
(``r12-clock-power``'s record). The trim and the margin have not yet run
together through the recovery, finishing and sign-off.

Routing and finishing
=====================

Signals are routed on M2 to M7 and clocks on M4 to M7. ``flow/groute.tcl``
lowers the global router's capacity by 50 % on M2, 40 % on M3, 30 % on M4
and M5 and 20 % above, repairs slew, setup and hold on global-route
parasitics with an incremental reroute after each repair, and checks
antennas (the kit has no antenna rules). As after the tree, a session in
shift mode then repairs hold, and a functional session repairs whatever
that changed.

``flow/droute.tcl`` runs the detailed router. Its memory follows the die
rather than the thread count: the first pass sweeps every tile, and on
``r2-freeze-route`` it peaked at 43.6 GB with 8 threads (4,257 s) and on
``r3-closure`` at 44.3 GB with 6 (6,316 s), while runs of the route ECO at
4 and 8 threads held the same memory at the same point of the pass (run
``r2-route-eco``). The router therefore runs alone on the machine at 8
threads (``ROUTE_THREADS``), and make refuses to start it with less than
30 GB available.

``flow/route_eco.tcl`` takes the last misses on the routed database, in
sessions on extracted parasitics after the skew trim. The shift session repairs hold on
the scan inputs and records every hold buffer's shift-mode slack. The
functional session first takes back hold buffers that its slack allows
(section Repair margins, Route stage), swaps slew-breaking drivers to SLVT,
then repairs slew, then setup by sizing and Vt swaps only, then hold with
at most 0.2 % new buffers. Every
routed cell is locked around legalisation, so new cells go into free sites
and nothing else moves, and only the nets of new or changed cells lose
their wires. The route session then routes those nets with
``flow/held_route.py``, which the clip-drop revision's route stage uses as
well.

The held route can release a held net beside one of its markers and route
it again, and the longer wire can take that net over the slew limit after
the repair sessions have run. A slew session therefore extracts the routed
block once more and buffers every net over the slew bar (the limit less
5 %), and a reroute session routes those nets in the same way. The same
session buffers the clock pins of registers and macros whose slew at SS
is over 58 ps: sign-off bounds that slew at TT (60 ps), where the slowest
clock pins of run ``r14-release`` were 5 to 8 % faster than at SS, and no
other stage times it, since the repairs leave clock nets alone. Such pins
on one clock net, in groups within 15 um of the group's first pin, get a
BUFx6f (SLVT) each at the group's centre, which drives them. On
``r14-release`` that took the two pins over the limit (75.2 ps at TT, at
the ends of a 58 um leaf wire and a 45 um macro-clock wire) and 15 more
over the bar onto 5 buffers. When nothing is over either bar the database
passes through both sessions unchanged.

A plain incremental ``detailed_route`` lays out every net that has guides
again, and with the routed nets' guides set aside it takes their wires as
out of place: on ``r3-closure`` and ``r5-signoff`` its first pass grew to
1.27 M violations and 45 GB, and on ``eco-clip-r5`` it swept the whole
block for 20 minutes a pass at 43 GB and stood at 869 violations after its
first repair pass. ``flow/held_route.py`` therefore reads the ECO
database's DEF into a scratch database and turns the wire of every routed
signal net into special wires, shape by shape (segments with their end
extensions and wrong-way widths, the router's patches, vias at their
points), which the global and detailed routers take as fixed. It routes
the nets without wire there, at most 15 passes, and copies their wires into
the ECO database, checking that each copy decodes as the routed wire did.
Where the router is left with violations against a held wire, for example
over a new cell's pin, that net loses its wire and the route starts again
with it, up to 26 attempts in all (shared with the check below). The held shapes stand in for the wires
only as obstacles: sign-off's DRC on the GDS judges the result.

The repair sessions take their parasitics from ``flow/extract.tcl``, in a
session of its own. OpenRCX orders the wires of the database it extracts,
which joins a router's short end segment with its own extension, such as
``( 200640 * )`` on one path and ``( 200637 * 0 )`` on the next, to the path
before it. odb draws the joined path with the first segment's end
extension and KLayout's DEF reader without it, so a database written after
its extraction streamed a GDS that lacked those wire ends: 18 of them in
the first GDS of run ``r6-release``, found by sign-off's ``gds/wires``
item. ``flow/held_route.py`` splits such a path in the wires it copies, for
the same reason.

Measured on the placed ECO of ``eco-clip-r5`` (21 nets to route), the held
route took 358 s with a peak of 9.4 GB at 8 threads and 600 s with 8.4 GB
at 4 threads, both with 0 violations after five passes. On the base's 684
nets in run ``r6-release`` its first attempt stood at 10 shorts on M2
against 10 held nets, which the second attempt routed with the rest to 0
violations (1,243 s and 968 s at 8 threads, a peak of about 26 GB).

The router does not judge corner spacing against the held wires: it
reported 0 violations, and sign-off's check of the routed block found 139
corner-spacing markers on run ``r6-release`` (62 on M2, 77 on M3), each
between a net of the held route and a neighbour, and the deck found 62
(M2.S.6 and M3.S.6) in the windows it ran on. A check of the router's own
``drt::check_drc`` on a window of 11 by 11 um of that database (run
``r7-held-check``) found the markers there, and none in the same window of
the held route's scratch database, where the neighbour is a special net,
with the same shapes. Nor does it judge one fixed shape against another:
in the clip-drop revision of run ``r6-release`` two held wires crossed the
new cells, one through the new flop ``u_input/capture_clip_reg``, and
sign-off's LVS found two shorts.

``flow/held_route.py`` therefore follows each route with
``drt::check_drc`` on the ECO database itself, over the area of the nets
just routed, in strips of at most 10,000 um2, each in an OpenROAD session
of its own. Markers that involve neither a net nor a cell
of the stage are not the stage's, and are counted apart. For the others:

- a net of the stage named in a marker loses its wire, and the marker's box
  becomes an obstruction in the next attempt's scratch database, so that
  the router keeps its spacing from the held wire at that spot;
- a held net in a short, or whose wire meets a cell of the stage, loses
  its wire;
- the next attempt routes the released nets alone, in a scratch database
  cut down to their area when it is under 60 % of the block: the union of
  each net's own box (its pins and 10 um round them), with the cells
  outside left out and obstructions on every routing layer over the rest
  (commit 0117db4; one box round all the nets, as before it, covered
  90.6 % of the block for 89 nets spread over it);
- a keep-out that the route cannot keep clear of (the router reports a
  violation against it, as where a pin's only access passes it) is
  dropped, and the held nets of its marker lose their wires, so that the
  router lays out both nets and judges their spacing itself (commit
  0117db4);
- when an attempt after the first checks clean, one more check covers
  every net that the stage routed before the stage is called clean
  (commit de26d1f);
- a marker within one net of the stage (an end-of-line or spacing marker
  between two shapes of the same net) is listed, not released: the router
  lays that net out alike again (on run ``r8-release``, ``_026172_`` and
  ``net21436`` had the same markers at the same places in the checks of
  attempts 2, 4 and 7; commit 9a8f385);
- a net of the stage that the checks of two earlier attempts also named,
  as a net of the stage, in a marker with another net takes the held nets
  of its markers with it into the next attempt, and no keep-out is added
  for those markers, so that the router lays out both nets and keeps
  their spacing itself (commit 1732360: on run ``r8-release`` each
  keep-out round ``net1697`` only moved its corner-spacing marker to the
  next held wire). In commit 1732360 one earlier check sufficed and a held
  neighbour named in it counted too, so that a released neighbour
  released its own neighbours at its first marker: on the clip-drop ECO
  of run ``r9-release`` the stage's markers went 6, 20, 18 and 32 and its
  nets from 7 to 47 over attempts 5 to 13, and the run was stopped; the
  rule now counts only checks in which the net was the stage's own, and
  asks for two;
- when the stage's markers of a check and of the check before it all lie
  in one box of at most 30 um a side (a hot spot), every signal net with
  a wire within 3 um of that box loses its wire, the clock nets excepted,
  and the keep-outs inside it are dropped, so that the router lays the
  spot out afresh and judges all its nets against each other (commit
  8a5e8d4; on run ``r14-release`` the markers of the checks after
  attempts 15 and 16 lay in 11.4 by 16.5 um at the block's left edge);
- a marker between two nets that the same attempt routed, when the router
  reported that attempt clean, is listed, not released: the router and
  the check judge the same wires differently there, and on run
  ``r14-release`` such markers lay on the lines where the check's false
  tile-edge markers lie (commit 8a5e8d4);
- at most 26 attempts. After the last, each corner-spacing marker of the
  stage is patched where a patch fits: one of the two wire ends is drawn
  on along its track until it runs 5 nm past the other, so that the two
  ends run side by side at the layer's minimum spacing and neither corner
  faces the other (``flow/corner_patch.py``). A patch is made only where
  no other net's metal lies on the same track within the end-to-end
  spacing ahead, closer than the minimum spacing beside it, or within the
  corner spacing past its new end. A gap of a few nanometres between two
  pieces of one net of the stage on one track is filled in the same way.
  Up to three rounds, each checked, with the other end tried first where
  a marker stayed; then a check over every net of the stage (commit
  9986d39). Markers left then are listed in the stage's report and the
  database is written, so that the block is finished and sign-off's
  routing and DRC groups judge them.

Releasing the held neighbour of every marker was tried first, on
r6-release's routed database: 219 nets rerouted gave 122 markers against
151, so the blind spot only moved; the rule of commit 1732360 releases
the neighbours of a recurring net only. Figures of run ``r7-held-check``, on the databases
of run ``r6-release``:

.. list-table::
   :header-rows: 1

   * - Database
     - Attempt
     - Nets routed
     - Router's violations
     - Check's markers of the stage
     - Time
   * - base route ECO
     - 1 (r6-release)
     - 694
     - 0
     - 151 (139 corner spacing, 12 end-of-line and spacing on M2)
     - check 373 s (6 strips)
   * - base route ECO
     - 2
     - 89 (keep-outs: 139)
     - not reached: killed by the kernel at 41 GB, beside the
       clip-drop test's check (25 GB)
     -
     -
   * - clip-drop ECO
     - 1
     - 21
     - 0
     - 19 (15 corner spacing on M3, 4 shorts on M2: the held nets net3932,
       net3933 and net702 against the new cells)
     - route 381 s at 4 threads (area cut to 49 % of the block), check 364 s
   * - clip-drop ECO
     - 2 to 7
     - 13, 7, 8, 3, 4, 4
     - 0, 1, 0, 3, 0, 0
     - 6, not checked, 3, not checked, 3, 1
     - 82 to 307 s a route, 27 to 493 s a check
   * - clip-drop ECO
     - 8
     - 2
     - 0
     - 0
     - route 90 s (area cut to 3 % of the block)

A short of a held net (``_018199_``) against a rerouted one (``net702``)
came back in three attempts while only the stage's net was released, so a
short now releases every net in it.

On the base's route ECO of run ``r8-release`` (the run record gives every
attempt and the hand steps between commits), the first two attempts routed
694 nets uncut in 1,293 s and 1,075 s, and the check found the stage's 151
markers, as on r6-release. With 139 keep-outs, attempts 3 and 4 (89 and 93
nets, 90.6 % of the block in one box) took 1,416 s and 1,263 s, and
attempt 4's router stood at 12 violations against keep-outs, which is what
led to dropping a keep-out that the route cannot keep clear of. Its check
found 41 markers. Cut to the union of the nets' own areas (20 % of the
block and less), attempts 5 to 16 took 87 to 1,260 s a route and 24 to
488 s a check, and the stage's markers went 41, 26, 13, 4, 7, 1 and 1.
The last attempts went round the same few nets near (192 to 222, 138 to
167) um, and one corner-spacing marker was left (``net1697`` on M2), which
sign-off's routing group reported as its only routing marker
(``_073366_`` and ``net1697``); the deck found no corner-spacing marker in
its windows. Since no later attempt checked clean, the check over every
net of the stage did not run there.

Run ``r9-release`` resumed that held route by hand at the check of
attempt 16, with the rule of commit 1732360: ``net1697``, named in the
check of attempt 15 as well, took its held neighbour ``_073366_`` with
it. (Under the rule as corrected after it, ``net1697`` had been named as
a net of the stage in four earlier checks, so the corrected rule takes
the same decision there.) Attempt 17 (2 nets, 131 s) left one router violation against a
keep-out, which was dropped and its held net ``_073370_`` released;
attempt 18 (3 nets, 94 s) routed with no violation, its check was clean,
and the check over all 714 nets of the stage (6 strips, 504 s) found no
marker of the stage apart from 16 within single nets of the stage
(end-of-line and spacing markers on M2 of ``net21436``, ``net4026``,
``_026172_`` and ``net3381``), which are listed, not released. The
resumed part took 13 minutes and peaked at 40.0 GB (the check over every
net). The sixteen attempts before it ran under the rules before commit
1732360, so a ``make route-eco`` from an empty folder can differ from
this route.

On the clip-drop revision of the same run the first check found the 19
markers of r7-held-check (15 corner spacing on M3 and 4 M2 shorts), and
the third attempt's check 5 (corner spacing only, the shorts gone). The
fifteenth attempt's check was clean, and so was the check over all 30
nets that the stage had routed, about an hour after the held route
started, every attempt cut to 20.5 % of the block or less.

``flow/vt_recovery.tcl`` then gives cells with setup slack to spare their
RVT twins (section Repair margins, Threshold-voltage recovery). It changes
masters only, so the routing stands, and ``flow/finish.tcl`` finishes the
block from its database (``8_vt.odb``).

``flow/finish.tcl`` places LVT and SLVT filler
and decap, writes the final database, the DEF and the netlist and reports
timing on OpenRCX parasitics, with the block-accept path to the
accumulator's write enables in a report of its own. The GDS is merged in
KLayout from the DEF with the platform's cell layouts. The SRAM macros have
no layout in the kit, so their cells stay empty in the GDS.

Repair margins
==============

The tree and route stages repair hold and slew on estimated parasitics,
while sign-off times the extracted ones. The margins cover the difference
between the two. ``scripts/estimate_drift.tcl`` measures it on a finished
run. It compares the estimates that ``flow/groute.tcl`` repairs on (its
database with ``estimate_parasitics -global_routing``) with the final
database and sign-off's SPEF, in one session per corner. The figures below
are from ``r2-freeze-route``, measured in run ``r2-estimate-drift``.

Hold
----

A repair with margin M lifts every endpoint under M up to M. The endpoint
misses sign-off when its loss (estimated minus extracted slack) is larger
than M, or than its own estimate where that is higher. At FF:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Count
     - Loss, 99.9 %
     - Loss, worst
     - Misses at 10 / 15 / 20 ps
     - Under 20 ps on the estimate
   * - macro inputs
     - 1,289
     - 22.8 ps
     - 23.0 ps
     - 1 / 1 / 0
     - 701
   * - flop D
     - 16,093
     - 18.2 ps
     - 22.5 ps
     - 0 / 0 / 0
     - 1,777
   * - flop SI
     - 16,120
     - 10.2 ps
     - 15.5 ps
     - 0 / 0 / 0
     - 9,720
   * - clock-gate enables
     - 112
     - 27.7 ps
     - 27.7 ps
     - 0 / 0 / 0
     - 0
   * - output ports
     - 104
     - 12.2 ps
     - 12.2 ps
     - 0 / 0 / 0
     - 0

At SS every class loses about twice as much (56 ps at worst), but SS hold
slacks are large enough that no margin from 10 ps up leaves a miss there.
The one miss at 10 and 15 ps is the one that sign-off found
(``u_spectra_ram0/u_macro/addr_in[6]``). It came from the clock tree.
The flop's branch sped up by 8 ps more than the macro's branch of delay
buffers did, and the data path lost 6.6 ps. The 5 % derate is not the cause,
since the flow applies it with the functional SDC as sign-off does.

A uniform margin of 20 ps is the least that leaves no miss. It would lift
12,198 endpoints, most of them SI pins, where 10 ps lifts 5. The macro
inputs should therefore get a margin of their own: 25 ps, their worst loss
plus 2 ps, with 10 ps for everything else. That also leaves no miss and lifts
914 macro inputs. The clock-gate enables lose most, but none had less than
45.6 ps on the estimate, so they need no margin of their own yet.

``repair_timing`` takes one margin. The macro inputs are captured at the
macros' own clock pins, so a hold uncertainty on those pins gives them
more. It replaces the clock's 8 ps for the checks there. With
``-hold_margin 10``, the repair session adds:

.. code-block:: tcl

   set_clock_uncertainty -hold 23 [get_pins -of_objects [get_cells -hier -filter "ref_name =~ fake*"] -filter "name =~ *clk"]

On the global-route database this finds the 13 macro clock pins and moves
``addr_in[6]`` from +13.0 to -2.0 ps, so the repair would lift it. The
line belongs in the repair sessions only, never in the functional SDC,
since sign-off reads that. The same trick fails for the other classes. An
uncertainty on a clock gate's CLK pin reaches every flop behind the gate
(``u_spectra/address[6]_reg`` lost 20 ps on D and SI), and D and SI pins
share their flop's clock pin. If the flop D pins (18.2 ps at the 99.9th
percentile) need more, it must come from the uniform margin or from the
route repair.

The closure run ``r3-closure`` showed where the flop D pins' tail lies.
Its only functional hold misses after extraction were five capture inputs
(``cap_tdata[3]`` to ``u_input/cap_data[3]_reg``, -8.3 ps at FF), which the
global-route repair had left at its 10 ps margin, so they lost 18.3 ps. Their
registers are clocked 49 ps after the mean arrival from which the port
budgets count, and the port's input delay stays put while the register's
clock moves with routing. A port path is the only path into these
registers, so here a clock-pin uncertainty does what it could not do for
the other flops. The global-route sessions (``flow/repair.tcl``) find the
registers that a capture, reference, coefficient-ready or scan input reaches
with under 40 ps of hold slack and give their clock pins 28 ps of hold
uncertainty, 20 ps over the clock's 8 ps. That leaves 11.7 ps over the loss
seen on ``r3-closure``. The same session reuses the macro pins' 23 ps, and
the shift-mode hold session at global route takes both.

For the tree stage, the placement estimates lose up to 25.8 ps at the
99.9th percentile and 57.5 ps at worst. Those figures also contain the
route stage's own repairs, so they give no clean margin. The tree stage
keeps 10 ps, because the route stage repairs hold again after it.

Slew and capacitance
--------------------

``repair_design -slew_margin m`` repairs every pin down to (1 - m) times
the 320 ps limit. A pin whose slew grows by a ratio r from estimate to
extraction stays under the limit if m is at least 1 - 1/r. The 181 pins
over the limit at SS lie on 11 nets, and each was at or under the limit on
the estimate. Six wide nets (up to 58 loads) kept their load and came out
5 to 20 % slower. With one input port buffer's net (14 %), 20 % covers
them. The other four nets, each a single load behind a placement buffer,
gained 12 to 70 % of load in detailed routing and would need up to 47 %. The slew repair has this much to do at
each margin:

.. list-table::
   :header-rows: 1

   * - Slew margin
     - 0 %
     - 10 %
     - 20 %
     - 30 %
     - 50 %
   * - Nets over the target on the estimate
     - 0
     - 43
     - 169
     - 475
     - 1,737
   * - Extracted pins still over 320 ps
     - 181
     - 132
     - 4
     - 3
     - 0

This gives ``-slew_margin 20``. The four rerouted nets are left to a slew
repair on extracted parasitics after detailed routing, since a margin
large enough for them would rebuffer ten times as many nets.

The capacitance limit did not bind in that run (worst 18.3 of 23.0 fF on
the estimate). The extracted load of a net is 1.29 times its estimate at
the 99.9th percentile, which calls for 22.4 % and gives
``-cap_margin 25``.

We prefer margins to a calibration of the wire RC (``set_layer_rc``). In
sum the extracted wire capacitance is 0.82 of the estimate, but the ratio
spreads from 0.48 to 0.97 between the 10th and 90th percentiles. The nets
that fail are the ones that grew or slowed down. Scaling the capacitance
down would move the mean and make those nets look better still.

Route stage
-----------

The route ECO (``flow/route_eco.tcl``) extracts the routed block and times
it in a session with both corners loaded. Its margins cover only what
separates that session from sign-off, measured by
``scripts/estimate_drift.tcl`` with ``DRIFT_STAGE=route`` on run
``r9-release``'s finished block (run ``r10-route-drift``). Against one
corner a session on sign-off's parasitics, whose slacks equal sign-off's on
every endpoint, the session gave at most 0.97 ps more FF hold slack (a
fabric-clock register's D pin) and 0.76 ps more at SS (an output port),
with the same slews on all 106 pins above 250 ps.

.. list-table::
   :header-rows: 1

   * - Endpoints (FF)
     - Count
     - Session minus sign-off, mean
     - Most
   * - macro inputs
     - 1,289
     - 0.00 ps
     - 0.00 ps
   * - flop D
     - 16,093
     - 0.01 ps
     - 0.97 ps
   * - flop SI
     - 16,120
     - 0.00 ps
     - 0.00 ps
   * - clock-gate enables
     - 112
     - 0.03 ps
     - 0.97 ps
   * - output ports
     - 104
     - -0.40 ps
     - -0.12 ps

The route ECO's hold margin is therefore 6 ps: 1 ps for the session and
5 ps for what a block's hold loses when a top times it flat, which the
sign-off tool's closing notes put at 4 to 6 ps. Until ``r9-release`` it used
the global-route margin of 10 ps, which has to cover the estimates' loss;
there it spent 313 of its 314 hold buffers on endpoints that already had
0.9 to 10 ps, and its worst endpoint stopped at 6.67 ps. The slew and load
margins are 5 % each, for the wires of the nets that the stage changes,
which the session times without parasitics.

The same stage can take back hold buffers that the tree and global-route
repairs placed on estimates. Release 1.0's outline needed that to bring
its rows into the band; release 1.1's outline is derived for the band, and
on ``r13-repairs`` the 150 removals and the resizing that their drivers
needed left the held route 505 nets that had not converged after ten
attempts, so the count is 0 (``recovery_count`` in
``flow/route_eco.tcl``). With a count above 0, a buffer goes when the worst hold path
through it keeps at least the buffer's own SS delay plus 15 ps, in the
functional mode as the session stands after the earlier removals and in
the shift mode as the shift session found it. It goes largest slack first,
one per chain of hold buffers (the shift mode is not timed again in the
stage), at most 150, and only where its driver has at least 30 ps of setup
slack, since the driver takes the buffer's loads. The merged net is routed
again. Each removal is written to ``eco_recovered_buffers.txt`` with its
slacks and delay. A slew-breaking net's driver takes its SLVT twin, which
has the same footprint, before ``repair_design`` buffers what remains.

Threshold-voltage recovery
--------------------------

Synthesis maps to LVT, and the repairs add LVT and SLVT, so release 1.0
placed no RVT cell although the requirements cap only the SLVT share. An
RVT cell leaks far less than its LVT twin and is slower, which costs setup
slack and gives hold slack. ``flow/vt_recovery.tcl`` gives cells with setup
slack to spare their RVT twins on the routed database, after the route ECO.
The ASAP7 LEFs of the two flavours differ only in the threshold implant
layers of each cell's obstructions, so a twin has the same footprint and
pins, no wire moves, and the swap needs a new stream but no new routing.

The step runs two sessions on the route ECO's database, extracted once,
with both corners loaded as in the route ECO (section Route stage).

* Functional mode. Every LVT cell outside the clock network (everything
  from a clock port down to the register and macro clock pins, clock gates
  included, since the tree was balanced with those cells) is a candidate.
  In rounds, every candidate whose worst path, at either corner, has at
  least the setup bar plus the round's guard (150, 80, 40, 20 and 10 ps)
  takes its twin. After each round the twins on every path that now ends
  under the setup bar are given back, with the twins of the drivers of
  those paths' other inputs, whose slew the path's cells see, until no such
  path holds a twin (the round's own twins first, those of earlier rounds
  only where a path holds none of the round's); then a path that ends under the hold bar gives back
  its capturing flop's twin (its data cells' twins only lengthen it). A
  cell given back stays LVT. The step stops with an error if a path is left
  more than 0.5 ps under either bar.
* Scan mode. A swapped flop whose own hold check at its data, scan or
  enable input, at either corner, has less than the hold margin gives its
  twin back. The scan inputs are timed only in this mode.

The setup bar is 20 ps at SS, or the slack before the step where that is
less. The requirements hold release 1.1 to release 1.0's signed-off
+13.2 ps at SS. The route ECO's session comes within 0.76 ps of sign-off
at SS (section Route stage), which gives 1 ps, and a top that times the
block flat loses a few ps more; the sign-off tool's closing notes give 4
to 6 ps for hold and nothing for setup, so 5 ps is taken for setup as
well. That sums to 19.2 ps, rounded up to 20 ps. The hold bar is the
route ECO's hold margin of 6 ps, or the slack before the step where that
is less.

A swapped data cell only lengthens its paths, so hold gains, but an RVT
flop's own hold constraint is higher than its LVT twin's: up to 16.2 ps at
FF and 29.9 ps at SS (the worst entry of the SEQ tables for each pin of the
flops in use, DFFHQN, SDFH and the reset synchronisers' DFFASRHQN). A
swapped flop can therefore lose hold at its own inputs, which the
functional session's hold bar and the scan-mode session catch. The
recovery writes ``reports/vt_recovery.txt`` (each round's swaps and give-
backs and the slacks before and after) and ``reports/vt_swapped.tsv``
(every cell that kept its twin).

Hand-off views
==============

``make views`` writes the views from the final database into
``build/flow/views``: the GDS, a LEF abstract whose obstructions follow
the L, the netlist with and without supply pins, the SPEF, a Liberty model
for SS and one for FF (each from a session of its own, with the SDC's
driving cells left out), the SDC of each mode and a pin order file
(port, direction, edge, layer and place).

Checks
======

``make flow-ci`` runs the flow to global placement and stops on any of
these:

* a constraint that matches nothing, in the func SDC as the placement stage
  reads it, or in either mode's SDC read on the placed database
  (``flow/constraints.tcl``),
* an unconstrained endpoint in ``check_setup``, apart from the open SI pins
  and tied scan outputs that wait for the chains,
* a supply pin without a net, or a supply net that fails
  ``check_power_grid``,
* any rule of ``scripts/check_floorplan.tcl``: the outline and its notch,
  placed utilisation of the rows within 0.492 to 0.511 (the routed band of
  0.52 to 0.54 scaled by the growth still to come, 1.062 placed against
  1.123 routed), macro count, orientation R0
  or MY, macros on the grid, fixed and inside the L, no row inside a halo,
  12 um of clear rows in front of every pin edge, each port group on its
  edge and layer, no signal wire above M7, scan flops and scan enables, and
  the chains on the stitched database: each from ``scan_in[i]`` to
  ``scan_out[i]`` through buffers only, every scan flop on exactly one chain,
  no synchroniser on any, one clock a chain, and lengths within a domain
  that differ by one flop at most (one core chain may hold three more, for
  the clip-drop revision's flops).

``make check-floorplan-bad`` turns a macro upside down, pushes an
accumulator macro into its channel, moves a capture pin to the top edge,
crosses the SI nets of chains 0 and 14 and ties ``scan_out[15]`` low, and
passes only when the check fails on each of them.
