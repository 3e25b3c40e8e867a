================
Pool equivalence
================

The routed top of Pool second route (``11_final.v``, RTL ``40804a8``) is proven equal to its RTL
with the project's own checker, with the slices as black boxes. A proof in one step had given no
answer in three runs (Pool first sign-off), so the top is now proven in two steps through its
synthesized netlist ``1_synth.v``, which the layout read:

.. list-table::
   :header-rows: 1
   :widths: 14 22 18 46

   * - Step
     - Golden
     - Candidate
     - Registers
   * - synthesis
     - RTL
     - ``1_synth.v``
     - free, from any start
   * - layout
     - ``1_synth.v``
     - ``11_final.v``
     - paired by name, from any start

Synthesis keeps every register of the RTL under its own name and polarity, and the layout only
swaps in scan flip-flops, adds buffers, resizes cells and splits clock gates into copies. Every
register of the routed netlist therefore has a partner of its own name in the synthesized one, and
the layout step compares the two register by register, each register's data, clock and enable as
logic of the paired registers and the ports. The layout's copies of a clock gate (``*_splitN``)
stand for that gate. The synthesis step has no such copies, and the checker relates its registers
in seconds. The first step shows that every power-up of the synthesized netlist
acts as one of the RTL, and the second that the routed netlist acts exactly as the synthesized one
from a paired start, so together they make the claim of the one-step proof.

Results
-------

``make equiv equiv-selftest EQUIV_THREADS=3`` on the routed netlists of both levels took 4 min
2 s in all:

.. list-table::
   :header-rows: 1
   :widths: 20 16 18 14 32

   * - Step
     - Result
     - Candidate's compare points
     - Time
     - Notes
   * - mpa_slice routed
     - proven
     - 16,891
     - 45.6 s
     - one step, as before
   * - mpa_pool synthesis
     - proven
     - 24,057
     - 5.3 s
     - 9,442 registers and 205 clock gates
   * - mpa_pool layout
     - proven
     - 44,826
     - 1.8 s
     - 9,647 pairs, 635 gate copies, none unpaired

The synthesis step needs no guide. The same step guided by the synthesis' inner stages was also
proven, in 5.4 s. The counts of the layout step by unit, found from the instance names of the
routed netlist, are below. Every register and gate of each unit has its partner.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Unit
     - Registers
     - Clock gates
     - Gate copies
   * - ``u_descriptors``
     - 2,496
     - 128
     - 220
   * - ``u_translate``
     - 1,360
     - 12
     - 87
   * - ``u_write_path``
     - 917
     - 7
     - 64
   * - ``g_station[0]`` to ``[3]``
     - 746 each
     - 9 each
     - 43, 37, 35, 40
   * - ``u_result_merge``
     - 716
     - 9
     - 39
   * - ``u_lookup_input``
     - 436
     - 4
     - 45
   * - ``u_reg_bank``
     - 269
     - 7
     - 16
   * - ``u_reg_port``
     - 146
     - 0
     - 0
   * - ``u_alloc``
     - 113
     - 2
     - 9
   * - reset synchronizers and the descriptors' reset copy
     - 5
     - 0
     - 0

The row ``equiv/mpa_pool`` has left ``signoff/pending``.

Planted differences
-------------------

``make equiv-selftest`` runs each step on a copy of its candidate in which the first two-input AND
gate before a flip-flop is an OR gate. It passes only where the step would fail.

.. list-table::
   :header-rows: 1
   :widths: 22 26 16 36

   * - Step
     - Gate changed
     - Time
     - Result
   * - mpa_slice routed
     - ``_23861_``
     - 3.4 s
     - difference
   * - mpa_pool synthesis
     - ``_42860_``, before ``g_station[3].u_station.merge_select[0]``
     - 168 s
     - difference
   * - mpa_pool layout
     - ``_42860_``
     - 14 s
     - no answer, with the changed gate named as the suspect

Since ``ccafe9b`` the top's plant is taken before the register of a result port
(``result*_valid``), so that the difference reaches a port at the next edge from any state, and the
layout step folds each copy of a clock gate back into its gate before the paired proof, after
checking that the copy's clock, enable and test enable sit on the gate's nets or on nets buffered
from them. A copy that fails that check stops the job, and a selftest moves one copy's enable to
another net and requires the refusal. Every planted job must now end with a difference. On the
layouts of ``016294d`` (1,021 copies folded) ``make equiv-selftest`` gave::

  Proving mpa_slice, step routed, with one planted difference
  Verdict: NOT-EQUIVALENT (exit 1)
  Proving mpa_pool, step synthesis, with one planted difference
  Verdict: NOT-EQUIVALENT (exit 1)
  Proving mpa_pool, step layout, with one planted difference
  Verdict: NOT-EQUIVALENT (exit 1)
  equiv selftest mpa_pool layout fold: PASS (copy refused)

and ``make equiv`` proved both levels, the top's layout step register by register with the copies
folded. The table above and the paragraphs below record the earlier plant.

The layout step gives no answer rather than a difference, because a difference leaves the copies of
the clock gates without a partner. Another gate, before ``u_translate.tx_valid[2]``, gave the same.
The step still fails on it, but only while the pending list has no row for ``equiv/mpa_pool``.
With the old list, which has that row, the selftest fails, as it should. The same change made in a
copy of the routed netlist in place of ``11_final.v`` made ``make equiv-mpa_pool`` itself fail in
22 s, with the synthesis step proven:

.. code-block:: text

   Proving mpa_pool, step layout
   ...
   pending: no row for equiv/mpa_pool
   make: *** [tools/equiv.mk:110: equiv-mpa_pool-layout] Error 1

A first choice of gate, the first AND gate of the netlist, fed only the enables of the clock gates
of descriptor blocks 12 to 15, and the synthesis step found no run in which the designs part (no
answer after about 430 s). That change may well be invisible, because these registers keep their
value on an edge without a write, so the gate is now taken before a flip-flop's data pin.

Other approaches
----------------

Before the two steps, these were tried on the same netlists, with three threads:

.. list-table::
   :header-rows: 1
   :widths: 56 44

   * - Job
     - Result
   * - RTL against the routed netlist, free registers, from any start (Pool first sign-off)
     - no answer within 3,600 s
   * - The same from the reset, unset registers chosen after it (Pool first sign-off)
     - no answer within 2,400 s
   * - The same from any start, guided by the synthesis' inner stages
     - no answer after 581 s, with the clock gates' copies without a partner
   * - RTL against the routed netlist, registers paired
     - no answer in 7 s, since the reference's registers are words without the netlist's names
   * - The synthesis' own word-level reading of the RTL, with the netlist's register names,
       against the routed netlist, registers paired
     - proven in 4.9 s, but the reading is the synthesis' own and not proven against the RTL,
       so it is not used

What is proven and what is not
------------------------------

Proven: from any power-up of the routed top, with ``scan_en`` held low, the ports and the pins of
the eight slices behave as under some power-up of the RTL, every cycle, on both clocks.

Not proven here:

* Scan mode. ``scan_en`` is held at 0, ``scan_out`` is compared on neither side, and the slices'
  ``scan_in`` pins are held at 0 in the routed netlist, which the slice's own proof allows.
  The chains are checked by simulation (``make scan-shift``).
* Glitches on clocks and resets, and the crossing between ``clk`` and ``cfg_clk``, which are left
  to the sign-off crossing checks.
* The power-up state of the clock gates' latches, where the copies of one gate are taken to start
  alike. Each latch takes its enable in the first low phase of its clock.
* The slices, which are boxes here and proven at their own level, and timing.
