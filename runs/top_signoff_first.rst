Top back end to GDS and sign-off, first run
===========================================

This run was to take the top through a detailed route, the final stage and GDS, so that the
sign-off command could run on it once at full size.
It starts from the global route of record Top back end to GDS, first pass (RTL of a5c77ee, views
of the seventh tile pass after its threshold ECO, overflow 14,695), which stayed as it was.
The detailed route is bounded at its first pass, so the layout is dirty by design: it is a
database that every check can read, not a candidate for sign-off.
The flow is that of bb565cf to 978cd9a, whose changes are below; the sign-off command is version 1.6d.

How it ran
----------

- Detailed route: ``make top-route TOP_THREADS=14 ROUTE_ITERATIONS=0`` three times, as below.
- Final stage and GDS: ``make top-final top-gds TOP_THREADS=14``, then
  ``make top-route-image``.
- Sign-off: ``make signoff-top SIGNOFF_THREADS=14`` (``signoff run signoff/kanyemba_cfu.toml``).
- A first start of ``make top-final`` without ``ROUTE_ITERATIONS=0`` began a new detailed route
  with the old default of 20 passes and was stopped in its pin access; the setting's stamp was
  set back to 0 by hand and the routed database touched, so that the final stage read the
  first-pass route. The default is now 0.

Detailed route: the router's error
----------------------------------

The first detailed route (previous record) stopped at 70% of its first pass with::

    [ERROR DRT-0255] Maze Route cannot find path of net n3_lanes\[34\] in worker of routeBox ( 251370 247380 ) ( 255360 251370 ).

The router splits the die into workers of seven gcells (3.99 um) and gives a pin to each worker
whose box its shape overlaps.
The pin ``u_tile_7/n3_in[34]`` spans x = 251.264 to 251.392 um, so the worker edge at
251.370 um leaves a 22 nm sliver of it in the worker to the east, which holds none of its M7
tracks (251.280 and 251.344 um).
The router's code (``initNet_termGenAp_new``) then places an off-track access point in the middle
of the sliver, and the trunk of the net entered that worker on another M7 track (251.536 um).
Over a tile the top may not use M2 to M6, so there is no layer on which the route can jog from
one M7 track to another.
A count over the tile pins found 68 pin placements cut so at the first pass's worker edges.

Second route: ``scripts/top_drt_lef.py`` writes a routing abstract in which each of the tile's
809 M6 signal pins is cut back to a stretch that no gcell line crosses and that holds a track of
both tile columns, and the detailed route runs against it, then puts the tiles back on their own
abstract.
In the first form, stretches that held only a via's cut or only its track (65 to 87 nm long)
were allowed; that route stopped at 10% of its first pass on DRT-0255 at ten such pins in the
west corridor (``u_tile_6/n0_in[231]``, ``u_tile_2/n1_in[141]`` and others).
The script now cuts a pin only where the whole M6 landing of a via (27 nm either side of its
track) fits for both columns: 696 pins clear every gcell line, 72 the lines of the worker
offsets 0, -2 and -5, 30 those of offset 0, and 11 stay whole.

Third route: it stopped at 70% on the same pin, which is one of the 11 whole ones.
The global route's guide shows why the trunk was off: the branch to ``u_tile_7`` leaves the
trunk in the middle channel, runs east on M6 to x = 275 um, up the east corridor and back west
in the north margin, and comes down M7 in gcell column x = 251.370 to 251.940 um, one column
east of the pin, with an M6 piece over the tile to reach it.
``flow/kanyemba_cfu/guide_edits.tsv`` moves that descent and its M6 ends onto the pin's
column, ``scripts/top_guide_edits.py`` applies it to the guide file, and the route reads the
moved guides (``read_guides``).

Fourth route: the first pass ran to its end, 77,962 violations at 100% (14,856 at 20%, 36,563
at 50%, 57,721 at 70%), and the database was written.
The router's report holds 52,388 markers, since it lists at most 10,000 of each type: shorts,
metal spacing and M-layer end-of-line keep-out at 10,000 each, cut spacing tables 7,259, cut
shorts 5,643, end-of-line spacing 3,751.
No other pin failed, so the cause found for this pin is the only one that stopped the router;
the cut-back pins have not been tried in later passes, whose worker edges fall elsewhere.

