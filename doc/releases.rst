Releases
========

The history of the block's releases, with each release's figures, what it added and its weak
points. The README gives the current targets and results; the run records under ``runs/`` give
the details.

Releases 1.5.1, 1.4.1 and 1.3.1: the two RTL mends
--------------------------------------------------

Releases 1.5.1 (``prach_lp``), 1.4.1 (``prach_1lane``) and 1.3.1 (``prach_1g6``) replace releases
1.5, 1.4 and 1.3. Each carries two mends of the RTL that releases 1.2 to 1.5 share (run F1): the
configuration copy of an occasion is taken when the port accepts its first beat, so a write made
while that beat waits for a half no longer reaches it, and the register port drops its request
to the core as soon as ``reg_rst_n`` falls, so a port that powers up holding a request cannot hand
it to the core at the end of an overlapping core reset. Each is a new layout of its own
netlist at its release's limits. Release 1.5.1 is synthesized from the tree's RTL with release
1.2's report output and SDF stages (``eco/release-1.5.1.rtl.patch``), and its flow holds the SRAM
clocks within the skew window by step buffers and repairs hold only at the ends under the margins,
with margins of its own for the ports and the SRAM pins (run L3).

Release 1.2 is withdrawn: its RTL has neither mend, and release 1.5.1 takes its place in the
chip with the same LEF. Its layout is still rebuilt to its checksums, as the frozen start and the
reference LEF of releases 1.3.1 and 1.5.1, and CI still judges it. The closing runs ran in the
project folder on the layouts of commit ``f98adfe`` (release 1.5.1 L3f, release 1.3.1 G7,
release 1.4.1 D5), with the records that they compare against written first for the checks whose
figures the new layouts moved.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5.1 (S15)
     - Release 1.4.1 (S16)
     - Release 1.3.1 (S14)
   * - Sign-off
     - ``SIGNOFF PASS prach_lp``, 31 passed, ``record`` compared
     - ``SIGNOFF PASS prach_1lane``, 30 passed, ``record`` compared
     - ``SIGNOFF OPEN prach_1g6``, 29 passed, ``record`` compared, ``rtl`` open (tool)
   * - Setup, func SS / FF
     - +16.6 / +138.0 ps
     - +22.8 / +145.3 ps
     - +13.7 / +108.9 ps
   * - Hold, func SS / FF
     - +13.0 / +0.6 ps (shift FF +0.4)
     - +27.6 / +9.7 ps
     - +26.0 / +9.7 ps
   * - Excision loop, setup and hold at SS and FF (own)
     - +28.5 / +302.7, +39.9 / +14.9 ps
     - +37.5 / +305.3, +31.4 / +12.6 ps
     - +33.9 / +280.9, +28.5 / +11.0 ps
   * - Cell area, placed cells
     - 14,074.56 um2 (goal at most 14,250), 88,992
     - 9,093.25 um2, 56,680
     - 14,618.13 um2, 93,326
   * - Power on the workload at SS, an estimate
     - 151.05 mW (goal at most 156.5)
     - 96.60 mW
     - 169.72 mW
   * - Hold buffers (SRAM pins, ports, scan, others)
     - 1,894 (525, 10, 111, 1,248), at most 3,000 (own)
     - 3,416 (363, 4, 567, 2,482)
     - 4,962 (386, 5, 837, 3,734)
   * - Static drop at SS, stated; shifted bumps
     - VDD 1.99%, VSS 2.72%; VDD 2.60%, VSS 2.48%
     - VDD 1.60%, VSS 2.18%; VDD 2.56%, VSS 1.58%
     - VDD 2.14%, VSS 2.59%; VDD 2.81%, VSS 2.32%
   * - Own checks
     - all pass, the reset simulation on RTL and routed netlist included; skew over every sink 48.9 ps
     - all pass, the reset simulation on RTL and routed netlist included; skew over every sink 25.8 ps
     - all pass, the reset simulation on RTL and routed netlist included

