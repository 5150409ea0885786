Ledger-MLPB specification
=========================

Ledger-MLPB computes the input gradient of a gated MLP for one block of 16 tokens. For each hidden feature j it reduces the output gradient dy against the down weights to dh, recomputes the SiLU derivative from the saved pre-activations g and u, and adds the gate and up terms dg·Wg and du·Wu to every FP32 partial input gradient dx, which lives in the neighboring scratchpad slice. The block is one flat level, ``ledger_mlpb``, on ASAP7 at 1.0 GHz. The die carries 128 of these units, and each owns its 16-token block end to end, so every input-gradient element keeps one ordered sum.

The ports, registers and protocols are given in the interface document. This document gives the computation, the schedule, the memories, the clocks and resets, and the physical plan.

Computation
-----------

W is the model width, a multiple of 8 from 64 up to the largest width whose partials fit the 2^16 words of the scratchpad address space (16·G·B words with B = ceil(L/4), so 12288 at L = 3 and 6, 16384 at L = 4 and 10240 at L = 5), and F is the job's number of hidden features, from 1 to 65535. LANES (L) is a parameter of the RTL from 3 to 6. A pass covers L hidden features, one per lane, for all 16 tokens. Lane l owns feature j = L·p + l in pass p, so the passes run through the hidden dimension in ascending order and each partial receives its terms in ascending order of j. When F is not a multiple of L, the last pass holds Lp = F - L(P-1) features, and the terms of its absent features are skipped. A skipped term leaves the sum's bits unchanged, which adding a zero would not always do.

Lane l takes input column i = L·q + l of column group q, and there are G = ceil(W/L) groups. When W is not a multiple of L, the last group has absent lanes, whose results are ignored and written as zero.

A pass has three steps.

.. list-table::
   :header-rows: 1
   :widths: 18 58 24

   * - Step
     - Work
     - Cycles
   * - Down reduction
     - dh[t][j] = sum over o of dy[t][o]·Wd[j][o], o ascending, two products per lane per cycle
     - 8W
   * - Derivative
     - dg and du for the pass's 16·L elements, one element per cycle
     - about 16L + 30, hidden
   * - Column sweep
     - dx[t][i] += dg[t][j]·Wg[i][j], then += du[t][j]·Wu[i][j], for each j of the pass ascending
     - 16·L·G

In the down reduction, cycle c serves token t = c mod 16 and pair k = c div 16. Every lane receives dy[t][2k] and dy[t][2k+1] and multiplies them with its own two down weights. Its two chained FP32 adders add the products to accumulator entry t, first the product of 2k, then that of 2k+1. The entry is revisited exactly 16 cycles later. After the last pair each entry is rounded to BF16 and written to the gradient buffer.

In the column sweep, cycle c within a group serves token t = c mod 16 and the pass's feature index c div 16. Every lane receives dg[t][j] and du[t][j] and multiplies them with its own gate and up weights, which stay constant for 16 cycles. Accumulator entry t holds dx[t][i]. Its start value comes from the partial-sum read port, it gains two terms at each of the pass's Fp visits, and it is written back after the last.

Sums
~~~~

Every sum is a chain of FP32 additions in a fixed order.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Sum
     - Start value
     - Terms, in order
   * - dh[t][j]
     - -0
     - dy[t][o]·Wd[j][o] for o = 0 to W-1
   * - dx[t][i], pass p
     - the partial read from the scratchpad
     - dg[t][j]·Wg[i][j], then du[t][j]·Wu[i][j], for each feature j of pass p ascending

The start value -0 makes the first addition return its term exactly, whatever its sign. dh is rounded to BF16 once its last term has been added. The partial of pass p is written back in FP32 and read again as the start value of pass p+1. The last pass writes dx rounded to BF16.

Numeric contract
~~~~~~~~~~~~~~~~

The reference documents fix this contract for the forward pass (the MLP subgraph report, sections "Drei Projektionen mit einem gemeinsamen Zahlenvertrag" and "Funktion prüfen, bevor Datenwege bewertet werden"), and Ledger-MLPB carries it backward. BF16 has 1 sign, 8 exponent and 7 fraction bits, and FP32 has 1, 8 and 23. The canonical quiet NaN is 0x7FC00000 in FP32 and 0x7FC0 in BF16.

