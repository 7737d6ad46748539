R18: early SRAM clocks fed one leaf later
=========================================

After the tree is built, the clock tree stage compares each SRAM clock buffer's pins with the
mean register arrival of ``core_clk`` at SS. A buffer more than 25 ps ahead is moved from the
input of the leaf buffer to the leaf net itself. In this run one buffer moved:

    SRAM clock buffer sram_clock_9_buffer 60.7 ps ahead of the mean register arrival 259.1 ps: fed from clknet_leaf_0_core_clk

.. list-table::
   :header-rows: 1

   * - Figure (own clock check, SS, extracted)
     - R17
     - R18
   * - Latency over every sink, min to max
     - 185.9 to 259.3 ps
     - 223.9 to 258.6 ps
   * - Skew over every sink
     - 73.5 ps
     - 34.6 ps
   * - Skew over registers alone
     - 33.7 ps
     - 34.6 ps

``make THREADS=8 finish``: 91,376 cells, 67.3%, setup +28.4 ps and hold +10.0 ps in the flow, no
router marker. This is the layout that the closing run rebuilds from a clean checkout (run S4).
