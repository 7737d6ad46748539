Barbertonite-PRACH checks of our own
====================================

Sign-off measures most of what the block must meet. A few targets of the specification fall
outside it, such as the floorplan and scan rules, the SLVT share, the skew over every clock sink
and the excision loop at both corners. We measure those with short scripts in ``scripts/`` that
read the layout flow's stage outputs in ``build/flow`` and never start a flow stage themselves.
Each script prints one ``PASS`` or ``FAIL`` line for every item that it judges, and exits with a
failure when any item fails. A missing or cut-off input, an unreadable line or a crash fails the
check too.

An item that is known to fail is listed in ``tests/misses`` with its reason. It then prints
``MISS`` with its figure instead of failing the check, and fails the check once it passes, so the
list holds exactly what fails. One item is listed: the starting utilization of the frozen outline
(60.8% against 62 +- 1), since the outline was fixed at RTL freeze and the clock gates added later
for power took 3% of the synthesized cell area away.

The make targets are in ``checks.mk``, and ``make -f checks.mk checks`` runs them all. The
variables at the top of ``checks.mk`` name each check's inputs by path, so a check can be pointed
at another stage (for example ``make -f checks.mk check-cells STAGE_DEFS=build/flow/grid.def``).
The routed checks read ``final.def``, so they fail until the final stage has run, and can be
pointed at ``detail_route.def`` with ``ROUTED_DEF`` meanwhile.

Checks
------

.. list-table::
   :header-rows: 1

   * - Target
     - Reads
     - Judges
     - Bound and its source
   * - ``check-floorplan``
     - placed and floorplan DEF, synthesized netlist, ``flow/settings``
     - Outline, starting utilization, macro orientation, place and channels, halos and pin
       reserves, pin edges, routing layers, M7 bands, scan chains
     - Specification, Floorplan and Clock tree, clock gating and scan (see below)
   * - ``check-cells``
     - synthesized netlist, DEF of each stage
     - Synthesized cells, also as a ratio of the planned 80,000. SLVT share of the cells at
       each stage
     - At most 160,000 cells, the sign-off limit ``cells``. SLVT at most 32% (specification,
       Vt and sizing)
   * - ``check-bands-routed``
     - routed DEF
     - Wires, vias and patches on M7 inside the bands, signal or supply. Signal metal on M8 and
       M9
     - None of either (specification, Floorplan)
   * - ``check-clocks``
     - DEF after the clock tree, or the final DEF with its parasitics
     - Insertion delay (min, max, mean) and skew of each clock over every sink, macro clock
       pins included. Sinks without a propagated clock
     - ``core_clk`` skew at most 60 ps, derived below. Every sink clocked, every macro clock
       pin reached
   * - ``loop-timing``
     - sign-off's netlist and parasitics, else the flow's final DEF and parasitics, else the
       DEF after the clock tree with estimated parasitics
     - Worst setup and hold slack of the ``excision_loop`` path group at SS and FF, written
       with the worst paths to ``build/reports/excision_loop.rpt``
     - Slack not negative, and the group matches paths (specification, The excision loop)
   * - ``scan-shift-sim``
     - routed DEF, written out as a Verilog netlist
     - Four-state shift of 2 x (longest chain) + 64 random bits through all 16 chains
     - Each bit leaves ``scan_out[i]`` exactly the chain's length later, inverted as the chain
       inverts, and no bit is unknown
   * - ``reset-sim``
     - RTL of ``design.json`` (or of ``RESET_DESIGN``), and the netlist that ``RESET_NETLIST``
       names, ``tests/reset_tb.sv`` and ``tests/reset_request_tb.sv``
     - Control outputs (``ing_tready``, ``rpt_tvalid``, ``rpt_tlast``, ``reg_ack``) after both
       resets are held for their minimum length of 8 cycles of their clock, then 400
       ``reg_clk`` cycles of idle ports. One run from an unknown state and three from random
       two-state starts. Six more runs start with a write request held in the register port
       (see below)
     - Never X or Z after the reset. ``ing_tready`` and ``rpt_tvalid`` low at the end of the
       core reset and ``reg_ack`` at the end of the register port reset (interface
       specification, Resets). For the request runs, the items below
   * - ``check-views``
     - hand-off views in ``build/flow/views``, final DEF, netlist, database and parasitics
     - LEF size and pins against the DEF, the bands free of M7 obstruction and the rest of M7
       blocked, the GDS's M8 metal under the LEF's M8 obstructions, the power pins on M9, GDS
       outline and pin labels against the LEF, netlist, SPEF and SDC views against
       their sources, Liberty pins at SS, TT and FF against the LEF, and each corner's port arcs
       against flat port timing of the routed block (see below)
     - Every figure equal, and each arc within 5 ps of the flat timing
   * - ``check-hold-buffers``
     - routed DEF
     - Hold buffers (cells named ``hold<N>``) by the cause of their chain's sinks: SRAM pins,
       ports, scan, others, with their threshold voltages (``scripts/hold_buffers.py``, the count
       of run H1)
     - Only where a configuration bars them (``HOLD_BUFFERS_MAX``): release 1.5.1, at most 3,000
       (specification, Power and area recovery at 1.5 GHz)

