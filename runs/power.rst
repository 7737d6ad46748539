Workload power by unit and cell group
=====================================

``scripts/power_breakdown.py INSTANCES.tsv NETLIST.v 2`` splits the sign-off's instance power of
the workload run (``power/instances.tsv``) by unit and by group. Registers and macros keep their
hierarchical names in the flat netlist. A logic gate is charged to the unit of the named cells
that its output reaches first, and clock tree and hold buffers that the flow inserted form
groups of their own. The instance file leaves out the 2 mW that the specification adds for each
SRAM (32 mW), so its total is that much below the sign-off's power figure.

.. list-table:: Sign-off run S2 (layout R11), mW at SS
   :header-rows: 1

   * - Unit
     - SRAM
     - Clock tree
     - Sequential
     - Hold buffers
     - Combinational
     - Total
   * - Both lanes
     - 52.0
     -
     - 22.6
     -
     - 25.6
     - 100.3
   * - Clock tree (flow)
     -
     - 9.7
     -
     -
     -
     - 9.7
   * - Combiner
     -
     -
     - 3.8
     -
     - 0.4
     - 4.2
   * - Mask memory
     - 4.2
     -
     -
     -
     -
     - 4.2
   * - Report FIFO
     -
     -
     - 1.6
     -
     -
     - 1.6
   * - Detector, other
     -
     -
     - 1.5
     -
     - 0.1
     - 1.5
   * - Hold buffers (flow, 6,609)
     -
     -
     -
     - 1.5
     -
     - 1.5
   * - Buffer banks, statistics memory
     - 2.8
     -
     -
     -
     -
     - 2.8
   * - Buffer reader
     -
     -
     - 0.8
     -
     - 0.2
     - 1.0
   * - All
     - 59.0
     - 9.8
     - 32.8
     - 1.5
     - 26.9
     - 129.9

Where the power goes: the six IFFT delay-line register files take 44.5 mW, all of it the clock
energy that their Liberty views give for every edge on the read and write clocks, and the lanes
clock them in every cycle that data moves through the IFFT. Their clocks already stop with each
lane's gate. A register costs about 1.6 uW of clock power at 1.5 GHz whether it loads or not, so
the 32.8 mW of sequential power is mostly clock pins, and the lanes' pipeline registers load in
every cycle. The waste that the report shows is in register banks that load under an enable and
hold their value most of the time: 5,205 such flops took 8.2 mW, led by the report FIFO (1,040
flops, 1.6 mW), the combiner's capture and sum banks and the buffer reader's group register.
The 6,609 hold buffers took 1.5 mW, 1.2% of the total.

Fix: 39 clock gates in front of those banks (2,832 flops), each opened by the bank's old load
condition (commit "RTL: clock gates on register banks ..."). The FIFO gates open about never,
the combiner's about 2 to 5% of the cycles.

.. list-table:: Before and after, sign-off figures
   :header-rows: 1

   * - Figure
     - S2 (layout R11)
     - S3 (layout R17)
   * - Power on the workload
     - 161.9 mW
     - 157.4 mW
   * - Sequential power
     - 32.8 mW
     - 28.7 mW
   * - Clock tree power
     - 9.8 mW
     - 9.1 mW
   * - Combiner, all groups
     - 4.2 mW
     - 1.8 mW
   * - Synthesized cells
     - 81,941
     - 78,711
   * - Hold buffers (flow)
     - 6,609
     - 8,262

The hold buffers rose by 1,653 with the new gates, and cost 0.2 mW more; the cause was not
analysed. Not done: the detector's 256 holding flops (0.4 mW), whose enable is a
32-bit compare, and gates on banks under 64 flops. The workload itself is unchanged.
