==========
RTL freeze
==========

The RTL is frozen at commit ``40804a8``, the last commit that changes ``rtl/``. From here on, an RTL
change needs a reason from a report, a review or a failing test, and is recorded here with it.

The last changes before the freeze came from this pass's runs:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Commit
     - Change
     - Reason
   * - ``3fd54cc``
     - 190 clock gates on the top's register groups
     - Idle power of the pool at 24.6% of full load against 15% (Power checks)
   * - ``40804a8``
     - RM registers at the stations, the result chain in the next cycle
     - Flat setup across the slice boundary at -107 ps on the result chain (Flat timing)

At the freeze every bench run passes at both levels, on the RTL and on the routed netlists, lines
and branches are fully covered with five exclusions (Bench coverage and mutants), and both levels'
routed netlists are proven equal to the RTL (``make equiv``). The top's setup miss at SS is a
matter of its clock tree and hold repair (Pool first route), which needs no RTL change.

Changes after the freeze
------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Record
     - Change
     - Reason
   * - RTL setup copies
     - Lane wait decided at TM, table and ordinal copied by pair, descriptor writes decoded per
       entry, input gate on ``write_valid``, TX fields on every valid lookup
     - Setup at SS on the routed top at -97 ps over 915 endpoints, worst from
       ``u_translate.lookup_valid`` to ``u_write_path.lane_data`` (Pool second route)
