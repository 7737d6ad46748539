Barbertonite-PRACH integration notes
====================================

``prach`` is one flat ASAP7 hard macro with a 1.5 GHz core clock and a 200 MHz register clock.
Bins come in on the west edge, reports leave on the east edge, and the register port, clocks,
resets and scan pins are on the south edge. The chip's buses may cross the block on M7 in four
north-south bands, and power enters through M9 straps. The outline, macro placement, grid and
clock structure are described in the specification (Floorplan, Power grid, and Clock tree, clock
gating and scan), and what the ports and registers do in the interface specification.

Releases 1.5.1, 1.4.1 and 1.3.1: the two RTL mends
--------------------------------------------------

Releases 1.5.1 (``prach_lp``), 1.4.1 (``prach_1lane``) and 1.3.1 (``prach_1g6``) replace releases
1.5, 1.4 and 1.3 one for one. Each carries two mends of the RTL that releases 1.2 to 1.5 share,
in a new layout of its own at its release's limits. Release 1.2 is withdrawn, and release 1.5.1
takes its place in the chip, as release 1.5 did. The sections below on releases 1.5, 1.4 and 1.3
hold for the new releases in everything but the netlist, the two mends and the figures of the
tables here.

.. list-table::
   :header-rows: 1

   * - Item
     - Releases 1.5.1, 1.4.1 and 1.3.1 against 1.5, 1.4 and 1.3
   * - Configuration writes
     - Taken for an occasion when the port accepts its first beat, also while that beat waits
       for a half. Earlier releases took them when the fill started, so a write made for the next
       occasion while the first beat waited behind two busy halves applied to the waiting one
       (interface specification, When requests meet)
   * - Register port at power-up
     - The port drops its request to the core as soon as ``reg_rst_n`` falls. Earlier releases
       dropped it two ``reg_clk`` edges after the reset synchronizer, so a port that powered up
       holding a request could hand it to the core at the end of an overlapping core reset
       (interface specification, Resets)
   * - Ports, registers, reports
     - Unchanged. ``CAPABILITY.version`` still reads 3, so software cannot tell a mended
       release from its predecessor by the block alone
   * - LEF
     - Releases 1.5.1 and 1.3.1: equal to release 1.2's, as before (own views check; the
       sign-off's ``frozen`` check holds pins, order, outline, ports, V8, M9 and V9). Release
       1.4.1: the derivative's outline, pins and bands from the same settings as release 1.4;
       it was not compared with release 1.4's LEF
   * - Liberty, netlist, GDS, chain order
     - New in each release, written from its own layout; the scan chains keep their pins and
       must be described from the release's own DEF

The two mends add 81 registers of configuration copy and give one register an asynchronous clear
from the register reset synchronizer (``u_reg_port.core_request``, no longer a scan flop). The
figures below are the closing runs' (S15, S16 and S14c, with S14's drop and own checks), on the
layouts of commit ``f98adfe``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5.1
     - Release 1.4.1
     - Release 1.3.1
   * - Sign-off
     - ``SIGNOFF PASS prach_lp``
     - ``SIGNOFF PASS prach_1lane``
     - ``SIGNOFF OPEN prach_1g6`` (``rtl``, a fault of the tool; own proof passes)
   * - Setup, func SS / FF
     - +16.6 / +138.0 ps
     - +22.8 / +145.3 ps
     - +13.7 / +108.9 ps
   * - Hold, func SS / FF
     - +13.0 / +0.6 ps
     - +27.6 / +9.7 ps
     - +26.0 / +9.7 ps
   * - Power on the workload at SS, an estimate
     - 151.05 mW
     - 96.60 mW
     - 169.72 mW
   * - Cell area
     - 14,074.56 um2
     - 9,093.25 um2
     - 14,618.13 um2
   * - Static drop at SS, stated; shifted by half a pitch
     - VDD 1.99%, VSS 2.72%; VDD 2.60%, VSS 2.48%
     - VDD 1.60%, VSS 2.18%; VDD 2.56%, VSS 1.58%
     - VDD 2.14%, VSS 2.59%; VDD 2.81%, VSS 2.32%

