================
Top routed ECO
================

With the slice rebuilt on 0.12 um straps (Slice 62% floorplan, section Strap vias), the top was
built again from the same sources as the spine floorplan's routed run. Its sign-off slack check
(``signoff run signoff/mpa_pool.toml --only slack,electrical``) then failed setup at SS by
30.7 ps, and every one of the 264 failing endpoints was a port input into its port register:

.. code-block:: text

   fail setup/func/SS: -0.03067 ns (at least 0), write_table[5] to u_write_path.pair_input_table[23]$_DFF_P_/D;
     264 of 25368 endpoints miss, by 2.26 ns in all

The translation, station and register-port classes of the earlier run no longer missed.

Cause
-----

An input's budget counts from the mean clock arrival at the registers, 728 ps at SS, and at SS the
late mean (772 ps) launches the data while the port register's early clock (670 ps) captures it.
Hold at FF asks the opposite. The flow repairs hold on estimated wires at the clock tree and at
global route, and the routed repair pads ends that meet hold narrowly (849 buffers on this run),
so the routed paths carried more hold buffers than they need. ``write_key[62]`` is typical:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ``write_key[62]`` to ``input_key[62]``
     - Hold buffers
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - Global route, estimated wires
     - 8
     - -32.0
     - +27.0
   * - Routed, extracted
     - 8
     - -32.4
     - +37.5

Two of the eight buffers (about 12 ps each at FF, 30 ps at SS) were more than hold needed.

The gates of the lookup and write valids had the same excess. The layout's constraints let the
valids arrive 15 ps before the clock, because an earlier layout's sign-off run had read the hold
of these enables that much tighter than the flow's timer. On this layout the sign-off run reads
33 to 40 ps of hold at every one of these enables at FF, so that allowance only added buffers, and
it was taken out of the layout's constraints.

Fix
---

A scripted ECO stage (``10_eco``) works on the routed database with the slow and fast corners
loaded and the functional constraints, as sign-off reads them. It extracts the wires before it
reads the constraints, because the port budgets count from the register nearest the mean clock
arrival, which is chosen as the constraints are read. Each round then finds the paths under 15 ps
of setup at SS and takes out one hold buffer a path where
hold keeps 10 ps at both corners without it (the slack through the buffer less the buffer's
delay). Only one buffer of a connected tree of hold buffers goes in a round, since a port often
feeds several registers through one tree. The changed nets are routed again, and the next round
times the new wires. Ends left under 10 ps of hold then get a buffer in front of them where setup
has 45 ps of room. Last, the cells of paths that still miss are swapped from the R to the L
flavour, which keeps the footprint and the pins, so no routing changes, and a swap that leaves a
hold path under 10 ps is taken back. Flip-flops keep their flavour.

Two causes were mended in the flow itself. The valids' 15 ps allowance left the layout's
constraints. The copies of the write lane's input gate stand with their registers, and the
registers of ``input_position``, which the register bank loads on each accepted write, had been
placed some 240 um north of ``write_valid``'s pin, so the gate copies there missed their enable's
setup by 2 to 14 ps. The placement stage now puts every register behind a gate that an input
enables beside that input's pin, as it does for the port registers.

Trials
------