Every operation reads its operands and forms its result by these rules.

1. An operand whose exponent field is zero is read as a zero of the same sign (subnormals flush).
2. If any operand is a NaN, or the operation is 0·inf, inf·0 or inf + (-inf), the result is the canonical NaN.
3. Otherwise infinities follow IEEE 754: a product with an infinite operand is an infinity with the exclusive-or of the signs, and a sum with one infinite operand, or two of the same sign, is that infinity.
4. Otherwise the exact result is rounded to the result's precision (24 significant bits for FP32, 8 for BF16) with round to nearest, ties to even, and an unbounded exponent.
5. A rounded result of magnitude 2^128 or more becomes an infinity of its sign. A rounded result that is not zero and has a magnitude below 2^-126 becomes a zero of its sign. The test is made after rounding, so an exact product just below 2^-126 that rounds to 2^-126 is kept.
6. An exact sum of zero is +0, except that (-0) + (-0) is -0. An exact product of zero has the exclusive-or of the signs.

The operations are:

- the product of two BF16 values as FP32, which is exact wherever it is in range, so rule 4 never rounds it;
- the sum of two FP32 values as FP32;
- the conversion of an FP32 value to BF16 (rule 4 with 8 bits, rule 2 for a NaN);
- the product of two BF16 values rounded to BF16, and the sum of two BF16 values rounded to BF16, in the derivative unit.

For example, the BF16 product of 1.4140625·2^-63 (0x2035) and 1.4140625·2^-64 (0x1FB5) is 1.99957·2^-127 exactly, which rounds to 2^-126 (0x0080) and is kept. The FP32 sum of 2^24, 1 and -2^24 in that order is 0, while the order 2^24, -2^24, 1 gives 1.

Derivative unit
~~~~~~~~~~~~~~~

For each element (t, j) of a pass the derivative unit computes nine BF16 steps, each rounded to BF16 by the contract above.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Step
     - Value
     - Note
   * - s
     - T[index(g)]
     - Sigmoid from the 512-entry table
   * - silu
     - g·s
     -
   * - du
     - dh·silu
     - Result
   * - a
     - 1 - s
     - BF16 sum of 1.0 and -s
   * - b
     - g·a
     -
   * - c
     - 1 + b
     -
   * - d
     - s·c
     -
   * - e
     - dh·u
     -
   * - dg
     - e·d
     - Result

The table index of g is index(g) = 256·sign(g) + min(255, floor(|g|·32)), where sign(g) is g's sign bit, |g| of a zero or subnormal is 0, and an infinity or NaN takes 255 as the second term, so its sign still selects the half of the table. Entry n of the table is at word n div 2 of the sigmoid table, in bits 15:0 for even n and 31:16 for odd n. The table's contents are data that software loads over the register ring, and a table value is read as a BF16 operand by the rules above. The testbench loads entry 256·s + k with the BF16 value of sigmoid((-1)^s·(k + 0.5)/32), rounded to nearest even.

Units
-----

LANES was set after the first full synthesis to the value whose cell count comes nearest the planned 48,000 cells: 68,749 cells at L = 4 and 59,359 at L = 3, so L = 3. The table gives the cells of each unit at L = 3 from the synthesis report of the flow (runs/synthesis.rst).

.. list-table::
   :header-rows: 1
   :widths: 22 54 12 12

   * - Unit
     - Function
     - Plan
     - Measured
   * - Lane (x3)
     - Two BF16 multipliers, two chained FP32 adders, 16 x 32-bit accumulator bank, weight registers
     - 6,500 each
     - 7,131 to 7,227 each
   * - Derivative unit
     - Nine rounded BF16 steps, one element per cycle, sigmoid table reads
     - 4,500
     - 6,816
   * - Operand ingress
     - Pin registers, staging FIFOs and credit counters of four streams
     - 4,500
     - 7,854
   * - Partial-sum ports
     - Pin registers, 16-word prefetch FIFO, 8-word write FIFO, start-value feed, result packing
     - 3,000
     - 13,878
   * - Sequencer
     - Pass, phase, token, pair and group counters, broadcast registers, weight distribution, job control
     - 2,500
     - 3,366
   * - Buffer control
     - Macro wrappers, weight and pre-activation buffers, gradient-buffer port, dh staging, derivative feeder, table port
     - 3,000
     - 6,206
   * - Ring node
     - Packet forwarding, registers, both crossings
     - 2,500
     - 1,588
   * - Total
     - 13,240 flip-flops, 186 clock gates
     - 48,000
     - 59,359

