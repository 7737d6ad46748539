R4: setup repair in placement and the M7 bands
==============================================

R4 ran an RTL update (81,447 cells, 15,700 registers) through detailed placement with the setup
repair from R3. Legalized placement missed by 8.6 ps and repair closed it at +48.6 ps. The SLVT
share rose from 8.2% to 12.4%, well under the 32% cap.

The same run moved the M7 bands east. The buffer reader spans x 53 to 133 um and the lane heads
sit at the west column, where we expect the worst congestion, so the band zone now starts at
46% of the core width. The flow places four bands of 20.48 um, each at the east end of an equal
share of that zone. The earlier band places were not recorded.

From the run log::

  legal (before repair): WNS -8.6, TNS -17.6, SLVT 8.2%, util 66.1%
  after repair: WNS +48.6, TNS 0, SLVT 12.4%, cells 85,882, util 66.2%
  M7 bands moved east to start at 0.46 of the width (reader spans x 53..133): 4 bands of 20.48
    at x 126.4, 159.5, 192.6, 225.7

.. list-table::
   :header-rows: 1

   * - Figure
     - Legalized
     - After setup repair
   * - Setup WNS
     - -8.6 ps
     - +48.6 ps
   * - Setup TNS
     - -17.6 ps
     - 0
   * - SLVT share
     - 8.2%
     - 12.4%
   * - Utilization
     - 66.1%
     - 66.2%
   * - Placed cells
     -
     - 85,882

The first band starts at x 126.4 um, so it still covers the last 7 um of the reader's span. The
bands were not checked against a congestion map, because no run has reached global routing, and
their coverage was not checked either. Against the die width of R2 the four bands cover 33.1%,
short of a third.