Each was judged with the flow's timer on the routed, extracted database, and the kept forms by
the sign-off slack check. Hold is at FF.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Form
     - Flow's timer, setup at SS / hold (ps)
     - Sign-off setup at SS (ps), endpoints
     - Sign-off hold (ps)
   * - Before the ECO
     - -36.1 / +10.2 (layout constraints)
     - -30.7, 264
     - +14.3
   * - Buffers out, any number a path in a round
     - -36.1 / -62.0 (two buffers of one tree)
     - --
     - --
   * - Buffers out, one a tree in a round (235 out, 12 ps of hold kept)
     - -24.5 / +10.3
     - -22.4, 39
     - +14.7
   * - The same, then flavour swaps (56 cells)
     - -9.4 / +10.3
     - -14.5, 16 (``write_valid`` to its gates)
     - +14.7
   * - DC clock gates kept out of the whole flow
     - -53.5 / +9.9 before the ECO, clock tree about 110 ps longer
     - --
     - --
   * - DC clock gates changed to plain ones in the ECO
     - -15.9 / +4.6 to +7.3
     - --
     - --
   * - Valids without the 15 ps allowance, clock gates swapped too
     - -3.3 / +10.2
     - -3.4, 5
     - +11.8
   * - Gated input registers beside their pin
     - +6.4 / -8.0 (16 gate enables)
     - -2.2, 17
     - -4.3, 14
   * - The same, ECO on the functional constraints with 10 ps margins and hold pads
     - +4.9 / +2.7
     - +0.9
     - +6.5
   * - The same, constraints read after the wires, 15 ps setup target (kept)
     - +7.3 / +6.5
     - +7.4 (full run)
     - +6.5 (full run)

The clock gates of the DC family ask 30 to 45 ps more setup on their enables than the plain ones.
Kept out of the flow, they gave a clock tree about 110 ps longer. Changed to plain gates in the
ECO, they clocked their port registers later, which took 5 ps of hold from the inputs, so neither
form was kept. With the gated registers at the pin, the flow's hold repair at global route was
taken back because it broke setup on estimated wires, and the routed repair left the 16 enables of
the write lane's gate copies 8 ps short of hold. On the routed wires these had 50 ps of setup, so
the ECO's hold pads mended them.

The flow's timer and sign-off read the top's port paths up to 10 ps apart while the stages read
their constraints before any wires, because the register nearest the mean arrival was then picked
from a clock tree without wire delays. The routed checks (``make check-routed``) read the form
with 10 ps margins at -9.4 ps on ``write_key[42]``, where sign-off read +0.9 ps. The ECO and the
routed checks now read the constraints after the extracted wires, and the routed checks read
+6.1 ps of setup and +6.8 ps of hold on the kept form. Sign-off reads hold 3 to 4 ps better than
the flow's timer on these paths.

Result
------

The kept form took out 253 hold buffers, put 18 pads in front of ends short of hold (17 of them
the write lane's gate enables) and swapped 236 cells to the L flavour, with no router violation.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Before
     - After
   * - Sign-off setup at SS
     - -30.7 ps, 264 endpoints
     - +7.4 ps
   * - Sign-off hold
     - +14.3 ps
     - +6.5 ps
   * - Routed checks (``make check-routed``)
     - --
     - setup +6.1 ps, hold +6.8 ps
   * - Flat timing, func at SS (``make flat-timing``)
     - -27.4 ps, 74 endpoints
     - +3.5 ps (hold at FF +6.8 ps)
   * - Skew across both levels (``make clock-skew``)
     - 79.8 ps at SS, 38.9 ps at FF
     - 72.5 ps at SS, 38.1 ps at FF

The first column is the top built on the new slice before any of these changes.

Full sign-off run
-----------------

``signoff run signoff/mpa_pool.toml --record -j 9`` on the kept layout, with ``signoff/pending``
empty:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 942 s
   PASS  ir           2 of 2 items passed, 2806 s
           0.923 % (at most 2), 6.46 mV at input15436 (253.773, 0.81)
   PASS  mutants      2 of 2 items passed, 5068 s
           28 of 30 caught, 19 of 20 caught (survivors 16, 26 and 110)
   PASS  drc          3 of 3 items passed, 6584 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: setup_slack_ns=0.00744 hold_slack_ns=0.006468 power_mw=96.219 die_area_um2=2.5273e+05
   SIGNOFF PASS mpa_pool: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The project's own checks on the same layouts all pass: ``make check-routed check-feed reset-check
scan-shift flat-timing clock-skew power-ratio slvt-share macro-drop slice-hot-drop equiv
check-abstract check-pin-order``. The top's equivalence is proven in both steps (RTL to synthesis,
synthesis to layout).