The partial-sum ports and the operand ingress are larger than planned because their FIFOs are built of flip-flops, 128 bits a word. Their depths follow from the port protocols: four words per stream cover the credit loop, and 16 prefetched words let a column group start while the scratchpad's response latency is up to about 30 cycles.

At L = 5 and 6 one step of the partial-sum format takes two words (B = 2), and each FIFO entry holds a token's two words, so that the lanes take one start value and give one result a cycle as at B = 1. The prefetch FIFO then holds 16 entries (32 words) and the write FIFO 12 entries, and each write entry leaves as two beats on consecutive cycles. With 12 write entries the workload takes 24.33 cycles per pass per unit of W at five lanes and 24.21 at six (make lanes-test), and with 8 it took 24.94 at six.

Schedule
--------

The lanes run down(0), down(1), sweep(0), down(2), sweep(1) and so on, and end with sweep(P-2) and sweep(P-1). The derivative of pass p runs during down(p+1), so a sweep never waits for it. The derivative of the last pass runs during sweep(P-2), at a lower priority than that sweep's reads of the gradient buffer. With a single pass the derivative has nothing to hide behind, and that one bubble is accepted.

A pass takes 8W + 16·L·G cycles plus the phase changes, which at L = 3 and W = 256 is 24.1W, so the workload (8 passes at W = 256) is expected to take close to 24 cycles per pass per unit of W, against the specification's goal of at most 25.0 with read responses up to 30 cycles after their requests. The workload run of the testbench prints ``FIGURE cycles_per_width N``, the cycles from the first operand accepted to the last result word presented, divided by the passes and by W.

The lanes need these operand rates at L up to 4: one dy word every four cycles during a down reduction, one down-weight word every 16 cycles, one gate/up word every 16 cycles during a sweep, and 16 pre-activation words a pass. The partial-sum ports carry 16·B reads and 16·B writes per column group of 16·L cycles.

Accumulator loop
~~~~~~~~~~~~~~~~

Each lane's accumulator bank holds 16 entries of 32 bits, shared by both steps. The entries are addressed registers with one clock gate each, not a shift register, so only the entry being written is clocked. An entry's read, both rounded additions and the write-back must complete within the 16-cycle revisit interval, at any pipelining. Each entry takes exactly one write per visit. At a sum's first visit the first adder takes the start value (-0, or the head of the partial-sum prefetch FIFO) through a multiplexer in place of the entry, and at its last visit the second adder's result goes to BF16 rounding (down reduction) or to the write FIFO (sweep) in place of the entry. A stall freezes the whole lane loop at once, so the revisit interval is kept.

Memories
--------

Every macro sits behind a wrapper, and its read data is registered beside it. Each operand stream enters through its own four-word staging FIFO, which drains into its buffer in cycles in which no read needs the macro.

.. list-table::
   :header-rows: 1
   :widths: 18 16 40 13 13

   * - Instance
     - Macro
     - Contents
     - Written by
     - Read by
   * - Down-weight buffer, banks 0 and 1
     - fakeram_256x128
     - Down-weight words (stream 1) in arrival order, one 512-word ring buffer whose halves alternate between the banks
     - Operand port
     - Lanes
   * - Gate/up buffer, banks 0 and 1
     - fakeram_256x128
     - Gate/up words (stream 2), organized as the down-weight buffer
     - Operand port
     - Lanes
   * - Pre-activation buffer
     - fakeram_256x64
     - Pre-activation words (stream 3), each split into a g word and a u word, 32·B words a pass, so 8 passes deep at L up to 4 and 4 at L = 5 or 6
     - Operand port
     - Derivative unit
   * - Gradient buffer
     - fakeram7_128x64
     - dh words (16·B), and dg/du words in two regions of 8L words, so one pass is swept while the next is derived
     - Lanes, derivative unit
     - Derivative unit, lanes
   * - Sigmoid table
     - fakeram7_256x32
     - 512 BF16 sigmoid values, two a word
     - Register ring
     - Derivative unit

