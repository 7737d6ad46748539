Speed grade 1.6 GHz
===================

The 1.6 GHz grade (``prach_1g6``) is release 1.2's design with the core clock at 625 ps. It is a
fresh implementation of the tree's RTL from synthesis on, in release 1.2's outline, with its pins
and M7 bands where release 1.2 has them, so that the chip can take either grade in the same place.
The LEF is the same and the Liberty views differ. Function, lane count, memories, modes, corners,
OCV, uncertainty, port budgets, the register and shift clocks and every limit other than the core
period are release 1.2's (architecture plan, section "Speed grade 1.6 GHz").

Release 1.2 closed at +29.7 ps of setup at SS (run S7), so every path with less than about 42 ps at
667 ps fails at 625 ps unless something changes. This page is the plan for closing the grade. The
runs that carry it out are G1 onwards in ``runs/``.

Constraints
-----------

``constraints/func_1g6.sdc`` and ``constraints/shift_1g6.sdc`` are generated from release 1.2's
constraints by ``scripts/grade_constraints.py`` (``make grade-constraints``, checked by ``make
grade-constraints-check``). The generator changes each figure that follows the core period and
nothing else:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Grade
   * - ``core_clk`` period
     - 666.667 ps
     - 625 ps
   * - Register-port crossing bounds, both ways, function and shift mode
     - 666.667 ps
     - 625 ps
   * - ``core_rst_n`` bound into its synchronizer
     - 666.667 ps
     - 625 ps

Port budgets stay in absolute time (270 ps on the ingest side, 365 ps on the report side, 2.0 ns on
the register port), since the neighbour's clock-to-output and the wire across the die do not shrink
with our period. With the 20 ps of setup uncertainty, that leaves 335 ps inside on the ingest side and 240 ps on
each side of the report stage. ``reg_clk`` (5 ns), the 100 MHz shift clocks, the 20/8 ps uncertainty, the 5% OCV and the
10% SRAM derate are unchanged. The crossing bound follows the core period because the handshake
samples the captured fields one core cycle after the synchronized level at the earliest.

The sign-off configuration ``signoff/prach_1g6.toml`` includes the grade's limits and names its own
design file (``design_1g6.json``, core clock 0.625 ns, so that the testbench runs at that period)
and its own layout folder (``build/1g6``). Every signal pin is placed from release 1.0's final
layout, which releases 1.1 and 1.2 keep. Its ``[frozen]`` table holds ``pins``, ``pin_order``,
``outline``, ``ports`` and the layers V8, M9 and V9 against release 1.2's final layout, and the own
views check compares the grade's LEF size, pins and M7 to M9 obstructions with release 1.2's.

First timing
------------

The synthesized netlist at 625 ps, timed at SS with ideal clocks and no wires by unit
(``scripts/unit_timing.tcl``, run G1), failed only at the report stage (65 endpoints from
``rpt_tready``, -21.9 ps). Release 1.2's netlist timed the same way lost 43 ps on its excision
loop in layout, so a path without a tree that the layout's repair rebuilds needs about 42 ps in
this view. After the report stage's change, lane 0 was at +24.6 ps from the IFFT stages' rotation
select, and then lane 1 at -40.5 ps from their half select, each one register with over a hundred
loads. After both IFFT changes every unit is within a few ps of 42 ps:

.. list-table::
   :header-rows: 1

   * - Unit
     - Endpoints under 80 ps
     - Worst (ps)
   * - Lane 0
     - 55
     - +38.3
   * - Lane 1
     - 48
     - +56.2
   * - Combiner
     - 21
     - +37.3
   * - Detector
     - 12
     - +75.8
   * - Excision
     - 29
     - +56.9

Synthesis moves up to 20 ps between runs of small RTL changes in this view, so it ranks the units
and finds high-fanout starts, and placement judges the rest.

RTL changes for timing
----------------------

Each change is for timing only and keeps ``CAPABILITY.version`` 3. The locked testbench fixes the
reset lengths and the port-side pipeline depths, so latency may be added only inside the units, and
the throughput goals leave 1% over 262,144 lane cycles an occasion.

Report stage (SG-1)
  ``rpt_tready`` today drives the head load enable through ``head_valid``, and a buffer tree of 65
  enables. The load enable is ``~head_valid | rpt_tready``, so the head's valid bit is kept as nine
  register copies, each of which makes the load enable of about eight data bits. ``rpt_tready``
  then drives nine gates, and each gate eight enables. Synthesis keeps every register, so the
  copies stay apart. Outputs stay registered. The two hold buffers that release 1.0's repair put on
  ``rpt_tready`` do not come back unless hold at the port asks for them, which the run records
  state.

Excision loop (SG-2)
  The loop stays one tone per cycle. Synthesis at 625 ps already puts 58 of the 91 cells on the
  loop's near-critical paths on SLVT. In layout, the loop gets SLVT and sizing first, and each swap
  is judged at FF hold, where release 1.2 has +13.3 ps. Both sub-paths (the update through the
  shift, adder and carry, and the compare into the select) are reported at SS and FF by the own
  loop report. Only a sub-path that still misses is restructured.

