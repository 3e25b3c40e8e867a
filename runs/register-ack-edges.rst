=====================================
Register transfers: the reg_ack edge
=====================================

The Interface, section Register transfers, gave one edge at which you sample ``reg_ack`` for each
range of clock ratios. It said edge k+4 while a ``cfg_clk`` period is longer than 5 ``clk`` periods
and the wire delays, and edge k+5 while only two periods are. Between 4 and 5 ``clk`` periods per
``cfg_clk`` period that edge was false for part of the transfers, from a few at 4.09 to nearly all
at 4.95.

The RTL was simulated with a probe bench that is not kept in the tree. ``clk`` ran at 740 ps and
``cfg_clk`` at the ratios below, with no wire delay on the crossings. After both resets the host
made 120 transfers a run, each a read of a register from 0x0000 to 0x0014 or a write to
``INJECT_POSITION``, with 0 to 2 idle ``cfg_clk`` cycles after each ``reg_ack``. Edge k is the
``cfg_clk`` edge that raises the request toward ``clk``. Each ratio ran with four seeds, which
start ``cfg_clk`` at different phases.

.. list-table::
   :header-rows: 1

   * - ``clk`` periods per ``cfg_clk`` period
     - Sampled at k+4
     - Sampled at k+5
   * - 3.0, 3.5 and 4.0
     - 0
     - 480 each
   * - 4.09
     - 40
     - 440
   * - 4.3
     - 166
     - 314
   * - 4.5
     - 314
     - 166
   * - 4.6
     - 229
     - 251
   * - 4.85
     - 358
     - 122
   * - 4.95
     - 447
     - 33
   * - 5.0, 5.2, 6.75 and 14
     - 480 each
     - 0

The mechanism is the one in the Specification, section Register port. The acknowledge rises four
``clk`` periods after the first ``clk`` edge that follows edge k, so it reaches the ``cfg_clk`` side
between 4 and 5 ``clk`` periods after edge k, by the phase of ``clk`` at that edge. The old 5
periods were the upper bound, so the edges it gave were the latest ones. The RTL and the handshake
are unchanged.

The section now gives the range, the rule by the number of ``cfg_clk`` periods within which the
acknowledge arrives, and a table of the edges by ratio in which the range between 4 and 5 ``clk``
periods gives k+4 or k+5. The bound after a core reset (Specification, section Core reset alone)
already allows k+4, k+5 or k+6 for that transfer and is unchanged.

Not run: wire delays on the crossings, ratios below 3, and commands that wait for the engine.
