Tile back end, third pass
=========================

This pass rebuilt the tile from its floorplan with the corrected corridor stubs (591e5d5),
through placement, the SLVT clock tree, global route and a detailed route of four passes,
and on to the final database, parasitics, timing views and GDS, so that each stage has run
once at full size.
The RTL is that of 5a5511a.
Every figure is at SS for setup and FF for hold, with both corners loaded, the clock
propagated, 5% derates and the functional constraints.

Corridor stubs
--------------

The second pass ended its seventh detailed-route pass with 1,062 violations, 826 of them on
M6, and 471 of those M6 end keep-out (EOLKEEPOUT in the technology: a wire end narrower than
50 nm keeps metal out 32.25 nm to its sides and 48 nm along).
The corridor's lane inputs were 80 nm M6 stubs on two adjacent tracks, 32 nm apart, each
stub overlapping its neighbours' ends: a count of the floorplan's own pin shapes found 704
pairs inside each other's keep-out, which no route can mend.
The stubs now use the first and third of five free tracks in their band and the own-lane bar
the fifth (``flow/cfu_tile/pins.tcl``), the floorplan stops on any such pair, and ``make
check-pins`` runs the count in CI (``make check-pins-bad`` shows it failing on a copy with
one stub added).
The new floorplan has no such pair.

Flow and figures
----------------

``make tile-grt TILE_THREADS=8`` from the floorplan, then ``make tile-route TILE_THREADS=12
TILE_ROUTE_ITERATIONS=3``; the route's ``-droute_end_iter 3`` ran passes 0 to 3.
A first route of this database at 8 threads with 6 as the limit was stopped in its second
pass, since it would not have ended within the session; its first pass gave the same count.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS at FF (ps)
     - Cells
     - Note
   * - Placement
     - -14.3
     - -0.31
     - +24.4 (SS, ideal clock)
     - 47,115
     - landing check of 48bb79b: -17.3 ps, 47,031 cells
   * - Clock tree and hold repair
     - -48.5
     - -8.5
     - -5.8
     - not counted
     - mean latency 273.9 ps at SS, 165.6 ps at FF
   * - Global route, before repair
     - -120.9
     - -20.8
     - -13.9
     - not counted
     - latency 293.6 ps at SS
   * - Global route, after two repair rounds
     - -129.9
     - -21.9
     - +7.9
     - 49,203 (SLVT 7.9%)
     - no overflow, no slew violation

Detailed route
--------------

The route fills the rows, then routes M2 to M6 along the global guides.
Violations after each pass, against the second pass's route of the old floorplan:

.. list-table::
   :header-rows: 1

   * - Pass
     - Second pass (old stubs, 8 threads)
     - This pass (12 threads)
     - Time this pass
   * - 0
     - 35,098
     - 35,432
     - 32 min 37 s (the landing check ran beside it)
   * - 1
     - 14,148
     - 14,587
     - 47 min 43 s
   * - 2
     - 13,579
     - 13,674
     - 41 min
   * - 3
     - 2,826
     - 2,545
     - 42 min 51 s

The route stopped after pass 3 as set, and wrote ``5_route.odb`` with 2,545 violations.
The antenna check on its wires found no violation.

The corrected stubs did not remove the M6 markers.
Of the 893 M6 markers after pass 3 (525 end keep-out, 149 shorts, 112 spacing, 107
end-of-line), 890 lie in the corridor, the inner 40 um, in the eight stub bands, and every
one of them is between two lane-input nets (``n*_in``) of the corridor.
A short such as ``n0_in[171]`` against ``n0_in[237]`` on a stub track shows the router
leaving one stub along M6 into the next stub of the same track, 48 nm away, instead of
dropping to M5 under it.
So the cause is access to the 80 nm stubs, not the stubs' spacing to each other.
Spreading the eight lanes over more tracks, or longer stubs that take a via from M5, is the
next change; it was not tried in this pass.
The other 1,652 markers lie outside the corridor, mostly end keep-out and spacing on M2 to
M4 (M2 582, M3 416, M4 256), the same kinds that the second pass cleared from pass 3 to 6.

