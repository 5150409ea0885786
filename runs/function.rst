Testbench, coverage and mutants
===============================

The testbench has eleven runs, at LANES = 3. The latest ``signoff run signoff/ledger_mlpb.toml --only bench,coverage,mutants,gatesim`` passed every group:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Group
     - Result
   * - bench
     - 11 of 11 runs pass, 5.4 s of simulation together in Verilator. The workload prints ``FIGURE cycles_per_width 24.15`` (8 passes at W = 256, scratchpad always ready), against the goal of 25.0.
   * - coverage
     - 97.6% of lines (1,132 of 1,160) and 98.7% of branches (463 of 469)
   * - mutants
     - 27 of 30 caught over all modules, 20 of 20 in control logic, 2 more proved equivalent
   * - gatesim
     - every run passes on the synthesized and on the final netlist, from three random starts and from all ones

The testbench still has these known weak points: the idle run loads no table, the reset_down run holds no partial-sum responses across its reset (a down reduction has no reads outstanding), and no run resets the core while the derivative unit is busy. A probe in a copy of the RTL showed the derivative feeder idle at every core reset of the bench.

Numeric case
------------

The numeric case had one pass, so its FP32 partials reached the write port only after rounding to BF16, and a flush after an FP32 addition was seen only through the BF16 result. It now has 2L features and so two passes. The corners stay in feature 0, and the other features have -0 gate and up weights on columns 0 to 30, which leave every nonzero sum as it is. The first pass therefore writes the corner sums in FP32, and two of them are zeros left by a flushed addition:

.. list-table::
   :header-rows: 1
   :widths: 25 45 15 15

   * - Partial
     - FP32 addition in pass 0
     - Written
     - Without flush
   * - token 0, column 5
     - 0x00800001 + (-2^-126) = 2^-149
     - 0x00000000
     - 0x00000001
   * - token 0, column 6
     - 0x80800001 + 2^-126 = -2^-149
     - 0x80000000
     - 0x80000001

``tests/model/test_cases.py`` replays the additions of every pass but the last, counts the partials whose written value is such a zero (2 at every LANES from 3 to 6), and finds each one in its FP32 slot of the committed expect files. The count check fails on the former single-pass case, which has none, and the file check fails on an expect file with one of the two words changed.

The numeric run passes and takes 24 µs of simulated time. With both expect words set to the unflushed values, in a copy of the case files, the same run fails at both addresses:

.. code-block:: text

   FAIL 21887.0 ns scratchpad: write to 0xff81 (record 1, pass 0): expected 00000000000000013f8080023f808000 seen 00000000000000003f8080023f808000
   FAIL 21935.0 ns scratchpad: write to 0xff82 (record 2, pass 0): expected 000000007efffffc7f80000080000001 seen 000000007efffffc7f80000080000000
   numeric: 2 failures (bench 0, router 0, scratchpad 2, ring 0, ports 0)

Mutants
-------

The first mutant run (commit 4a6546c) caught the bars but left five survivors. One of them, bit 10 of the sequencer's pair count stuck at 0, needs over 1,024 pairs in a pass, which no case had. The single-pass run now also runs a pass at W = 2056 (1,028 pairs, 686 column groups), and the mutant is caught.

The survivor at ledger_ring.sv:157 had been read as a constant bit of the table-write payload. It is the hold input of the payload register's load enable, so bit 62 (width bit 14 of a START) toggles in every ring cycle without a new crossing. At 1.0 GHz the core takes the payload within a few cycles of the request, before the next ring edge, so no run could see it. The ring_reset run now ends with a small job with the core clock at a fifth of its rate, where the core takes a START between one and two ring cycles after its request. The mutated START arrives with W = 16448 and is refused, and the run fails:

.. code-block:: text

   FAIL 27768.4 ns ring_reset: accepted START: STATUS 00000210, expected 00000001 under mask 00000019

The mutant run caught it with test=ring_reset. Three survivors remain, and each was read against the RTL:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Why no output shows it
   * - ledger_deriv_feeder.sv:129, rst stuck at 0 in 'rst | job_start'
     - The feeder's state, token and element count are then cleared only by job_start. During a reset the feeder runs on to FETCH or DRAIN within at most 16 cycles and waits there for pre-activations or derivative outputs that a reset removes, and job_start returns it to WAIT. In a copy of the bench whose reset_down reset falls during the derivative of pass 0, the mutated feeder went from token 4 to FETCH of token 5 within the reset, issued no element, and the run passed. A reset of at least 40 cycles leaves nothing for an output to show.
   * - ledger_lane.sv:94, bit 15 of the write-enable reset value inverted
     - Entry 15 is written once at the first advancing lane-clock edge after reset, before any visit reaches the accumulator, and every sum's first visit takes the start value in place of the entry.
   * - ledger_sram_weight.sv:25, request stuck at 1 in the read-pending term
     - The read register of the down-weight bank also loads in idle cycles, but the weight feed takes each word in the cycle after its read, before the register changes.

