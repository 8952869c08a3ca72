Runs
====

One row per run that decided something. Figures are at the slow corner in the functional mode unless a
column says otherwise. Each run has its record beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - syn-1
     - 1c555f0
     - synthesis
     - -64 (estimate)
     -
     -
     -
     -
     - 30,022
     - synthesis.rst
   * - place-1
     - 1c555f0
     - detailed placement
     - +19.0
     - 0
     - +41.1 (ideal clocks)
     -
     -
     - 30,022 synthesized, core 57,455
     - place-1.rst
