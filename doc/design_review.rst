Design review
=============

The architecture plan was reviewed before design work by reviewers who had no part in
it and who had only the requirements and the plan.
Each finding below was shown with a failing case worked through the plan.
The plan was then corrected, and each row names the test or run that covers the fix.
A second round of cases, also found by reading the plan, is in the second table.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - A writer folded at level 0 in group G-1 was charged to its reader in G as an in-group level of 3, so a two-step chain that starts in the previous group reached level 4 and never folded, in every loop whose body fits in a group.
     - serious
     - A window source from G-d whose writer has level p gives the bound max(0, p - d + 1), read from N(L + d - 1). The history keeps each writer's level. A chain that starts in an earlier group still shares the four levels, and the specification states this rule.
     - bench runs ``test=distance`` (loop-carried chains at every forwarded distance, producer levels 0 to 3, and cases left unfolded by the rule) and ``test=sweep`` (every slot reading every register from writers at every level)
   * - O2
     - The window stages only delayed values between N3 and the table, so the outcome was the same for every window depth and choosing the depth by cell count would only have added logic.
     - serious
     - The window depth D is the number of earlier groups forwarded from the level networks. Writers at distances D + 1 to 4 make their readers' sources unknown. The capture stage between N3 and the table is one fixed stage.
     - bench run ``test=distance`` (distances 1 to 9, so D and D + 1), the model test at D = 1, 2 and 3 (``make model-test``), and the run record Window depth study
   * - O3
     - The peak-power run left the table reads, the capture register and the lookup selects idle, so another workload that met the requirement's description could draw more power.
     - minor
     - The sustained run takes operands from the table, the capture register, N3 at the lookup, every forwarded distance and in-group chains, with alternating values and representable results.
     - bench run ``test=workload`` and the power report of the final run
   * - L1
     - After a recovery the restored table reached the lookup after D window stages, so a source in the first kept groups folded at D = 1 and not at D = 3.
     - serious
     - The capture depth is fixed. Table sources are unknown for exactly six groups after a recovery, for every D, and sources forwarded from kept groups are never forced unknown.
     - bench run ``test=recovery`` (recoveries in mid-traffic, back to back and random, with the restored table read at the boundary lookup and kept groups read at every distance)
   * - L2
     - A recovery signalled before the mispredicted micro-op retired restored a stale table, so a later group folded with a value that a still-pending older micro-op was about to change.
     - serious
     - ``rob_recover`` is asserted only once every older retirement write has been presented. A second pulse restarts the copy, and a retirement write during the copy is copied only while its row is not yet copied.
     - assertion on the input rule in the testbench, and bench run ``test=recovery`` (writes in the recovery cycle and during the copy, second pulse)
   * - L3
     - A core reset cleared the core side of the register-port handshake after a read had been performed, so ``csr_ack`` stayed high during the reset, returned zero, and then fell with the request still high.
     - serious
     - The core side of the handshake is cleared only by the register-port reset. No new access starts while the core is in reset, and an access already performed completes with the data it read.
     - bench runs ``test=reset`` and ``test=testmode`` (register reads against a core reset at each phase of the handshake)
   * - L4
     - With a reset synchronizer in each tile, tiles could leave reset on different edges, so one slot of the first group could be dropped while the other tiles recorded its writes.
     - serious
     - Each reset is synchronized once at the top and reaches every tile and strip through the same number of stages. The release edges and their one-edge uncertainty are stated, and a group in the uncertain cycle is taken or dropped whole.
     - bench run ``test=reset`` (core resets in mid-traffic with groups and retirement writes in every cycle around the release, all eight slots compared with the model)
   * - B1
     - The outline left no channel north of the top row, whose facing-edge pins then faced the die edge, and the group alone filled 79% of a 4 um gap's tracks.
     - serious
     - Rows are paired and mirrored to face one shared gap, with a north margin, gaps sized from their net counts and an outline re-derived from synthesis.
     - the track count script on the placed top (``scripts/track_count.tcl``); global-route overflow not yet run
   * - B2
     - At the cut between the first and second row the spine had 1,280 derated tracks for 1,340 nets, before any strap.
     - serious
     - The group fields and the restore data leave the spine for the shared gaps and the outer strips, and the M7 corridor over each tile widens to 45 um, giving 1,056 nets against about 1,390 tracks.
     - the track count script on the placed top; the congestion map needs global routing, not yet run
   * - B3
     - The split of the drop limit left out the tile's M6 drop under the strap-light corridor, about 2.3% in a worked example, because the tile's run fed every M6 pin and the top's run stopped at the M7 vias.
     - serious
     - The tile's drop run is fed only at the M6 points where the top's M7 straps land, taken from the worst instance, and the M7 pitch over the corridor is set from that run.
     - the tile's drop run with those sources (``signoff/cfu_tile_power.toml``, written by ``scripts/tile_power_sources.py``) and the per-instance drop script (``scripts/instance_drop.py``); both are written, and neither has run on a routed tile yet
   * - B4
     - The fallback that moves the N0 to N2 operand selects into the spine was said to save about 690 tile pins, but it adds 198 selected operands and select lines back.
     - minor
     - The saving is about 470 pins and 4,700 top cells are added. The fallback stays the last resort.
     - the pin count in ``scripts/track_count.tcl``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A load in an older group traps while a younger group has folded ``addi x5, x0, 7`` into every tile table. No micro-op is mispredicted and the load does not retire, so the plan allowed no recovery pulse, and the trap handler's read of x5 folded to 7 instead of the architectural 1.
     - serious
     - ``rob_recover`` is asserted for every pipeline flush, traps, exceptions and interrupts included, once every retirement write older than the flush point has been presented. The interface document states this rule.
     - bench run ``test=recovery`` (a trap-style flush with younger folded groups)
   * - R2
     - The N-network nets that run on M7 over a tile cannot reach pins on the tile's inner edge, because M6 and below belong to the tile and M8 carries power. They could only turn in a gap and come back up the spine, which the cut-based track count does not show.
     - serious
     - The tile pins of the nets served from the corridor are M6 shapes inside the corridor under their M7 trunks, so the trunks drop straight onto them. The nets served from the spine keep pins on the inner edge. The corridor pins are counted against the M6 straps.
     - the tile's pin placement (``flow/cfu_tile/pins.tcl``), the floorplan rule check and the track count script; the top's global route is not yet run
   * - R3
     - A folded micro-op whose materialize flag was cleared is never written to the register file. An interrupt taken between it and the later micro-op of its group that overwrites the register would expose a value that was never written.
     - serious
     - The core takes interrupts and debug halts only at rename-group boundaries. The interface document states this as an integration rule, and the materialize rule is unchanged.
     - integration rule in the interface document, no test in this block

