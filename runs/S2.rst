S2: whole sign-off run on the frozen layout
===========================================

``signoff run signoff/prach.toml -D layout=build/snap_s2 -j 8 --record`` on a copy of the
layout of run R11 (the frozen RTL, 81,941 synthesized cells, 93,134 placed). It ran to the end in
about 19 minutes and gave ``SIGNOFF FAIL``: 26 checks passed and two failed, ``ir`` and ``sdc``.
``frozen``, ``antenna``, ``rebuilt``, ``levels``, ``faults`` and ``record`` had nothing to judge.
The console output is in ``runs/signoff/S2.txt`` and the figures in ``runs/signoff.csv``.

Against S1, every fault of the layout was gone: the netlist reads, the grid is in one piece, shift
mode meets hold, the clock-pin slew is 27.3 ps at TT against 60, the router's checker finds
nothing, and the GDS is the database's (``lvs`` traced 104,199 nets with no open or short; ``drc``
ran on 85 of 425 windows with no marker beyond the rules that stock blocks break).

.. list-table:: Slack in ps
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +24.3
     - +134.8
     - +160.6
     - +15.9
     - +7.4
     - +5.0
   * - shift
     - +489.5
     - +546.0
     - +577.0
     - +15.9
     - +7.4
     - +5.0

Port registers lie within 17 ps of the mean clock arrival (limit 33 ps). Power on the workload is
161.9 mW at SS (102.6 mW internal, 23.8 mW switching, 9.8 mW in the clock tree, 3.4 mW leakage,
and the SRAMs' 2 mW each), an estimate because the macros carry no power model. The workload
gives 131,072 cycles an occasion on two lanes, 262,144 lane cycles against the goal of 264,765.

What failed
-----------

``sdc``: ``load/shift: ing_tready: 5 fF (above 0 and at least 10)``. The shift constraints kept
the function-mode load of the ingest ready output, while shift mode asks at least 10 fF of every
port. The shift constraints now give it 10 fF; this is not yet confirmed by a sign-off run.

``ir``:

    drop/VDD: 24.697 % (at most 3), 156 mV at g_lane[1].u_lane.u_ifft.u_stage32 ... u_macro (147.184, 9.648)
    drop/VSS: 26.786 % (at most 3), 169 mV at g_lane[1].u_lane.u_ifft.u_stage64 ... u_macro (113.764, 15.024)

The worst drop lies at lane 1's delay-line macros near the south edge, west of the M7 bands. At
the chip's bumps (20 VDD and 15 VSS points on the M9 straps, 50 um apart) the grid carries 162 mW,
about 4 W/mm2 over the core, far more than the 1.6 W/mm2 that the grid plan assumed. The grid's
weak path to those macros is still being analysed, so the row stays open in ``signoff/pending``.

Mutants: the benches caught their share, with two survivors left in control logic
(``u_reader.capture_pending`` stuck at 1 and the inverted snapshot condition of ``snapshot_m``).
The bench has since gained tests for the second and for three earlier survivors, and a later
mutant run (not a whole sign-off) caught 30 of 30 and 19 of 20 in control logic. The capture flag
stays a survivor, since no input shows it (tb/README.rst, Mutants).