The SRAM views are typical-only fakeram models (218 ps clock to output, 50 ps setup and hold), so every timing and power figure that rests on them is an estimate. The kit ships no simulation model for fakeram7_128x64, and its fakeram_256x128 model ORs writes, so the project has its own behavioural model of each of the four macro types.

At L = 5 or 6 the down-weight, gate/up, partial-sum and pre-activation formats take two words a step (lanes 4 and 5 in the second), and the gradient buffer then holds 32 dh words and two regions of 48 dg/du words, 128 in all.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 28 58

   * - Clock
     - Period
     - Registers
   * - clk
     - 1.0 ns in func, 10 ns in shift
     - Everything but the ring node
   * - ring_clk
     - 10 ns in both modes
     - The ring node and its registers

The core clock is an eighth of the 8.0 Gb/s HBM pin rate and is shared with the scratchpad. The two clocks are asynchronous. Ring-to-core traffic (a table write or START) and core-to-ring status use four-phase request and acknowledge handshakes through two-stage synchronizers, and the data is held stable until acknowledged. Each domain receives the other's synchronized in-reset flag, abandons an open handshake when it rises, and starts its next handshake with request and acknowledge low.

rst_n resets the core domain and ring_rst_n the ring domain. Each is asynchronous at the pin, must stay low for at least 40 ns with both clocks running, and passes a two-stage synchronizer in its own domain. The ASAP7 scan flip-flops have no asynchronous reset, so registers reset synchronously and the synchronized reset is ORed into every clock-gate enable. What each reset alone does is given in the interface document.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Mode
     - Case values
     - Use
   * - func
     - scan_en = 0, scan_mode = 0
     - Normal operation
   * - shift
     - scan_en = 1, scan_mode = 1
     - Scan shift, both clocks at 100 MHz, every port with a 4 ns budget

Full scan has 16 chains, each inside one clock domain: 15 on clk and one on ring_clk. Flip-flops are swapped to scan flip-flops after synthesis and stitched after global placement. Clock gates take scan_en on their test enable, and scan_mode bypasses the reset synchronizers.

Clock tree
~~~~~~~~~~

Each clock has a buffered tree in LVT, routed on M4 to M7. Its sinks are the clock gates, the SRAM clock pins and one buffer that drives every ungated register of the clock. The RTL instantiates RVT clock gates (ICGx1_ASAP7_75t_R), and the tree takes their LVT twin, because an RVT gate is about three times slower at SS than at FF while an LVT buffer is less than twice as slow, which moved the gated registers against the ungated ones from corner to corner. A gated branch that arrives early against the 75th percentile of all register arrivals at SS takes delay buffers behind its outermost gate, where they stop with the gate. Each SRAM clock pin has a buffer of its own beside the pin, and more where the SRAM arrives more than 30 ps before the registers' mean.

The port budgets count from the mean clock arrival, and a register on a port path must arrive within 50 ps of it. The flow aims at 20 ps at SS. An early register takes a delay at its clock pin. A late one moves to a buffer within 120 um that arrives nearer the mean, or up its tree one level at a time, straight or through a buffer of its own. A move is kept only while the clock slew at the pin stays within 50 ps at SS under placement parasitics and the level's other loads move by at most 10 ps. The slew bound lies 10 ps under the limit of 60 ps because a move estimated at 63.8 ps read 70.1 ps once routed, and the reach of 120 um is what the stream credit registers need, 105 to 108 um from the level above their leaf. In the routed release 1.0 the port registers lie within 38.7 ps of the mean at SS. Other registers that miss setup at D while keeping 60 ps at their output take their clock up to five buffers later (useful skew).

Once the arrivals are known, the 15 core chains are laid out again over 15 regions of equal register count, five columns of the core each cut in three, and chain 15 over the ring registers. A chain visits whole leaves of the tree from the latest to the earliest arrival, so that a shift path either stays under one leaf buffer or goes to an earlier clock and needs no hold buffer, and it is turned so that it starts and ends on a leaf at the mean. Chain lengths and parities stay as stitched.