Weak points and what was not done for these releases:

* Release 1.3.1's ``rtl`` check stays open as a fault of the tool (``signoff/pending``): it pairs
  no netlist register with the one that it names ``middle[32]`` in lane 0's second twiddle
  multiplier, while lane 1's pairs, and the own equivalence proof of the routed netlist passes.
* Release 1.5.1's hold at FF is +0.6 ps in function mode and +0.4 ps on a scan input, the thinnest
  of the releases. Its port and SRAM hold margins are set from one layout's readings (run L3).
* Release 1.3.1's setup at SS is +13.7 ps, 15.7 ps under release 1.3's, on the ``rpt_tready``
  paths into the output stage, which carry two hold buffers; the layout was taken as it came.
* ``CAPABILITY.version`` still reads 3, so software cannot tell a mended release from its
  predecessor by the block alone.
* The configuration copy rests on a reading of the ingest pipeline (five beats at most), not on
  a proof. The held-start bench runs one seed with one placement of the writes, and
  ``write_window_tb`` sweeps one write over 84 placements around a first beat's acceptance, free
  and held, at one seed and two core periods (666 and 625 ps), writing only ``ROOT_CONFIG`` and
  ``DETECTOR_THRESHOLD`` (``tests/unit/README.rst``).
* A core reset that ends before the register reset begins still meets the register port as it
  powered up. The mend serves resets that overlap and a register reset that comes first; the
  reset simulation runs three overlapping orders, the last with ``reg_rst_n`` falling 20 ps
  before ``core_rst_n`` rises. The interface
  specification (Resets) and the integration notes therefore ask that ``reg_rst_n`` fall before
  ``core_rst_n`` rises at power-up.

Release 1.5, the 1.5 GHz recovery
---------------------------------

Release 1.5 (``prach_lp``) is release 1.2's netlist in a fresh layout at 667 ps with release
1.2's LEF, so that the chip can take it in release 1.2's place (specification, Power and area
recovery at 1.5 GHz; ``doc/integration.rst``). Its closing run L2, ``make signoff-lp
SIGNOFF_FLAGS="--record -j 8"`` in a clean clone of the release commit ``94c7c37`` (tag
``v1.5``) beside the project folder with an empty build folder, gave ``SIGNOFF PASS prach_lp: 30 passed; not applicable: antenna, rebuilt, levels, record``, and ``signoff run signoff/prach_lp.toml --release`` on the same
build gave ``SIGNOFF PASS prach_lp`` with 31 passed and ``record`` compared. The figures
below are L2's unless another run is named, against release 1.2's (runs S7 and S11, and run L0
for the counts by cause).

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit or goal
     - Release 1.2
     - Release 1.5
   * - Cell area
     - at most 14,250 um2 (goal)
     - 14,554.09 um2
     - 14,054.36 um2
   * - Power on the workload at SS
     - at most 156.5 mW (goal)
     - 157.78 mW
     - 151.15 mW
   * - Standard-cell power, of it hold buffers
     -
     - 66.79 and 1.69 mW
     - 60.14 and 0.39 mW
   * - Leakage of the standard cells (SLVT, LVT, RVT)
     -
     - 1.509 mW (0.517, 0.992, 0)
     - 0.702 mW (0.396, 0.198, 0.108)
   * - Hold buffers (SRAM pins, ports, scan, others)
     - at most 3,000 (own)
     - 8,558 (268, 6, 4,396, 3,888)
     - 2,487 (452, 10, 228, 1,797)
   * - Setup, func SS / FF; shift SS
     - 666.7 ps at SS, 5% OCV, 20 ps uncertainty
     - +29.7 ps at SS; +481.1 ps
     - +14.5 / +139.5; +368.5 ps
   * - Hold, func SS / TT / FF
     - met at every corner
     - +9.5 ps worst (FF)
     - +20.9 / +13.0 / +6.6 ps
   * - Excision loop, setup and hold at SS and FF
     - positive
     - +33.2 / +306.9, +31.6 / +13.3 ps
     - +19.1 / +300.3, +39.7 / +16.9 ps
   * - Static drop at SS, stated bumps; shifted by half a pitch
     - 3% per rail
     - VDD 2.28%, VSS 2.50%
     - VDD 2.02%, VSS 2.37%; VDD 2.59%, VSS 2.06%
   * - SLVT, RVT share
     - SLVT at most 32%
     - 8.4%, none
     - 5.9%, 73.1%
   * - Skew over every sink (own), clock skew (sign-off)
     - own at most 60 ps
     - 34.9 ps, 31.7 ps
     - 42.2 ps, 28.2 ps
   * - Throughput
     - lane cycles at most 264,765; exactly two lanes
     - 131,072 x 2
     - 131,072 x 2
   * - Equivalence
     -
     - ``equiv``, ``rtl`` pass
     - ``equiv``, ``rtl`` pass; own proof exit 0
   * - Own checks
     - all pass
     - all pass, one listed miss
     - all pass, the same listed miss