Floorplan items
---------------

.. list-table::
   :header-rows: 1

   * - Item
     - Bound
   * - Outline
     - Width over height of the core and of the die within 1% of 3:2
   * - Starting utilization
     - LEF area of the synthesized cells and macros over the core area, 62% within 1 point
   * - Macros
     - R0 or MY, inside the core, no overlap. Facing macros, and a macro and the core edge, are
       flush or at least 8 um apart. Gaps under 0.3 um count as flush, because the flow snaps
       pin edges onto a 0.144 um grid
   * - Halos
     - No row and no cell within the flow's ``macro_halo`` of a macro. In the floorplan, one
       partial placement blockage before each macro's pin edge, ``pin_reserve_depth`` deep at
       ``pin_reserve_density``
   * - Pin edges
     - ``ing_*`` west, ``rpt_*`` east, ``reg_*``, both clocks, both resets and ``scan_*`` south.
       ``core_clk`` within 2% of the die width of the middle of the south edge
   * - Layers
     - Signal routing and signal pins at most M7, in the settings and in the routed design
   * - M7 bands
     - At least four M7 routing blockages, each at most 21 um wide and running from the south
       to the north edge, together at least a third of the block's width (the die, as the top
       sees it)
   * - Scan chains
     - 16 chains from ``scan_in[i]`` to ``scan_out[i]``, lengths within one flop, every scan
       flop in exactly one chain. Where a chain passes from one clock to the other, a lockup
       latch on the launching clock. No chain ends on the first stage of a ``sync_bit``
   * - Ingest pin group (one-lane derivative, ``--ingest-group 10 --ingest-span 26 48``)
     - The ``ing_*`` pins within 10 um of each other, inside 26 to 48 um above the core's south
       edge, and the median of the ``u_ingest`` registers inside the same span

The chains are traced through the netlist of the DEF, through buffers and inverters, and each
flop's clock is traced back through the tree and the clock gates to its port.

Clock skew bound
----------------

Sign-off holds each port register within 30 ps of the mean clock arrival. We apply the same
window to every sink of ``core_clk``, registers and SRAM clock pins alike, so the spread from
the earliest to the latest sink must stay within 60 ps (9% of the 666.7 ps period). The latency
is taken at SS without the derates of the constraints, so the figures are those of the tree
itself. Before routing the parasitics are the flow's placement estimates, so a result close to
the bound must be confirmed on the final database.

Resets with a held register request
-----------------------------------

The register port can power up in its request state, offering the core a write that no host
made. Its request must be gone before a core reset that overlaps the register port reset ends,
or the register file performs it once the core is out of reset. The port therefore clears the
request as soon as ``reg_rst_n`` falls, from the register reset synchronizer's output. The
request runs start the block in that state and check that nothing of it reaches the register
file.

.. list-table:: Power-up state
   :header-rows: 1

   * - Register
     - Value
   * - ``u_reg_port.state``
     - ``PORT_REQUEST``
   * - ``u_reg_port.core_request``, ``core_write``
     - 1
   * - ``u_reg_port.core_address``
     - 0x0014 (``DETECTOR_THRESHOLD``)
   * - ``u_reg_port.core_wdata``
     - 1
   * - ``u_reg_reset_sync.stage3``, ``reg_reset_trunk``, ``reset_port``
     - 0
   * - ``u_reg_port.u_acknowledge_sync``, all three stages
     - 0 in the random runs only

Every other register starts unknown, or random in the ``_random`` runs. The random runs need the
acknowledge synchronizer low, because a start that shows an acknowledge lets the port drop the
request at its first edge and the case is never exercised. The testbench forces the values and
gives ``reg_clk`` two edges, at 10 ps and 30 ps, before it releases them, since a netlist's flop
models take a value only through their D pins. ``scripts/reset_sim.py`` writes the forces into
``reset_hooks.sv`` beside the file list, onto the registers of the RTL or onto the D pins of a
netlist's flops, whose names keep the RTL's through synthesis and layout. A netlist that lacks
one of them fails the check.