Release 1.5, the 1.5 GHz recovery
---------------------------------

Release 1.5 is ``prach_lp``, release 1.2's design laid out again to spend less area and power.
Its netlist is release 1.2's own, so the function, the register map, the reports and the resets
are release 1.2's, and its LEF equals release 1.2's: the chip can take it in release 1.2's place
with no change to its floorplan, routing or power grid. Only the Liberty, the power and the drop
differ. The figures below come from release 1.5's closing run from a clean clone of its release
commit (run L2).

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.5 against release 1.2
   * - Function, registers, ports
     - The same netlist before layout (release 1.2's synthesis, held to its checksum); the routed
       netlist is proved equal to release 1.2's RTL. ``CAPABILITY.version`` reads 3 with two
       lanes, as in release 1.2, so software cannot tell the two apart, and need not
   * - LEF
     - Equal to release 1.2's: size, all 240 pin shapes, and the M7, M8 and M9 obstructions (own
       views check against release 1.2's LEF). The sign-off's ``frozen`` check holds the pins,
       their order, the outline, the ports and the V8, M9 and V9 layers to release 1.2's layout
   * - Liberty
     - Written from release 1.5's own layout at SS, TT and FF with release 1.2's constraints, so
       the port budgets are the same absolute times (270 ps, 365 ps, 2.0 ns), while every arc is
       release 1.5's own
   * - Cells
     - 89,206 placed cells, 14,054.36 um2 (release 1.2: 93,851 and 14,554.09 um2). 73.1% of the
       cells are RVT, 5.9% SLVT (release 1.2: no RVT, 8.4% SLVT)
   * - Power
     - 151.15 mW on the workload at SS (release 1.2: 157.78 mW), an estimate, since the SRAM
       power is a stated 2 mW each
   * - Static drop
     - With the bump array as stated, 2.02% on VDD and 2.37% on VSS. With the array
       shifted by half a pitch, 2.59% on VDD and 2.06% on VSS
   * - Clocks and scan
     - A new tree, 42.2 ps of skew over every sink in the own check (release 1.2: 34.9 ps). The
       16 chains keep their pins, with 989 or 990 flops each, ordered by clock leaf, so a chain
       description must come from release 1.5's DEF. Every scan flop inverts, as in release 1.2
   * - Power grid
     - The 1.6 GHz grade's: M7 carries a VDD and a VSS strap every 2.7 um west of the bands, on
       release 1.2's places and between them. M9, the bands and the gaps are release 1.2's
   * - Spare cells
     - The clusters of release 1.1's plan (the same kinds and pitch), all unused and tied

The views of release 1.5 come from ``make lp-views`` into ``build/lp/views``, with the same files
as below. Both bump alignments of the chip's array are judged for it.

Release 1.4, the one-lane derivative
------------------------------------

Release 1.4 is ``prach_1lane``, the block with one correlation lane at 1.5 GHz, for radio units
whose PRACH period leaves about 175 us for an occasion. It is not a drop-in for releases 1.0 to
1.3: its outline, pins, throughput and Liberty differ. The function, the register map and the
report format are the same, and ``CAPABILITY`` reads version 3 with a lane count of one, so
software tells it from the two-lane releases by that field alone. The figures below come from
release 1.4's closing run from a clean clone of its release commit (run D4), whose layout is
byte for byte that of the derivative's first full pass (run D2).

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.4 against releases 1.2 and 1.3
   * - Function, registers, reports
     - The same ports, register map, report format and reset behaviour. ``CAPABILITY`` reads
       version 3 with one lane
   * - Throughput
     - An occasion of 16 beams against 64 roots takes 262,144 cycles (174.8 us at 1.5 GHz),
       twice release 1.2's, against the derivative's goal of 176.5 us
   * - Outline
     - Die 214.380 x 143.640 um (30,793.5 um2), core 212.220 x 141.480 um, against 247.590 x
       165.780 um
   * - Pins
     - The same edges and names. The ingest pins stand in one group of about 5 um, in port
       order, 26 to 48 um above the core's south edge on the west edge; the report pins on the
       east edge 57.5 to 99.5 um above it; the register port, clocks, resets and scan on the
       south edge. Every position must be taken from release 1.4's own LEF
   * - M7 bands
     - Four bands of 17.92 um from x 130.52 um on the die, each gap holding one VDD and one VSS
       pair (see M7 bands)
   * - Liberty
     - Written from the derivative's own layout at SS, TT and FF with release 1.2's constraints,
       so the port budgets are the same absolute times (270 ps, 365 ps, 2.0 ns), while every
       arc is the derivative's own
   * - Memories
     - 12 SRAMs: the coherent buffer's six and the statistics memory (``fakeram_256x128``), the
       mask memory, and one lane's three register files and profile memory
   * - Power
     - 97.24 mW on the workload at SS, an estimate (run D4; release 1.2: 157.8 mW)
   * - Static drop
     - With the chip's bump array as stated, 1.74% on VDD and 2.17% on VSS; shifted by half a
       pitch, 2.55% on VDD (at the 32x46 register file) and 1.86% on VSS (run D4). The bump
       sources are written from the derivative's own M9 straps (15 VDD and 12 VSS sites as
       stated)
   * - Views
     - ``make derivative-views`` into ``build/1lane/views``, with the files below, held to each
       other and to the routed database by the own views check (``make derivative-checks``)

