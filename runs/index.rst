Runs
====

One row a run that decided something. Timing is at the slow corner (SS, 0.63 V, 100 C) for setup and at
the fast corner for hold, with 25 ps setup and 8 ps hold uncertainty and 5% derates. Placed figures use
estimated wires and an ideal clock. A record of each run is linked from the first column.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - `R001 <r001-first-synthesis.rst>`_
     - 6afc104
     - slice
     - synthesis (SS, estimate)
     - met
     - 0
     - not run
     - not run
     - not run
     - 19,564
     - 10,871 (SRAMs 8,256)
   * - `R001 <r001-first-synthesis.rst>`_
     - a3f56d1
     - top, own logic
     - synthesis (SS, estimate)
     - -6
     - not read
     - not run
     - not run
     - not run
     - 20,408
     - 10,111
   * - `R002 <r002-slice-placement.rst>`_
     - 5ea4def
     - slice
     - global and detailed placement
     - +35.7
     - 0
     - -1.2 (before the tree)
     - 0 (trial global route)
     - not run
     - 19,673 placed (18,215 synthesized)
     - 11,038 (SRAMs 8,256)