.. list-table:: Reset orders, each reset held for 8 cycles of its own clock
   :header-rows: 1

   * - Run
     - ``reg_rst_n`` falls
     - ``core_rst_n`` falls
   * - ``request_together``
     - 60 ps
     - 65 ps
   * - ``request_reg_first``
     - 60 ps
     - 65 ps plus 3 ``core_clk`` cycles
   * - ``request_core_first``
     - 20 ps before ``core_rst_n`` rises
     - 65 ps

Each order runs once from an unknown state and once from a random start (``_random``, seeds 1
to 3). A run passes when all of the following hold:

* ``reg_ack`` is never X or Z from the third ``reg_clk`` edge after ``reg_rst_n`` falls, and is
  low from then until ``reg_rst_n`` rises.
* ``ing_tready`` and ``rpt_tvalid`` are low while the core is in reset.
* A read of ``DETECTOR_THRESHOLD``, started in the first ``reg_clk`` cycle after both resets,
  returns its reset value 0x000100.
* The register file performs no access that the host did not make. The testbench counts the
  rising edges of the register file's acknowledge against its own accesses.
* A write of 0x000123 made during a later core reset alone of 64 ``core_clk`` cycles is not
  acknowledged while the core is in reset, is performed exactly once after it, and reads back.

With ``RESET_NETLIST`` set, all ten runs repeat on that netlist (items ``reset netlist ...``,
logs under ``reset_netlist``), with the cell models of every flavour that it uses. The grade and
the derivative set it to their routed ``final.v`` in ``grade-checks`` and ``derivative-checks``,
and any other release can pass its own (``make -f checks.mk reset-sim RESET_NETLIST=...``). A
register port without the clear (the tree at 54249fe, and release 1.2) fails all six request
runs, on the RTL and on the tree's synthesized netlist. Its RTL performs the held write, and in
the four-state netlist ``reg_ack`` stays unknown.

View arcs
---------

``scripts/port_timing.tcl`` loads one corner, the final database, the flow's SPEF and the
constraints that the Liberty of that corner was written from. It sets every port delay and the
clock uncertainty to zero, so that each port is timed against its clock at the block's clock
pin, as the model's arcs are, and writes for every port the worst setup and hold requirement
(inputs) or the late and early clock-to-output delay (outputs). ``check_views.py`` reads the
Liberty tables at zero slews and at the port's load from the constraints, and compares.

The model's setup and hold arcs already hold the derates of the constraints, but its delay arcs
carry none, and the chip's own derate scales them like any cell's. We therefore compare the delay
arcs after the global derate of the constraints (0.95 early, 1.05 late). Without it the late arcs
read up to 20 ps below the flat timing at SS, and the early arcs up to 18 ps above it (run V1). The bound of 5 ps is half the hold margin that the flow's
repair keeps (10 ps), so an error of the model can take at most half of it at the top.

Only the ingest, report and register port pins are compared. The resets and the scan pins are
bounded in function mode by exceptions alone or held by case analysis, and the clock pins' own
arcs (tree latency, pulse width) are not compared.

Test cases
----------

``make checks-selftest`` runs each check on a bad input and passes only if the check fails on
the expected item. The bad inputs are small edits in ``tests/cases`` that are applied to a copy
of the flow's output under ``build/checks/selftest``, so they follow the current layout.

.. list-table::
   :header-rows: 1

   * - Case
     - Edit
     - Expected failure
   * - ``misses_passing.txt``
     - A list of misses that names an item that passes (``core aspect``)
     - ``core aspect``
   * - ``floorplan_rotated_macro.sed``
     - The mask memory turned to MX
     - ``macro orientation``
   * - ``floorplan_moved_pin.sed``
     - ``ing_tvalid`` moved to the south edge
     - ``ingest pins``
   * - ``cells_all_slvt.sed``
     - Every LVT cell swapped for SLVT
     - ``SLVT share``
   * - ``bands_m7_wire.sed``
     - An M7 wire across the block on a signal net
     - ``signal metal on M7 in the bands``
   * - ``clocks_unhung_macro.sed``
     - The mask memory's clock pin taken off its net
     - ``every sink has a propagated clock``
   * - ``loop_tight_uncertainty.sdc``
     - 400 ps more setup uncertainty on ``core_clk``
     - ``excision_loop setup SS``
   * - ``scan_flop_off_enable.sed``
     - One chain flop's scan enable tied low in the netlist
     - ``scan shift``
   * - ``reset_report_valid.sed``
     - The report valid flag without its reset
     - ``reset four_state``
   * - ``views_band_blocked.sed``
     - An M7 obstruction across the whole block added to the LEF view
     - ``M7 bands free in the LEF``
   * - ``views_m8_open.sed``
     - The LEF view's M8 obstructions removed
     - ``LEF M8 obstructions over the GDS's M8``
   * - ``views_driven_clock.sed``
     - A ``BUFx4`` driving both clock ports in the flat timing at SS
     - ``port arcs SS ingest``
   * - ``floorplan_spread_ingest_pin.sed`` (derivative)
     - ``ing_tvalid`` moved up the west edge to 90 um
     - ``ingest pin group``
   * - ``floorplan_moved_ingest_group.sed`` (derivative)
     - Every ingest pin moved up the west edge to 100 um, beside the statistics memory
     - ``ingest pins inside the span``

