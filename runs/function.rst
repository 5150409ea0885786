Testbench, coverage and mutants
===============================

signoff run --only lock,design,bench,coverage,mutants at commit e445d4c, LANES = 3.

The testbench's eleven runs pass on the RTL, 7 s of simulation together in Verilator. The workload prints ``FIGURE cycles_per_width 24.15`` (8 passes at W = 256, scratchpad always ready), against the goal of 25.0. Coverage over all runs is 97.6% of lines (1,120 of 1,148) and 98.7% of branches (463 of 469).

The first mutant run (commit 4a6546c) caught the bars but left five survivors. One of them, bit 10 of the sequencer's pair count stuck at 0, needs over 1,024 pairs in a pass, which no case had. The single-pass run now also runs a pass at W = 2056 (1,028 pairs, 686 column groups), and the mutant is caught. Four survivors remain, and each was read against the RTL:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Why no output shows it
   * - ledger_deriv_feeder.sv:129, rst stuck at 0 in 'rst | job_start'
     - The feeder's element count is cleared again by job_start, and nothing reads it between a reset and the next START.
   * - ledger_lane.sv:94, bit 15 of the write-enable reset value inverted
     - Entry 15 is written once after reset, but every sum's first visit takes the start value in place of the entry, so the value is never read.
   * - ledger_ring.sv:157, bit 62 of the table-write payload inverted
     - Bit 62 carries the width bit 14 of a START. A table write's payload leaves it zero, and the core reads only bits 39:0 of a table write.
   * - ledger_sram_weight.sv:25, request stuck at 1 in the read-pending term
     - The read register of the down-weight bank also loads in idle cycles, but the weight feed takes each word in the cycle after its read, before the register changes.

These are listed as weaknesses of the design's observability, not answered by a test. The testbench also has these known weak points: the idle run loads no table, the reset_down run holds no partial-sum responses across its reset (a down reduction has no reads outstanding), and the numeric case has one pass, so a flush after an FP32 addition is seen only through the BF16 result.

With Verilator's random initial state (+verilator+rand+reset+2), three RTL assertions (ledger_deriv.sv:335, ledger_deriv_feeder.sv:364, ledger_partial_feed.sv:137) fire before reset has acted and stop the run. The runs pass with assertions switched off. The assertions are not in the netlists, so gate-level simulation is not affected, but they should be qualified by a completed reset.