Changes found by the runs
-------------------------

These faults were found by the flow's own counts and runs after the reviews, and the plan was
changed for them.
The changes have not been through a separate review.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Every corridor net has a trunk over each column and must cross the spine once. With the two shared gaps as the only crossing channels, the lower gap needed 1,384 nets on 587 tracks at the spine before any corridor net crossed.
     - serious
     - A 12 um middle channel between rows 1 and 2, shared gaps of 12 um, and no rows over the corridors in any channel. The tile outline was derived again for the new die height at the same utilization and aspect.
     - track count of the run Top global route on the three-channel plan (``scripts/track_count.tcl``), every cut within its tracks
   * - P2
     - With repeaters kept off the corridor nets, a lane's net carried eight tile pins over both columns, about 124 fF, and its slew at the far tiles reached 1.1 ns against the 320 ps limit.
     - serious
     - Each corridor net is split by a buffer in the spine part of its crossing channel, which drives the far column's four pins.
     - the placement of the run Top global route on the three-channel plan
   * - P3
     - The lookup took 786 ps from the tile's group pins to R1 in the fourth back-end pass, against the 620 ps that a group wired from R0 leaves it, and the tile missed setup by 252.8 ps at SS on those paths.
     - serious
     - The plan's spare cycle is used: every tile registers its inputs from the top next to its pins (RI), the east output register delays ``flush`` and the reset to match, and the latency is 8 cycles, at the limit. The outline is kept.
     - bench run ``test=workload`` (``FIGURE latency_cycles 8``) and the whole bench against the reference model, and the tile's placed and routed timing