Random initial state
--------------------

With Verilator's random initial state (+verilator+rand+reset+2), the core reset synchronizer can start with rst low, and assertions were then evaluated on random state before reset had acted. The assertions in ledger_deriv.sv, ledger_deriv_feeder.sv and ledger_partial_feed.sv were the first to wait for a flag that is set in the first cycle with rst high. The flag drives nothing but assertions, so synthesis removes it.

The remaining three now wait for the same flag. In ledger_mlpb.sv it is declared beside take_matches_lane and result_matches_lane, as in the other modules. The lane-clock assertion in ledger_lane.sv reads the top's flag by its upward name (``ledger_mlpb.reset_seen``). A flag of its own in the lane changed the synthesized lanes from 7,131, 7,227 and 7,227 cells to 6,986, 7,316 and 7,316, and a declaration in the lane that nothing reads changed the netlist as well. With the top's flag, ``make synth`` in a build folder of its own gives a 1_synth.v identical to that of the frozen RTL (SHA-256 ac706e06...a316a7).

The eleven runs were repeated from random state with seeds 1 to 10, before and after the change, with the error limit raised so that a firing does not stop the run:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Assertion
     - Firings before
     - Firings after
   * - ledger_lane.sv, lane clock while the lane is busy
     - 33 (seed 3, at 1 ns)
     - 0
   * - ledger_mlpb.sv, take_matches_lane
     - 11 (seed 3, at 1 ns)
     - 0
   * - ledger_mlpb.sv, result_matches_lane
     - 11 (seed 2, at 2 ns)
     - 0

No other assertion fired, and all 110 runs ended with BENCH PASS both times. In copies of the RTL with one sequencer signal broken on purpose, each of the three still fires after reset in the workload run:

.. list-table::
   :header-rows: 1
   :widths: 50 30 20

   * - Broken copy
     - Assertion
     - First firing
   * - lane enable without the last three pipeline stages
     - ledger_lane.sv, lane clock
     - 70,216 ns
   * - take without the advance term
     - take_matches_lane
     - 24,862 ns
   * - result without the advance term
     - result_matches_lane
     - 24,862 ns

The earlier change to the first three assertions did alter the synthesized netlist. The flip-flop count stayed at 13,240, but the mapping of the three modules moved by 84 cells in total (ledger_deriv 40 and ledger_partial_feed 45 more, ledger_deriv_feeder 1 fewer). An equivalence check of the two netlists did not finish within 40 minutes, so their equality is not proved. The build of the frozen RTL contains that change.

Revision 1.1
------------

The patched RTL and testbench (eco/rtl.patch and eco/tb.patch applied by ``make eco-source``) were run as ``signoff run signoff/ledger_mlpb-rev11.toml --only lock,design,bench,coverage,mutants``, which passed all five groups:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Group
     - Result
   * - bench
     - 12 of 12 runs pass (16 of 16 items), 5.6 s of simulation together on eb94725. The workload prints ``FIGURE cycles_per_width 24.15``.
   * - coverage
     - 98.1% of lines and 98.6% of branches
   * - mutants
     - 27 of 30 caught over all modules, 20 of 20 in control logic, with the three survivors of the release

Every completed job of every run reads STATUS, JOB_CYCLES, STALL_CYCLES and STATUS again, repeating the reads if JOBS_DONE moved. JOB_CYCLES must equal the bench's own count, from the fourth clk edge after the ring edge at which the node takes the CONTROL write to the cycle in which the last result word is presented, and JOB_CYCLES - STALL_CYCLES must equal V = 8·W·P + 16·G·F. Every run checks REVISION = 1, the one release check that changed. The new run ``counters`` has three jobs back to back with bracketed reads during each, a ring reset during the status transfer at a job's end with a read in every ring cycle after it, and a core reset while the derivative unit issues (pre-activation words throttled to one in 64 cycles, rst_n falling 8 cycles after the 12th, which a probe in a scratch copy placed at token 11 of the feeder with an element in flight). tests/ring_core/run.sh runs tests of ledger_ring_core alone in Icarus, presets both counts near the top and checks that they stop at 0xFFFFFFFF. It is part of ``make ci``.

The checks failed on these bad inputs, each a scratch copy that was not kept:

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - Bad input
     - Runs that fail
     - First failure
   * - release RTL without the patch
     - all 12
     - ``INFO is 00400403 ... revision 0``
   * - stall not counted while a down-reduction visit waits for a dy word
     - workload, half_load, backpressure
     - ``STALL_CYCLES 37414 (visits 64307), expected ... 49408 visits``
   * - ring reset does not clear the ring side's counts
     - counters
     - ``returns 3162, expected 0 until published, then 1760``
   * - core reset does not clear the ring side's counts
     - counters
     - ``JOB_CYCLES 1760 STALL_CYCLES 192 with STATUS 00000002, both should be 0``
   * - job count without saturation
     - ring core test
     - ``counts end at 00000013 and ffffffff``
   * - stall count without saturation
     - ring core test
     - ``counts end at ffffffff and 00000013``

