G4: static drop at both bump alignments, and M7 straps west of the bands
========================================================================

The grade is judged with the chip's bump array as the integration notes state it (VDD bumps first
at 12.5 um, VSS at 37.5 um) and shifted by half a pitch (VDD first at 37.5 um, VSS at 12.5 um),
with ``signoff run signoff/prach_1g6.toml --only power,ir`` and ``-D bumps=_shifted`` for the second
(``signoff/power_sources_shifted.toml``, from ``scripts/power_sources.py --shifted``). The workload
is the grade's own, at 625 ps, with 2.14 mW for each SRAM.

With the shifted array the lowest VDD bumps stand 37.5 um above the south edge, and the south
strip of the die, where both lanes' delay lines and their clock buffers are, is fed from above
along the M9, M7 and M5 straps. Release 1.2 carries one VDD and one VSS M7 strap every 5.4 um west
of the bands. A first trial doubled that (pairs every 2.7 um, grade setting ``m7_strap``) on run
G2's flow and took the shifted VDD drop from 2.99% to 2.77%, at the cost of more crowding at the
first global route (8,958 against about 8,700 tracks of overflow before the router's passes, 76
tracks left on G2's trial and 3 here) and 3 ps of setup in that trial.

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Power (mW)
     - Stated VDD
     - Stated VSS
     - Shifted VDD
     - Shifted VSS
   * - G2 probe
     - release 1.2's
     - 167.8
     -
     -
     - 3.108%
     -
   * - G2
     - grade, M7 as release 1.2
     - 170.5
     -
     -
     - 2.988%
     - 2.335%
   * - G3
     - scan chains by leaf
     - 170.0
     - 2.246%
     - 2.670%
     - 2.983%
     - 2.303%
   * - G4
     - G3 with M7 pairs every 2.7 um
     - 170.4
     - 2.194%
     - 2.874%
     - 2.737%
     - 2.417%

At the stated alignment G4's VSS got worse, at the SRAM of lane 1's delay line (147.184, 8.88). The
extra pair that the grid puts as close to the first band as the clearance allows now overlapped
the last regular pair, and its VSS strap (x 146.168) was dropped, so the nearest VSS strap to that
SRAM moved 1.45 um west. With ``m7_pairs_from_band`` the grade's pairs are counted back from the
band instead, so the last regular pair stands where release 1.2's extra pair stands (VSS 146.168,
VDD 147.256) and the 2.7 um pitch continues west from it. The figures of that grid are in G5.

The worst point at the shifted alignment is lane 1's 32x46 delay line and its clock buffer
(142.5, 16.5), as the review of the plan foresaw. The grid change stays on M7 outside the bands,
so the M9 straps (the LEF's power pins), M8 and the bands are release 1.2's.