Timing budgets
~~~~~~~~~~~~~~

All targets are met at the SS corner (0.63 V, 100 C) with 5% OCV, and hold also at FF. Setup uncertainty is 30 ps and hold uncertainty 8 ps.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - Interface
     - Edge
     - Budget in func
     - Left inside the block
   * - Operand port
     - North
     - 450 ps in and out
     - 1000 - 450 - 30 = 520 ps
   * - Partial-sum ports
     - South
     - 650 ps in and out
     - 1000 - 650 - 30 = 320 ps
   * - Register ring
     - East
     - 4 ns in and out
     - 10 ns period
   * - Scan
     - West
     - 4 ns in shift
     - 10 ns period

The partial-sum ports leave 320 ps inside the block, so each of their signals goes straight to or from a flip-flop at the pin, and the ready latency of two cycles keeps every ready input from steering a register in its arrival cycle. Port drivers are BUFx4_ASAP7_75t_L and loads are 5 fF.

Floorplan
---------

The core is sized from the first synthesis at three lanes: 8,224.8 um2 of standard cells and 7,032.4 um2 of macros over 53% utilization give 28,786 um2, which at 2:1 on the ASAP7 row and site grid is the outline below. The long edges face north and south. The outline is fixed from RTL freeze on.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Outline
     - Width (um)
     - Height (um)
     - Area (um2)
   * - Die
     - 241.92
     - 122.04
     - 29,523.92
   * - Core
     - 239.76
     - 119.88
     - 28,742.43


The weight macros (16.72 x 84 um, all pins on one edge on M4) take 70% of the core height, so they stand in the two north corners: the down-weight pair at the west and the gate/up pair at the east, each pair with a 15 um channel between its macros for pin access and hold buffers, and the west pair mirrored so that every pin edge faces the center. The pre-activation macro stands west of the middle of the north edge, and the sigmoid table and the gradient buffer east of it, with a 48 um strip between them for the sequencer, the derivative unit and the operand ingress under the operand pins. The three lanes fill the center from the south edge upward, lane 0 at the west, over a strip of partial-sum port registers along the south edge. Every macro has a 2 um halo and a placement blockage over it.

.. list-table::
   :header-rows: 1
   :widths: 20 40 20 20

   * - Region
     - Contents
     - Density after placement (ac4350e)
     - Density routed (98573a9)
   * - West band
     - Reset synchronizers, scan, spill of lane 0
     - 47.1%
     - 57.4%
   * - Down weights
     - Channel of the down-weight pair
     - 39.2%
     - 41.9%
   * - Lanes
     - Three lanes and the partial-sum strip
     - 47.6%
     - 55.5%
   * - North strip
     - Sequencer, derivative unit, ingress, buffer control
     - 47.9%
     - 57.9%
   * - Gate/up weights
     - Channel of the gate/up pair
     - 41.4%
     - 44.5%
   * - East band
     - Ring node beside the ring pins
     - 41.5%
     - 44.3%

No region may start above 65%. Pins are placed by interface: the operand port and the clock and reset in the middle of the north edge, the partial-sum ports on the south edge with each lane's 32 bits under that lane and the control and address pins between the lane slices, the ring on the east edge and scan on the west edge, all on M4 and M5.

The power grid has M1 and M2 rails at the 0.54 um row pitch, M5 vertical straps and M6 horizontal straps at a 5.4 um pitch, M7 vertical straps (0.544 um wide, 10.8 um pitch), and M8 horizontal straps (1.0 um wide, 10.8 um pitch) and M9 vertical straps (1.6 um wide, 21.6 um pitch) that are the block's supply pins. Each layer joins the next through its own crossings. A stack of vias from M5 straight to M8 was tried first and left M6 landings wider than the 0.64 um that M6 allows and M7 landings that enclose their cuts too little, so the M7 straps take about 11% of the M7 tracks instead. The macros join the grid from their M4 pins through M5 straps at a 2.16 um pitch. Signals route on M2 to M7, clocks on M4 to M7.

Power
-----

