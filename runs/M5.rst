M5: keeping M6 and M7 out of the metal-only change
==================================================

The first ``metal_logic`` stage of run M4 changed shapes on M1 to M7 and V1 to V6. Of the 36 nets
whose wiring changed, 30 are the change's own (new nets, the spares' tie nets, the reused logic
nets, the clock leaf and the scan nets), and six are neighbours that the detailed router ripped
up and routed again. Five nets reach M7: the long ``pass_hold`` route (``eco_stat_hold_net_237``,
about 150 um), the scan enable net ``net3055`` and three neighbours. Two trials tried to keep M6
and up as they were, each on the same edits in a scratch folder (``build/metal-try2``).

.. list-table::
   :header-rows: 1

   * - Trial
     - Setting
     - Result
   * - Global route limited
     - ``set_routing_layers -signal M2-M5 -clock M4-M5`` before the incremental global route;
       detailed route on the release's M2 to M7
     - The touched nets' guides lay on M1 to M5 only (checked on five nets, the long one
       included), but the detailed router still put four of them on M6 and M7 and rerouted five
       neighbours there: 35 nets, the same 13 layers changed
   * - Detailed route limited too
     - as above, and ``detailed_route -top_routing_layer M5``
     - 4,614 violations in the first pass, rising to 49,653, because every existing M6 and M7
       wire then lies outside the router's layers (the trap of lowering the top layer on a
       routed database)

Neither keeps the upper masks, so both settings were taken out again and the stage routes with
the release's layers. Release 1.2 therefore changes 13 of the 18 metal and via masks (M1 to M7,
V1 to V6) and keeps V7, M8, V8, M9 and V9, which the sign-off's ``frozen`` check holds.

Not tried: holding every other net as a special net in a scratch session read from DEF, routing
only the changed nets and splicing their wiring back, which would keep the neighbours' shapes
and might keep the upper layers. That is left for a later release.
