Release 1.1 ECO
===============

Release 1.1 adds the held long-term statistic (``EXCISION_CONFIG.stat_hold``, specification
section Number formats and arithmetic, and the interface specification's register table) and a
grid of spare cells. Both are made on release 1.0's routed database instead of a new layout, so
that the placement, the clock tree, the power grid and most of the wiring that closed in release
1.0 stay as they were. This document is the plan of that ECO and the reasoning behind each step.

Sources
-------

At release 1.1 (``3242daa``) the tree kept release 1.0's RTL, model, testbench and layout
scripts unchanged, so ``make`` still rebuilt release 1.0 exactly, and the change lived in
``eco/`` as patches (``stat_hold.patch`` for the RTL and the model, ``stat_hold_bench.patch`` for
the testbench). ``make eco-src`` copied the sources into ``build/eco/src`` and applied the
patches there, and everything of release 1.1 read that copy. From release 1.2 the patches are
folded into the tree (section Sources and bases below).

The start
---------

The start is release 1.0's final database, rebuilt by ``make`` at the thread count of its
sign-off (eight, whatever ``THREADS`` the ECO itself runs at); at release 1.1 from the tree in
``build/flow``, from release 1.2 from release 1.0's RTL patch in ``build/rel10``. The
rebuild is deterministic, and its DEF equals that of a rebuild of the release commit byte for
byte (run E1). ``eco/release-1.0.sha256`` holds the checksums of the released ``final.def`` and
``final.v``, and the ECO stops unless the rebuilt start matches them, so a start that drifted
from the signed-off layout can never pass as release 1.0. A clean checkout therefore holds
everything that the start needs, and no routed database is committed.

Finding the difference
----------------------

The patched RTL is synthesized with the release's own script into ``build/eco/synth.v``.
Synthesis is timing driven over the whole netlist, so even unchanged logic comes out with other
gates (in run E1 a structural comparison found 9,331 of 31,952 end points different, lanes
included). A structural difference is therefore useless, and we compare function instead.

``scripts/eco_patch.py`` simulates the release's routed netlist and the new netlist from the same
random values at their common leaves (input ports, register and macro outputs), with ``scan_en``
held at 0. It uses 6,144 patterns in six blocks whose density of ones is 1/2, 1/16, 15/16, 1/4,
3/4 and 1/2, so that wide equality compares and enables are exercised. An end point (a register
or clock gate input, a macro input or an output port) is changed when its two values differ or
when its new cone reads a register that the release lacks. For the change at hand that gives
70 changed end points and five new registers (run E1):

.. list-table::
   :header-rows: 1

   * - End points
     - Why they change
   * - ``u_combiner.lt_shift_5`` and ``power_shift_6`` (32 bits each)
     - Zero in a held pass
   * - ``u_combiner.region``
     - The regions do not swap after a held occasion
   * - ``u_combiner.write_pending`` and the enable of ``u_write_data_gate``
     - No long-term write in a held pass
   * - ``u_reg_file.rdata`` bits 8, 9 and 12
     - ``CAPABILITY.version`` 2 and the read-back of ``stat_hold``
   * - New: ``u_reg_file.config_stat_hold``, ``u_sequencer.snapshot_stat_hold[0:1]``,
       ``u_combiner.hold_requested``, ``u_combiner.pass_hold``
     - The field, its copies in the two half snapshots and the pass's own flag

For each changed end point the new cone is copied from the new netlist, gate by gate, down to the
first nets whose simulated values a release net already carries (or carries inverted, through a
new inverter). Those release nets are reused, the end point's pin is moved onto the copy, and
the release cells that then drive nothing are removed. A net whose cone reads a new register is
never matched, however rarely that register matters.

Random patterns cannot tell two nets apart that differ only under a rare condition, such as a
14-bit address compare, so every reused net is then proved equal to its new net (or to its
complement) by a SAT proof of the two cones from their common leaves (Yosys ``equiv_simple``). A
net that fails the proof is not matched again, and the patch is built anew until every reused
net is proved. In run E3 the first round refused five matches and the second one more, all in the
register write decode and the long-term write enable, and the third round proved all 126 reused
nets. Without the proof the sign-off's ``equiv`` check found 139 registers with a different next
state (the write data and address behind ``u_write_data_gate``, ``write_pending``,
``config_stat_hold`` and one read data bit). The proof covers the reused nets; whether an end
point that simulation found unchanged is really unchanged rests on the equivalence of the final
netlist with the changed RTL (the sign-off's ``equiv`` and ``rtl`` checks, and ``make
eco-equivalence``).

Placement, scan and clock
-------------------------

The filler cells are removed first. Every new cell starts at the mean location of the placed
cells on its nets (three passes, so that cells that only meet other new cells follow them), and is
then legalized by the detailed placer while every start cell is locked. No start cell moves or
changes size, and cells are removed only where the patch removes their logic.

Each new register is a scan flop (``SDFHx1``) of the Vt that synthesis chose. Its clock pin
joins the existing leaf net of a release register of its own module that shares its clock in the
new netlist (the same gated or free branch), so the tree gains five sink pins and no tree cell
moves. In the scan chains it follows a release register of the same clock in one of the shortest
chains, nearest to that module register, whose output drives its successor's scan input directly.
Each chain takes one new register at most, so the 16 chains stay within one flop of each other. A
synchronizer's stages stay together in their chain, so neither a stage nor a register whose scan
successor is a stage can take a new flop behind it.

Routing
-------

The nets of new cells, of moved end point pins, of removed cells and of the chains' new links lose
their wires and are routed again incrementally (global, then detailed), with the release's layer
settings. That includes the three clock leaf nets that take new registers, which are routed again
as a whole, so the skew and hold of their other sinks are checked again by the sign-off. Every
other wire stays, although the detailed router may move short pieces of neighbouring wires to fit
the new ones (226 start nets in the spare stage of run E2). Each stage must end with no router
violation.

Spare cells
-----------

The spares are placed by their own stage after the change, in the free sites that it leaves (see
the specification's section Spare cells). The final stage then fills the remaining gaps and
writes the database, the DEF, the netlist and the parasitics as in release 1.0.

Timing after the ECO
--------------------

The long-term and power shift registers gain one gate after the release's last mux level, on
paths that start at ``shift_amount`` and its slow fanout tree, and in run E1 that left 37 of them
short by up to 49 ps at SS. The repair stage ``eco_repair`` therefore follows the spares. It may
only swap cells to another threshold voltage, which keeps their outline and place, and add
buffers (``repair_timing -sequence vt_swap,buffer``), and it stops with an error if a start cell
would change outline. Hold is then repaired only at ends below release 1.0's worst hold slack
(+9.2 ps at FF), with every start cell held, so that the release's own ends are not padded. In
run E3 that took two hold buffers. The stage writes ``eco_setup``, the name that release 1.0's final stage reads.

What the sign-off holds
-----------------------

``signoff/prach_eco.toml`` has the same limits as release 1.0 and a ``[frozen]`` table against
``build/flow/final.def``. It keeps ``placement``, ``pins``, ``pin_order``, ``outline``, ``ports``
and ``clock_tree``, with the removed cells and the five new registers listed as exceptions. It
leaves out ``logic`` and ``netlist``, which a functional change alters by definition, and
``base_layers``, because the new cells and the spares change the placement layers.
``equiv`` compares the final netlist with ``build/eco/synth.v`` and ``rtl`` with the patched
RTL. ``rtl`` leaves one register of lane 1, which the change does not touch, unpaired on release
1.1 and stands open in ``signoff/pending`` as a fault of the tool (run E5); the equivalence proof
of the routed netlist with the changed RTL and ``equiv`` stand in for it.

In run E4 the frozen comparison found no change outside the listed cells, 2,567 cells added
(133 of the change, 2,432 spares, two hold buffers), 90 removed, four swapped to SLVT in place,
none moved, and 1,288 nets routed differently. The DRC windows that those changes touch, and
how many of them the DRC draws have covered, are in ``runs/DRC.rst``.

Release 1.2 metal-only change
=============================

Release 1.2 adds ``LAST_EXCISION.held`` and reads ``CAPABILITY.version`` as 3 (interface
specification, section Register port). It is made on release 1.1's routed database with the spare
cells that release 1.1 placed, so that only metal and via masks change. No cell is added, removed,
resized, swapped or moved, fill included.

Sources and bases
-----------------

From release 1.2 on, ``rtl/``, ``model/`` and ``tb/`` hold the newest release's sources, so a reader
of the tree sees the block that ships; ``rtl/`` has since taken the timing changes of the 1.6 GHz
grade (``grade_1g6.rst``). The chain that builds release 1.2 still needs the layouts
of the two older releases, and each release of the chain is built from its own RTL, which
``eco/`` holds as a patch against the tree's ``rtl/``:

* ``release-1.0.rtl.patch`` gives release 1.0's RTL (``rtl/`` of ``d3cb611``). The tree's
  synthesis of the patched copy (``build/rel10/src``) gives release 1.0's netlist, and the layout
  flow of the tree, at eight threads, turns it into release 1.0's routed database in
  ``build/rel10``. The chain stops unless that DEF and netlist match the committed checksums of
  the released ones (``release-1.0.sha256``).
* ``release-1.1.rtl.patch`` gives release 1.1's changed RTL: ``rtl/`` of ``3242daa`` with that
  commit's own ``eco/stat_hold.patch`` and ``eco/stat_hold_bench.patch`` applied in that order,
  as its ``make eco-src`` did. Its netlist (``build/eco/synth.v``) goes into release 1.1's ECO
  stages, unchanged, which turn release 1.0's database into release 1.1's in ``build/eco``, and
  the chain stops unless that DEF matches its committed checksum (``release-1.1.sha256``).
* ``release-1.2.rtl.patch`` gives release 1.2's RTL (``rtl/`` of ``1df9e6b``). It was empty
  while the tree held release 1.2's RTL; since the grade's timing changes it holds the way back
  (``report_output.sv``, ``sdf_stage.sv``). Its netlist is ``build/rel12/synth.v`` (next
  section), and ``make release-1.2`` holds the chain's final DEF and netlist to
  ``release-1.2.sha256`` (those of run S7).

For each release ``make`` copies the tree's ``rtl/``, ``constraints/func.sdc`` and
``tools/synth.tcl`` into the release's ``src`` folder, applies the patch there (``patch -p1`` with
no fuzz) and synthesizes the copy with the copied script (``synthesize_tree``). Each netlist must
equal the one that the release was laid out from, whose checksum ``release-netlists.sha256``
holds; a netlist that does not is moved aside (``synth.v.wrong``) and the chain stops. The patches
cover ``rtl/`` only: the three releases share the tree's function-mode constraints, and the
generator stops if a release's ``constraints/func.sdc`` differs from the tree's.

``make release-patches`` writes the three patches from the release commits, which git's history
must hold, against the working tree's ``rtl/``, and ``make release-patches-check`` fails while a
committed patch is not what it writes. Whenever ``rtl/`` changes, the patches are written again
and committed with it. Run P1 rebuilt all three releases from their patches in an empty build
folder, to the same netlists, DEFs and final netlists as before. A rebuild of release 1.1's commit
gives the same final DEF as its closing run byte for byte (run M3).

The difference
--------------

Release 1.2's RTL, the tree's with ``release-1.2.rtl.patch`` applied in ``build/rel12/src``, is
synthesized as for a fresh layout (``build/rel12/synth.v``, with its stages beside it). The
changed end points and new registers are found as in release 1.1, by simulating both netlists
from common leaves (``scripts/eco_patch.py``). ``scripts/metal_patch.py`` then builds each change
from spare kinds:

* A changed end point keeps its release logic and gains an OR term, ``D' = D | (f1 & f2 ...)``,
  whose factors are release nets within 40 um of the end point, or a new register's output, or
  their complements. The factors are chosen greedily on the random patterns plus patterns from
  the SAT solver at which the end point differs. Each term is proved with the SAT solver, and a
  refused term adds its counterexample to the patterns before the search runs again.
* A new register's data cone is copied from the new netlist down to release nets, each reused
  net proved equal, and each library cell is mapped onto spare kinds by a fixed table (an
  ``AO32`` becomes ``NAND2``, ``INV`` and ``AO22``).
* The patched netlist is proved equal to the new one at every changed end point and new data
  input before any edit is written.

On the release 1.1 layout this gives the following (trial of the script on the netlists, before
any change of the database).

.. list-table::
   :header-rows: 1

   * - End point
     - Change
     - Spares
   * - ``u_reg_file.rdata[17]``
     - ``D | held & ~_036320_ & ~_036326_``, the last two nets the LAST_EXCISION decode and read
       enable of bit 16's path
     - ``NOR2``, ``INV``, ``NOR2``, ``AO22``
   * - ``u_reg_file.rdata[8]``
     - ``D | ~_036328_ & _036327_``, the CAPABILITY decode of the read enable
     - ``INV``, ``AO22``
   * - ``u_reg_file.last_held`` (new)
     - data ``(eco_stat_hold_net_237 & _015622_ & _063718_) | (held & net2495)``, load of
       ``pass_hold`` on ``excision_done`` or hold, with the core reset
     - ``SDFHx1`` and its ``AND2`` reset gate, ``INV``, ``NAND2``, ``INV``, ``AO22``

Twelve spares in three clusters (``spare_r2c8``, ``spare_r3c7``, ``spare_r3c8``) beside the
register file take the change, and the repair below adds one buffer (``spare_r5c1_buf0``). The
reset gate in front of the spare flop takes the data on both inputs, because the mapped cone
already holds the reset term.

Each spare takes the nearest free spare of its kind to the pins that it connects. The spare flop
is ``spare_r3c8_flop1``.

Clock and scan of the new flop
------------------------------

The flop's clock pin joins the leaf net of the nearest release register that shares its clock in
the new netlist (``clknet_leaf_94_core_clk``, which clocks
``u_sequencer.snapshot_occasion[3]``, 3 um away). That leaf gains one sink and is routed again.
In scan it follows ``u_sequencer.snapshot_occasion[14]`` in one of the shortest chains, off any
synchronizer, and takes the scan enable net of its successor. The chain keeps its inversion
count per flop, as every ``SDFH`` inverts. The sign-off's ``frozen`` check keeps
``clock_tree`` with the flop named under ``except``, since it is a new sink.

Routing and masks
-----------------

The stage ``metal_logic`` takes release 1.1's final database with its fill, makes the edits,
destroys the wires of every net that gained or lost a pin (the spares' tie nets, the reused logic
nets, the clock leaf, the scan nets), and routes them again incrementally on the release's layers.
It stops if any cell differs from the start in name, kind or place. The final stage writes the
database, netlist and parasitics without touching fill. ``scripts/metal_frozen.py`` then compares
the shapes of every net, layer by layer, between the start and final DEFs, and writes the
``frozen`` table with every layer that kept its shapes.

In run M6 the change routed 31 nets again and the router moved seven neighbours with them. The
long ``pass_hold`` route, the scan enable net and a few neighbours reach M7, so M1 to M7 and V1
to V6 change (13 masks) and V7, M8, V8, M9 and V9 are kept. Limiting the change's global routes
to M5 did not keep the detailed router off M6 and M7, and limiting the detailed router too broke
every existing wire above M5 (run M5).

Timing repair
-------------

Only wiring may repair timing: another route of a net, a spare buffer or inverter in a net, or a
different spare. Vt swaps and sizing change base layers and are not allowed. The stage
``metal_repair`` extracts the routed change, and every net of the change that sees more than the
library's 320 ps maximum transition at SS gets the free spare ``BUFx2`` nearest to its driver,
which takes the loads farther than 40 um. Then it routes the touched nets again, with the same
check that no cell changed.

In run M4 one net broke the limit: ``pass_hold`` comes from the combiner through release 1.1's
``INVx1`` (``eco_stat_hold_cell_238``, at 27, 89 um), and its new load ``spare_r3c8_nand1`` is
about 150 um away (357 ps at the far pin). The repair put ``spare_r5c1_buf0`` beside the
inverter, and the far load moved to its output. The sign-off's worst setup slack then moved from
+30.4 to +29.7 ps on the same path (``rpt_tready`` to ``head_data[1]``), because the input
delays' reference register changed with the new sink, as in run M2; the data path and capture
clock did not change.

Equivalence
-----------

The sign-off's ``equiv`` and ``rtl`` pair registers by function and pass. The team's own proof
pairs registers by name, and left ``last_held`` without a partner under its spare name (exit 2,
undecided). Its netlist copy now gives the spare flop the register's name, from the change's
report, and the proof passes.

The two sign-off checks and the own proof compare with release 1.2's own RTL, not the tree's:
the own proof reads the patched copy in ``build/rel12/src`` with the stages of its synthesis,
and the sign-off's design file ``design_1v2.json`` lists the same copy, with
``build/rel12/synth.v`` as ``files.synth``. The own reset and floorplan checks of release 1.2
read the copy too.
