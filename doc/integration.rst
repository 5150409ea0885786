Integration notes
=================

Ledger-MLPB is delivered as a hardened block with its routed GDS, LEF abstract, Liberty timing views per corner, netlist, SPEF and SDC. This document gives what chip integration must provide around it. Port behaviour and registers are specified in the interface document.

Clocks and resets
-----------------

``clk`` runs at 1.0 GHz in func and 100 MHz in shift, and ``ring_clk`` at 100 MHz in both. The two clocks are asynchronous, and the block contains every synchronizer between them. Both resets are asynchronous at the pins and must stay low for at least 40 ns with both clocks running, since the block resets synchronously. ``scan_mode`` high routes both resets straight from the pins, so a tester controls them directly.

Timing at the boundary
----------------------

The block's port budgets assume the drivers and loads of the specification (BUFx4_ASAP7_75t_L and 5 fF) and count from the mean clock arrival at the block's port registers.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Interface
     - Budget outside
     - Requirement on the neighbour
   * - Operand port (north)
     - 450 ps in and out
     - The router is one hop away and registers op_credit.
   * - Partial-sum ports (south)
     - 650 ps in and out
     - The scratchpad drives read data from its SRAM through ECC, registers write data after bank select and ECC encode, and follows the two-cycle ready latency.
   * - Register ring (east)
     - 4 ns in and out
     - The ring is registered at every node.
   * - Scan (west), shift mode
     - 4 ns in and out
     - Test access at 100 MHz.

Software sequence
-----------------

A job is run over the register ring in this order:

1. After power-up, write the 256 TABLE words. Refused writes are repeated.
2. Write WIDTH, FEATURES, PSUM_BASE and OUT_BASE, and place the start values of the partials in the scratchpad at PSUM_BASE.
3. Write CONTROL with bit 0 set, and read STATUS until BUSY is set or START_REFUSED shows a refusal.
4. The fabric then sends the job's four streams as credits allow. The job ends when JOBS_DONE advances, after the last result word has been written at OUT_BASE.

A later job may be configured and started as soon as BUSY clears, and its stream words may be sent before that. After a core reset the fabric discards every word of the cut job before the next START.

Power
-----

The supply pins are the M8 horizontal and M9 vertical straps, VDD and VSS, over the whole block. Signals use M1 to M7. For static IR drop the block counts 3 mW for each 256x128 macro and 1.5 mW for each other macro at full rate, and its own drop stays within 2% per rail, so the level above must allow for it in its own share.
