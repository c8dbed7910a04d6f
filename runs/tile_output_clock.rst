Tile output registers moved up the clock tree
=============================================

The tile's output setup misses its budget by about 31 ps after routing (record Tile back end,
tenth pass), and one way to clock its 222 output registers earlier was tried on the tile's
database after the clock tree and hold repair (``4_cts.odb`` of this session's tile, RTL of
b243416).

A script outside the flow walked back from each ``n*_out`` and ``out_*`` port through its
buffers and inverters to the register, and moved that register's clock pin from its leaf net to
the input net of the leaf buffer, one level up.
Timing was read at SS and FF on placement parasitics before and after, in one session.

.. list-table::
   :header-rows: 1

   * - Figure
     - Built tree
     - Output registers one level up
   * - Output setup, SS
     - -9.3 ps (``n0_out[26]``)
     - -31.9 ps (``n0_out[26]``)
   * - Register setup, SS
     - -43.8 ps
     - -60.5 ps
   * - Setup TNS, SS
     - -4.86 ns
     - -6.87 ns
   * - Hold, FF
     - +6.8 ps
     - -25.2 ps
   * - Mean register clock arrival, SS
     - 285.6 ps
     - 286.2 ps

The registers came out later, not earlier.
The moved pins and their wires loaded the parent nets, and the slower parent nets delayed the
other leaf buffers under them as well. This cause was reasoned from the figures, not traced
path by path.
The output register of ``n0_out[26]`` was clocked at 319.7 ps, 34 ps after the mean.
A branch of the tree of their own, sized for them, is the next way to try.
Nothing was changed in the flow.
