G1: first timing of the grade's synthesized netlist at 625 ps
=============================================================

The tree's RTL (release 1.2) was synthesized with the grade's constraints (``make grade-synth``,
core clock 625 ps) and timed by unit at SS with ideal clocks and no wires
(``make grade-unit-timing``, ``scripts/unit_timing.tcl``). Release 1.2's own netlist was timed the
same way at 667 ps for comparison. Each endpoint counts for the unit of its register, and the
cells on the worst path to each endpoint within 80 ps are counted for that unit, with those that
synthesis already put on SLVT.

Before the change, the only failing endpoints were the report stage's 65 head registers, all from
``rpt_tready`` (365 ps outside, so 240 ps inside):

.. code-block:: text

   unit                           endpoints   worst_ps   path_cells of_them_SL
   g_lane[0]                          114       44.8          815        467
   g_lane[1]                          182       20.1          995        483
   u_combiner                          14       47.0          140         99
   u_detector                           1       73.8           10          4
   u_detector.u_output                 67      -21.9          138         67
   u_excision                          31       52.2           91         58

Release 1.2's netlist timed the same way at 667 ps had its excision loop at +76.3 ps, which ended
at +33.2 ps after layout (run S7), 43 ps less. Its report path went the other way (+11.7 ps here,
+29.7 ps signed off), because the layout's repair rebuilt the ready's tree. A path without such a
tree therefore needs about 42 ps in this view to close.

The report stage's load enable (``~head_valid | rpt_tready``) fed a buffer tree of 65 register
enables. The head's valid bit is now kept in nine register copies, each of which makes the load
enable of eight head bits (``rtl/report_output.sv``), so ``rpt_tready`` drives nine gates and no
tree. After the change (commit of this record):

.. code-block:: text

   cells 79398, endpoints below 80 ps: 254
   unit                           endpoints   worst_ps   path_cells of_them_SL
   g_lane[0]                          116       24.6          739        415
   g_lane[1]                          105       44.4          709        430
   u_combiner                           6       68.5           54         43
   u_excision                          27       61.7           89         55

The report stage has left the list (every report endpoint above +80 ps), and synthesis's own
estimate with fan-out wires went from -182.7 to -110.2 ps. Lane 0 was now the worst at +24.6 ps.
Its paths start at the IFFT stage's rotation select, one register that drives an INVx1 with 21
loads and a BUFx4 with 34 (synthesis estimate -110.2 ps). The half select of each stage has the
same shape, about 124 mux selects, and took over as the worst start (lane 1's stage 2 at -40.5 ps
here) once the rotation select was copied. Both selects are now kept in one register copy for
every eight bits of each use (``rtl/sdf_stage.sv``), which adds about 220 registers:

.. code-block:: text

   cells 82335, endpoints below 80 ps: 165
   unit                         endpoints   worst_ps   path_cells of_them_SL
   g_lane[0]                           55       38.3          353        175
   g_lane[1]                           48       56.2          385        211
   u_combiner                          21       37.3          162         64
   u_detector                          12       75.8           43         13
   u_excision                          29       56.9          112         75

Every unit is now within a few ps of the 42 ps that layout takes, and the worst starts are control
registers (``u_sequencer.fill_half`` into the combiner's counters), whose trees the layout's repair
builds. Synthesis moves up to 20 ps between runs of small RTL changes in this view, so these
figures only rank the units. Synthesis puts 9,083 of 79,382 cells
(11.4%) on SLVT, against 6,838 of 78,670 (8.7%) for release 1.2.

SLVT budget by unit
-------------------

Before the IFFT change, the near-critical cells that were still LVT were about 320 in each lane, 11
in the combiner and 34 in the excision loop, so even all of them on SLVT would add about 0.9
points to 11.4%. The cap
(32%, about 25,000 cells) leaves room for the layout's repair many times over, so no multiplier
needs a stage for the cap. The budget for the layout's swaps is set at 16% overall, with the
lanes' multipliers and IFFT stages judged at placement against it.

The locked testbench passes on the changed RTL (both changes) at 625 ps (``make grade-bench``, all
eleven runs),
as do the four-state reset simulation (``make grade-reset-sim``, 3,250 core cycles checked) and the
control unit testbench at 625 ps (``make grade-unit-control``). Coverage and mutants were not run
here.
