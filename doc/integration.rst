Barbertonite-PRACH integration notes
====================================

``prach`` is one flat ASAP7 hard macro with a 1.5 GHz core clock and a 200 MHz register clock.
Bins come in on the west edge, reports leave on the east edge, and the register port, clocks,
resets and scan pins are on the south edge. The chip's buses may cross the block on M7 in four
north-south bands, and power enters through M9 straps. The outline, macro placement, grid and
clock structure are described in the specification (Floorplan, Power grid, and Clock tree, clock
gating and scan), and what the ports and registers do in the interface specification.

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
       over the whole die except in the four bands (see M7 bands)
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

Two points need care when the views are used. The constraints take the port delays against the
mean arrival of each clock tree through a procedure of the sign-off installation, so a chip
flow without it must replace those two lines with the latency of the final tree. And the flow
routes against a copy of the ``fakeregfile_128x64`` abstract whose M4 rails start 96 nm from the
pin edge instead of 48 nm, while the GDS uses the kit's own layout of that macro. DRC on the
merged GDS is what confirms the wiring at those pins, and it has not been run.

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

VDD and VSS are brought out as M9 straps, 1.6 um wide at a 24 um pitch for each net, which
run north to south over the whole core. M8 carries the horizontal mesh under them, and neither
layer carries signals. The block's IR drop is judged with the chip's bumps on these M9 straps at
a 50 um pitch for each rail and 2 mW for every SRAM, against 3% of the supply for each rail at
SS. The drops of the block and of the chip add, so the chip must budget its own drop above the
M9 pins together with the block's figure. The IR drop has not been run yet, and the SRAM power
is an estimate because the SRAM views carry none.

M7 bands
--------

The chip may route over the block on M7 only inside four north-south bands, which run the full
die height. Inside them the block has no metal on M7. The block's own layout carries an M7
routing obstruction over each band, but the LEF view turns that round: its M7 obstruction covers
the whole die except the bands, so that the chip's router uses the bands and nothing else on M7.
Outside them M7 holds the block's own signals and its strap pairs. In the layout of run V1 the
bands start at x 148.528, 174.298, 200.068 and 225.838 um and are 20.672 um wide, and the LEF of a
build gives their current places.

.. list-table:: M7 bands in run R4, die coordinates
   :header-rows: 1

   * - Band
     - West edge
     - Width
   * - 0
     - 126.4 um
     - 20.48 um
   * - 1
     - 159.5 um
     - 20.48 um
   * - 2
     - 192.6 um
     - 20.48 um
   * - 3
     - 225.7 um
     - 20.48 um

Together they are 81.92 um wide, 33.1% of the die width of run R2, just short of the third that
the chip was promised. Until the bands are widened the chip should plan on this figure. The
band places follow the outline, so they move if the outline moves before it is frozen.

Clocks
------

Each clock pin drives one tree inside the block. The latencies below come from run R5 at SS with
placement parasitics. The Liberty models will carry the latencies of the final tree once the
views are built.

.. list-table::
   :header-rows: 1

   * - Clock
     - Function mode
     - Shift mode
     - Sinks
     - Latency in run R5
   * - ``core_clk``
     - 666.667 ps
     - 10 ns
     - 15,617
     - 247 to 262 ps
   * - ``reg_clk``
     - 5 ns, asynchronous to ``core_clk``
     - 10 ns
     - 94
     - 108 to 110 ps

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

Each reset is active low, asserts asynchronously and must be held for at least 8 cycles of its
own clock. A reset of one domain alone does not disturb the other. While the core is in reset
``ing_tready`` and ``rpt_tvalid`` are low and register requests wait. The register port is a
four-phase request and acknowledge handshake on ``reg_clk``. The full rules, the register map
and the outcome of every case where requests meet are in the interface specification (Register
port, When requests meet and Resets).

Scan
----

The block has 16 scan chains, from ``scan_in[i]`` to ``scan_out[i]``, of equal length within
one flop (980 or 981 flops in run R2). Chains that pass from ``reg_clk`` to ``core_clk`` flops
hold a lockup latch at the change. ``scan_en`` high selects the scan inputs and opens every
clock gate, and it must be held low in function mode. Shift runs both clocks at 100 MHz. The
flops are ``SDFH`` cells, whose only output is inverted, so the polarity at ``scan_out[i]``
depends on the chain's length and on any inverters that repair put in it. The chain order of a run is written to ``scan_chains.txt`` in the build folder, and the
netlist view holds the same chains. The two reset synchronizers and the clock gates are
not scanned.

Open items
----------

The sign-off misses that stand at any time are listed with their figures in
``signoff/pending``, which is the list to read. These were open at run R5:

* The views, the GDS and the extracted parasitics have not been built.
* Routing, the sign-off timing, DRC, LVS and the IR drop have not been run.
* The M7 bands cover 33.1% of the die width instead of a third.
* The ingest pins are not kept south of the statistics and mask memories.
* The clock trunks are routed with the default width and spacing.