What this release changed, at the causes that run L0 found (runs L0 and L1):

* RVT joined the layout's libraries, and the placement's and tree's own sizing took about 47,000
  cells to RVT where paths had slack.
* Scan chains are ordered by clock leaf after the tree: scan hold buffers 4,396 to 228.
* SRAM clocks are fed higher in the tree while they come after their earliest write register,
  within the skew window: two of eight moved.
* Hold is repaired before routing only as far as the estimates' measured error asks (0 and -1
  ps), and on the routed database at FF to 2 ps: 2,128 buffers at the tree, where release 1.0
  put 6,183.
* The global route's setup repair changes only the cells of failing paths.
* A last stage moves cells with slack one flavour slower: 14,800 cells from LVT to RVT, 1,009 from SLVT to LVT and 847 from SLVT to RVT, and with the placement's and tree's own sizing 63,616 LVT to RVT over the flow (``make lp-swap-classes``).

Weak points and what was not done for release 1.5:

* Six of the eight SRAMs whose clock the rule would move stay 1 to 21 ps after their earliest
  writer, since a tree level is 35 to 50 ps and the skew window allows 25 ps ahead of the mean.
  They carry about 850 more hold buffers than the moves would leave (runs L1c and L1d). A finer
  step was not tried.
* The coherent buffer's memories sit behind clock gates that the tree builds, and the SRAM rule
  does not reach them: 438 buffers in L1c.
* The ingest pin registers and their first downstream stage were not clocked earlier (review row
  LP-3): the 166 buffers on their port hops stay, since the 290 registers of the next stage
  would pass the shortfall on to 237 ends (run L2).
* Only threshold voltages are recovered in the last stage; downsizing is the placement's and the
  tree's own (1,952 smaller cells over the flow, by ``make lp-swap-classes``), and no stage of ours
  downsizes cells with slack on the routed database.
* Power, drop and timing through the SRAMs rest on stated SRAM power and typical-only views, and
  are estimates.
* The hold margins before routing come from the 1.6 GHz grade's and the derivative's layouts
  (+3.1 ps at 99%); release 1.5's own layout reads up to +4.9 ps, which would give -2 and -3 ps.

Release 1.4, the one-lane derivative
------------------------------------

