Design review
=============

The plan was reviewed against the requirements before design work began. Each finding below was worked through as a concrete failing case, and the specification carries its fix. No requirement was eased. The last column names the test or run that covers the finding, where "bench" is a run of the top-level testbench (tb/ledger_mlpb_tb.sv) and "model" a test of the reference model (tests/model/).

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 29 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The scratchpad drops psw_ready while a write is presented. With ready registered at the pin, the write FIFO has either advanced already, and the beat is lost, or it holds and the beat is sent twice. Steering about 145 pin registers from ready in its arrival cycle leaves no margin in the 320 ps left inside the block.
     - serious
     - All partial-sum signals are pin to flip-flop, and the channels use a ready latency (two cycles, see R10).
     - bench test=backpressure; placed timing of the partial-sum ports at SS
   * - R2
     - With five lanes, the lane-parallel words would need 160 bits on 128-bit ports and macros. Padding an absent feature with a zero product turns a -0 sum into +0.
     - serious
     - Formats hold four lanes a word, and five or six lanes take two words. Absent terms are skipped. Memory depths are given per L.
     - model tests for L = 3 to 6; bench test=partial
   * - R3
     - The router sends a pass's 16 pre-activation words back to back, and each needs two writes into a single-port macro that the derivative unit also reads, so words have nowhere to go.
     - serious
     - Each stream has its own four-word staging FIFO, credits count its free slots, and it drains into its buffer in cycles that no read needs.
     - bench test=backpressure (router back to back)
   * - R4
     - Loading an accumulator entry from the partial-sum port between its last visit of one group and its first of the next collides with another entry's write-back in every cycle.
     - moderate
     - The start value and the result pass through multiplexers at the first and last visits, so each entry takes one write per visit.
     - bench test=workload and test=single (bit-exact)
   * - R5
     - The gradient buffer's single port cannot serve the sweep's reads and the derivative's 0.75 accesses a cycle at once, and the dh write-backs meet the sweep's first reads at each phase change.
     - moderate
     - Sweep reads have priority, dh words are staged, and the last pass's derivative runs during sweep(P-2) at lower priority. With one pass the bubble is accepted.
     - bench test=workload (cycles_per_width), test=single
   * - R6
     - A core reset alone leaves the router holding credits and the scratchpad holding a response, so the next job is over-granted or takes a stale response.
     - serious
     - op_link_up is low in reset and the router clears its credits. Responses with no read outstanding are discarded, and no read is presented for 64 cycles after reset.
     - bench test=reset_down, test=reset_sweep
   * - R7
     - Gated registers see no clock edge while their enables are held idle by reset, so control outputs stay unknown, and a reset during a psw stall leaves stale writes.
     - serious
     - The synchronized reset is ORed into every clock-gate enable, and both resets last at least 40 ns with clocks running.
     - four-state reset simulation (scripts/xcheck_reset); bench test=reset_sweep (psw stall)
   * - R8
     - A core reset 5 ns after the core acknowledged a ring write leaves the ring unsure whether it took effect, and a handshake started after reset can take a stale acknowledge.
     - serious
     - Each domain receives the other's synchronized in-reset flag, abandons an open handshake and records it, and starts again with request and acknowledge low. The configuration lives in the ring domain and is copied by the core at START.
     - bench test=ring_reset
   * - R9
     - A lane band under 34 um tall below the weight macros would start at 57% density and exceed 80% with halos.
     - serious
     - The weight pairs stand in the north corners and the lanes fill the center from the south edge up. Each region's density is derived and none starts above 65%.
     - scripts/check_floorplan on the placed database
   * - R10
     - With ready and valid both registered at the pins, a ready latency of one cannot be met: the valid register loaded at the edge that captures ready in cycle n+1 can only depend on ready of cycle n-1.
     - serious
     - Ready latency of two on all three channels. Each receiver keeps room for the two beats that can follow ready falling.
     - bench test=backpressure (the scratchpad model asserts the rule)
   * - R11
     - After a core reset the router still queues words of the cut job. When full credits return, they are taken as the next job's first words, and every later word is misaligned.
     - serious
     - op_link_up stays low after reset until the next START, and the fabric discards every word of a cut job before software starts the next one.
     - bench test=reset_down, test=reset_sweep
   * - R12
     - The ring port cannot refuse a packet, so a table write arriving while the previous crossing is open is lost, and a write during a core reset is taken although the core cannot.
     - serious
     - Each packet carries seen and accepted bits. A core write is refused while a crossing is open or the core is in reset, and the master repeats it.
     - bench test=control, test=ring_reset
   * - R13
     - With three, five or six lanes, W = 256 is not a multiple of L, so the workload and every power-of-two width would be illegal.
     - serious
     - W must be a multiple of 8 only. The last column group may be partial, its absent lanes ignored and written as zero.
     - model tests for L = 3 to 6; bench test=partial
   * - R14
     - The plan did not say whether a BF16 result is flushed before or after rounding, and 0x2035 x 0x1FB5 gives 0 one way and 0x0080 the other.
     - moderate
     - Flush after rounding, for every operation.
     - model tests; bench test=numeric

