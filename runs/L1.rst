L1: release 1.5's layouts, cause by cause
==========================================

Four layouts of release 1.2's netlist (``build/rel12/synth.v``) in release 1.2's outline and pins
at 667 ps, each from the floorplan to the routed ECOs, at eight threads, with ``make lp-finish``
(``lp.mk``) or the same sub-make into another folder with a copy of the settings. Each change was
judged on the stage that it touches, against run L0's baseline. Hold-buffer counts are those of
``scripts/hold_buffers.py`` on each stage's DEF.

L1a: the 1.6 GHz grade's flow, RVT, and the SRAM clocks
-------------------------------------------------------

The first layout takes the 1.6 GHz grade's flow as it stands (scan ordered by clock leaf, spares on
the routed database, a final hold ECO at SS and FF, setup ECO margin 12 ps, the M7 pairs), release
1.2's constraints, RVT among the libraries, and the SRAM clock rule: each SRAM buffer fed one tree
level higher while its clock pins come after the earliest register that writes the memory.

* SRAM clocks (``cts.sram_clocks.txt``, SS on estimated wires): eight of the nine SRAM buffers
  came 0.7 to 20.8 ps after their earliest write register and moved up one level, which put them
  16 to 50 ps ahead of it; one level was enough for all. The ninth was already 53 ps ahead. Setup
  after the tree was +8.0 ps.
* The placement's and the tree's own sizing took 47,143 cells to RVT at global placement and
  48,470 after the tree, where paths had slack, before any stage of ours asked for it.
* Hold buffers: 1,453 after the tree, 1,898 after global routing, 2,001 after the last hold ECO
  (SRAM pins 528, ports 6, scan 393, others 1,074). Cell area 14,019.12 um2, SLVT 8.2%.
* The last stage called the repair's own power recovery (``repair_timing -recover_power 100``
  with the 12 ps guard): it changed no cell, with the worst slack at 15.4 ps, and neither did a
  setup repair that was told to spend slack. A threshold-voltage pass of our own on the same
  database (``flow/vt_recover.tcl``, thresholds 150, 100, 70, 50, 35 and 25 ps) moved 12,463
  cells from LVT to RVT and 1,537 from SLVT to LVT and kept setup at +12.1 ps, but at 35 ps it
  took back 15,716 of 15,919 swaps, since a pass swaps every cell of a path at once: the
  thresholds were made finer.
* The final stage stopped: the fillers named no RVT flavour, and the rows around RVT cells could
  not be filled.

L1b: hold margins from the estimates' error
-------------------------------------------

``scripts/hold_estimate_error.tcl`` times a routed database at FF on the placement estimate, the
global route estimate and the extraction, and on the sign-off's parasitics where given. On the
1.6 GHz grade's routed layout before its ECOs and on the derivative's final layout (with the
sign-off's FF parasitics of its closing layout), over the ends within 20 ps of a hold miss, the
errors lie between -1.9 and +3.1 ps for 98% of the ends, and the sign-off reads the flow's
extraction 0.27 ps worse at the median and 0.99 ps worse at 1% (specification, Hold margins). The
routed repairs therefore aim at 2 ps, the tree's at 0 ps and the global route's at -1 ps.

* Hold buffers: 1,200 after the tree, 1,205 after global routing, 1,623 after the last hold ECO.
* But the global route's setup repair, with two failing ends, resized 11,355 cells (3,459
  larger, 137 smaller, 7,759 in flavour), which took the SLVT share from 8.4% to 12.7% and the
  area to 14,082.49 um2, 63 um2 above L1a despite 378 fewer hold buffers. L1a's global route
  repair had resized two cells. The repair sizes every cell for slack and area unless it is told
  to change only the cells of failing paths.

L1c: the global route's repair on failing paths, and the threshold-voltage recovery
-----------------------------------------------------------------------------------

L1b with the global route's setup repair limited to failing paths (``route_setup_scope
failing``), the threshold-voltage recovery with thresholds falling by about a fifth from 150 to
20 ps and the 12 ps guard, and the fillers of all three flavours. Final DEF SHA-256
``8721e2e4...``.

* Global routing kept SLVT at 8.3% and the area at 13,885.0 um2 (``global_route.figures.txt``).
* Hold buffers by the stage that added them: 1,200 at the tree, 297 at global routing, 130 at
  the first routed hold ECO, 24 at the last, none at the recovery: 1,651 (SRAM pins 449, ports
  33, scan 228, others 941), all RVT.
* The recovery's passes kept 489, 4,029, 4,581, 2,954, 2,814, 1,790, 654, 232, 94, 46, 11 and
  2 swaps, and took back 0 to 16,721 a pass, with setup at +11.79 ps after the last. By class
  (``recover.classes.txt``): LVT to RVT 14,950, SLVT to LVT 972, SLVT to RVT 887. No cell moved
  and no net was routed again. Hold at FF after it: +6.33 ps, so its hold repair added nothing.
* Final, on the flow's extraction: setup +10.6 ps, hold +6.3 ps, 88,344 cells, SLVT 6.0%, RVT
  73.0%, cell area 13,979.20 um2 (``scripts/cell_groups.py``: logic 7,549.67, registers
  5,791.04, clock tree 184.26, hold buffers 137.15, spares 268.96, ties 48.11).