Final stage and GDS
-------------------

Two faults showed up on the first run of the top's final stage and merge:

- The global connection skips instances marked do-not-touch, so the 512 corridor split buffers
  had 1,024 supply pins without a net (``final: 1024 supply pins have no net``); the mark is now
  lifted for the connection.
- Yosys could not read the final netlist in the equivalence check (``Failed to detect width for
  identifier \gap_split_gap_low_185``), because the split buffers and their output nets share
  names; the final stage renames the 1,272 such nets.
- The KLayout merge could not write a file named ``6_final.gds.new``, and it read the routers'
  abstracts lying beside the DEF (``FOREIGN name cfu_tile differs from MACRO cfu_tile_route``);
  it now runs in a folder of its own and stops on any warning.

The final stage's own timing after extraction: setup WNS +43.5 ps over both corners, hold WNS
-58.7 ps; 28,030 cells besides the tiles, fill and taps; both supply nets connected
(PSM-0040).

Sign-off run
------------

``make signoff-top SIGNOFF_THREADS=14`` on the final database of the fourth route ended in
SIGNOFF FAIL with 19 checks passing.
Two of the failures were answered in the configuration afterwards and passed when run again
alone (``signoff run --only crossings`` and ``--only macros``, each with its own ``--out``):
the crossings check had 645 unlisted crossings and now passes 8 of 8 with the register port's
handshake, both reset synchronizers, the held access and read data and the static scan inputs
listed, and the macros check failed on the tile abstract's obstruction halo until the
configuration named the abstract the top is built with (7 of 7).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - slack
     - open
     - setup -178.4 ps at SS in functional mode (669 of 16,525 endpoints, TNS -24.92 ns,
       ``u_retire_table.retire_rd[36]`` into an entry's clock gate); output setup -42.8 ps
       (``scan_out[9]``); hold -68.0 ps at FF (425 endpoints); shift-mode hold -60.0 ps at SS
   * - clocks
     - open
     - port-register skew 73.6 ps against 50 ps (89 of 1,681); clock slew 158.4 ps at TT
   * - electrical
     - fail
     - 1,386 pins over the 320 ps slew limit at SS, worst ``u_tile_0/n3_in[239]`` at 873.3 ps;
       one pin over its capacitance limit (``_6124_/Y``, 25.17 fF)
   * - routing
     - open
     - 58,229 violations, 4 of 47 items pass, 0 of 30,578 nets open
   * - lvs
     - fail
     - 787 shorts, VDD to VSS among them
   * - drc
     - fail
     - 41,247 markers on 233 of 1,161 windows
   * - ir
     - open
     - 2,991% on VDD and 3,003.9% on VSS at 293.06 mW, no drop figure while the supplies short
   * - levels
     - fail
     - the tile's own run is SIGNOFF FAIL
   * - record
     - fail
     - no top rows in ``runs/signoff.csv``
   * - equivalence, bench, RTL, gate-level simulation, coverage, mutants, grid, parasitics,
       corners, power, SDC, constrained, exceptions, placement, structure, design, size, goals
     - pass
     -

The power is 293.06 mW in all, 257.9 mW of it in the eight tiles, and the placed cells over
both levels number 304,211, with 1.10 m of wire.
The drop, LVS and DRC figures come from the first pass's shorts and spacing faults, and mean
nothing for the grid until the route is clean.
The slews over the limit are on the corridor lanes into the tiles, whose trunks the first pass
left with detours.

The routed top, eight tile abstracts and their channels, was drawn by ``make top-route-image``
into ``doc/images/kanyemba_cfu_route.png``, which showed this run until the rebuild for the
folded-branch flag replaced it.

What was not run
----------------

Passes after the first of the detailed route, any repair or ECO on the routed top, the
recording of the top's figures (``signoff run --record``), flat timing and the drop of each
instance on this database, and a sign-off run from a clean checkout.
