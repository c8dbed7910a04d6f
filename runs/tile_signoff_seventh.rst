Tile sign-off, seventh pass
===========================

The tile's seventh back-end pass (record Tile back end, seventh pass) ended its detailed route
with 1,896 router violations, and its threshold ECO had crashed in the first swap.
This record covers the ECO's repair, the final stage, GDS and views of that route, and the
sign-off run on them.
The tile RTL is that of df67b8e; the flow is that of f1f0ff8.

Threshold ECO
-------------

The crash came from the global router's callback in ``dbInst::swapMaster``, which
``repair_timing`` arms and which had no router data on a database read after the detailed
route.
A session that swapped three cells with ``replace_cell`` alone ran through, and so did one that
ran ``global_route -start_incremental`` first, so the ECO now loads the router's state before
``repair_timing`` (65ed655).

Its first complete run took setup from -121.5 to -19.3 ps, but the final stage then read
-27.6 ps of setup and -15.4 ps of hold at FF on the same database.
Two causes were found and fixed in f1f0ff8:

- The ECO session read the constraints before the extracted parasitics, and the port budgets
  count from the mean clock arrival that the constraints measure when they are read, so the
  ports were timed against the unextracted tree.
  The session now reads the parasitics before and after the constraints, as the final stage
  does.
- The swaps sped up the buffers from the level-network inputs to the capture registers
  (``n3_in[215]`` through two BUFx2 to ``capture_lanes[215]``, -15.4 ps at FF), since the
  threshold swap does not look at hold.
  The 2,823 cells on paths with under 15 ps of hold slack now keep their threshold.

Even with both fixes, the database that the ECO session wrote after its extraction timed
differently in the final stage (hold -10.9 ps at FF against the ECO's -3.5 ps, mean latency
269.7 against 272.3 ps at SS).
The ECO session now writes only its list of swaps (``5_eco_swaps.tsv``), and a second session
(``flow/cfu_tile/eco_apply.tcl``) applies them to ``5_route.odb``, checking each cell's old
master; the final stage then reads the ECO's own figures exactly.

.. list-table::
   :header-rows: 1

   * - Figure
     - Route, no ECO
     - ECO, f1f0ff8
   * - Setup at SS
     - -121.5 ps, TNS -9.02 ns
     - -30.6 ps, TNS -1.00 ns
   * - Hold at FF
     - -3.5 ps, TNS -29.6 ps
     - -3.5 ps, TNS -29.6 ps
   * - Hold at SS
     - +19.9 ps
     - +19.9 ps
   * - SLVT
     - 5,857 of 47,112 (12.4%)
     - 7,205 (15.3%), 1,348 swaps
   * - Mean clock latency, SS and FF
     - 272.3 and 162.4 ps
     - 272.3 and 162.4 ps

The worst setup paths are now the level-network outputs (``g_level[0].result_r[32]`` to
``n0_out[32]``, -30.6 ps, against the 850 ps output budget with a 60 fF load), and the worst
hold path is unchanged.
The lookup, -121.5 ps before the ECO, meets.

The GDS merge warned on five wires whose end segments are shorter than half their width
(``Joining path ... because of short-edged begin or end segments``), which KLayout writes as one
shape of the same outline; the merge rule now lets that warning through and still stops on any
other.

Sign-off run
------------

The views were written from the final database one corner a session (``make tile-final
tile-route-image TILE_THREADS=5``), and the sign-off command ran on it with
``make signoff-tile SIGNOFF_THREADS=5`` (signoff 1.6d, 40 minutes).
The verdict is SIGNOFF FAIL with 21 checks passed; it failed on ``record``, because
``runs/signoff.csv`` still held the fourth pass's figures, and is open on routing, DRC, LVS,
slack and electrical.
``runs/signoff.csv`` now holds this run's figures.

.. list-table::
   :header-rows: 1

   * - Check
     - Fourth pass
     - Seventh pass with the ECO
   * - Setup at SS, register paths
     - -252.8 ps (lookup)
     - -1.4 ps, 17 of 10,715 endpoints (``n1_in[233]`` to ``g_level[1].result_r[26]``)
   * - Output setup at SS
     - -45.2 ps
     - -29.2 ps, 100 of 224 endpoints (``n0_out[32]``), TNS -0.85 ns
   * - Hold at FF, both modes
     - +3.9 ps
     - -3.8 ps, 21 endpoints (``grp_rs2[22]`` into ``in_grp_rs2[22]``)
   * - Slew over 320 ps
     - 29 pins at SS, worst 338.4 ps
     - 66 pins at SS, 51 at FF, worst 386.6 ps (``_52225_/A2``)
   * - Drop at 32.24 mW (TT workload)
     - 0.518% VDD, 0.496% VSS
     - 0.485% VDD (3.39 mV), 0.445% VSS
   * - LVS shorts
     - 77
     - 162, VDD and VSS to signal nets among them
   * - Router rules
     - 602 markers
     - 1,853 markers (M2 end-of-line keep-out 423, M2 shorts 226, M3 189, M4 187)
   * - DRC, sampled windows
     - 10 markers in 4 rules
     - 43 markers in 6 rules (M4.S.2 18, V5.S.1-2-3 9, M5.S.2 8, M4.S.1 4, M4.AUX.3 2,
       V4.S.1-2-3 2)
   * - Cells in the sign-off netlist, placed area
     - 41,966 synthesized, 6,023.5 um2
     - 41,478 synthesized, 5,920.8 um2

Placement, size, design, structure, grid, crossings, equivalence, parasitics, corners, RTL,
coverage, bench, power, drop, gate-level simulation, exceptions, constraints, clocks, SDC and
mutants pass.
The router's violations and the LVS shorts are the detailed route's (1,896 at its end, record
Tile back end, seventh pass), and the DRC markers sit at them.
The worst slew is on ``net10906``, one BUFx6f (``place10906``) that drives the select pins of 35
OA222 cells of a 33-bit pick; the other 65 pins were not analysed.

The project's SLVT check (``make check-vt-share``) passes on this database: 7,205 SLVT of 47,112
standard cells (15.29%) in the tile and 6,354 of 22,685 (28.01%) in the top's placement of
a5c77ee.

What was not run
----------------

More detailed-route passes on this route, an ECO for the output budget, the last hold endpoints
and the slews, and a sign-off run of the top, whose detailed route stopped (record Top back end
to GDS, first pass).
