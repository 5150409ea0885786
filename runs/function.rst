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

With Verilator's random initial state (+verilator+rand+reset+2), the core reset synchronizer can start with rst low, and assertions were then evaluated on random state before reset had acted. The assertions in ledger_deriv.sv, ledger_deriv_feeder.sv and ledger_partial_feed.sv now also wait for a flag that is set in the first cycle with rst high. The flag drives nothing but the assertions, so synthesis removes it.

The eleven runs were repeated from random state with seeds 1 to 10, before and after the change, with the error limit raised so that a firing does not stop the run. Every firing was at 1 ns or 2 ns:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Assertion
     - Firings before
     - Firings after
   * - ledger_deriv.sv, unit clock while an element is in flight
     - 33
     - 0
   * - ledger_deriv_feeder.sv, queue_room
     - 22
     - 0
   * - ledger_partial_feed.sv, take_needs_slot
     - 11
     - 0
   * - ledger_lane.sv:304, lane clock while the lane is busy
     - 33
     - 33
   * - ledger_mlpb.sv:668, take_matches_lane
     - 11
     - 11
   * - ledger_mlpb.sv:669, result_matches_lane
     - 11
     - 11

The last three are not qualified yet, so a run from random state with seed 2 or 3 still stops before reset. In copies of the RTL with one condition broken on purpose, each of the three qualified assertions still fires after reset, at 22,834 ns, 22,857 ns and 24,863 ns of the workload run. After the change the bench and coverage groups pass, with 97.6% of lines (1,129 of 1,157) and 98.7% of branches (463 of 469) covered.

The synthesized netlist is not identical to the one before the change. The flags are removed and the flip-flop count stays at 13,240, but the mapping of the three modules moved by 84 cells in total (ledger_deriv 40 and ledger_partial_feed 45 more, ledger_deriv_feeder 1 fewer). An equivalence check of the two netlists did not finish within 40 minutes, so their equality is not proved.