The hold-buffer bar has no edit: its bad input is release 1.2's routed layout (8,558 hold
buffers), which it must fail with ``hold buffers``, both in release 1.5.1's ``checks-selftest``
(``HOLD_BUFFERS_BAD_DEF``) and in CI (``make lp-hold-buffers-selftest``).

The derivative's bump sources have a check of their own, ``make derivative-power-sources-check``,
which writes both alignments again from the derivative's grid and fails while a committed file
differs. It failed as expected on a copy with a changed line (run D2).

Running them
------------

The simulator and the layout tool are named only in ``tools/tools.mk`` (``check_simulate`` and
``check_layout``), and every check runs on at most ``CHECK_THREADS`` threads (2). The platform
ships RVT cell models only, so the scan shift and reset simulations of a netlist use copies
renamed to the LVT and SLVT cells, made under ``build/checks``. The SRAMs are simulated with
their models in ``rtl/models``.

Release 1.5.1
-------------

``make lp-checks`` runs them on release 1.5.1's layout in ``build/lp``, with its own RTL
(``design_lp.json``, ``build/rel151/src/rtl``) for the reset simulation and the synchronizers,
its routed netlist in the reset simulation too, release 1.2's LEF as the reference of the views,
the hold-buffer bar, and RVT among the cell libraries (``FLOW_VTS``), so that every script that
reads the LEFs knows the RVT cells. Its outline is release 1.2's, and its netlist starts at
61.06% of the core, inside the bar that release 1.2's missed, so it has no listed miss
(``tests/misses_lp``).
The loop check reads the sign-off's netlist and parasitics once a whole sign-off of
``prach_lp`` has run into ``build/signoff/prach_lp``, so it must follow the sign-off of the same
layout, as in ``make signoff-lp``.

Release 1.1
-----------

``make eco-checks`` runs the same checks on release 1.1: the routed checks, the views and the
loop on the ECO's layout in ``build/eco``, the reset simulation on the patched RTL, and the
floorplan and scan items on the ECO's routed DEF, since the ECO changes the chains. The spare
flops stay out of the chains and their clock pins are tied low by design, so the floorplan check
leaves out scan flops named ``spare_`` (``--unscanned``) and the clock check leaves out sinks of
that name (``CHECK_UNCLOCKED``), each with a count. Without those options both checks fail on the
ECO's layout, the chain check with 256 flops unchained and the clock check with 256 sinks without
a clock (run E4).

Release 1.2
-----------

``make metal-checks`` runs them on release 1.2's layout in ``build/metal``, with release 1.0's
placement stages from ``build/rel10`` (which the later releases keep) and release 1.2's RTL in
its patched copy: the reset simulation takes its sources from ``design_1v2.json``
(``RESET_DESIGN``) and the floorplan check its synchronizers from ``build/rel12/src/rtl``
(``CHECK_RTL``), so both still judge release 1.2 once the tree's RTL moves on. Release 1.2's
register port does not clear its request when ``reg_rst_n`` falls, so its reset simulation fails
the six request runs, which ``tests/misses_1v2`` lists. A spare flop is left out of the chain count and the clock check only while
its clock pin is still on its cluster's tie net, so the flop that release 1.2 takes
(``spare_r3c8_flop1``) is judged like any other scan flop and sink. Before that, both checks
left out every flop named ``spare_``. On a copy
of release 1.2's DEF with that flop taken out of chain 6 (its successor back on its predecessor,
its scan input on the tie net) the floorplan check fails ``every scan flop in one chain`` with
15,824 of 15,825 chained, and it passes on the real DEF.

``scripts/eco_windows.py`` lists the sign-off's DRC windows that the ECO touches (a new, removed,
moved or resized cell, changed fill, or a net routed differently), and ``scripts/drc_windows.py
--touched`` counts how many of them the DRC draws have checked, failing while any is left
(runs/DRC.rst).

Not judged here: anything that sign-off measures, the register clock's skew (printed only), and
the timing of the scan chains themselves, which the shift simulation runs without delays.