Revision 1.1
------------

The plan of revision 1.1 (job counters, made as a functional ECO on the routed block of release 1.0) was reviewed in the same way, against the requirements, the whole plan and the documents, RTL, constraints and run records of release 1.0. Each finding was checked against the released RTL and run records, and the plan carries its fix.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 29 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A missing operand leaves a bubble while the pipeline still advances, and the sequencer's hold is set only by start, write room and dh room. A count of held cycles stays near zero at half load (about 101,700 cycles) as at full rate (about 49,500) for the same W, F and L, so a starved unit reads like a healthy one.
     - serious
     - STALL_CYCLES counts every job cycle in which no lane visit is issued. JOB_CYCLES - STALL_CYCLES is then the job's visit count, a formula of W, F and L derived in the specification.
     - bench on the patched RTL: both counts checked against the bench's own cycle count and the formula in every completed job, half load and reset runs included
   * - E2
     - About 129 new clk pins and 64 ring_clk pins hung on the nearest existing leaves add about 62 fF to a BUFx12 leaf, which then reaches about 80 ps of clock-pin slew at TT against 60 ps, and its registers clock about 20 ps later on paths that the ECO does not repair, with hold at FF at +1.1 ps.
     - serious
     - The new clock gates and flip-flops get leaf buffers of their own, loaded like the existing leaves and delayed to their branch's arrival. No existing leaf gains load.
     - ECO sign-off run (clock-pin slew, skew, hold at FF); leaf table of the ECO's run record
   * - E3
     - The released block's incremental detailed route of 34 changed nets reworked the whole block, reached 748,301 violations and 29.1 GB at 50% after 11 minutes and was stopped. The revision changes far more nets.
     - serious
     - A trial on a small change settles the route method before the patch is routed: the changed nets alone with the rest held, or one complete detailed route of the ECO database.
     - route trial in the ECO's run record; routing and drc groups of the ECO's sign-off run
   * - E4
     - The cone of ring_out_data reaches the packet decode and the ring_in_data buffers that also drive the WIDTH, FEATURES, PSUM_BASE and OUT_BASE enables, so removing the whole cone leaves those registers undriven.
     - moderate
     - The new logic is connected beside the old, and only the cells then left without a load are removed, each named in the [frozen] exceptions.
     - equiv and structure groups of the ECO's sign-off run; bench on the ECO's final netlist
   * - E5
     - New loads on stall, busy, job_done and start_accept lead repair to upsize their drivers, which the detailed placer then moves, so the [frozen] placement item fails.
     - moderate
     - Repair uses new buffers and threshold swaps of the same outline only.
     - [frozen] placement item and the cells_moved figure of the ECO's sign-off run
   * - E6
     - A job of W = 64 and F = 1 lasts about 100 ring cycles, so JOB_CYCLES and STALL_CYCLES read one after the other during back-to-back jobs can come from two jobs.
     - moderate
     - Both counts belong to the job that JOBS_DONE counts, and software brackets the two reads with reads of STATUS (interface, Job counters).
     - bench on the patched RTL: back-to-back jobs with counter reads between them
   * - E7
     - 2^32 cycles are beyond any simulation, so mutants of the saturation logic survive a top-level run.
     - moderate
     - A testbench of ledger_ring_core alone presets a count near the top and checks that both counts saturate.
     - that testbench in make ci; mutant run on the patched RTL
