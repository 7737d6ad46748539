M1: the cause of the rtl item of release 1.1
============================================

The sign-off's ``rtl`` check (version 1.6d) fails release 1.1 on 12 result bits of lane 1's
``u_twiddle2.u_multiply.u_imaginary`` and leaves the register ``middle[3][27]`` behind them
unpaired. Nothing in lane 1 differs between releases 1.0 and 1.1, in cells, connections or
names, and the bisection below shows that the result does not follow any class of the ECO's
edits: every partial set of edits pairs the register, and only the whole change fails it. The
item therefore stays a fault of the check, with this bisection as its evidence. Release 1.2
needs no layout edit for it.

Evidence
--------

**(a) What the ECO changed near the register: nothing.** Release 1.0's and release 1.1's ``final.v`` were parsed and compared. The combinational fan-in of all 180 ``middle`` and
``result`` registers of lane 1's ``u_imaginary`` is the same in both: 2,091 cells and 2,469
nets, with the same masters, pins and net names. The fan-out of ``middle[3][27]`` is also the
same (QN ``_008213_`` to ``_094240_/A`` and to ``u_real.result[14]/SI``). No cell in these
cones was added, removed, Vt-swapped or rewired.

The only difference is in the wires. The ``eco_spares`` stage rerouted 8 cone nets
(``_023872_ _023919_ _025196_ _047379_ _048847_ net6600 net6602 net6606``) and kept the same
pins. ``eco_logic.def`` still has release 1.0's wires, and the check reads no wires.

The whole-netlist difference is 2,567 cells added, 90 removed, 4 swapped and 76 rewired. All of
it lies in ``u_combiner``, ``u_reg_file`` and ``u_sequencer``, on scan paths, or in spare
clusters:

- The two hold buffers are both on scan paths. ``hold16445`` takes ``_000045_``
  (``u_reg_file.rdata[12]`` QN) to ``config_stat_hold/SI``. ``hold16446`` takes ``_001613_``
  (``u_combiner.q_high_low[0]`` QN) to ``q_low_low[8]/SI``.
- The four Vt swaps (L to SL) are all in the combiner: ``_130643_`` (AO32, drives
  ``_063655_``), ``load_slew5709`` and ``rebuffer142`` (the buffer tree of ``_001148_``), and
  ``u_combiner.shift_amount[0]``.

The repair stage writes ``eco_setup.*``, and that is the stage judged below.

**(b) Names: the same in both releases, and not the cause.** In both netlists:

- The instance is ``\g_lane[1]...u_imaginary.middle[3][27]$_DFF_P_`` in Verilog and
  ``g_lane\[1\]...middle\[3\]\[27\]$_DFF_P_`` in DEF.
- Lane 1's D net is ``_047929_`` and its QN net ``_008213_``. Lane 0's are ``_041975_`` and
  ``_007791_``.
- ``flow/synth.v`` and ``eco/synth.v`` use the same name.

No net was renamed and there is no difference in escaping or bus bits.

``product_sum.sv`` declares ``logic [WIDTH-1:0] middle [MIDDLE_ROWS]``. For ``u_twiddle2``,
WIDTH = 15 + 24 = 39 and MIDDLE_ROWS = 4. ``read_slang`` flattens this into one 156-bit
``middle``, with row 3 at bits 38..0. So ``middle[3][b]`` is ``middle[b]``. The check
reports the RTL register as ``middle[27]`` and the netlist's as ``middle[3][27]`` in every lane
and both releases, so the two spellings alone do not explain why only release 1.1 leaves one of
them unpaired.

Bisection
---------

Every run is ``signoff run signoff/prach_eco.toml --only rtl -D layout=DIR --out build/OUT
-j 1`` against the changed RTL, in a checkout of release 1.1's tree (9c43ed9, after ``make eco-src``). The
verdict reads OPEN because the item is on ``signoff/pending``. "paired" means lane 1 has no
orphan or failing point.

For the K and H rows, a short script applied a subset of ``eco_logic_changes.tcl`` to
release 1.0's ``final.odb`` with the layout tool, and wrote a DEF with no routing. K4 (all edits) gives the
same result as ``eco_logic``.

.. list-table::
   :header-rows: 1
   :widths: 16 44 22 18

   * - Netlist (final.def)
     - What it holds
     - Lane 1 result
     - Out folder
   * - flow/final.def
     - release 1.0
     - paired (204 changed and 5 new registers fail, as expected)
     - E5's signoff-rtl-relnet
   * - eco/eco_logic.def
     - release 1.0 + the change alone
     - **fails**, 12 bits, middle[3][27] orphan
     - m1-rtl-eco_logic
   * - eco/eco_spares.def
     - + 128 spare clusters
     - fails, the same
     - m1-rtl-eco_spares
   * - eco/eco_setup.def
     - + repair (2 hold buffers, 4 Vt swaps)
     - fails, the same
     - m1-rtl-eco_setup
   * - eco/final.def
     - release 1.1
     - fails, the same
     - retry16
   * - K1
     - rel 1.0 + 128 new cells + 5 registers in the chains, no hookup, no removal
     - paired
     - m1-rtl-k1_regs
   * - K3
     - rel 1.0 + new cells + 1 register (config_stat_hold)
     - paired
     - m1-rtl-k3_cells
   * - H1 / H2 / H3
     - K1 + the hookups of rdata (3) / region, write_pending, icg (3) / lt_shift_5, power_shift_6 (64)
     - paired / paired / paired
     - m1-rtl-h1_rdata, -h2_ctrl, -h3_shift
   * - H4
     - K1 + all 70 hookups, no removal
     - **fails**, the same
     - m1-rtl-h4_hookups
   * - K2
     - all edits, the 5 registers hung on the chains without restitching
     - fails, the same
     - m1-rtl-k2_body
   * - K4
     - all edits (the script's edits, unrouted)
     - fails, the same
     - m1-rtl-k4_all

No single class of edit flips the result. New cells, registers, scan stitching, removals, the
repair and the spares do not flip it on their own. Each part of the hookups (H1 to H3) pairs.
All 70 hookups together (H4) fail, with no removal and no repair. None of those hookups
reaches lane 1, so a result that flips with the number of edits elsewhere in the design, and
not with any one of them, points at the check. The smallest pair here is H3 against H4, which
differ by 6 hookups in the combiner and the register file.

Correction to E5
----------------

E5 says that a second run "does not hang on one draw". That is wrong: the check's random runs
are fixed by the design, so a repeat on the same layout is the same draw. E4, rtl2, retry16 and
the eco_spares, eco_setup and final runs above all gave the same result. For the same reason
E5's run without the spare cells shows nothing about lane 1.

Not run
-------

- ``--seed`` or any other setting of the check.
- Routed versions of the K and H netlists.

Reproduction
------------

- Passing input: release 1.0's ``final.def`` (rebuild of ``d3cb611``, SHA-256 ``647a6b87...``).
- Failing input: release 1.1's ``eco_logic.def`` (release 1.0 with the change alone, no spares,
  no repair).
- Both with release 1.1's synthesized netlist (``eco/release-1.1.synth.v.xz`` in release 1.2's
  tree) and release 1.1's RTL, under ``signoff run signoff/prach_eco.toml --only rtl -D
  layout=DIR`` at release 1.1's commit.
- Result: the failing input leaves ``middle[3][27]`` unpaired (the RTL's ``middle[27]`` too)
  and fails lane 1's ``result[12]`` to ``result[23]``. The K1, K3 and H1 to H3 netlists, which
  hold parts of the same change, pair it. The smallest failing step is H3 to H4 (six hookups
  outside lane 1).