Release 1.3, the 1.6 GHz grade
------------------------------

Release 1.3 is a second speed grade of the same block, ``prach_1g6``, with the core clock at
625 ps. It is a fresh layout of the tree's RTL, made to drop into release 1.2's place: the chip
can take either grade with the same LEF, and only the timing views, the power and the drop
differ. Release 1.2 stays the 1.5 GHz grade and keeps its own views.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.3 against release 1.2
   * - Function, registers, ports
     - The same. ``CAPABILITY.version`` reads 3 in both, and the block does not report its
       grade, since the chip identifies its own part
   * - LEF
     - Equal to release 1.2's: size, all 240 pin shapes, and the M7, M8 and M9 obstructions
       (own views check against release 1.2's LEF). The sign-off's ``frozen`` check holds the
       pins, their order, the outline, the ports and the V8, M9 and V9 layers to release 1.2's
       layout
   * - Liberty
     - Written from the grade's own layout and constraints (``core_clk`` at 625 ps). Port budgets
       are the same absolute times (270 ps, 365 ps, 2.0 ns), so the chip's budgets do not change
   * - Power
     - 170.35 mW on the grade's workload at SS (release 1.2: 157.8 mW at 1.5 GHz), an
       estimate
   * - Static drop
     - With the bump array as stated, 2.19% on VDD and 2.56% on VSS (release 1.2: 2.28% and 2.50%). With the array shifted by half a pitch, 2.80% on VDD and 2.21% on VSS, at lane 1's 32x46 delay line
   * - SLVT share
     - 13.2% of the cells (release 1.2: 8.4%)
   * - Clocks and scan
     - A new tree. The 16 chains keep their pins and have 1,010 or 1,011 flops each, ordered by
       clock leaf, so a chain description must come from release 1.3's DEF. Every scan flop
       inverts, as in release 1.2
   * - Power grid
     - M7 carries a VDD and a VSS strap every 2.7 um west of the bands, twice release 1.2's, on
       release 1.2's places and between them. M8 gains only the landing pads of those straps'
       vias, and M9, the bands and the gaps are release 1.2's
   * - Spare cells
     - The clusters of release 1.1's plan (the same kinds and pitch), all unused and tied

The views of release 1.3 come from ``make grade-views`` into ``build/1g6/views``, with the same
files as below. Both bump alignments of the chip's array (VDD first at 12.5 um, or shifted by
half a pitch to 37.5 um) are judged for this grade.

