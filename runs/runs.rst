.. ============================================================================
.. runs.rst: table of the layout and sign-off runs
.. ============================================================================

==============
FAE Run Table
==============

Each run that decided something is listed below with the stage it reached,
its figures and its record. Slack is at the slow corner in func mode from the
flow's own report unless the row says sign-off. Area is the placed cell area
with macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - Router DRC
     - Area (um2)
     - Record
   * - 01
     - c605d7c
     - synthesis
     - +2 (estimate)
     - 0
     -
     -
     -
     - 33,661
     - ``01_first_synthesis.rst``
   * - 02
     - c605d7c
     - GDS, sign-off timing
     - +16.0 (sign-off)
     - 0
     - +1.8 (sign-off)
     - 0
     - 5,160
     - 36,410
     - ``02_turned_macros/record.rst``
   * - 03
     - 4ed1f5b
     - GDS, whole sign-off (FAIL on hold)
     - +29.7 (sign-off)
     - 0
     - -5.6 at FF (sign-off)
     - edges over adjusted capacity, all with free tracks
     - 0
     - 36,983
     - ``03_macro_columns/record.rst``
   * - 04
     - 6fc55c8
     - GDS, whole sign-off (PASS)
     - +27.1 (sign-off)
     - 0
     - +7.5 at FF (sign-off)
     - edges over adjusted capacity, all with free tracks
     - 0
     - 36,961
     - ``04_fast_hold/record.rst``
