R3: full-adder chains in the twiddle multiplier
===============================================

After an RTL update (81,371 cells) the same flow placed with a WNS of -89.6 ps and a TNS of
-920 ps. The worst paths ran in the lane 1 twiddle multiplier from the sine and cosine inputs
into the partial-product sum, where synthesis had built chains of ``FAx1`` full adders. The
first ``FAx1`` alone took 132 ps.

We tried two fixes. Barring ``FAx1`` in synthesis removed the chains but grew the netlist to
99,066 cells and 26,337 um2, about 1,900 um2 more, so it was rejected for its size. Setup repair
after legalization, with a 10 ps margin, closed the placed timing at +47.3 ps in 7 s and took
SLVT to 9.6%, so it was kept as a step of detailed placement.

From the run log and the trial's timing report::

  placed: WNS -89.6, TNS -920.0; worst g_lane[1] u_twiddle1 sine/cosine[12] -> middle[*][30]
  cause: FAx1 full-adder chains in the partial-product sum (132 ps on the first FAx1)
  worst slack max -89.62
  tns max -920.05

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed as before
     - Trial a, no ``FAx1``
     - Trial b, setup repair
   * - Synthesized cells
     - 81,371
     - 99,066
     - 81,371
   * - Synthesis area
     -
     - 26,337 um2
     -
   * - Setup WNS
     - -89.6 ps
     - not placed
     - +47.3 ps
   * - Setup TNS
     - -920.0 ps
     - not placed
     - 0
   * - SLVT share
     -
     -
     - 9.6%

The run log gives no placed figures for trial a, which was judged on its synthesis figures.
With trial b the partial-product sum relies on repair rather than on its own structure. Hold and
the clock tree were not run.