Release 1.2
-----------

Release 1.2 adds one status bit in metal alone, with spare cells that release 1.1 placed, on
release 1.1's routed layout. The base layers, pins and outline are release 1.1's, so only metal
and via masks change.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2
   * - Registers
     - ``LAST_EXCISION`` bit 17, ``held`` (RO, reset 0): whether the last completed excision pass
       screened against a held statistic (interface specification, Register port).
       ``CAPABILITY.version`` reads 3. Nothing else changes for software.
   * - Masks
     - M1 to M7 and V1 to V6 change; V7, M8, V8, M9 and V9 do not, and neither does any base
       layer (cells, fill and their places), which the sign-off's ``frozen`` check holds
   * - Ports, pin shapes, outline
     - Unchanged (``frozen``: ``pins``, ``pin_order``, ``outline``, ``ports``)
   * - Routing obstructions
     - The LEF's obstructions on M1 to M7 follow the 38 nets routed again; the M7 bands keep
       their gaps and the M8 and M9 straps are unchanged
   * - Timing views
     - The same arcs on the same pins, written from the release 1.2 layout
   * - Clocks and scan
     - The tree keeps every cell, place and net and gains one sink (the spare flop
       ``spare_r3c8_flop1`` on ``clknet_leaf_94_core_clk``). Chain 6 (``scan_in[6]`` to
       ``scan_out[6]``) grows from 989 to 990 flops, the others stay at 989. Every scan flop
       inverts, so ``scan_out[6]`` now shifts out the complement of what a release 1.1 chain
       description predicts: regenerate the chain description and patterns from release 1.2's
       DEF
   * - Spare cells
     - 13 of the 2,432 spares are used (12 for the change, one buffer for the repair); the rest
       stay tied (specification, Spare cells)

The views of release 1.2 come from ``make metal-views`` into ``build/metal/views``.

Release 1.1
-----------

Release 1.1 adds one register field and spare cells, both by ECO on release 1.0's routed layout,
so the chip sees the same block with the same pins. What changed for the chip:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
   * - Registers
     - ``EXCISION_CONFIG`` bit 12, ``stat_hold`` (RW, reset 0), holds the long-term statistic
       (interface specification, Registers). ``CAPABILITY.version`` reads 2. Software that
       writes ``EXCISION_CONFIG`` with bit 12 clear sees release 1.0's behaviour.
   * - Ports, pin shapes, outline
     - Unchanged: the LEF's 240 pins and the die are those of release 1.0, which the sign-off's
       ``frozen`` check holds (``pins``, ``pin_order``, ``outline``, ``ports``)
   * - Routing obstructions
     - The LEF's obstructions on M1 to M6 follow the rerouted nets; the M7 bands and the M8 and
       M9 straps are unchanged
   * - Timing views
     - The same arcs on the same pins, with values written from the release 1.1 layout. The own
       view check holds them to flat timing as for release 1.0
   * - Clocks and scan
     - The tree keeps every cell and place and gains five sink pins. Five of the 16 chains are
       one flop longer, and each chain still runs from ``scan_in[i]`` to ``scan_out[i]``
   * - Spare cells
     - 128 clusters on a 16.4 um grid, 2,432 LVT cells named ``spare_*`` with inputs tied low
       (specification, Spare cells). A later metal-only fix reconnects them and leaves the base
       layers alone. Their flops are not clocked or scanned until a fix needs them

The views of release 1.1 come from ``make eco-views`` into ``build/eco/views``, with the same
files as below. The sign-off figures and the drop of release 1.1 are in the README.

Hand-off views
--------------

