Runs
====

Every figure is at SS (0.63 V, 100 C) with 5% derates and 30 ps setup uncertainty, with
ideal clocks before the clock tree.
Overflow and DRC counts come from routing, which no run has reached yet.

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