Release 1.4 is closed against its locked limits, which now hold its die-area goal (at most 30,794
um2) and the testbench. Its layout is that of runs D2 and D3, unchanged in this release: the
closing run D4 on the release commit ``a78a92a`` (tag ``v1.4``) rebuilt it byte for byte (final DEF
``3a452756...``) and wrote the same record. The figures below are D4's unless another run is named.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Release 1.4 (run D4 on ``a78a92a``, unless named)
   * - Synthesized cells
     - estimate 51,000, ceiling 102,000
     - 47,816 with 12 macros (D1); 56,257 after routing
   * - Outline
     - 3:2, the specification's rule; die area at most 30,794 um2 (goal)
     - core 212.220 x 141.480 um (3,930 sites, 524 rows), die 214.380 x 143.640 um (30,793.5 um2)
   * - Standard-cell and macro LEF area, starting utilization
     - 62% +- 1
     - 7,315.1 and 11,238.5 um2, 61.8% (D1)
   * - Setup
     - 666.7 ps at SS, 5% OCV, 20 ps uncertainty
     - +50.3 ps func SS (lane correlator multiplier), +155.8 ps func FF, +494.8 ps shift SS
   * - Hold
     - met at SS, TT and FF
     - +9.8 ps FF (``reg_wdata[26]`` into the register port), +27.6 ps SS
   * - Excision loop
     - positive at SS and FF
     - setup +73.1 / +319.9 ps, hold +28.9 / +10.6 ps (SS / FF)
   * - Skew and insertion
     - own: every sink, at most 60 ps
     - ``core_clk`` 10,783 sinks with 15 macro clock pins, insertion 218.1 to 243.7 ps, skew 25.6 ps; ``reg_clk`` 7.5 ps
   * - Static IR drop
     - 3% per rail at SS
     - stated bumps VDD 1.74%, VSS 2.17%; shifted by half a pitch VDD 2.55% (at the 32x46 register file), VSS 1.86%
   * - Power
     - (no limit)
     - 97.24 mW at SS, an estimate
   * - Hold buffers
     - by cause
     - 3,697: SRAM pins 314, ports 9, scan 477, others 2,897 (run H1, by the fixed count); FF needs 1,479 of the 3,643 on function paths
   * - SLVT share
     - at most 32%
     - 9.6%
   * - Throughput
     - goals: lane cycles at most 264,765; occasion at most 176,511 ns; exactly one lane
     - 262,144 x 1 (262,143 between two summaries in the workload run); 174,762 ns; ``lanes`` 1
   * - Bench at one lane
     - every run passes
     - 11 of 11 (15 items), against a 60 s time-out
   * - Coverage, mutants at one lane
     - 90%, 85% and 70%
     - 99.8% lines, 99.7% branches, 29 of 30 and 19 of 20; survivors 10 (killed by the Booth unit bench) and 94
   * - Faults
     - each planted fault caught
     - 2 of 2: digit 5 of the power stage's Booth coder, and the report FIFO's read pointer without reset (runs U1, D4)
   * - Equivalence
     -
     - ``equiv``, ``rtl`` pass; own proof at one lane exit 0
   * - Own checks
     - all pass
     - all pass (floorplan with the ingest group, cells, bands, clocks, loop, scan shift, reset, views with the M8 obstructions)

What this release added:

* The lock holds the die-area goal and the testbench as they stand; ``signoff lock`` passes.
* Unit benches for the bench's two weak points (run U1, ``tests/unit/README.rst``): the power
  stage's Booth coders, exhaustive over both coder widths and over every rounded value of the
  squarer, which fails on the digit-5 fault and on mutant 10's change; and the report path under
  a core reset with one report queued, a full FIFO and a cut group, which fails on a FIFO reset
  fault. Both run in ``make unit`` and CI, and both faults are ``[[fault]]`` entries that the
  sign-off's ``faults`` check judges. The interface specification now says what a core reset does
  to queued reports.
* The views check also holds the GDS's M8 metal under the LEF's M8 obstructions.
* Run H1 reads where the hold buffers sit, and found that the count by cause had missed memories
  with bracketed names; the count is fixed, and the figures of releases 1.2 and 1.3 below are by
  the fixed count.

Weak points and what was not done for release 1.4:

* DRC of the derivative: the default draw and seeds 1 to 12 checked 234 of its 330 windows, all
  clean, the last seeds adding one to five each; 96 windows were never drawn, 88 of them over the
  buffer row and the profile memory (listed in ``runs/DRC.rst``).