``make finish`` builds the layout through the final stage and writes the GDS. ``make views``
then writes every view from the final database into ``build/flow/views``, or ``$(BUILD)/views``
when ``BUILD`` is set. Each corner's timing model is written in a session of its own with only
that corner loaded, because with several corners loaded every model takes the slow
clock-to-output.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - GDS
     - ``prach.gds``
     - A copy of the finish stage's GDS, merged with the kit's cell layouts. The SRAMs are empty
       structures, to be filled with the memories' own layouts
   * - LEF
     - ``prach.lef``
     - Abstract with the signal pins, VDD and VSS as M9 straps, and obstructions. M7 is blocked
       over the whole die except in the four bands (see M7 bands), and M8 over the block's
       horizontal mesh
   * - Liberty
     - ``prach_SS.lib``, ``prach_TT.lib``, ``prach_FF.lib``
     - Timing models of function mode, written from ``prach_undriven_<corner>.sdc``, the
       function-mode constraints without their ``set_driving_cell`` lines, so that no driving
       cell is counted into the arcs
   * - Netlist
     - ``prach.v``
     - The final netlist with the scan chains and every repair buffer, without fill and tap
       cells
   * - SPEF
     - ``prach_SS.spef``, ``prach_TT.spef``, ``prach_FF.spef``
     - The kit has a single set of extraction rules, with no corner models, so the three files
       hold the same extraction under each corner's name
   * - SDC
     - ``prach_func.sdc``, ``prach_shift.sdc``
     - Copies of the function-mode and shift-mode constraints

``make -f checks.mk check-views`` holds these views to each other and to the routed database,
and compares each corner's port arcs with flat timing of the routed block (Barbertonite-PRACH
checks of our own, View arcs). The first run is recorded as V1 in ``runs/``.

Note how the timing models carry derates. Their setup and hold arcs already hold the block's
derates (0.95 early, 1.05 late), while their clock-to-output arcs carry none. A chip that applies
a global ``set_timing_derate`` of the same size to cells gets flat timing back, because that
scales cell delays and leaves cell checks alone. The chip must not add a ``-cell_check`` derate
on ``prach``, or the derate counts twice.

The constraints take the port delays against the mean arrival of each clock tree through a
procedure of the sign-off installation, so a chip flow without it must replace those two lines
with the latency of the final tree (see Clocks).

Every macro is placed from the kit's own abstract. The kit's ``fakeregfile_128x64`` has its M4
rails 24 nm behind its pins, so the layout blocks V4 over its pin column and the router enters
those pins on M4 alone. A memory supplied for the chip must keep the pin and rail geometry of
that abstract, or the wiring at its pins must be checked again.

Timing through the SRAMs rests on the kit's single typical view of each memory, so every figure
on a path through a memory is an estimate, at every corner. The block's own timing applies a
derate of 0.95 early and 1.05 late to cells, and 10% more on the memories.

Pins
----

Signal pins are on M4 on the west and east edges and on M5 on the south edge, at least two
tracks apart. The spans below are the flow's pin constraints, in fractions of the core width or
height.

.. list-table::
   :header-rows: 1

   * - Pins
     - Dir
     - Edge
     - Span
   * - ``ing_tvalid``, ``ing_tdata[31:0]``, ``ing_tuser[15:0]``, ``ing_tlast``, ``ing_tready``
     - in, out
     - West
     - Along the edge (see the note below)
   * - ``rpt_tvalid``, ``rpt_tdata[63:0]``, ``rpt_tlast``, ``rpt_tready``
     - out, in
     - East
     - South half of the height
   * - ``core_clk``
     - in
     - South
     - Middle of the edge
   * - ``core_rst_n``, ``scan_en``
     - in
     - South
     - 40% to 60%
   * - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_write``, ``reg_addr[15:0]``,
       ``reg_wdata[31:0]``, ``reg_ack``, ``reg_rdata[31:0]``
     - in, out
     - South
     - 70% to 99%
   * - ``scan_in[i]``, ``scan_out[i]``
     - in, out
     - South
     - Slice ``i`` of 16 equal slices

The ingest pins are meant to stay south of the statistics and mask memories at the west end of
the buffer row. That limit does not take effect at present, so the ingest pins may be placed
anywhere along the west edge. The neighbour abuts the west edge, so their final positions must be
taken from the LEF.