Estimate error on release 1.5's own layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make lp-hold-error`` on L1c's routed database before its ECOs, ends within 20 ps (function and
shift mode give the same to 0.2 ps):

.. list-table:: Hold slack error at FF, ps, function mode
   :header-rows: 1

   * - Estimate
     - Ends
     - 1%
     - 5%
     - Median
     - 95%
     - 99%
   * - Placement
     - 2,788
     - -2.84
     - -1.50
     - -0.16
     - +1.34
     - +3.68
   * - Global route
     - 2,990
     - -2.70
     - -1.32
     - 0.00
     - +1.97
     - +4.90

The spread is wider than on the two earlier layouts, whose repairs before routing aimed at 10 ps
and left fewer ends near the margin. By the same rule the margins before routing would be -2 and
-3 ps; those of L1c (0 and -1 ps) overshoot by at most 2 ps at the 1% of ends where the estimate
errs most.

Hold hops of L1c
~~~~~~~~~~~~~~~~

``make lp-hold-hops`` (run H1's method) on L1c's final layout: the hops ask for 698 buffers at
0 ps, 983 at 5 ps and 1,269 at 10 ps, against 1,617 on function paths (release 1.2: 2,699,
4,024 and 5,961 against 8,499). 438 buffers lie on hops that need none at 0 ps, 130 of them
needed at 5 ps. By hop: into memories 1,240 (529 needed at 0 ps, 25 with a 25 ps memory hold),
from ports 148 (147 needed), scan 194 (22 needed), register to register 35 (none needed).

* 438 of the memory buffers lie on the combiner's hops into the coherent buffer's memories, whose
  clock pins sit behind the buffer's clock gates: the tree builds those branches, and the SRAM
  clock rule, which moves only the SRAM buffers that hang on register leaves, does not reach them.
* The 114 buffers from the ingest ports into the ingest pin registers are all needed: the pin
  registers are clocked about 30 ps after the port's reference arrival (163.8 against 133.6 ps at
  FF). Clocking them and their first downstream stage earlier (review row LP-3) was not tried
  here: the 114 buffers are 7% of the count, well under the bar of 3,000, and the hops out of the
  moved stage would take the shortfall next, which run L2 measures on the closing layout.

L1d: the SRAM moves held to the skew window
-------------------------------------------

The own clock check failed on L1c: ``core_clk skew: 63.5 ps over every sink (at most 60 ps)``,
from the profile memory of lane 0 at 197.6 ps against the latest register at 261.1 ps (registers
alone 26.6 ps). L1c had turned off the block's rule that feeds an SRAM buffer one leaf later when
it comes more than 25 ps ahead of the mean register arrival, and that memory came 53 ps ahead.
The bound of the check is the sign-off's port-register window, 30 ps either side of the mean
arrival. In L1d the early-SRAM rule stays on, and a move of the SRAM clock rule that would bring
an SRAM more than 25 ps ahead of the mean register arrival (269.9 ps at SS on estimated wires) is
taken back.

* Six of the eight moves went back (they would have been 32.4 to 50.4 ps ahead), and two stayed.
  The profile memory was fed one leaf later (217.0 to 255.6 ps). The own check then read
  ``core_clk skew: 42.2 ps over every sink`` (latency 220.7 to 262.9 ps, registers alone 25.1 ps).
* The six SRAMs that stay come 0.7 to 20.8 ps after their earliest write register, and their
  hops ask for more buffers: 2,128 after the tree, 2,129 after global routing, 2,416 and 2,487
  after the routed hold ECOs, none at the recovery. By cause: SRAM pins 452, ports 10, scan 228,
  others 1,797 (L1c: 941).
* The recovery kept 14,800 LVT to RVT, 1,009 SLVT to LVT and 847 SLVT to RVT swaps, with setup
  at +12.02 ps and hold at FF at +6.65 ps after it.
* Final, on the flow's extraction: setup +11.0 ps, hold +6.7 ps, 89,206 cells, SLVT 5.9%, RVT
  73.1%, cell area 14,054.36 um2 (hold buffers 210.68). The equivalence check of its routed
  netlist against release 1.2's RTL passed (the equivalence checker exited 0).

L1d is the layout that release 1.5's committed flow gives, and the one that its closing run
rebuilds. A finer step than one tree level (a smaller SRAM buffer, or the SRAM pins on the feed
net itself) might bring the six memories within their writers' arrival and inside the window; it
was not tried.

Sign-off of L1c
---------------

``signoff run signoff/prach_lp.toml -j 6 --out build/signoff/prach_lp`` on L1c gave these
figures before the clock check's failure was found. The power table of its ``power`` check,
read with ``scripts/cell_groups.py``: standard cells 59.90 mW (release 1.2: 66.79), of which hold
buffers 0.096 (1.692), logic 24.26 (27.14), registers 26.87 (28.81), clock tree 8.65 (9.13);
leakage 0.703 mW (1.509), of which SLVT 0.400, LVT 0.196, RVT 0.107. With the macros and the
32 mW for the SRAMs, 150.90 mW against the goal of 156.5 mW.