* The bench's diff at two lanes is not limits alone: occasion 0x94 (which kills a one-lane
  survivor on ``tone_excised``) lengthens both backpressure runs, and the two reset cases of run B2
  land 13 to 16 cycles later. Every check and figure at two lanes is otherwise release 1.3's.
* The testbench's README says that no reset lands on queued reports at one lane. A probe of the
  locked bench (run U1) shows that its stalled-stream case of ``reset_core`` does, with 12 reports in
  the FIFO and both output entries full. The locked README keeps the sentence.
* The report path bench enters at the detector's reset, so the reset tree and the up to three
  reports that can leave before the reset reaches the stream are outside it; its full-FIFO case is
  forced past ``report_room``.
* Mutant 10 survives the sign-off's ``mutants`` check, which runs the top-level testbench alone;
  16-bit bins cannot drive digit 6 of the power stage's coder. The Booth unit bench kills its change.
* Hold buffers: FF needs 1,479 of the 3,643 on function paths, and 921 are needed by no hop at the
  final extraction. Most sit in front of memories whose typical-only views ask for 50 ps of hold
  (run H1). Nothing was changed for this in release 1.4.
* The first M7 band covers the east end of the buffer reader (x 130 to 144 um), which four bands
  with a strap pair in each gap cannot avoid in this core (DL-1).
* ``rtl`` leaves 15 of 33,958 compare points to 20,000 random cycles.
* Power, drop and timing through the SRAMs rest on stated SRAM power and typical-only views.

Releases 1.2 to 1.4, as the README gave them at release 1.4
-----------------------------------------------------------

Release 1.3 is the 1.6 GHz grade (``prach_1g6``), a fresh implementation of release 1.2's function
in the same outline, pins and top grid (``doc/grade_1g6.rst``). Its RTL differs from release 1.2's
for timing alone: the report stage keeps nine copies of its valid bit, and each IFFT stage keeps
its half and rotation selects in one register copy for every eight bits. Its scan chains are
ordered by clock leaf after the tree, which halves the hold buffers, and M7 carries twice release
1.2's straps west of the bands, which holds the drop under 3% at both bump alignments. Release
1.2 added one status bit in metal alone on release 1.1's layout (``doc/eco.rst``).

Release 1.4 is the one-lane derivative (``prach_1lane``): the tree's RTL with one correlation lane
(``PRACH_LANES=1`` in its design file), 12 SRAMs, at 1.5 GHz in its own outline of 214.380 x 143.640
um, for radio units whose PRACH period leaves about 175 us for an occasion (specification, section
"One-lane derivative"). It keeps the function, register map and report format, and is not a
drop-in for releases 1.0 to 1.3 (``doc/integration.rst``).

.. image:: images/prach_1lane_layout.png
   :alt: Routed layout of the one-lane derivative

The picture shows release 1.4's layout (runs D2 to D4, byte for byte the same): the buffer row along the
north edge, the lane along the south band with its three register files on the south edge, the
profile memory east of the row, and the four M7 bands in the east (shaded).

.. image:: images/prach_1g6_layout.png
   :alt: Routed layout of the 1.6 GHz grade

The picture above shows the routed 1.6 GHz grade (run S8): the buffer row along the north edge, the two
lane strips in the south half with their delay-line register files, and the profile memories in
the east column. Release 1.2's layout and the spares that it uses are below.

.. image:: images/prach_layout.png
   :alt: Routed layout of release 1.2

.. image:: images/prach_metal.png
   :alt: Spares used by release 1.2

