==========
grid-study
==========

The static drop of ``r1-trial-route`` was 6.05 % on VDD and 5.02 % on VSS at
the macros, against the specification's 3 %, and the grid's M5-to-M8 via
stacks broke M6.W.2 in 156 places. We replaced the grid of that routed
database by candidates, kept its cells and signal wires, and ran sign-off's
power and IR checks, and once its DRC, on each copy (``signoff run ...
--only power,ir`` and ``--only drc`` with ``-D flow`` on the copy's folder).
The workload's power stayed at 70.93 mW.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD drop
     - VSS drop
     - Worst instance
     - Measured by
   * - as routed: M5 to M8 stacks, no M7
     - 6.05 %
     - 5.02 %
     - ``u_fft/u_delay128/u_macro``, ``u_spectra_ram0/u_macro``
     - sign-off
   * - M7 straps 0.544 um in pairs every 10.8 um, M6-M7-M8 connects
     - 0.83 % (5.82 mV)
     - 0.78 % (5.47 mV)
     - ``u_fft/u_delay64/u_macro``
     - sign-off
   * - M7 straps every 21.6 um
     - 1.42 %
     - 1.44 %
     - ``u_fft/u_delay64/u_macro``
     - ``analyze_power_grid`` with sign-off's powers and the kit's
       resistances

The 10.8 um pitch went into the flow. Its straps cover 11.5 % of the M7
tracks of the frozen outline, where global routing used 3 to 4 % of M7.
Sign-off's DRC on the copy with that grid found no M6.W.2 marker (156
before) and no V6, V7 or V8 spacing marker. It left 1 marker of M7.AUX.3 and
2 of M7.S.1, where old M7 signal wires of the copy touch or pass 16 nm from
a new strap, which a fresh route avoids. The run covered 146 of the die's 729
windows, as sign-off draws them.

Not checked: routing over the new straps (congestion, detours and timing),
current density (the kit gives no limit), and the drop with the package's
bumps instead of the whole M9 straps. The macro power rests on the
specification's figures and a typical-only Liberty view, so the drops are
estimates.
