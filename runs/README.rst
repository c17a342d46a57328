Runs
====

Each row is a run that decided something. The record beside it gives the reports' lines, the
cause and the fix. Slack is setup slack at the SS corner unless a column says otherwise.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - 001 first synthesis, ``LANES`` 3 and 4
     - 83e09f6
     - synthesis
     - 0 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 68,855 / 72,278
     - 18,646 / 19,219
     - 001_first_synthesis.rst
   * - 002 first placement with scan and repair
     - 8322a00
     - detailed placement
     - +16.7
     - 0
     - n/a (ideal clocks)
     - n/a
     - n/a
     - 82,025
     - n/a
     - 002_first_placement.rst
