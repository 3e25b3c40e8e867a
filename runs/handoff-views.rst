===============
Hand-off views
===============

The hand-off views were made to follow the content of the routed layouts, the pool got an
abstract of its own, and the slice budgets were measured in the routed top. The layouts are those
of Pool second route, unchanged. No layout stage ran again: every stage's content stamp matched
before and after.

Content-driven DEF and GDS
--------------------------

Cause: the final DEF and GDS were remade whenever the routed database's date changed, and the GDS
merge wrote the time of the run into the library and each of its structures. An unchanged slice
therefore got a new GDS, and the top's levels check asked for a new sign-off run of the slice.

Fix: the final DEF and the GDS have content stamps like the stages, over the routed DEF, the merge
script and the GDS and LEF of the slice, and the merge sets every date to zero afterwards. Both
levels were merged, merged again with nothing changed, touched (the routed databases and DEFs got
a new date and the same bytes), and then merged from scratch after the final DEF and GDS were
deleted.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - File (SHA-256, first 8)
     - Before, with dates
     - First merge
     - Merge from scratch
   * - ``mpa_slice/final.def``
     - ``18c3b363``
     - ``18c3b363``
     - ``18c3b363``
   * - ``mpa_slice/final.gds``
     - ``ce248e14``
     - ``43fd73c3``
     - ``43fd73c3``
   * - ``mpa_pool/final.def``
     - ``48ee83a6``
     - ``48ee83a6``
     - ``48ee83a6``
   * - ``mpa_pool/final.gds``
     - ``87ed5903``
     - ``e1624581``
     - ``e1624581``

The second ``make slice-final pool-final`` and the one after the touch rewrote nothing and kept the
files' dates. A blank line added to the date script remade the slice's GDS to the same bytes and
left the top's alone, since the slice's GDS is among the top's inputs by content. Without dates the
GDS differs from the old one in the date words only, and KLayout reads the same 222 cells and the
same bounding box from both.

The slice's signed-off GDS carries dates, so the top's levels check needs one more sign-off run of
the slice on the new GDS. From then on an unchanged slice keeps its GDS.

Pool abstract
-------------

``make pool-abstract`` writes the pool's LEF and its views at SS, TT and FF in about 20 s, with the
slices timed by their own views. The supply pins keep only their M9 shapes (46 ``VDD`` and 47
``VSS`` straps), and M1 to M9 are obstructed. The slice's abstract was written again through the
same script and matched its old LEF and views byte for byte.

.. code-block:: text

   make check-abstract
   ok   outline: 504.576 by 548.64 um
   ok   pins: 856 signal pins of the DEF (856 on M5)
   ok   supply: shapes on M9: VDD 46, VSS 47
   ok   obstructions: 13 shapes on LVTN, LVTP, M1, M2, M3, M4, M5, M6, M7, M8, M9, RVTN, RVTP

The self-test fails each of seven damaged copies of each LEF on the check that the damage breaks.
The pool's views give ``clk`` an insertion delay of 721 to 826 ps at SS and 393 to 467 ps at FF,
and a minimum period of 853 ps at SS, which is the open setup miss of the top. They leave out the
exceptions between ``clk`` and ``cfg_clk``, which name an end.

Slice budgets in the top
------------------------

``make budget-figures`` took about 3 s a corner. At SS the top takes more than the slice's budget
outside 1,564 of 3,200 request pins, 643 of 1,120 write pins, all 8 clock enables and 147 of 1,120
result pins. At FF only 8 scan inputs exceed theirs.

.. code-block:: text

   group     pins  budget  outside  over  distance  clk-to-q   wire  rep gates  worst pin
   lookups   3200     200    397.1  1564      43.9     177.2  181.0    2     0  u_slice0/lookup3_key[11]
   writes    1120     200    347.2   643      47.5     153.4  171.5    3     0  u_slice0/write_data[74]
   enable       8     150    267.1     8      10.7     128.8   49.6    1     0  u_slice0/clock_enable
   results   1120     300    435.2   147     175.3       0.0  335.7    4     2  u_slice1/result2_action[31]

The station flops take up to 177 ps from clock to output where the derivation of the budgets
assumed 60 ps. The top's timing at these pins is met, since it reads the slice's view, and flat
timing across the boundary is met by 6.4 ps (Pool second route), so the slice's slack behind its
pins covers the difference. The sign-off command does not compare the levels' budgets.

Not checked
-----------

Nothing reads the pool's Liberty views against its layout or against flat timing, and no check of
the sign-off command judges a block's abstract. The pin order tables and every figure of the
integration notes come from this layout and must be generated again from the re-floorplanned top.
