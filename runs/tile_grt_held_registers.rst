Tile global route: held registers and the congestion listing
============================================================

``make signoff`` from a clean checkout stopped in the tile's route stage, where the fill is
checked before detailed routing::

    [ERROR DPL-0033] detailed placement checks failed.
    Error: route.tcl, 15 DPL-0033

The tile's global placement does not repeat from run to run.
Two runs of ``make tile-grt TILE_THREADS=8`` on one machine, from the same netlist and the
same floorplan, placed 42,746 of 45,786 instances at other places after global placement.
Runs at 4 and 6 threads also synthesized other net names.
So four tiles were built from synthesis to the global route on the flow of ffdd9d9, and each
was checked with the lines of the route stage up to the fill check.

.. list-table::
   :header-rows: 1

   * - Tile
     - Global route stage
     - Setup after repair
     - Fill check
   * - 8 threads, first run
     - passed, no cell listed
     - -25.7 ps
     - passed
   * - 8 threads, second run
     - passed, no cell listed
     - -27.8 ps
     - DPL-0033, one overlap
   * - 6 threads
     - stopped, 3 cells listed
     - -39.8 ps
     - passed on the stopped database
   * - 4 threads
     - stopped, 12 cells listed
     - -25.8 ps
     - passed on the stopped database

Held registers
--------------

The global route stage holds the registers and clock buffers (FIRM) while it repairs, so that
the clock routes stay as they are.
Its setup repair allows SLVT cells, and with them the SLVT scan flops of every drive strength,
so it can size up a held register.
The legalizer does not move a held cell, and the wider register then overlaps its neighbour.
The second run at 8 threads sized up four held registers, and one of them overlapped::

    [WARNING DPL-0005] Overlap check failed (1).
     in_grp_rs2\[33\]$_DFF_P_ (SDFHx2_ASAP7_75t_SL) overlaps in_grp_class\[4\]$_DFF_P_ (SDFHx1_ASAP7_75t_L)
    [WARNING DPL-0011] Padding check failed (1).

The stage did not check the placement, so the fault surfaced only in the next stage.
The stage now releases each held register whose width the repair changed before it legalizes,
and checks the placement at its end.

Congestion listing
------------------

The stage stopped on any cell in the router's congestion listing after the repair.
At 4 threads the listing named 12 cells in one column (x 168.15 to 168.72 um, y 37.6 to
52.4 um), each one track over its capacity, while the router's layer table showed no
overflow::

    capacity:22 usage:23 bbox = (168.1500, 51.8700) - (168.7200, 52.4400) on Layer -
    Total          1287680        781862           60.72%             0 /  0 /  0

A full route of that database gave the same listing, and the router accepted it when it was
run without ``-allow_congestion``.
At 6 threads the incremental route after the repair ended with GRT-0115, and a full route of
the saved database in a new session ended with no overflow in the layer table and 3 cells in
the listing.
The stage now decides by the router's GRT-0115 warning on the incremental route after the
repair, and prints the listing's count.
Where the router warns, a second session (``flow/cfu_tile/grt_reroute.tcl``) routes every net
again from the saved database, and the router stops it on any overflow that remains.

After the fix
-------------

The global route stage was run again with ``make tile-grt`` at 5 threads on each tile's own
database after hold repair, and the fill check of the route stage on its result.
The repair's own steps gave the same figures as before on every tile.

.. list-table::
   :header-rows: 1

   * - Tile
     - Held registers released
     - Router's warning after the repair
     - Setup, hold at FF
     - Cells listed
     - Fill check
   * - 8 threads, second run
     - 4
     - none
     - -27.8 ps, +8.3 ps
     - 0
     - passed
   * - 6 threads
     - 1
     - GRT-0115, full route in a second session with no overflow
     - -24.7 ps, +6.8 ps
     - 3
     - passed
   * - 4 threads
     - 3
     - none
     - -25.8 ps, +5.7 ps
     - 12
     - passed

Three other fixes were tried first and dropped.
Marking the held cells dont_touch stopped the slew repair at once, because no buffer can be put
in front of a dont_touch load pin (RSZ-3006).
Routing every net again in the same session, after the incremental route, took setup from
-27.8 to -222.7 ps on the second run at 8 threads and from -39.8 to -139.3 ps at 6 threads:
other nets came out longer (a NAND2x1 output at 35.3 fF and a 464 ps slew on the worst path),
where the same route in a session of its own, on the databases that had stopped, gave -24.7 ps
at 6 threads and -27.0 ps at 4 threads.
Barring the scan flops from the setup repair, in place of the release, was run only together with
that full route in one session, and gave -124.5 ps at 6 threads, with the worst path starting
at a group input register left at SDFHx1.

``make tile-route`` on the tile of the second run at 8 threads (4 threads, one pass) then
passed the fill check and began detailed routing. It was stopped in pass 0, so no detailed route of these tiles was finished.
``make top-global-route TOP_THREADS=8`` on the global-route views of the same tile ran from
synthesis to the global route without a stop, with setup -107.3 ps and hold -59.3 ps over both
corners and an overflow of 18,671, which the top's flow carries into detailed routing.
Not run: ``make signoff`` to its end, and the top's stages after the global route.
A tile placed in another run can still meet other faults that these three did not show.