Status at release 1.4 (commit ``bcb5b08``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4, the one-lane derivative, is **signed off**: its closing run D4,
``make signoff-1lane SIGNOFF_FLAGS="--record -j 8"`` in a clean clone of the release commit ``a78a92a``
beside the project folder with an empty build folder, gave ``SIGNOFF PASS prach_1lane`` (29 passed,
``lock``, ``goals`` and ``faults`` among them; frozen, antenna, rebuilt, levels and the writing record
not applicable), the drop with the shifted bump array passed, and every own check passed. Then
``signoff run signoff/prach_1lane.toml --release`` on the same build gave `SIGNOFF PASS
prach_1lane`` (30 passed, ``record` comparing its figures); nothing is open. Releases 1.2 and 1.3
gave ``SIGNOFF PASS`` again on the same commit with their ``record`` compared (runs S11 and S10),
release 1.3's final DEF byte for byte S8's. ``make ci`` through ``.ci/run`` in a fresh clone of
``a78a92a`` with an empty ``HOME`` passed in 5,308 s, with both new unit benches in it. Later commits
change only records and documents.

Release 1.3, the 1.6 GHz grade, is **signed off**: its closing run S8,
``make signoff SIGNOFF_FLAGS="--record -j 8"`` from a clean checkout of commit ``2e53824`` with an
empty build folder, gave ``SIGNOFF PASS prach_1g6`` (29 passed; antenna, rebuilt, levels, faults and
the first record not applicable), the drop with the shifted bump array passed, and every own check
passed with no listed miss. Release 1.2 still gives ``SIGNOFF PASS prach_metal`` (31 passed, its ``record`` equal to S7's, the final DEF equal to S7's) under its own configuration from a clean clone of release 1.4's commit ``a78a92a`` (run S11, ``make signoff-1.2``; before that S9 on release 1.3's commit), with every own check passing. After the flow's changes for the derivative, release 1.0 rebuilt to its checksums and release 1.3's final DEF came out byte for byte S8's (run D1). ``signoff/pending`` is empty.