A first version of the patch copied the running counts into the payload at each publish. The counters run failed on it (``while job 2 runs: job 1: JOB_CYCLES 0 STALL_CYCLES 0``), because a START accepted within one status transfer of a job's end cleared the counts before the publish that carried that job's JOBS_DONE. The patch now copies the counts at the job's end, as the specification describes.

The default draw of 30 mutants holds none in the new logic. Two more draws were run as probes with ``--only mutants --seed 2`` and ``--seed 3``. They drew three mutants in or next to the new logic (the decode of JOB_CYCLES, and the sequencer's ``load``, which now also drives ``visit_issue``), and all three were caught. The same draws found survivors in released logic that the default draw does not hold: seed 2 caught 26 of 30 and 19 of 20 in control logic, and seed 3 25 of 30 (below the bar of 85%) and 17 of 20. Among them are ``u_ring.crossing_control`` stuck at 1 at the start of a crossing (ledger_ring.sv:169), the derivative's stage-10 gate enable stuck at 1, and the partial-sum response wait (ledger_psum.sv:98). They are listed here as weaknesses of the bench and have not been given better tests yet. The saturation logic is covered by the ring core test only, so a mutant there survives the top-level bench. The case where the two clock edges come closer than a synchronizer's setup time and JOBS_DONE wrapping past 255 are not run, and at five and six lanes only the workload runs (below).

Port faults of revision 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Four faults were found at the ports of revision 1.1, and release 1.0 carries the same logic. Each got a test first, which failed on the unmended patch, and then a mend in eco/rtl.patch. The figures after the mend are those of ``make function-rev11`` and ``make lanes-test`` on eb94725.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Fault
     - Test
     - Before the mend
     - Mend
   * - START accepted for widths whose 16·G·B partial words exceed 2^16, so partials wrap onto others (W = 12,296 at three lanes)
     - control run: START at W = 12,288 accepted, at 12,296 refused with no traffic
     - ``START with W = 12296, a partial region of 65584 words: STATUS 00000001, expected 00000010``
     - ledger_ring_core.sv compares W with the largest legal width of its LANES (12,288, 16,384, 10,240, 12,288 at three to six lanes)
   * - A response in the cycle before a read request beat taken as that request's data
     - partial run: the scratchpad sends a junk response in every cycle without a read outstanding, 46 of them in the cycle before a beat
     - 880 failures, first ``write to 0x3000 (record 0, pass 0): expected 000000003ffc9d1f... seen 00000000400ff8b8...``
     - ledger_psum.sv counts a read as outstanding from the cycle after its beat, and its response gate also opens while psr_req_valid is high
   * - STATUS showed BUSY and JOBS_DONE, and the counters the last counts, for one ring cycle beside CORE_IN_RESET
     - counters run: a second START, rst_n low 1 to 12 ns later for 60 ns, a read in every ring cycle (24 cases)
     - 16 failures, ``STATUS read 3 returns 00000102, expected 0002 or 0006``
     - ledger_ring.sv masks the core bits of STATUS and both counts with the synchronized core reset
   * - At five and six lanes (B = 2) the lanes stalled at the first and last visits of every column group
     - make lanes-test: the workload at five and six lanes, responses 2 cycles after requests, at most 25.0
     - 28.70 at five lanes and 27.82 at six
     - each prefetch and write FIFO entry holds a token's two words (ledger_psum.sv, ledger_partial_feed.sv, ledger_result_pack.sv, ledger_psum_address.sv), 12 write entries at B = 2

After the mends the bench passes 16 of 16 items, with 98.1% of lines, 98.6% of branches, 27 of 30 mutants and 20 of 20 in control logic (the three survivors of the release), and make lanes-test gives 24.33 at five lanes and 24.21 at six, bit-exact. With 8 write entries at B = 2 the six-lane workload took 24.94 and with 10 it took 24.36, in a scratch build that was not kept. At three lanes the mends add no flip-flop: the patch stage's plan finds 40 register and clock-gate inputs changed against the unmended patch (start_accept and start_refused, the five outstanding bits and the response gate's enable, and the 32 ring_out_data bits that the revision already changes), and the five- and six-lane logic proves equal at three lanes.

What these tests leave open: the job at W = 12,288 is accepted but not run to its end, because its streams exceed the testbench models, so the wrap at the top of the address space is not exercised. The stray responses run only in the partial run, with the scratchpad always ready. A counter read in the first ring cycle of CORE_IN_RESET is judged only through the STATUS read of that cycle. make lanes-test runs its own Verilator build outside signoff, since the sign-off bench takes no parameter, with the C++ compiled without optimization, and the other runs, coverage and mutants at five and six lanes are not run there. A response presented in the same cycle as a request's beat is still taken as that request's response. The interface does not say whether a read is outstanding in its own beat cycle, and a scratchpad that follows the protocol answers later.
