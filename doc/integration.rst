Integration notes
=================

These notes are for the core team that places Kanyemba-CFU in the rename stage.
The ports, registers and timing at the ports are in the Kanyemba-CFU interface document.

What the core must guarantee
----------------------------

* Both resets are asserted together at power-up.
  Each reset, asserted alone or with the other, is held low for at least four cycles of
  its own clock.
* ``rob_recover`` is pulsed for every pipeline flush (misprediction, trap, exception and
  interrupt), once every retirement write older than the flush point has been presented,
  and no micro-op that the flush removes presents a retirement write.
* Interrupts and debug halts are taken only at rename-group boundaries, because a folded
  micro-op whose materialize flag is cleared never reaches the register file.
* Retirement writes are presented in program order across the eight slots, with slot 7
  the youngest.
* A register-port request is raised only while ``csr_ack`` is low, and held with its
  address and data until ``csr_ack`` is high.

What dispatch receives
----------------------

Every group leaves on ``dsp_*``, in the same slots, nine cycles after it is presented on
``map_*``, eight of them from the west input register (R0) to the east output register
(R7).
A folded micro-op is eliminated, but the core still resolves a folded branch or jump,
because its misprediction must still raise ``rob_recover``.
Dispatch writes ``dsp_value``, sign-extended to 64 bits, to its destination only when
``dsp_materialize`` is set.
A micro-op that did not fold is dispatched as it was presented.

Clocks and test
---------------

``clk`` and ``cfg_clk`` are asynchronous.
``cfg_clk`` may run at any period from 5.0 ns up, and may stop, high or low, or change
its period between cycles.
In scan shift both clocks run at 10.0 ns with ``scan_enable`` high, and ``test_mode``
high bypasses the reset synchronizers so that the tester controls the resets.