Clock gating has two levels. A unit-level gate stops each lane, the derivative unit, each port group and each FIFO when idle. Register-group gates inside stop each accumulator entry, pipeline stage and operand register except in the cycle that loads it. Every enable is a register output computed one cycle ahead and copied per lane, so gating does not load the broadcast paths. Operand isolation holds the multiplier operand registers while a lane waits, holds the dy bus during the sweep and the dg/du bus during the down reduction, and gates the idle branch of any shared bus.

Standard-cell power is measured on the final netlist at the typical corner from three testbench runs. Full load is the workload at full operand rate. Half load delivers every stream at half the rate the unit needs. Idle has clocks running, resets released and no valid operand or ring traffic. Idle must be at most 15% and half load at most 60% of full load. SLVT cells are at most 28% of all cells, and LVT is free. For static IR drop, each 256x128 macro counts 3 mW and each other macro 1.5 mW at full rate, and the drop is at most 2% per rail.

Revision 1.1
------------

Revision 1.1 adds the job counters JOB_CYCLES and STALL_CYCLES and the REVISION field of INFO, whose behaviour at the ring is given in the interface document (Job counters). The released RTL stays as it is, and the revision's RTL is that RTL with eco/rtl.patch applied to a copy. Its physical design is a functional ECO on the routed block of release 1.0.

Lane visits
~~~~~~~~~~~

A lane visit is a cycle in which the sequencer loads a visit into the lane pipeline (``load`` in ledger_sequencer, brought out as ``visit_issue``). A visit that a stall holds in the issue registers is not loaded again, so each visit is counted once. Every pass has one down reduction of W/2 pairs of 16 tokens, which is 8W visits, and one column sweep of G groups, each with 16 visits for each of the pass's Fp features. The absent features of a short last pass issue no visit, and the absent columns of the last group are carried in the visits of the present ones. The Fp of the P passes add up to F, so a job has

.. code-block:: text

   V = 8·W·P + 16·G·F,   P = ceil(F/L),   G = ceil(W/L)

visits, whatever the operand and partial-sum traffic does. This is the formula of the interface document.

The count was checked in simulation at L = 3. The release testbench ran on the patched RTL with a monitor (not kept in the repository) that counted the sequencer's loads between the accepted START and the last result word of every completed job and compared them with V and with the two counters.

.. list-table::
   :header-rows: 1
   :widths: 18 8 6 6 8 12 14 14

   * - Run
     - W
     - F
     - P
     - G
     - V
     - JOB_CYCLES
     - STALL_CYCLES
   * - workload
     - 256
     - 24
     - 8
     - 86
     - 49,408
     - 49,469
     - 61
   * - half_load
     - 256
     - 24
     - 8
     - 86
     - 49,408
     - 101,721
     - 52,313
   * - single (wide)
     - 2056
     - 3
     - 1
     - 686
     - 49,376
     - 49,568
     - 192
   * - single
     - 64
     - 3
     - 1
     - 22
     - 1,568
     - 1,765
     - 197
   * - partial
     - 64
     - 7
     - 3
     - 22
     - 4,000
     - 4,208
     - 208
   * - backpressure (partial)
     - 64
     - 7
     - 3
     - 22
     - 4,000
     - 6,282
     - 2,282
   * - reset_sweep (job after the reset)
     - 64
     - 6
     - 2
     - 22
     - 3,136
     - 4,127
     - 991

The runs cover F not a multiple of L (F = 7), W not a multiple of L (every case, since neither 64, 256 nor 2056 is a multiple of three) and a single pass. In all 16 completed jobs of the eleven runs the loads equal V and JOB_CYCLES - STALL_CYCLES equals the loads, and every transfer of status to the ring side paired the counts with the JOBS_DONE of their own job. The released testbench expects INFO bits 31:24 to be zero, so each of its runs reports that one failure on the patched RTL and no other.

Job counters
~~~~~~~~~~~~

The counters sit in the core side of the ring node (ledger_ring_core). ``visit_issue`` reaches them through one register (``visit_issued``), which delays the count by a cycle without changing it, because the first visit comes two cycles after the accepted START and the last one more than the lane latency before the last result word.

