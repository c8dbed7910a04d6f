Tile back end, tenth pass: the rebuild's route to pass 4
=========================================================

The rebuild's tile (record Both levels rebuilt for the folded-branch flag) was routed only to
pass 2, so its sign-off run counted 24,360 router markers.
This pass ran the same global route of the same RTL (b243416) and flow to pass 4, where the
router starts to repair around its markers, and repeated the ECO, final stage, views and
sign-off run on it.

How it ran
----------

- The route ran in a copy of the tile's build folder, so that the top kept its tile views while
  it was laid out again (record Top rerun with spaced grid vias, static scan bounds and balanced
  clock leaves), with ``flow/cfu_tile/route.tcl`` at 8 threads and
  ``TILE_ROUTE_ITERATIONS=4`` (2 hours 34 minutes).
- The ECO, final stage, GDS merge and views then ran by their make recipes, typed out in a
  shell script outside the repository, because ``make`` in another folder digests the stage
  inputs under that folder's paths and started the tile again from synthesis; that attempt was
  stopped within a minute, before it wrote any database.
- ``signoff run signoff/cfu_tile.toml -j 6`` ran from a worktree of 8006be4 whose build folder
  named the copy (24 minutes).

Route
-----

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations
     - Time at 8 threads
     - Seventh pass (record Tile back end, seventh pass)
   * - 0
     - 45,132
     - 18 min
     - 43,899
   * - 1
     - 25,128
     - 29 min
     - 22,199
   * - 2
     - 24,890
     - 38 min
     - 22,042
   * - 3
     - 8,059
     - 40 min
     - 6,195
   * - 4
     - 5,090
     - 28 min
     - 3,572

After pass 4, by layer::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    CutSpcTbl            0      0      0      0    225      0    107      0     26      0
    EOL                  0    254      0    119      0    139      0     32      0      8
    Metal Spacing        7    163      0    293      0    115      0     54      0     16
    Short                0    513     33    309      9    219      1     56      3      9
    eolKeepOut           0    969      0    441      0    757      0    162      0     33

M2 and M4 hold most of them, end-of-line keep-out and shorts first, as on the seventh pass.
This global route ends passes 3 and 4 30% and 42% above the seventh pass's.

ECO and sign-off
----------------

The threshold ECO made 1,422 swaps (15.3% SLVT) and left setup at -30.9 ps (TNS -1.14 ns) and
hold +6.0 ps at FF, as on the pass-2 route.

.. list-table::
   :header-rows: 1

   * - Check
     - Pass-2 route (rebuild)
     - Pass-4 route
   * - Verdict
     - SIGNOFF OPEN, 22 checks pass
     - SIGNOFF OPEN, 22 checks pass
   * - routing
     - 24,360 router markers
     - 4,946 router markers
   * - lvs
     - 560 shorts
     - 217 shorts, VDD to VSS among them
   * - drc, sampled windows
     - 1,930 markers in 11 rules
     - 233 markers in 7 rules (M4 horizontal spacing 128, M5 vertical spacing 32, V4 spacing 30)
   * - slack
     - output setup -31.5 ps, register setup -15.9 ps, hold +6.2 ps at FF
     - output setup -31.5 ps (112 of 224 endpoints), register setup -16.5 ps (6 endpoints), hold +6.0 ps
   * - electrical
     - 66 slews over 320 ps at SS
     - 73 slews over 320 ps at SS, worst ``_48308_/B1`` at 376.7 ps
   * - ir
     - 0.506% at 32.30 mW
     - 0.506% at 32.34 mW
   * - mutants, clocks, record
     - pass
     - pass (port skew 18.4 ps)

The worst output path is short already: from the clock pin of ``g_level[1].result_r[27]``
through its output, one inverter and a ``BUFx24`` to ``n1_out[27]`` takes 138 ps, and the register
is clocked 13.7 ps after the mean arrival that the 850 ps budget counts from, so the 120 ps left
inside the tile is not enough for it.
Clocking the output registers of the level networks early, within the port-skew limit, is the
next change for it; it was not tried here.

The top's layout and sign-off runs of this session used the pass-2 tile, so the tile views of
this route are not yet under the top.
