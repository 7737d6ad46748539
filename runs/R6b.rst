R6b: M7 bands on the die width, finish stage and views
======================================================

R6b was a separate run from R6, made after R9 on R9's RTL. The run log labels it R6 as well, so
it is recorded here as R6b. It sized the M7 bands, ran the finish stage through to the GDS and
built the block's timing views.

The bands had been sized on the core width (245.43 um). Four bands of 20.48 um make 81.92 um,
which is 33.09% of the 247.59 um die and short of a third, so the floorplan check failed on it.
The band width now comes from the die, four bands of 20.672 um (82.688 um, 33.40%). The band zone
starts at 58% of the core width, because the reader cells reach x 143.6 um. The R9 entry of the
run log already gives the 20.67 um bands, and this entry gives their cause and places. With the
bands at 148.5, 174.3, 200.1 and 225.8 um the floorplan check passed all 31 items.

The finish stage met two faults. Filler placement failed because the filler list had no SLVT
fillers, so they were added. The GDS merge read the macro LEFs relative to the DEF folder and
drew dummy macros, so the paths were made absolute.

From the run log::

  cause: bands were sized on the core (245.43), 4 x 20.48 = 81.92 is 33.09% of the 247.59 die
  fix: band width from the die, 4 x 20.672 = 82.688 (33.40%); band zone from 0.58 of the core
       (reader cells reach x 143.6): bands at 148.5, 174.3, 200.1, 225.8; check-floorplan PASS 31/31
  views: SS/TT/FF Liberty each alone from func.sdc without set_driving_cell; rpt_tvalid
         clock-to-output 305 / 224 / 179 ps; LEF has the M7 bands as obstructions

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - R6b
   * - Band width
     - 20.48 um, from the core
     - 20.672 um, from the die
   * - Bands over the die width
     - 33.09%
     - 33.40%
   * - Floorplan check
     - fails on the bands
     - 31 of 31 pass
   * - Global route overflow
     -
     - 1 track, no edge short
   * - Router faults
     -
     - 0
   * - Setup WNS after extraction (SS)
     -
     - +25.6 ps, TNS 0
   * - Worst hold after extraction (SS and FF)
     -
     - +5.6 ps
   * - Antenna faults
     -
     - 0
   * - Cells, utilization, SLVT share
     -
     - 94,453, 68.0%, 6.7%

The ``rpt_tvalid`` clock-to-output in the views is 305 ps at SS, 224 ps at TT and 179 ps at FF.
Each view was made from the function-mode constraints alone, without a driving cell, so the
input figures assume ideal drivers.

The run was stopped after the views, because the finish scripts and the Makefile were changed
and the finish stage and picture were rerun at 11:51 while it was in progress. The files in
``build/flow`` from the finish stage on are therefore not from this run. Shift mode was not timed,
and the bands were not checked against a congestion map or the IR-drop limit.