Final stage
-----------

``make tile-final`` wrote ``6_final.odb``, the netlist, the DEF, one SPEF for each corner
(ASAP7 has one rule set, so the three are equal) and the GDS.
The GDS merge first stopped on a duplicate ``cfu_tile`` macro, because KLayout reads every LEF
in the DEF's folder, where the tile's own abstracts lie; the DEF is now streamed from a folder
of its own (``flow/cfu_tile/rules.mk``).

On the extracted parasitics: setup -167.4 ps, TNS -35.4 ns at SS, hold +3.0 ps at FF and
+8.5 ps at SS, mean clock latency 266.1 ps at SS and 164.2 ps at FF, 49,203 cells, 7.9%
SLVT.
The worst path is still an input, ``grp_rs2[20]`` into ``r1_operand_b[3]``: the port budget's
350 ps counts from a launch latency of 285.5 ps while the capture register is clocked at
238.1 ps, and one OA211x2 behind a 26 fF wire takes 113 ps.
Setup is 37.5 ps worse than on global routes (-129.9 ps), on a route with 2,545 violations.

Sign-off run
------------

``make signoff-tile SIGNOFF_THREADS=6`` on this dirty route, started at the end of the session.
Excerpt of the items that had finished when these records were written (the run continued,
and its verdict and the checks not listed here are not recorded):

.. code-block:: text

   PASS  placement    4 of 4 items passed, 47 s
   PASS  size         2 of 2 items passed, 60 s
   PASS  structure    6 of 6 items passed, 72 s
   PASS  grid         7 of 7 items passed, 81 s
   PASS  design       14 of 14 items passed, 83 s
   PASS  crossings    2 of 2 items passed, 183 s
   PASS  bench        4 of 4 items passed, 243 s
   FAIL  lvs          6 of 7 items passed, 367 s
           fail shorts: 287 shorts: VDD to _18807_ to _21356_ to _22355_, VSS to _12528_ ...
   PASS  parasitics   3 of 3 items passed, 773 s
   FAIL  electrical   12 of 13 items passed, 774 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[0]
   OPEN  slack        26 of 30 items passed, 774 s
           fail setup/func/SS: -0.16852 ns, grp_rs2[20] to r1_operand_b[3]$_DFF_P_/D; 774 of 9926 endpoints miss
           fail output_setup/func/SS: -0.049337 ns, g_level[0].result_r[29]$_DFF_P_/QN to n0_out[29]; 130 of 224
   PASS  corners      11 of 11 items passed, 775 s
   PASS  coverage     3 of 3 items passed, 775 s
   PASS  equiv        5 of 5 items passed, 1243 s
   PASS  gatesim      2 of 2 items passed, 1389 s
   PASS  rtl          5 of 5 items passed, 1391 s
   OPEN  routing      4 of 33 items passed, 1918 s
   FAIL  drc          3 of 12 items passed, 2015 s
           fail rule/M6.S.2: 50 of 'Min. horizontal spacing between M6 : 40nm' at (36.60, 31.12) ...
   PASS  power        3 of 3 items passed, 2032 s

Two more checks ended before the session did:

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 2225 s
           fail drop/VDD: 7.1203 % (at most 0.6), 49.8 mV at clkbuf_leaf_23_clk_regs (4.104, 32.13)
           fail drop/VSS: 8.2481 % (at most 0.6), 57.7 mV at clkload15 (4.158, 31.86)
   FAIL  mutants      0 of 2 items passed, 2387 s
           fail all: 40 % (at least 85), 12 of 30 caught (1 others proved equivalent)
           fail control: 40 % (at least 70), 8 of 20 caught (2 others proved equivalent)

The shorts and the DRC failures are the route's own violations; the equivalence of the
routed netlist to the RTL, gate simulation and the grid passed.
The drop is over ten times the tile's limit, worst at the inner edge (x about 4 um), and the
tile's mutant check, which the landing checks do not run, catches 40%; neither was read
further in this session.
