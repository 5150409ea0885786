Runs
====

Each row is a flow run that decided something. Timing is at the SS corner with 5% OCV and the specification's uncertainty, in func mode unless noted. Area is the standard-cell area without fill. Figures that rest on the typical-only SRAM views are estimates.

.. list-table::
   :header-rows: 1
   :widths: 14 12 14 9 9 9 9 8 16

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - :doc:`synthesis`
     - 1670354, 4a6546c
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 8,225 at L = 3
   * - :doc:`placement`
     - ac4350e
     - detailed placement
     - +25.2
     - 0
     - +0.3
     - -
     - -
     - 9,148
