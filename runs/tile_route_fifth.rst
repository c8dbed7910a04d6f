Tile back end, fifth pass
=========================

This pass builds the tile on the outline of the three-channel plan (run record Top global route
on the three-channel plan), 196.992 x 53.460 um with 190 rows instead of 190.080 x 55.350 um
with 197, at the same 52.0% utilization.
The flow, the RTL (frozen at 48bb79b) and the pin plan are otherwise those of the fourth pass,
so the pass shows what the wider and lower outline does to the tile on its own.
It ran from the committed flow at 6 threads (``make tile-grt TILE_THREADS=6``) in a build of
its own, and was stopped after the global route, because a detailed route takes about four
hours at 12 threads and could not end within the session.

Floorplan
---------

The floorplan script placed every pin of the plan on the new outline::

    floorplan: scan cell area 5205.0 um2, die 196.992 x 53.460 um, 190 rows, utilization 52.0%
    pins: no two M6 pin shapes in each other's end keep-out
    pins: inner edge 613 of 894 places, facing edge 358 of 3277 places, corridor 576 shapes up to x = 44.11 um

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Fourth pass
     - Fifth pass
   * - Placement, setup after repair
     - -26.0 ps
     - -19.4 ps
   * - Clock tree, setup (TNS)
     - -48.9 ps (-10.4 ns)
     - -57.9 ps (-13.2 ns)
   * - Clock tree, hold at FF
     - +8.4 ps
     - +8.8 ps
   * - Mean clock latency at SS
     - 278.5 ps
     - 285.1 ps
   * - Global route, congested cells
     - 0
     - 0
   * - Global route before repair
     - -161.3 ps
     - -147.9 ps
   * - Global route after repair (TNS)
     - -209.0 ps (-30.7 ns)
     - -191.1 ps (-33.7 ns)
   * - Hold at FF after repair
     - +5.6 ps
     - +5.5 ps
   * - Cells, SLVT share
     - 48,556, 11.1%
     - 48,513, 10.0%

The worst path on the global routes is again a group field into the lookup, now
``grp_rd[13]`` to ``r1_operand_b[40]``, so the new outline neither fixes nor worsens the
tile's port paths.

What was not run
----------------

No detailed route, GDS, views or sign-off run of this pass.
