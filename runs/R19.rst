R19: hold ECO first, then the setup ECO
=======================================

The ECO stages run in the other order: ``eco_hold`` (FF alone, margin 5 ps) reads the routed
database, and ``eco_setup`` (SS and FF, both modes, margin 28 ps) reads its result. ``make
THREADS=8 finish``: the hold ECO added 319 buffers, the setup ECO resized 18 cells on 21
endpoints, the router left no marker, 91,374 cells, 67.3%, setup +28.4 ps and hold +9.3 ps in
the flow.

``signoff run signoff/prach.toml --only slack -D layout=build/snap_r19 --out build/signoff-r19``:

.. list-table::
   :header-rows: 1

   * - Figure
     - S4 (layout R18)
     - R19
   * - Setup, func SS (``rpt_tready`` to ``head_data[1]``)
     - +22.3 ps
     - +28.4 ps
   * - Hold, worst (FF)
     - +9.8 ps
     - +9.2 ps

The two hold buffers are still on the ``rpt_tready`` path. Which of the 18 resized cells lie on
it was not looked at.
