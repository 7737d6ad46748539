L3: release 1.5.1's layout, the 1.5 GHz recovery on the mended RTL
===================================================================

Release 1.5.1 is release 1.5's flow (``lp.mk``, ``flow/settings/recovery_lp.tcl``) on a new
netlist: the tree's RTL with both mends (run F1) and release 1.2's report output and SDF stages,
synthesized in ``build/rel151`` (79,410 cells, 15,912 registers; release 1.2's netlist had 78,686
and 15,831, the 81 more registers being the configuration copy). Each layout was run with
``make THREADS=8 lp-finish lp-views lp-picture`` in the project folder (6 to 10 minutes) and
judged by ``scripts/hold_buffers.py`` and ``scripts/cell_groups.py`` on its final DEF, and the
last three by ``signoff run signoff/prach_lp.toml --only slack``.

L3a: the flow as it stood
-------------------------

3,368 hold buffers (SRAM pins 770, ports 9, scan 287, others 2,302) against the
specification's 3,000, and 14,195.92 um2 of cells. By stage: 2,563 after the tree, 3,186 after
global routing, 3,368 after the routed ECOs. Release 1.5's layout (L1d) had added one buffer at
global routing. The global route's hold repair found 20 ends under its -1 ps margin (the worst
-12.2 ps at ``u_reg_file.rdata[23]/SI`` at FF) and then inserted 622 buffers and resized 119
cells, since the repair pads every end near its margin once any is under it. The tree's SRAM
rule left five SRAMs 17 to 26 ps after their earliest write register: each move of a whole level
would have brought them 28 to 49 ps ahead of the mean register arrival, past the 25 ps window,
and went back.

L3b: the global route's hold repair on missed ends only
--------------------------------------------------------

``route_hold_scope missed`` (``tools/repair_scope.tcl``): the global route added 30 buffers for
the same 20 ends. The routed ECOs then added more: 3,240 in all (SRAM pins 902, ports 9, scan 285,
others 2,044), 14,182.36 um2.

L3c: SRAM clocks stepped within the window
------------------------------------------

``sram_clock_step_cells``: an SRAM buffer still late after the levels is fed from the level
above through one step buffer, the slowest that lands in the window (``flow/cts.tcl``)::

   SRAM clock buffer sram_clock_1_buffer from 270.9 to 237.9 ps, earliest write register 245.1 ps: fed from clknet_1_0_0__017340_ through BUFx2_ASAP7_75t_L
   SRAM clock buffer sram_clock_5_buffer from 265.2 to 241.8 ps, earliest write register 245.8 ps: fed from clknet_2_0_0__017341_ through BUFx2_ASAP7_75t_L
   SRAM clock buffers fed through a step buffer: 9

1,616 hold buffers after global routing. The first routed hold ECO then found 41 ends under its
2 ps margin and padded 978 ends near it (826 at SRAM write pins): 2,707 in all (SRAM pins 1,209,
ports 10, scan 287, others 1,201), 14,136.51 um2. The sign-off's slack check on this DEF (copied to
``build/lp-L3c``) failed hold at FF: -3.0 ps at ``ing_tdata[23]`` to ``u_ingest.pin_data[23]``
and four more ingest ports.

L3d: the routed hold ECOs on missed ends only
---------------------------------------------

``eco_hold_scope missed``: the first routed ECO added 28 buffers. 1,645 in all (SRAM pins 404,
ports 5, scan 111, others 1,125), 14,053.92 um2; the flow's final figures read setup +10.7 ps and
hold +1.9 ps. The sign-off read setup +16.6 ps and hold -12.3 ps at FF, at five ingest ports::

   -0.0123 Startpoint: ing_tuser[0] (input port clocked by core_clk) Endpoint: u_ingest.pin_user[0]$_DFF_P_
   -0.0119 Startpoint: ing_tdata[27] (input port clocked by core_clk) Endpoint: u_ingest.pin_data[27]$_DFF_P_

The flow's FF session had read every ingest port at +0.12 ps or more before its repair. The
sign-off times each port from the mean clock arrival of the corner that it judges, taken at a
register clocked 30 ps before ``pin_user[0]``, and the flow's estimate of that reference lies
about 14 ps away here.

L3e and L3f: margins for the ports and the SRAM pins in the first routed hold ECO
---------------------------------------------------------------------------------

``eco_port_hold_margin 20`` lowers the minimum input delay of the core clock's inputs by 20 ps
in the first routed hold ECO alone (134 ends under the margin, 155 buffers). The sign-off then
read the ports clear and five write pins of a coherent buffer bank at FF at -3.0 to -0.5 ps
(``u_combiner.g_bank[2].g_entry[2].sum[13]`` to ``u_buffer.g_half[1].g_bank[2].u_bank.u_macro``).
``eco_sram_hold_uncertainty 14`` gives the SRAMs' clock pins 14 ps of hold uncertainty (the
SDC's 8 ps and 6) in the same repair (L3f: 242 ends, 277 buffers).

L3f at the sign-off's slack check: 48 of 48 items, setup +16.6 ps at SS, hold +0.4 ps (a scan
input at FF; the worst function end +0.6 ps). 1,894 hold buffers (SRAM pins 525, ports 10, scan
111, others 1,248), 88,992 cells, 14,074.56 um2 of cells, SLVT 5.7% at the flow's count.

.. list-table:: Release 1.5.1's layouts
   :header-rows: 1

   * - Run
     - Change
     - Hold buffers
     - Cell area, um2
     - Sign-off slack check
   * - L3a
     - the flow as it stood
     - 3,368
     - 14,195.92
     - not run
   * - L3b
     - global route hold repair on missed ends
     - 3,240
     - 14,182.36
     - not run
   * - L3c
     - SRAM clocks stepped
     - 2,707
     - 14,136.51
     - hold -3.0 ps (ingest ports)
   * - L3d
     - routed hold ECOs on missed ends
     - 1,645
     - 14,053.92
     - hold -12.3 ps (ingest ports)
   * - L3e
     - port margin 20 ps
     - 1,772
     - 14,072 (flow)
     - hold -3.0 ps (SRAM write pins)
   * - L3f
     - SRAM pins at 14 ps of hold uncertainty
     - 1,894
     - 14,074.56
     - passed: setup +16.6, hold +0.4 ps

Not done: the hold margins before routing were not derived again from release 1.5.1's own
estimate error, and the port and SRAM margins are set from this one layout's readings. The own
clock check and the rest of the sign-off ran in the closing run (S15).