Power
-----

VDD and VSS are brought out as M9 straps, 2.0 um wide, alternating, with one strap of each net
every 6.4 um, which run north to south over the whole core. M8 carries the horizontal mesh under
them, and neither layer carries signals. The chip's bumps land directly on these straps.

The block's static IR drop is judged at SS on the workload (run S5, 157.7 mW) against 3% of
the supply for each rail, under the assumptions below. The chip must keep to them, or judge the
drop again with its own bump map.

.. list-table::
   :header-rows: 1

   * - Assumption
     - Value
   * - Bump pitch
     - 50 um for each rail, in both directions
   * - Bump origin
     - First VDD bump at (12.5, 12.5) um and first VSS bump at (37.5, 37.5) um from the die's lower
       left corner, so that 20 VDD and 15 VSS bumps land on the block
   * - Bump pad
     - A 16 um square landing pad centred on each bump site, touching every M9 strap of its rail
       under it. The pad and the bump add no resistance
   * - SRAM power
     - The Liberty power of each memory plus 2 mW, because the memory views carry only clock energy

.. list-table:: Static IR drop of the block, run S5
   :header-rows: 1

   * - Rail
     - Worst drop
     - Share of 0.63 V
     - Where
   * - VDD
     - 14.3 mV
     - 2.28%
     - A clock buffer in front of lane 1's 32x46 delay line (142.5, 16.5)
   * - VSS
     - 15.8 mV
     - 2.50%
     - Lane 1's 32x46 delay line (147.2, 8.9)

With the bump array shifted by half a pitch (VDD first at 37.5 um) the drop is 2.92% on VDD and
2.10% on VSS (runs/bumps.rst). The drops of the block and of the chip add, so the chip must
budget its own drop above the M9 straps together with these figures. The block's budget (specification, Power grid) spends the
whole 3% inside the block.

M7 bands
--------

The chip may route over the block on M7 only inside four north-south bands, which run the full
die height. Inside them the block has no metal on M7 and no via to it. The block's own layout
carries an M7 routing obstruction over each band, but the LEF view turns that round: its M7
obstruction covers the whole die except the bands, so that the chip's router uses the bands and
nothing else on M7. Outside them M7 holds the block's own signals and its power straps.

.. list-table:: M7 bands, die coordinates
   :header-rows: 1

   * - Band
     - West edge
     - Width
   * - 0
     - 148.528 um
     - 20.672 um
   * - 1
     - 174.298 um
     - 20.672 um
   * - 2
     - 200.068 um
     - 20.672 um
   * - 3
     - 225.838 um
     - 20.672 um

Together they are 82.688 um wide, 33.4% of the die width of 247.590 um. The outline is frozen, so
the bands stay where they are.

Clocks
------

Each clock pin drives one tree inside the block. ``core_clk`` reaches every register, the 44
clock gates and the 22 memory clock pins, and ``reg_clk`` has a small tree near its registers.
The figures below are the sign-off's on run S5. The Liberty views carry each corner's
clock latency in their arcs, so the chip balances its clocks against those arcs and not against
a separate latency figure.

.. list-table::
   :header-rows: 1

   * - Clock
     - Function mode
     - Shift mode
     - Latency at the registers
     - Skew
   * - ``core_clk``
     - 666.667 ps
     - 10 ns
     - 233, 174 and 141 ps mean at SS, TT and FF
     - 31.7 ps over the registers; 34.6 ps at SS over every sink, SRAM pins included (own check)
   * - ``reg_clk``
     - 5 ns, asynchronous to ``core_clk``
     - 10 ns
     - 76, 57 and 46 ps mean at SS, TT and FF
     -

The two clocks are asynchronous. Every path between them goes through a three-stage
synchronizer and is bounded to one core period in the constraints, so the chip needs no
relation between them.

Port budgets
------------

