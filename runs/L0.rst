L0: release 1.2 by cause, the baseline of the 1.5 GHz recovery
================================================================

Release 1.2's routed layout (final DEF SHA-256 ``cbcf6c41...``, rebuilt by ``make signoff-1.2``)
read with the project's own scripts, on the workload and counts that release 1.5 is judged by.
The power figures are those of the sign-off's power check of run S11 (``SIGNOFF PASS
prach_metal`` on ``a78a92a``, with the locked testbench): its instance table
``power/instances.tsv``, whose standard cells and macros add up to 125.78 mW, and the 32 mW that
the specification adds for the 16 SRAMs, 157.78 mW in all. Nothing was changed in any layout.

Commands
--------

``make lp-baseline LP_BASE_POWER=<S11's build>/signoff/prach_metal/power/instances.tsv
CHECK_THREADS=4`` in the project folder, whose ``build/metal`` held release 1.2's layout, and
which runs, into ``build/reports-lp/baseline``:

.. code-block:: text

    python3 scripts/hold_buffers.py build/metal/final.def
    # scripts/hold_hops.tcl at FF and SS in function and shift mode, then
    python3 scripts/hold_hops.py func_FF.tsv --buffers-report hold_buffers.txt --also func_SS=... \
      --also shift_FF=... --also shift_SS=... --stage cts=build/rel10/cts.def ... \
      --stage release_1.1=build/eco/final.def --stage release_1.2=build/metal/final.def
    python3 scripts/cell_groups.py build/metal/final.def --power instances.tsv
    python3 scripts/power_breakdown.py instances.tsv build/metal/final.v 2

``scripts/cell_groups.py`` is new: it sorts the cells by group and threshold voltage with the
kit's LEF sizes, and its total without the tap cells, 14,554.09 um2 over 93,851 cells, is the
sign-off's ``cell_area_um2`` and ``placed_cells`` of S7 and S11 to the digit.

Hold buffers by cause and by need
---------------------------------

8,558 hold buffers: SRAM pins 268, ports 6, scan 4,396, others 3,888, all LVT. At FF in function
mode, as the flow repairs it, with each chain's hold buffers taken off its binding path (run H1's
method, 4,860 chains):

.. list-table:: Buffers as built and what the hops ask for (func, FF)
   :header-rows: 1

   * - Hop
     - As built
     - Need at 0 ps
     - at 5 ps
     - at 10 ps
     - at 0 ps with zero skew
   * - Into memory
     - 3,418
     - 2,018
     - 2,418
     - 2,829
     - 850
   * - From port
     - 290
     - 90
     - 133
     - 150
     - 38
   * - Scan input
     - 4,446
     - 589
     - 1,463
     - 2,921
     - 0
   * - Register to register
     - 345
     - 2
     - 10
     - 61
     - 0
   * - All
     - 8,499
     - 2,699
     - 4,024
     - 5,961
     - 888

(The 59 buffers missing from the first column lie on chains without a function path; shift mode
needs them.) By class, 3,564 buffers lie on hops that meet hold without them (none needed),
2,780 on short paths, 1,810 on skew that derates make, 345 on nominal skew. Release 1.0's tree
stage put in 6,183 of them on placement estimates at a 10 ps margin, global routing 2,054, the
routed hold ECO 319, the two ECOs of releases 1.1 and 1.2 two. The memory views hold their inputs
for 50.0 ps at every binding path; with a 25 ps hold the memory hops would need 340 buffers in
place of 2,018. The median hop into a memory is launched at 130.8 ps and captured at 157.7 ps, so
its skew after CRPR is 14.2 ps, 5.8 ps of it nominal, the rest derates.

Cell area by group
------------------

.. list-table:: Release 1.2, um2 (sign-off's cell area: taps left out)
   :header-rows: 1

   * - Group
     - Cells
     - Area
     - SLVT cells
     - LVT cells
   * - Logic
     - 65,277
     - 7,521.12
     - 6,835
     - 58,442
   * - of which setup repair buffers
     - 2,551
     - 245.79
     -
     -
   * - Registers
     - 15,833
     - 5,785.75
     - 989
     - 14,844
   * - Clock tree and clock gates
     - 909
     - 201.89
     - 27
     - 882
   * - Hold buffers
     - 8,558
     - 730.43
     - 0
     - 8,558
   * - Spares
     - 2,176
     - 266.87
     - 0
     - 2,176
   * - Tie cells
     - 1,098
     - 48.03
     - 0
     - 1,098
   * - Total
     - 93,851
     - 14,554.09
     - 7,851 (8.4%)
     - 86,000

The 6,797 tap cells (198.20 um2) are outside the figure. No cell is RVT. A hold buffer takes
0.0853 um2 on average, so 8,558 down to 3,000 would save about 474 um2.

Power by group and leakage by threshold voltage
-----------------------------------------------

.. list-table:: S11's workload at SS, standard cells, mW
   :header-rows: 1

   * - Group
     - Total
     - Leakage
     - SLVT leakage
     - LVT leakage
   * - Logic
     - 27.139
     - 0.812
     - 0.336
     - 0.476
   * - Registers
     - 28.813
     - 0.529
     - 0.166
     - 0.362
   * - Clock tree and gates
     - 9.126
     - 0.046
     - 0.014
     - 0.032
   * - Hold buffers
     - 1.692
     - 0.100
     - 0
     - 0.100
   * - Spares
     - 0.024
     - 0.022
     - 0
     - 0.022
   * - Total
     - 66.793
     - 1.509
     - 0.517
     - 0.992

An SLVT cell leaks 65.8 nW on average and an LVT cell 10.7 nW. The macros take the other
58.99 mW of the table (2.06 mW of it leakage) and the stated 32 mW. A hold buffer costs
0.198 uW on the workload, so 5,558 fewer would save about 1.1 mW.

By unit (``scripts/power_breakdown.py``, mW): both lanes 100.89 (52.03 SRAM, 22.82 sequential,
26.04 combinational), the flow's clock tree 9.00, the mask memory 4.17, the combiner 1.82, the
hold buffers 1.69, the detector 1.53, the buffer's two halves 1.15 each, and 4.39 for the rest.
The full tables are in ``build/reports-lp/baseline`` of the run (not committed).

What it gives the recovery
--------------------------

* Scan (4,396 buffers, 589 needed at 0 ps): order the chains by clock leaf.
* Memories (3,418 buffers, 2,018 needed at 0 ps, 850 at zero skew): clock the SRAMs no later
  than their write registers.
* 3,564 buffers on hops that need none, most of them put in on placement estimates at a 10 ps
  margin: repair before routing only as far as the estimates' error asks.
* Leakage is 1.51 mW of standard cells, a third of it in SLVT's 8.4% of cells, and no cell is RVT.
