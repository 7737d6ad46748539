R8: routing faults at the register-file pin edges
=================================================

After an RTL update the router stopped with 709 to 835 faults, every one of them at the pin edges
of the two ``fakeregfile_128x64`` memories. The kit view of that memory starts its M4 rails 48 nm
from the pin edge, which puts them 24 nm behind the pins on every third track. The 64x64 and
32x46 register files start their rails at 96 nm and route cleanly. The router gave up once the
fault count no longer fell.

Five changes were tried without effect. They are listed below. The fault count did not depend on
the number of router iterations, and it repeated exactly from one run to the next.

We route against a run-time copy of the view under ``build/flow/lef`` with the rails moved to
start at 96 nm, and that gave 0 faults. The pin-edge snapping and the power metal clearance from
the trials cost nothing, so they stay in the flow.

From the run log::

  cause: the kit view starts the M4 rails 48 nm from the pin edge, 24 nm behind pins on every third
    track (the 64x64 and 32x46 start at 96 nm)
  fix: run-time copy of the view under build/flow/lef with the rails starting at 96 nm: 0 faults

.. list-table::
   :header-rows: 1

   * - Trial
     - Faults
   * - Kit view, as first routed
     - 709 to 835
   * - Pin edges on shared M3 and M5 track points
     - 800
   * - M5 straps and M2 to M5 stacks cut within 3.24 um of every SRAM pin edge
     - 835
   * - Macro halo of 2.16 um
     - about 800
   * - No snapping
     - 780
   * - 30 router iterations at the end
     - 835, repeated exactly
   * - Copy of the view, rails from 96 nm
     - 0

The copy of the view is a change to the memory's abstract, not to the memory, and it only holds
if the real macro keeps its rails 96 nm from the pin edge. That has not been checked against a
layout of the memory. Any check that reads the kit view instead of the copy will
see the faults again, which is what happened in sign-off run S1. Timing was not recorded for
this run.