The external delays are given against the mean clock arrival at the block's port registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - External delay
     - Load
   * - ``ing_*`` inputs and ``ing_tready``
     - ``core_clk``
     - 270 ps each way
     - 5 fF
   * - ``rpt_*`` outputs and ``rpt_tready``
     - ``core_clk``
     - 365 ps each way
     - 20 fF
   * - ``reg_*`` except the clock and reset
     - ``reg_clk``
     - 2.0 ns each way
     - 10 fF
   * - Every port in shift mode
     - both at 100 MHz
     - 2.0 ns each way
     - As in function mode

Inputs are assumed to be driven by a ``BUFx4_ASAP7_75t_L``. Every port is registered next to
its pin except ``rpt_tready``, which moves the two-entry report output stage in the same cycle,
and ``core_rst_n`` and ``reg_rst_n``, which go into their reset synchronizers. The resets and
the scan pins in function mode are bounded to one period of their clock, or to 2.0 ns for scan,
without a hold check.

Resets and register port
------------------------

Each reset is active low and asserts asynchronously. ``core_rst_n`` must be held for at least 8
``core_clk`` cycles and ``reg_rst_n`` for at least 8 ``reg_clk`` cycles, enough for the three
synchronizer stages, the two stages of the reset tree, the clock gates and the output stages. A
reset of one domain alone clears that domain and does not disturb the other. While the core is
in reset ``ing_tready`` and ``rpt_tvalid`` are low, register requests wait and are performed
once the core reset has ended, and every occasion in progress is lost. While the register port
is in reset ``reg_ack`` is low. From releases 1.3.1, 1.4.1 and 1.5.1 on, the port withdraws its
request to the core as soon as ``reg_rst_n`` falls, so a core reset that overlaps the register
reset ends with no request standing, whatever state the port powered up in. At power-up,
``reg_rst_n`` must therefore fall before ``core_rst_n`` rises: a core reset that ends before the
port's first reset begins can meet a request that the port powered up holding. The register port is a four-phase request and acknowledge
handshake on ``reg_clk``. The full rules, the register map and the outcome of every case where
requests meet are in the interface specification (Register port, When requests meet and
Resets).

Scan
----

The block has 16 scan chains, from ``scan_in[i]`` to ``scan_out[i]``, of 988 or 989 flops each
(15,819 scan flops, run S5). The ``scan_in`` and ``scan_out`` pins lie on the south edge in 16
equal slices, ``scan_in[0]`` and ``scan_out[0]`` at the west. The three chains that pass from
``reg_clk`` to ``core_clk`` flops hold a lockup latch (``DLLx1``) at the change, and no chain
ends on a synchronizer's first stage. ``scan_en`` high selects the scan inputs and opens every
clock gate, and it must be held low in function mode. Shift runs both clocks at 100 MHz. The
flops are ``SDFH`` cells, whose only output is inverted, so the polarity at ``scan_out[i]``
depends on the chain's length and on any inverters that repair put in it. The chain order of a
build is written to ``scan_chains.txt`` in the build folder, and the netlist view holds the same
chains. The two reset synchronizers and the clock gates are not scanned. The project's own scan
shift simulation flushes every chain on the final netlist.

What was not checked
--------------------

* The block's drop with any other bump map than the two alignments above, and dynamic drop.
* The chip-level timing with these views. No chip flow has read them.
* DRC and LVS of the merged GDS with the memories' real layouts, which the kit does not have.
  The sign-off traced the GDS's metal to the memories' LEF pins.
* Antenna rules, which ASAP7 does not define.
* DRC in 90 of the die's 425 windows of 10 um on release 1.1, 26 of them touched by the ECO,
  most over and beside the buffer row's SRAMs. The other 335 were checked and are clean
  (runs/DRC.rst). On release 1.0, 102 windows were not checked.
* Release 1.1's ``rtl`` sign-off check, which stands open as a fault of the tool; the routed
  netlist is proved equal to the changed RTL by the project's own equivalence proof.

The sign-off items that still fail, if any, are listed with their figures in ``signoff/pending``,
and the README gives the state of the release.
