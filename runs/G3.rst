G3: scan chains ordered by clock leaf
=====================================

Run G2 found 4,239 hold buffers on scan paths, nearly all on hops between flops of different
clock leaves. The chains are stitched by location before the tree exists, so ``flow/cts.tcl`` now
orders each chain again once the tree stands (``flow/scan_leaf_order.tcl``, grade setting
``scan_order_by_leaf``), before any repair. Each chain keeps its flops, its register-clock part,
its lockup latch and its pins, and only the order inside each part changes: the flops of one leaf
follow each other, and the leaves keep the order in which the chain first reached them. A
synchronizer's three stages stay together. Inverter pairs and buffers that placement put in front
of a scan input are followed, and any left driving nothing are removed.

The run is ``make grade-finish`` at 8 threads on commit 31c6904 (the same layout as a first trial
from G2's placement, which it equals cell for cell).

.. code-block:: text

   scan order: hops between leaves 8299 -> 1255

.. list-table::
   :header-rows: 1

   * - Figure
     - G2
     - G3
   * - Cells after the clock tree
     - 92,736
     - 90,075
   * - Final cells
     - 97,261
     - 93,420
   * - Final setup, flow (ps)
     - +16.9
     - +20.6
   * - Final hold, flow (ps)
     - +9.8
     - +10.0
   * - SLVT share
     - 11.9%
     - 12.7%
   * - Utilization
     - 68.8%
     - 68.0%
   * - Overflow at global route
     - 1 track
     - 5 tracks
   * - Hold buffers
     - 8,135
     - 4,411
   * - at SRAM pins
     - 44
     - 39
   * - at ports
     - 29
     - 13
   * - on scan paths
     - 4,239
     - 642
   * - others
     - 3,823
     - 3,717

Of the remaining scan hold buffers, 614 sit on hops between leaves (483 scan inputs) and 44 on
hops within one. The others are mostly on flop-to-flop paths through one inverter (946 sinks are
inverter inputs, 282 are D pins) in the delay lines and counters, on hops between leaves as well.
They were left, since ordering the tree's clusters by the data paths is a change to the tree
builder's own clustering.

The own checks on this layout (``checks.mk`` with the grade's variables) pass: the scan shift
simulation shifts a pattern through all 16 chains (1,010 or 1,011 flops each), every scan flop is
in one chain, clocks reach every one of the 16,200 sinks, and the SLVT share is 12.7% at the end.
The excision loop, timed on the flow's parasitics, has +28.1 ps of setup at SS and +12.8 ps of hold
at FF. The starting utilization of the grade's netlist is 61.6%, inside 62 +- 1, so the grade
lists no floorplan miss (``tests/misses_1g6``).
