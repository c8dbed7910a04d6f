Tile sign-off, fourth pass
==========================

The sign-off command ran on the routed tile of the fourth back-end pass (run record Tile back
end, fourth pass), after its GDS and its three timing views had been written from the final
database, each view in a session of its own (``make tile-final TILE_THREADS=4``, then
``make signoff-tile SIGNOFF_THREADS=4``, signoff 1.6d).
The commit is 2f6c9f6 with the tile RTL frozen at 48bb79b.

Result
------

The verdict is SIGNOFF FAIL with 19 checks passed.
Drop and clocks now pass, so their pending rows were removed, and the run failed on those two
rows (``nothing fails under the pending row``) and on ``record``, since ``runs/signoff.csv``
had no row for the tile.
The open items are routing, DRC, LVS, slack and electrical.

.. list-table::
   :header-rows: 1

   * - Check
     - Third pass
     - Fourth pass
   * - Drop, VDD
     - 7.12%
     - 0.518% (3.63 mV at ``place5786``, 13.4 um, 25.7 um)
   * - Drop, VSS
     - 8.25%
     - 0.496%
   * - Setup at SS
     - -168.5 ps
     - -252.8 ps (776 of 9,926 endpoints), ``grp_rs2[20]`` to ``r1_operand_b[6]``
   * - Output setup at SS
     - not listed
     - -45.2 ps, ``g_level[3].result_r[26]`` to ``n3_out[26]``
   * - Setup at TT
     - not listed
     - -43.2 ps
   * - Hold at FF
     - met
     - +3.9 ps
   * - Port skew at SS
     - within 50 ps
     - 34.3 ps
   * - LVS shorts
     - 287
     - 77
   * - DRC, sampled windows
     - 140 markers in 9 rules
     - 10 markers in 4 rules (M4.S.1, M4.S.2, M5.S.2, V4.S.1-2-3)
   * - Router rules
     - not counted
     - 602 markers
   * - Slew over 320 ps
     - the unbuffered scan input
     - 29 pins at SS, worst 338.4 ps
   * - Mutants
     - 12 of 30, 8 of 20
     - passed (28 of 30, 17 of 20 in the run Mutants, fourth run)
   * - Power at the workload
     - 31.6 mW
     - 31.1 mW

The drop run was fed at the 380 M6 points on each net where the top's M7 straps land on the
worst instance (``signoff/cfu_tile_power.toml``), and it agrees with the scratch estimate of
0.53% and 0.54% made on the global routes.
The 29 slew pins are the scan-enable inputs of level-stage select registers
(``g_level[2].g_execute.select_a_r``), at the end of the scan-enable tree.
The DRC and LVS misses lie where the detailed route ended with violations, mostly between
x = 100 and 165 um near the facing edge.

What was not run
----------------

The deck ran on 36 of the tile's 120 windows, as the command samples it.
No ECO was tried on this route, because the fifth pass on the new outline replaces it.
