Runs
====

Every figure is at SS (0.63 V, 100 C) with 5% derates and 30 ps setup uncertainty, with
ideal clocks before the clock tree.
Placement figures have ideal clocks, and later ones propagated clocks, with hold at FF
where marked.
The tile and top back-end runs used the RTL of bbec206 and the placed tile views.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - Tile placement, first pass
     - 39778fe
     - tile
     - placement
     - -588.1
     - -240.0
     - 9.6
     - not routed
     - not routed
     - about 5,000 (scan netlist)
   * - Tile placement, first pass, writer-map edit
     - partial edit, not committed
     - tile
     - placement
     - -341.3
     - -255.0
     - 8.8
     - not routed
     - not routed
     - 4,662 (scan netlist)
   * - Tile placement, second pass
     - 6148131
     - tile
     - placement
     - -162.2
     - -120.6
     - 30.0
     - not routed
     - not routed
     - about 4,813 (scan netlist)
   * - Both levels on the long-path RTL, tile
     - 6e610f1
     - tile
     - placement
     - -115.3
     - -61.4
     - 28.0
     - not routed
     - not routed
     - about 4,700 (scan netlist)
   * - Top placement, first pass
     - 335677a
     - top
     - placement
     - -1,642.6
     - -5,890.7
     - -12.2
     - not routed
     - not routed
     - 2,780
   * - Top placement, second pass
     - ecd1399
     - top
     - placement
     - -286.4
     - -201.8
     - -9.4
     - not routed
     - not routed
     - 4,386
   * - Both levels on the long-path RTL, top
     - 6e610f1
     - top
     - placement
     - -200.3
     - -95.8
     - -10.5
     - not routed
     - not routed
     - 3,886
   * - Tile clock tree, first pass
     - d020524
     - tile
     - clock tree, hold repaired
     - -160.7
     - -88.5
     - +8.6 at FF
     - not routed
     - not routed
     - not recorded
   * - Tile global route, first pass
     - d020524
     - tile
     - global route
     - -325.0
     - -113.2
     - -72.5 at FF
     - 0
     - 12,866 after the second detailed-route pass, stopped
     - not recorded
   * - Top placement, broadcast split
     - 3de5fd5
     - top
     - placement
     - -128.7
     - -53.0
     - -10.4
     - not routed
     - not routed
     - not recorded
   * - Top clock tree, first pass
     - 3de5fd5
     - top
     - clock tree
     - -385.3
     - -314.0
     - -229.3 at FF
     - not routed
     - not routed
     - not recorded
   * - Top global route, first pass
     - 3de5fd5
     - top
     - global route
     - -483.9
     - not recorded
     - -331.5 at FF
     - 667,169
     - not routed
     - not recorded
   * - Tile placement, kept adder rows
     - 5a5511a
     - tile
     - placement
     - -16.1
     - -0.40
     - +24.0
     - not routed
     - not routed
     - not recorded
   * - Both levels on the kept-rows RTL, tile
     - 5a5511a
     - tile
     - placement
     - -16.3
     - -0.53
     - +24.8
     - not routed
     - not routed
     - not recorded
   * - Both levels on the kept-rows RTL, top
     - 5a5511a
     - top
     - placement
     - -116.2
     - -0.59
     - not recorded
     - not routed
     - not routed
     - not recorded
   * - Tile clock tree, kept-rows RTL
     - 5a5511a
     - tile
     - clock tree, hold repaired
     - -70.6
     - -21.0
     - +6.6 at FF
     - not routed
     - not routed
     - not recorded
   * - Tile global route, kept-rows RTL
     - 5a5511a
     - tile
     - global route
     - -261.8
     - -51.7
     - -40.2 at FF
     - 0
     - not routed
     - not recorded
   * - Top placement with an east copy of the input register
     - working tree before this commit
     - top
     - placement
     - +0.5
     - 0
     - -12.0 (ideal clocks)
     - not routed
     - not routed
     - not recorded
   * - Top global route channel plan, run 4
     - working tree, not in the committed flow
     - top
     - global route (placed database)
     - -133.8 (placed)
     - -12.6 (placed)
     - not measured
     - 486,384
     - not routed
     - not recorded
   * - Tile back end, second pass
     - f4fecca
     - tile
     - detailed route, stopped
     - -157.0 (global route)
     - -41.1 (global route)
     - +9.5 at FF (global route)
     - 0
     - 1,062 after 7 passes
     - not recorded
   * - Tile back end, second pass, SLVT clock tree
     - 0e875eb (scratch build)
     - tile
     - global route
     - -126.2
     - -28.6
     - -2.3 at FF
     - 0
     - not routed
     - not recorded
   * - Top placement with a fold-enable register in each gap
     - 48bb79b (landing check)
     - top
     - placement
     - +0.7
     - 0
     - -7.8 (ideal clocks)
     - not routed
     - not routed
     - 3,319.6 (23,105 cells)
   * - Tile placement, corrected corridor stubs
     - 48bb79b (landing check)
     - tile
     - placement
     - -17.3
     - -0.59
     - +23.8
     - not routed
     - not routed
     - not recorded (47,031 cells)
   * - Tile back end, third pass, global route
     - 591e5d5
     - tile
     - global route
     - -129.9
     - -21.9
     - +7.9 at FF
     - 0
     - not routed
     - not recorded (49,203 cells)
   * - Tile back end, third pass, final
     - 591e5d5
     - tile
     - detailed route, final, GDS
     - -167.4
     - -35.4
     - +3.0 at FF
     - 0
     - 2,545
     - not recorded (49,203 cells)
   * - Top global route with M7 restored over the tiles
     - 38bccd0
     - top
     - global route
     - -199.7
     - -32.5
     - -191.4 over both corners
     - 538,377
     - not routed
     - not recorded (26,886 cells after the tree)
   * - Tile back end, fourth pass, placement
     - 38bccd0
     - tile
     - placement
     - -26.0
     - -2.0
     - +22.6
     - not routed
     - not routed
     - 5,205.0 before placement (46,934 cells)
   * - Tile back end, fourth pass, clock tree
     - ecf81ad
     - tile
     - clock tree and hold
     - -48.9
     - -10.4
     - +8.4 at FF
     - not routed
     - not routed
     - not recorded (48,302 cells)
   * - Tile back end, fourth pass, global route
     - ecf81ad
     - tile
     - global route
     - -209.0
     - -30.7
     - +5.6 at FF
     - 0
     - not routed
     - not recorded (48,556 cells)
   * - Tile back end, fourth pass, detailed route
     - ecf81ad
     - tile
     - detailed route of seven passes, final database and extraction
     - -252.8
     - -44.2
     - +3.9 at FF
     - 0
     - 614
     - not recorded
   * - Tile sign-off, fourth pass
     - 2f6c9f6
     - tile
     - sign-off run (SIGNOFF OPEN on the record run)
     - -252.8
     - -40.9
     - +3.9 at FF
     - 0
     - 10 sampled markers, 77 LVS shorts, 602 router markers
     - 6,023.5
   * - Tile back end, fifth pass, placement
     - c25b7a0
     - tile
     - placement on the new outline
     - -19.4
     - not recorded
     - not recorded
     - not routed
     - not routed
     - 5,205.0 before placement (47,036 cells)
   * - Tile back end, fifth pass, clock tree
     - c25b7a0
     - tile
     - clock tree and hold
     - -57.9
     - -13.2
     - +8.8 at FF
     - not routed
     - not routed
     - not recorded (48,320 cells)
   * - Tile back end, fifth pass, global route
     - c25b7a0
     - tile
     - global route
     - -191.1
     - -33.7
     - +5.5 at FF
     - 0
     - not routed
     - not recorded (48,513 cells)
   * - Top three-channel plan, run A
     - c25b7a0 (earlier place.tcl)
     - top
     - global route, tile abstract
     - -138.1
     - -9.5
     - -168.4 over both corners
     - 342,511
     - not routed
     - not recorded (25,281 cells after the tree)
   * - Top three-channel plan, run Q, tile abstract
     - c25b7a0 (split added to run A's placement)
     - top
     - global route
     - -368.5
     - -42.7
     - -108.4 over both corners
     - 359,202
     - not routed
     - not recorded (25,842 cells after the tree)
   * - Top three-channel plan, run Q, routing abstract
     - 17a673c
     - top
     - global route
     - -300.1
     - -39.6
     - -91.1 over both corners
     - 204,804
     - not routed
     - not recorded
   * - Top three-channel plan, run B
     - f8562c7
     - top
     - global route, routing abstract
     - -254.4
     - -48.5
     - -128.2 over both corners
     - 167,802
     - not routed
     - 3,469.2 placed (23,204 cells)
   * - Tile back end, sixth pass, clock tree
     - df67b8e
     - tile
     - clock tree and hold, input register RI
     - -34.0
     - -3.86
     - +5.4 at FF
     - not routed
     - not routed
     - not recorded
   * - Tile back end, sixth pass, global route
     - df67b8e
     - tile
     - global route
     - -191.7
     - -19.1
     - -14.0 at FF
     - 0
     - not routed
     - not recorded (47,819 cells)
   * - Tile back end, sixth pass, placement margin trial
     - df67b8e with a 150 ps sizing margin, not kept
     - tile
     - global route
     - -229.8
     - -17.9
     - +9.0 at FF
     - 0
     - not routed
     - not recorded (47,675 cells)
   * - Top south strip, run B with M7 underated
     - f8562c7 with df67b8e's global_route.tcl
     - top
     - global route, routing abstract
     - not timed
     - not timed
     - not timed
     - 118,283
     - not routed
     - 3,469.2 placed (23,204 cells)
   * - Tile back end, seventh pass, clock tree
     - ffe7221
     - tile
     - clock tree and hold
     - -52.6
     - -5.11
     - +7.8 at FF
     - not routed
     - not routed
     - not recorded (46,969 cells)
   * - Tile back end, seventh pass, global route as at ffe7221
     - ffe7221
     - tile
     - global route
     - -190.3
     - -19.1
     - +7.6 at FF
     - 0
     - not routed
     - not recorded (47,409 cells)
   * - Tile back end, seventh pass, global route with critical nets and setup repair
     - 9457ba2
     - tile
     - global route
     - -40.4
     - -1.09
     - +9.8 at FF
     - 0
     - not routed
     - not recorded (47,112 cells)
   * - Tile back end, seventh pass, threshold ECO on global-route parasitics
     - 330f9d7, trial copy of the stage
     - tile
     - global route
     - -11.5
     - -0.03
     - +9.8 at FF
     - 0
     - not routed
     - not recorded (47,112 cells)
   * - Tile back end, seventh pass, detailed route stopped after pass 4
     - 9457ba2
     - tile
     - detailed route, pass 4 of 30
     - not timed
     - not timed
     - not timed
     - 0
     - 3,572 router violations
     - not recorded (47,112 cells)
   * - Tile back end, seventh pass, detailed route to pass 6 and final stage without the ECO
     - 9457ba2, final stage run by hand
     - tile
     - detailed route, passes 0 to 6; extracted
     - -121.5
     - -9.02
     - -3.5 at FF
     - 0
     - 1,896 router violations
     - not recorded (47,112 cells)
   * - Top global route with retirement pins by bit
     - ffe7221, tile views from the placement
     - top
     - global route, routing abstract
     - -658.4
     - -42.0
     - -138.5 over both corners
     - 40,380
     - not routed
     - 3,378.5 placed (22,679 cells)
   * - Top global route with retirement pins by bit, 15 congestion iterations
     - ffe7221 with 15 iterations, not kept
     - top
     - global route, routing abstract
     - not timed
     - not timed
     - not timed
     - 20,777
     - not routed
     - 3,378.5 placed (22,679 cells)
   * - Top global route with the table's picks encoded, run C
     - af00cbd, tile views from the placement
     - top
     - global route, routing abstract
     - -623.2
     - -54.6
     - -141.2 over both corners
     - 17,233
     - not routed
     - 3,507.0 placed (22,588 cells)
   * - Tile sign-off, seventh pass, threshold ECO
     - f1f0ff8, RTL of df67b8e
     - tile
     - sign-off run (SIGNOFF FAIL)
     - -29.2 (output), -1.4 (registers)
     - -0.85 (output)
     - -3.8 at FF
     - none
     - 1,853 router markers, 162 LVS shorts, 43 DRC markers in sampled windows
     - 5,920.8 (47,112 cells)
   * - Top back end to GDS, first pass
     - f1f0ff8, RTL of a5c77ee, routed tile views
     - top
     - detailed route, stopped in its first pass (DRT-0255)
     - -152.5 on global routes
     - -6.40
     - -55.0 over both corners
     - 14,695
     - 57,656 at 70% of the first pass
     - 3,502.6 placed (22,685 cells)
   * - Top back end to GDS and sign-off, first run
     - bb565cf to 978cd9a, RTL of a5c77ee, routed tile views
     - top
     - final database, GDS and sign-off run, first detailed-route pass only
     - -178.4 extracted, sign-off run
     - -24.92
     - -68.0 at FF
     - 14,695
     - 77,962 after the first pass; 58,229 in the sign-off run
     - 28,030 cells besides the tiles, fill and taps
   * - Top global route rebuilt, with the M6 use over the tiles
     - b06ef16, RTL of a5c77ee, tile views from the tile's global route
     - top
     - global route
     - -154.1 on global routes
     - -8.27
     - -113.8 over both corners
     - 15,908
     - not routed
     - 22,662 cells at placement
   * - Tile back end, eighth pass: rebuild and where the route's violations lie
     - b06ef16, RTL of df67b8e
     - tile
     - detailed route, passes 0 to 2
     - -25.1 on global routes
     - -1.11
     - 7.7 at FF
     - none
     - 23,543 after pass 2
     - 47,416 cells
   * - Top detailed route on straight trunk guides
     - 17c927c, RTL of a5c77ee, tile views from the tile's global route
     - top
     - two detailed-route passes; without the trunk guides the first stopped at 30% (DRT-0255)
     - not extracted
     - not extracted
     - not extracted
     - 15,908
     - 63,208 after pass 0, 36,577 after pass 1
     - 22,662 cells at placement
   * - Tile back end, ninth pass: padding the many-pin cells, and resuming a route
     - eb42ffe's flow with padding at each legalization (not kept), RTL of df67b8e
     - tile
     - detailed route, pass 0
     - -25.9 on global routes
     - -1.19
     - 8.6 at FF
     - none
     - 45,564 after pass 0
     - 47,383 cells
   * - Top detailed route on one-landing pin abstracts
     - af1d086, RTL of a5c77ee, tile views from the tile's global route
     - top
     - two detailed-route passes
     - not extracted
     - not extracted
     - not extracted
     - 15,908
     - 57,745 after pass 0, 31,000 after pass 1
     - 22,662 cells at placement
   * - Both levels rebuilt for the folded-branch flag, top placement on 7a6c2cb
     - 7a6c2cb, tile views from the tile's global route
     - top
     - placement
     - -170.7
     - -0.74
     - -7.9
     - not routed
     - not routed
     - 22,552 cells, 3,502.0 um2
   * - Both levels rebuilt for the folded-branch flag, tile
     - b243416
     - tile
     - sign-off run, route bounded at pass 2
     - -31.5 extracted, after the threshold ECO
     - -1.11
     - 6.2 at FF
     - none
     - 24,890 after pass 2; 24,360 router markers in the sign-off run
     - 47,340 cells, 5,939.4 um2
   * - Both levels rebuilt for the folded-branch flag, top
     - b243416, final tile views
     - top
     - sign-off run, route bounded at pass 1
     - -196.3 extracted
     - about -12
     - -70.8 at FF
     - 17,974
     - 60,860 after pass 0, 34,553 after pass 1; 45,667 router markers in the sign-off run
     - 22,692 cells at placement, 3,509.7 um2
   * - Top rerun with spaced grid vias, static scan bounds and balanced clock leaves
     - 8006be4, RTL of b243416, final tile views of the rebuild
     - top
     - sign-off checks in groups, route bounded at pass 2
     - -222.3 extracted
     - -12.99
     - -33.8 at FF, -77.2 in shift mode
     - 18,299
     - 62,451, 36,470 and 36,467 after passes 0 to 2; 46,861 router markers in the sign-off run; 7,308 DRC markers on the sampled windows
     - 29,080 cells in the final layout, 4,082.8 um2
   * - Tile back end, tenth pass
     - b243416 (flow of 8006be4)
     - tile
     - sign-off run, route bounded at pass 4
     - -31.5 extracted, after the threshold ECO
     - -1.17
     - 6.0 at FF
     - none
     - 5,090 after pass 4; 4,946 router markers and 233 DRC markers in the sign-off run
     - 47,340 cells
   * - Tile output registers moved up the clock tree
     - b243416 (flow of 9a45b36), this session's tile after the tree
     - tile
     - clock tree, a script outside the flow
     - -60.5 (output -31.9), against -43.8 (output -9.3)
     - -6.87, against -4.86
     - -25.2 at FF, against +6.8
     - not routed
     - not routed
     - unchanged
   * - Top corridor lanes split for each row pair
     - b243416 (flow of 9a45b36 with two split buffers a lane), global-route tile views of this session
     - top
     - global route
     - -91.8, against -132.5 with one buffer a lane
     - -1.98, against -1.81
     - -50.7 at FF, against -50.5
     - 69,331, against 18,962
     - not routed
     - 30,286 cells after the tree, against 29,772
   * - Both levels rebuilt, top routed to pass 3
     - b243416 (flow of 9a45b36)
     - tile
     - sign-off run, route bounded at pass 4
     - -30.1 extracted, after the threshold ECO
     - -0.90 on the outputs
     - 6.9 at FF
     - none
     - 6,492 after pass 4; 6,365 router markers and 344 DRC markers in the sign-off run
     - 47,261 cells
   * - Both levels rebuilt, top routed to pass 3
     - b243416 (flow of 9a45b36, final-stage timing of 57005e4)
     - top
     - sign-off checks in groups, route bounded at pass 3
     - -258.1 extracted
     - -20.79
     - -40.3 at FF, -72.1 in shift mode
     - 18,962
     - 65,495, 38,167, 36,864 and 26,132 after passes 0 to 3; 36,816 router markers in the sign-off run; 3,323 DRC markers on the sampled windows
     - 29,793 cells in the final layout, 4,136.3 um2
   * - Tile global route: held registers and the congestion listing
     - b243416 (flow of 8122aab), three tiles placed at 8, 6 and 4 threads
     - tile
     - global route, and the route stage's fill check
     - -27.8, -24.7 and -25.8
     - -1.56, -1.11 and -1.83
     - 8.3, 6.8 and 5.7 at FF
     - none reported by the router; 0, 3 and 12 cells in its listing
     - not routed
     - 47,661, 47,476 and 47,728 cells

Records of the runs that decided something:

- Window depth study
- Tile placement, first pass
- Tile placement, second pass
- Tile synthesis, long-path fixes
- Top placement, first pass
- Top placement, second pass
- Both levels on the long-path RTL
- Mutants, first run
- Mutants, second run
- Mutants, third run
- Tile back end, first pass
- Top back end, first pass
- Tile placement, kept adder rows
- Project checks, first run
- Top placement with an east copy of the input register
- Top global route channel plan
- Tile back end, second pass
- Top placement with a fold-enable register in each gap
- Tile back end, third pass
- Top global route with M7 restored over the tiles
- Tile back end, fourth pass
- Mutants, fourth run
- Tile sign-off, fourth pass
- Tile back end, fifth pass
- Top global route on the three-channel plan
- Tile back end, sixth pass
- Top south strip: retirement pins by bit and M7 in the global route
- Tile back end, seventh pass
- Top global route with retirement pins by bit
- Top global route with the table's picks encoded
- Tile sign-off, seventh pass
- Top back end to GDS, first pass
- Top back end to GDS and sign-off, first run
- Top global route rebuilt, with the M6 use over the tiles
- Tile back end, eighth pass: rebuild and where the route's violations lie
- Top detailed route on straight trunk guides
- Tile back end, ninth pass: padding the many-pin cells, and resuming a route
- Top detailed route on one-landing pin abstracts
- Both levels rebuilt for the folded-branch flag
- Top rerun with spaced grid vias, static scan bounds and balanced clock leaves
- Tile back end, tenth pass: the rebuild's route to pass 4
- Tile output registers moved up the clock tree
- Top corridor lanes split for each row pair
- Both levels rebuilt, top routed to pass 3
- Tile global route: held registers and the congestion listing