``job_done`` is asserted one cycle after the write port presents the last result word, since the write FIFO's free count and ``psw_valid`` change at the same edge and ``job_done`` is registered from the drained condition. The cycle of ``start_accept`` loads JOB_CYCLES with 1, every later cycle adds one up to the cycle before ``job_done``, and the ``job_done`` cycle adds nothing, so the window of the interface document is counted exactly. STALL_CYCLES adds one in each of these cycles in which ``visit_issued`` is low. Both stop at 0xFFFFFFFF.

At ``job_done``, in the same cycle in which JOBS_DONE is incremented, the counts are copied to ``last_job_cycles`` and ``last_stall_cycles``. Every publish copies these into the status payload with the status bits, so the counts always go out with the JOBS_DONE of their own job. The copy is needed because a START can be accepted after a job's end and before the publish that carries its JOBS_DONE, which then clears the running counts. This happens when a status transfer is open at the job's end, as the publish of BUSY going low usually is, for up to twelve ring cycles. Without the copy that publish would pair the new JOBS_DONE with the counts of the job before, which a simulation of the ring node alone (not kept in the repository) showed: JOBS_DONE 1 and JOB_CYCLES 0 after a START sent as the first job ended, and JOB_CYCLES 1003 with the copy.

A core reset clears the running and the last-job counts, so the publish forced after the reset carries zeros, and a job cut by the reset never reaches the last-job counts. A ring reset clears the ring side's copy, and the publish that the core forces afterwards restores the last completed job's counts. The ring side takes the counts on the synchronized request, at the same edge as the other status bits, and clears its copy while the core is in reset.

.. list-table::
   :header-rows: 1
   :widths: 26 12 10 52

   * - Register
     - Clock
     - Bits
     - Clock gate and its enable
   * - ``visit_issued``, ``job_counting``, ``job_cycles``, ``stall_cycles``
     - clk
     - 66
     - ``u_counter_gate``: ``start_accept | job_counting | rst``
   * - ``last_job_cycles``, ``last_stall_cycles``
     - clk
     - 64
     - ``u_last_job_gate``: ``job_done | rst``
   * - ``status_job_cycles``, ``status_stall_cycles``
     - clk
     - 64
     - ``u_status_counts_gate``: ``publish | rst``
   * - ``published_job_cycles``, ``published_stall_cycles`` (ledger_ring)
     - ring_clk
     - 64
     - ``u_published_gate``: ``status_take | core_in_reset | ring_rst``

Every gate takes ``scan_en`` on its test enable. The counter gate is open only from the accepted START to the job's end, the last-job gate only at ``job_done``, and the other two only at a publish, so idle power does not change. The released registers keep their names and their clocks, and the 11 released status bits (``status_payload``, ``published``) are not gated.

Size and placement
~~~~~~~~~~~~~~~~~~

``make synth`` with the frozen synthesis script was run once on the patched RTL in a build folder of its own and compared with the synthesis of the released RTL (1_synth.v with SHA-256 ac706e06). Every released register keeps its name, and the 258 new flip-flops are the registers of the table above.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Synthesis
     - Release 1.0
     - Revision 1.1
     - Added
   * - Ring node (ledger_ring and ledger_ring_core), cells
     - 1,588
     - 2,741
     - 1,153
   * - Ring node, area (um2)
     - 211.9
     - 371.5
     - 159.6
   * - Sequencer, cells
     - 1,429
     - 1,501
     - 72
   * - Flip-flops of the block
     - 13,240
     - 13,498
     - 258
   * - Clock gates of the block
     - 186
     - 190
     - 4
   * - Cells of the block
     - 59,443
     - 60,260
     - 817

The block gains fewer cells than the ring node because Yosys and ABC map two of the unchanged lanes to 222 fewer cells each in the patched run. The ECO keeps the released netlist's cells, so the ring node's and the sequencer's figures are the ones that count. The last-job copy adds 64 flip-flops to the 194 that the counters, the payload and the ring side's copy need.

The new logic is placed beside the ring node in the east band under the gate/up pair, whose rows cover 1,704 um2 at 44.3% density in the routed release. The 159.6 um2 of new cells, and 18.8 um2 more once the 258 flip-flops become scan flip-flops, raise it to about 55%, before the ECO's own clock buffers and repair and below the 65% limit. This density is an estimate from the synthesis areas, not from a placed ECO database.