The figures of release 1.3 come from S8 (runs/S8.rst), those of release 1.2 from S7. ``runs/`` has
the records (G1 to G6 and S8 for the grade, S9 for release 1.2 on release 1.3's commit, D1 to D4, B1, B2, U1 and H1 for release 1.4, S10 and S11 for releases 1.3 and 1.2 on release 1.4's commit, P1 for the releases' sources) and the run table.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.2, 1.5 GHz (S7, ``0ce91d8``)
     - Release 1.3, 1.6 GHz (S8, ``2e53824``)
   * - Core clock setup
     - the grade's period at SS, 5% OCV, 20 ps uncertainty
     - +29.7 ps at 666.7 ps (func SS, ``rpt_tready`` to ``head_data[1]``), +481.1 ps (shift SS)
     - +29.4 ps at 625 ps (func SS, ``rpt_tready`` to ``head_data[22]``), +396.6 ps (shift SS); the worst path would sit at 595.6 ps (1.68 GHz)
   * - Hold
     - met at SS, TT and FF, 8 ps uncertainty
     - +9.5 ps worst (FF)
     - +7.7 ps worst (FF, both modes, combiner into a buffer SRAM's write data)
   * - Excision loop (``excision_loop``)
     - positive slack at SS and FF
     - setup +33.2 / +306.9 ps, hold +31.6 / +13.3 ps (SS / FF)
     - setup +39.8 / +278.2 ps, hold +32.3 / +12.1 ps (SS / FF), ``runs/excision_loop_S8.rpt``
   * - Port registers
     - within 5% of the period of the mean clock arrival
     - 9.4 ps
     - 6.6 ps (SS, at most 31.25 ps)
   * - Clock skew and insertion
     - own: every sink, skew at most 60 ps
     - skew 31.7 ps; own 34.9 ps
     - core clock: 16,104 sinks with the 22 macro clock pins, insertion 234.8 to 269.3 ps (mean 249.2 ps), skew 34.4 ps (26.8 ps over registers alone); register clock skew 7.8 ps
   * - Clock-pin slew
     - at most 60 ps at TT
     - 28.8 ps
     - 24.4 ps
   * - Cells
     - about 80,000 (ceiling 160,000)
     - 78,670 synthesized, 93,851 placed
     - 82,319 synthesized, 93,422 placed
   * - SLVT share
     - at most 32%
     - 8.4%
     - 13.2% (12,339 cells; synthesis 10.8%)
   * - Hold buffers
     - by cause (SRAM pins, ports, scan, others)
     - 8,558 (268, 6, 4,396, 3,888)
     - 4,433 (306, 13, 660, 3,454), scan chains ordered by clock leaf (run G3)
   * - Drop-in
     - ``frozen`` against release 1.2; own views check
     -
     - pins, pin order, outline, ports, V8, M9, V9 unchanged; LEF equal to release 1.2's in size, pins and M7 to M9
   * - Outline
     - 3:2, die area at most 41,046 um2
     - 247.590 x 165.780 um (41,045 um2), 68.0%
     - the same outline, 68.1%
   * - Router and DRC
     - no violation
     - 0 router markers; DRC clean on the sign-off's windows
     - 0 router markers; DRC clean on the sign-off's default draw (258 rules)
   * - LVS
     - clean
     - no open or short
     - no open or short
   * - Static IR drop
     - 3% per rail at SS, bumps as 16 um pads at 50 um
     - 2.28% VDD, 2.50% VSS
     - stated bumps 2.19% VDD, 2.56% VSS; shifted by half a pitch 2.80% VDD, 2.21% VSS
   * - Throughput
     - ``occasion_cycles * lanes`` at most 264,765; occasion at most 82,740 ns
     - 131,072 x 2 = 262,144
     - 131,072 x 2 = 262,144; 81,920 ns
   * - Power
     - (no limit)
     - 157.8 mW at SS, an estimate
     - 170.35 mW at SS on the grade's workload, an estimate
   * - Bench, coverage, mutants
     - all runs pass, 90% lines and branches, 85% and 70% of mutants
     - 11 runs; 99.8%, 99.7%, 100% and 90%
     - 11 runs at 625 ps; 99.8%, 99.7%, 100% and 90%
   * - Equivalence
     - final netlist equal to the synthesized netlist and to the RTL
     - ``equiv`` and ``rtl`` pass; own proof exit 0
     - ``equiv`` and ``rtl`` pass; own proof of the routed netlist with the RTL exit 0
   * - Own checks
     - all pass
     - all pass, one listed miss
     - all pass, no listed miss (the grade's netlist starts at 61.6% of the core)

What was judged on less than the whole, or is a weak point:

* DRC: the sign-off draws 85 of the die's 425 windows. Release 1.3's layout (S8's) was drawn
  again with the sign-off's own seeds: the default draw and seeds 1 to 10, 12 and 13 checked 317
  of the 425 windows, all clean, and the last seeds added three to seven windows each. 108 windows
  were never drawn, 87 of them over the buffer row's SRAMs (listed in ``runs/DRC.rst``).
* ``rtl`` proves 16,565 of 16,579 register next states of the grade, and the rest rests on 64
  random runs of 20,000 cycles, as the check states.
* Two hold buffers stand on branches of ``rpt_tready`` in front of two of the nine group gates of
  the report stage. Hold at FF asks for them, since the port's minimum input delay is zero; the
  plan wanted none on ``rpt_tready``.
* 3,454 hold buffers of release 1.3 are counted as others, on paths between clock leaves, mostly
  in the delay lines and counters (run G3). Ordering the tree's clusters by those paths was not
  tried.
* The drop at the shifted bump array rests on one draw of the bumps, with both arrays at a 50 um
  pitch; other pitches or offsets were not judged. Power and drop are estimates, since the SRAM
  power is a stated figure.
* Timing through the SRAMs rests on the kit's single typical view of each macro and is an
  estimate at every corner.
* Release 1.2's list of weak points (its masks, DRC window 3,8, the ``rtl`` draw on lane 1, the bench
  gaps on ``held``, and the reference register of its input delays) stands in runs/S7.rst and
  applies to release 1.2 alone; its floorplan miss (60.8% starting utilization) stays listed.

Release table and sources
-------------------------

.. list-table::
   :header-rows: 1

   * - Release
     - Grade
     - Commit
     - Figures from
     - How to build and sign off
   * - 1.0
     - 1.5 GHz
     - ``d3cb611`` (tag ``v1.0`` where tags were fetched)
     - closing run S5 on ``6a24ee6``
     - ``make signoff`` on a checkout of ``d3cb611``; in this tree ``make release-1.1`` rebuilds it from its RTL patch
   * - 1.1
     - 1.5 GHz
     - ``3242daa`` (tag ``v1.1`` where tags were fetched)
     - closing run S6 on ``6ce44a2``
     - ``make signoff`` on a checkout of ``3242daa``; in this tree ``make release-1.1``
   * - 1.2
     - 1.5 GHz
     - ``1df9e6b`` (tag ``v1.2`` where tags were fetched)
     - closing run S7 on ``0ce91d8``; ``SIGNOFF PASS`` again on ``09e59b1`` (run S9)
     - ``make signoff-1.2`` on this tree
   * - 1.3
     - 1.6 GHz
     - ``eaad627`` (tag ``v1.3`` where tags are fetched); it differs from ``2e53824`` and ``09e59b1`` only in documents, records and one self-test case
     - closing run S8 on ``2e53824`` (``runs/S8.rst``)
     - ``make signoff`` on this tree
   * - 1.4
     - 1.5 GHz, one lane
     - ``a78a92a`` (tag ``v1.4`` where tags are fetched)
     - closing run D4 on ``a78a92a`` (``runs/D4.rst``), with ``--release`` on its build
     - ``make signoff-1lane`` on this tree
   * - 1.5
     - 1.5 GHz, release 1.2's drop-in
     - ``94c7c37`` (tag ``v1.5`` where tags are fetched)
     - closing run L2 on ``94c7c37`` (``runs/L2.rst``), with ``--release`` on its build
     - ``make signoff-lp`` on this tree

In this tree every release builds from its own RTL, which ``eco/release-1.*.rtl.patch`` gives as a
patch against the tree's ``rtl/`` (run P1): release 1.0's layout (``build/rel10``), release 1.1's ECO
on it (``build/eco``), each held to the released DEF's checksum, then release 1.2's metal-only
stages (``build/metal``, from ``build/rel12``'s synthesis). Each release's copy of the RTL is
synthesized by the tree's synthesis and must give the netlist that the release was laid out from
(``eco/release-netlists.sha256``). ``rtl/`` holds release 1.3's RTL with one change, the lane count's
default taken from the define ``PRACH_LANES`` (2 where undefined), which leaves release 1.3's
synthesized netlist byte for byte as it was; ``eco/release-1.3.rtl.patch`` gives release 1.3's own
text. ``model/`` holds the locked model, and ``tb/`` the testbench, locked again as it stands after the
derivative's lane scaling (runs B1 and B2), which gives release 1.3's figures at two lanes. The 1.6
GHz grade is laid out in ``build/1g6`` with its own constraints (``constraints/func_1g6.sdc``,
``shift_1g6.sdc``, generated from release 1.2's), settings (``flow/settings/grade_1g6.tcl``) and
sign-off configuration (``signoff/prach_1g6.toml``), and takes its pins from release 1.0's layout.
The one-lane derivative is laid out in ``build/1lane`` from the tree's RTL with ``PRACH_LANES=1``
(``design_1lane.json``), with its own settings (``flow/settings/derivative_1lane.tcl``), sign-off
configuration (``signoff/prach_1lane.toml``, release 1.2's constraints) and bump sources.

Release 1.5 is laid out in ``build/lp`` from release 1.2's synthesized netlist (``build/rel12``,
copied into ``build/lp``), with its own settings (``flow/settings/recovery_lp.tcl``), RVT among the
layout's libraries (``FLOW_VTS``), release 1.2's constraints and bump sources, and its sign-off
configuration ``signoff/prach_lp.toml``, which holds its pins, outline, ports and top grid to
release 1.2's layout (``lp.mk``).