Lanes and multipliers (SG-4)
  The half and rotation selects of each IFFT stage are kept in one register copy for every
  eight bits of each use (about 220 registers), since each single register drove over a hundred
  loads. The multipliers do not appear among the near-critical paths of the first timing. A
  multiplier or IFFT stage that still misses at placement after SLVT within its unit's share gets
  a pipeline stage in the RTL, with its latency taken from the lane's own schedule (the 1%
  throughput margin).

SRAM paths
  Their figures rest on typical-only views with a 10% derate and are estimates. A register goes
  next to the macro pin where one binds.

Vt and hold
-----------

LVT stays the base for registers and clock buffers. Synthesis takes SLVT where LVT misses the
clock, and the layout's repair swaps further cells by slack. The share is held to 32% of the cells
and measured at every placement (``report_figures``). The first budget by unit follows the cells on
near-critical paths of the first timing: lanes about 1,000 cells each, combiner 140, excision 90,
report stage 140, all well inside the cap (32% is about 25,000 cells), so no multiplier needs a
stage for the cap alone.

Hold is repaired at SS and FF after the clock tree, again at FF alone on the routed design, then
setup is repaired at SS and FF, and a final hold pass at SS and FF follows the setup repair
(``eco_hold_final``), so that the hold buffers are counted on the final Vt mix (SG-7). The setup
repair swaps cells by setup slack alone, so a swap that shortens a short path is mended by the
final hold pass. That pass loads SS as well, so that no buffer it adds breaks setup there, and the
sign-off's FF hold check in both modes judges the result. Hold buffers are counted by cause (SRAM
pins, scan paths, ports, others) at every routed run (``scripts/hold_buffers.py``). Release 1.2
has 8,558.

Floorplan, grid and spares
--------------------------

The floorplan is release 1.2's: the same outline (247.590 x 165.780 um), pin placement, macro
places and orientations, M7 bands and keep-outs. A macro moves only where a path asks for it, with
the reason in the run record. The power grid is release 1.2's, and any strengthening stays below
M8, so that the M9 straps, which are the block's power pins, and the M7 bands keep the LEF as it is
(SG-5, SG-8).

Static IR drop is judged at SS on the grade's own workload, with 2.14 mW for each SRAM, at both bump
alignments that the integration notes state: the stated array, and the array shifted by half a
pitch. Release 1.2 has 2.92% on VDD with the shifted array, at a clock buffer in front of lane 1's
32x46 delay line, and the clock current there scales to about 3.1% at 1.6 GHz (SG-6). If the grade
passes 3% at either alignment, the grid is strengthened there below M8, with another M7 pair
outside the bands or denser M5 and M6 straps over the delay lines.

The grade has the spare clusters of release 1.1's plan (the same cell kinds and pitch), placed on
the routed design ahead of the routed hold and setup repair (stage ``eco_spares``), so that it
can take metal-only changes as well.

Checks
------

The grade passes when ``signoff run signoff/prach_1g6.toml`` gives SIGNOFF PASS from a clean
checkout and every own check passes: scan shift and four-state reset simulations at 625 ps, cell
count and SLVT share, floorplan and bands, clocks (skew and insertion over every sink), the
excision loop at SS and FF, and the views against release 1.2's LEF.

Results
-------

The closing run S8 (``make signoff`` from a clean checkout of ``2e53824``) gave SIGNOFF PASS for
``prach_1g6`` with every own check passing. What closed the grade, in the order of the runs:

.. list-table::
   :header-rows: 1

   * - Change
     - Cause
     - Run
   * - Nine copies of the report head's valid bit
     - ``rpt_tready`` drove a tree of 65 load enables inside its 240 ps
     - G1
   * - One register copy of each IFFT stage's half and rotation selects for every eight bits
     - each select drove over a hundred loads
     - G1
   * - Pins placed from release 1.0's layout
     - the drop-in claim (``frozen`` pins and pin order)
     - G2
   * - Final hold pass at SS and FF after the setup ECO
     - the setup ECO's swaps shorten hold paths; shift-mode hold is loaded only there
     - G2
   * - Scan chains ordered by clock leaf after the tree
     - 4,343 scan hold buffers sat on hops between leaves
     - G3
   * - M7 pairs every 2.7 um west of the bands, on release 1.2's places and between them
     - the drop at the shifted bump array (2.99% on VDD)
     - G4 to G6

The worst setup path at SS is ``rpt_tready`` into the report head (+29.4 ps), so the grade's worst
path would sit at 595.6 ps. The flow's own extraction puts the worst path of each group at: core
clock +24.9 ps (a twiddle multiplier of lane 1), ``excision_loop`` +34.1 ps, the register-port
crossings +390.9 ps, the core reset +601.2 ps. No multiplier needed a pipeline stage, and the
excision loop kept its logic, with synthesis and the repair putting its cells on SLVT where it
needed. Hold buffers stand in front of two of its threshold D pins (bits 3 and 8) and one scan
input (bit 0); the loop's setup at SS stays positive with them, since the final hold pass loads
SS as well. The figures of every check are in
the README and in ``runs/S8.rst``.
