Top placement, second pass
==========================

The second pass placed the top around the tile abstract and SS view of the second tile
pass, with the flow of commit ecd1399 (``make -f flow/kanyemba_cfu/rules.mk top-place
top-timing``, about 12 minutes at 6 threads).
Timing is at SS with ideal clocks, the tile timed by its Liberty view, and parasitics from
placement.

Rows now run through the spine, the gaps and the north margin.
``repair_design -max_wire_length 80`` added 6,410 buffers, and the 6,463 repeaters on the
1,056 network nets are members of a region over the spine.
The legalizer does not keep region members inside their region, so a second pass sets the
strays back, and 1,467 repeaters still sit in the gaps, the north margin and the south
strip next to the spine.
The global placer converged at iteration 409 with the spine blocked while placing.
Why it diverged in the first pass was not found: with the gaps, spine and margin blocked to
copy the old rows, it still converged.

.. list-table::
   :header-rows: 1

   * - Path class
     - First pass WNS (ps)
     - Second pass WNS (ps)
     - Failing endpoints
   * - tile to tile (N0 to N3)
     - -1,642.6
     - -244.9
     - 1,768 of 8,448
   * - strip to tile
     - -1,285.6
     - -266.7
     - 935 of 2,080
   * - tile to strip
     - -692.7
     - -36.7
     - 3 of 735
   * - strip to strip
     - -682.2
     - +31.9
     - 0
   * - input ports to registers
     - +166.9
     - +104.2
     - 0
   * - registers to output ports
     - +132.2
     - +90.2
     - 0

Totals in the placement session were a setup WNS of -286.4 ps, TNS of -201.8 ns and hold WNS
of -9.4 ps, with 29,007 top cells, 8.8% of them SLVT.
On the worst network path the tile's clock-to-output is 52.9 ps, the top's repeated network
517.7 ps, and the receiving tile's view asks for 685.8 ps of setup at ``n3_in``.
The top would need its network under about 230 ps to meet the period.
So the next steps are on both sides: the tile's input paths must shrink (see the run record
Tile placement, second pass), and the top's network needs its repeaters inside the spine
and its trunks on M7.

The track count now fails at the gaps next to the spine (1,223 nets on 585 tracks), for two
reasons.
Strip cells land in the gaps (only 42 to 62% of each strip's named cells are in their own
strip), and the count takes every short net between repeaters as a net across the cut.
The top's 2,724 flops are scan flops in three chains (1,323 and 1,326 on ``clk``, 75 on
``cfg_clk``).
