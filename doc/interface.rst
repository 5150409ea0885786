Interface
=========

Ledger-MLPB has four interfaces besides its clocks and resets: the operand port from the fabric router, the partial-sum read and write ports to the scratchpad slice, the register ring, and the scan port. Every signal of the operand and partial-sum ports goes straight to or from a flip-flop at the pin. This document gives what is seen at the ports and at the ring-visible registers, in enough detail to verify the block from it. Numeric results follow the numeric contract in the specification.

Throughout, LANES (L) is the number of lanes, B = ceil(L/4) is the number of 128-bit words that one step of a lane-parallel format takes, W is the model width and F is the number of hidden features of the job. P = ceil(F/L) is the number of passes, G = ceil(W/L) the number of column groups, and Lp = F - L(P-1) the number of features in the last pass. Cycles are cycles of ``clk`` unless a ring cycle is named.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - Port
     - Dir
     - Width
     - Function
   * - clk
     - in
     - 1
     - Core clock, 1.0 GHz in func, 100 MHz in shift.
   * - rst_n
     - in
     - 1
     - Core reset, active low, asynchronous at the pin. Low for at least 40 ns with both clocks running.
   * - op_valid
     - in
     - 1
     - A word is offered in this cycle. Never refused.
   * - op_stream
     - in
     - 2
     - Stream of the word: 0 output gradients, 1 down weights, 2 gate and up weights, 3 pre-activations.
   * - op_data
     - in
     - 128
     - The word.
   * - op_credit
     - out
     - 4
     - Bit s pulses high for one cycle to return one credit of stream s.
   * - op_link_up
     - out
     - 1
     - High while the operand port is open (see below).
   * - psr_req_valid
     - out
     - 1
     - A read request is presented.
   * - psr_req_addr
     - out
     - 16
     - Word address of the read.
   * - psr_req_ready
     - in
     - 1
     - The scratchpad can take a request two cycles later.
   * - psr_rsp_valid
     - in
     - 1
     - A read response is presented.
   * - psr_rsp_data
     - in
     - 128
     - Response word, lane l in bits 32l+31 to 32l.
   * - psr_rsp_ready
     - out
     - 1
     - The block can take a response two cycles later.
   * - psw_valid
     - out
     - 1
     - A write is presented.
   * - psw_addr
     - out
     - 16
     - Word address of the write.
   * - psw_data
     - out
     - 128
     - Write word.
   * - psw_ready
     - in
     - 1
     - The scratchpad can take a write two cycles later.
   * - ring_clk
     - in
     - 1
     - Register-ring clock, 100 MHz, asynchronous to clk.
   * - ring_rst_n
     - in
     - 1
     - Ring reset, active low, asynchronous at the pin. Low for at least 40 ns with both clocks running.
   * - ring_in_valid
     - in
     - 1
     - A ring packet arrives in this ring cycle.
   * - ring_in_data
     - in
     - 64
     - The arriving packet.
   * - ring_out_valid
     - out
     - 1
     - A ring packet leaves in this ring cycle.
   * - ring_out_data
     - out
     - 64
     - The leaving packet.
   * - scan_en
     - in
     - 1
     - Scan shift enable. Low in func.
   * - scan_mode
     - in
     - 1
     - Test mode. Bypasses the reset synchronizers. Low in func.
   * - scan_in
     - in
     - 16
     - Scan chain inputs, chain c on bit c.
   * - scan_out
     - out
     - 16
     - Scan chain outputs.

Operand port
------------

The router sends a word on stream s only while it holds a credit of stream s, and every word with ``op_valid`` high is taken. Each stream has its own staging FIFO of four words, and the credit count of each stream is four. A credit is returned on ``op_credit[s]`` when a word of stream s leaves its staging FIFO, so the credits held by the router plus the words in flight and in the FIFO never exceed four, and no stream can block another.

``op_link_up`` is low while the core is in reset and stays low after reset until the first START command is accepted (see Registers). It then stays high until the next core reset. While it is low the router clears its credit counters, and every word offered is ignored. In the eight cycles after ``op_link_up`` rises the block returns four credits of each stream, one pulse per stream per cycle at most. A word of a job that was cut by a core reset must never reach the port after the next START: the fabric discards every such word before software starts the next job. Words of a job may be sent as soon as the credits allow, before the lanes need them, and words of a later job may follow those of an earlier one without a gap.

Stream words
~~~~~~~~~~~~

Each stream carries, for each pass p = 0 to P-1 in order, the words below. A value that belongs to an absent lane (a feature j >= F in the last pass, or a column i >= W in the last column group) is padding: it is ignored, and software should send zero. BF16 values take 16 bits, with value v in bits 16v+15 to 16v of the word.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Stream
     - Words per pass, in order
     - Contents of one word
   * - 0
     - 2W: pairs k = 0 to W/2-1, and for each, token groups n = 0 to 3
     - dy[t][2k] at value 2m and dy[t][2k+1] at value 2m+1, for t = 4n+m, m = 0 to 3
   * - 1
     - W/2 x B: pairs k = 0 to W/2-1, and for each, words b = 0 to B-1
     - Wd[j][2k] at value 2m and Wd[j][2k+1] at value 2m+1, for lane l = 4b+m and feature j = L·p + l
   * - 2
     - G x Fp x B: groups q = 0 to G-1, then the pass's features j in ascending order, then words b
     - Wg[i][j] at value 2m and Wu[i][j] at value 2m+1, for lane l = 4b+m and column i = Lq + l
   * - 3
     - 16 x B: tokens t = 0 to 15, then words b
     - g[t][j] at value m and u[t][j] at value 4+m, for lane l = 4b+m and feature j = L·p + l

Fp is the number of features of pass p: L in every pass but the last, and Lp in the last. In a word whose lanes l = 4b+m exceed L-1 the values are padding. Every stream repeats its words for each pass, including stream 0, which is the same in every pass.

Partial-sum ports
-----------------

The three channels (read request, read response and write) are valid/ready channels with a ready latency of two cycles. A beat may be presented in cycle n+2 only if ready was high in cycle n, and the receiver must take every beat presented. Ready may change in any cycle, and a receiver that lowers ready keeps room for the beats that the two earlier cycles allowed. No ready input steers a register in the cycle that it arrives, so each partial-sum signal is pin to flip-flop.

The scratchpad answers read requests in request order. Each response is presented within 64 cycles of its request's beat, counting only cycles in which ``psr_rsp_ready`` allowed a response (its maximum response latency). The block keeps ``psr_rsp_ready`` high while it is out of reset, because it reserves room for the response of every request it presents. A response that arrives while no read is outstanding is discarded. After a core reset the block presents no read request in the first 64 cycles after ``psr_rsp_ready`` rises, so that responses to requests from before the reset are discarded.

Address map
~~~~~~~~~~~

Addresses count 128-bit words of the scratchpad slice and wrap modulo 2^16. PSUM_BASE and OUT_BASE are registers.

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - Word
     - Address
     - Contents
   * - Partial, token t, group q, word b
     - PSUM_BASE + (t·G + q)·B + b
     - FP32 dx[t][i] in bits 32m+31 to 32m, for lane l = 4b+m and column i = Lq + l
   * - Result, tokens 2r and 2r+1, group q, word b
     - OUT_BASE + (r·G + q)·B + b
     - BF16 dx[2r][i] at value m and dx[2r+1][i] at value 4+m, for l = 4b+m and i = Lq + l

A partial or result value of an absent lane (i >= W, or l >= L in the last word) is written as zero and ignored when read. The partials at PSUM_BASE hold the start value of every dx sum before the job (zero, or any FP32 values that software places there).

Order of traffic
~~~~~~~~~~~~~~~~

Every pass reads each of its G·16·B partial words once and writes it once, in the order of its column groups, and the read of a word always precedes its write in the same pass. Pass p+1 reads a word only after pass p has presented its write, so the scratchpad must return a read that follows a write of the same address in request order with the written data. The last pass writes the result words instead of the partials, and the partials are then left as written by pass P-2 (or as they were, if P = 1). Reads and writes of different addresses may be served in any order relative to each other.

Register ring
-------------

The register ring carries 64-bit packets from node to node, one per ring cycle, from ``ring_in`` to ``ring_out``. A packet passes the node in one ring cycle. The ring master addresses a node by its distance along the ring.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Bits
     - Field
     - Meaning
   * - 63:62
     - op
     - 1 write, 2 read; 0 and 3 are forwarded untouched.
   * - 61
     - seen
     - Set by the addressed node. A packet with seen set is forwarded untouched.
   * - 60
     - accepted
     - Set with seen when the node performed the access. Clear with seen set means refused: the master must repeat the access.
   * - 59:53
     - hops
     - Distance to the addressed node. A node that receives a packet with seen clear and hops not zero forwards it with hops decremented. At hops zero the packet is for this node.
   * - 52:44
     - address
     - Register address (table below).
   * - 43:32
     - reserved
     - Forwarded unchanged.
   * - 31:0
     - data
     - Write data, or the read data in the packet that a read returns.

Each packet for this node leaves it with seen set. A read is always accepted and leaves with its data field replaced. A write leaves with its data unchanged. A write to a ring-side register is always accepted. A write that must cross to the core (a sigmoid-table word or CONTROL) is accepted only when no earlier crossing is still open and the core is out of reset. Otherwise it is refused and has no effect. A crossing takes at most eight ring cycles once the core is out of reset, except that a TABLE write waits while the derivative unit reads the table. A master that spaces its core writes by eight ring cycles therefore sees none refused while the core runs and no pass reads the table. A CONTROL write with bit 0 clear crosses like START and does nothing.

While the ring domain is in reset the node forwards nothing: ``ring_out_valid`` is low and arriving packets are lost.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 16 8 10 54

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x000-0x0FF
     - TABLE[n]
     - W
     - none
     - Sigmoid table word n: entry 2n in bits 15:0, entry 2n+1 in bits 31:16. Crosses to the core. Reads return zero.
   * - 0x100
     - INFO
     - R
     - -
     - Bits 7:0 LANES, bits 15:8 the staging depth per stream (4), bits 23:16 the maximum response latency allowed (64), bits 31:24 REVISION (0 in release 1.0, 1 in revision 1.1).
   * - 0x101
     - WIDTH
     - RW
     - 0
     - Model width W, bits 14:0.
   * - 0x102
     - FEATURES
     - RW
     - 0
     - Hidden features F, bits 15:0.
   * - 0x103
     - PSUM_BASE
     - RW
     - 0
     - Address of the first partial word, bits 15:0.
   * - 0x104
     - OUT_BASE
     - RW
     - 0
     - Address of the first result word, bits 15:0.
   * - 0x105
     - CONTROL
     - W
     - -
     - Writing bit 0 as one is the START command. Crosses to the core. Reads return zero.
   * - 0x106
     - STATUS
     - R, W
     - 0
     - Status (table below). Any write clears the ring-side sticky bit.
   * - 0x107
     - JOB_CYCLES
     - R
     - 0
     - Revision 1.1. Core cycles of the last completed job (see Job counters).
   * - 0x108
     - STALL_CYCLES
     - R
     - 0
     - Revision 1.1. Cycles of the same job in which no lane visit was issued (see Job counters).

Unused bits read as zero and writes to them are ignored. A read or write of an address not listed is accepted and has no effect, and a read returns zero.

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - Bit
     - Name
     - Meaning
   * - 0
     - BUSY
     - A job is running in the core.
   * - 1
     - CORE_IN_RESET
     - The core domain is in reset.
   * - 2
     - RING_ABANDONED
     - Sticky: the ring side abandoned a TABLE or CONTROL crossing because the core went into reset. Cleared by a write to STATUS.
   * - 3
     - CORE_ABANDONED
     - The core side abandoned a status transfer because the ring went into reset. Cleared by the next accepted START.
   * - 4
     - START_REFUSED
     - A START was refused, because a job ran in the cycle before or the configuration was illegal. Cleared by the next accepted START.
   * - 15:8
     - JOBS_DONE
     - Number of jobs completed since the core reset, modulo 256.

Bits 0, 3, 4 and 15:8 are published by the core to the ring side whenever they change, through a handshake. A read returns the last value published, so it may lag the core by up to twelve ring cycles. After a ring reset they read as zero until the core publishes again, within twelve ring cycles of ``ring_rst_n`` rising, and while CORE_IN_RESET is set they read as zero.

The bits that one event changes may be published in two transfers: at a job's end BUSY clears before JOBS_DONE and the counts advance, and at an accepted START, START_REFUSED and CORE_ABANDONED clear before BUSY is set. Software that waits for a job waits for JOBS_DONE to advance.

Jobs
~~~~

A job runs from an accepted START to the last result word presented on the write port. START is accepted only if no job ran in the cycle before and the configuration is legal, so the earliest START after a job is accepted two cycles after its last result word. The configuration is legal when F is from 1 to 65535 and W is a multiple of 8 from 64 up to the largest width whose 16·G·B partial words fit the 2^16 words of the address space.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - LANES
     - 3
     - 4
     - 5
     - 6
   * - Largest W
     - 12288
     - 16384
     - 10240
     - 12288

When START is accepted, the core copies WIDTH, FEATURES, PSUM_BASE and OUT_BASE, sets BUSY and raises ``op_link_up`` if it was low. Otherwise START is refused in the core, START_REFUSED is set, and the running job, if any, is not disturbed. A write of WIDTH, FEATURES, PSUM_BASE or OUT_BASE during a job changes the registers but not the running job. It takes effect at the next START.

Job counters
~~~~~~~~~~~~

Revision 1.1 counts two figures of every job in the core domain. In release 1.0 the addresses 0x107 and 0x108 are unused and read as zero.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Register
     - Count
   * - JOB_CYCLES
     - Every clk cycle from the cycle in which the core accepts the job's START to the cycle in which the write port presents the job's last result word, both counted.
   * - STALL_CYCLES
     - Every cycle of that window in which the sequencer issues no lane visit, whatever the reason: an operand not yet arrived, a partial-sum response or write space not yet available, a phase change, or a gap of the schedule.

A lane visit is one step of the lanes, one cycle of a down reduction or of a column sweep (specification, Schedule). JOB_CYCLES - STALL_CYCLES is therefore the number of lane visits of the job, V = 8·W·P + 16·G·F, which depends only on W, F and L. Both counts stop at 0xFFFFFFFF and stay there until the next accepted START, so they saturate rather than wrap. A job of W = 16384 and F = 65535 at three lanes takes about 8.6·10^9 cycles.

START is accepted in the clk cycle that begins with the fourth rising edge of ``clk`` after the ``ring_clk`` edge at which the node takes the CONTROL write, when no job runs and no crossing is open. Where the two edges come closer than a synchronizer's setup time, silicon may take one cycle more.

At an accepted START the running counts clear. At the job's end both are published to the ring side together with the JOBS_DONE count of that job, so a read returns the counts of the last completed job, with the same lag of up to twelve ring cycles as the other status bits, and both always belong to the job that JOBS_DONE counts. A read of one counter is a single access, so two reads can return the counts of two jobs when a job ends between them. Software that needs both counts of one job reads STATUS, then JOB_CYCLES and STALL_CYCLES, then STATUS again, and repeats the reads if JOBS_DONE changed. Until the first job completes after a core reset both registers read zero.

A job cut by a core reset is not published. A core reset clears both counts, as it clears JOBS_DONE, and while CORE_IN_RESET is set they read as zero. A ring reset clears the ring side's copy, which reads zero until the core publishes again, within twelve ring cycles of ``ring_rst_n`` rising, with the counts of the last completed job.

When requests meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A TABLE write while a pass reads the table
     - The derivative unit's reads have priority, and the write is performed in the first cycle in which the table is not read. Whether a pass that runs at that time sees the old or the new entry is free, so software loads the table before START.
   * - A configuration write during a job
     - The register changes, the job keeps the values copied at its START.
   * - START while a job runs
     - Refused in the core, START_REFUSED set, the job runs on.
   * - A core write while an earlier crossing is open, or while the core is in reset
     - Refused (seen set, accepted clear), no effect.
   * - A read of STATUS while a status transfer is open
     - Returns the last published value.
   * - A read of JOB_CYCLES or STALL_CYCLES while a job runs or a status transfer is open (revision 1.1)
     - Returns the counts of the last completed job that were published, as for STATUS.
   * - Words of two passes or two jobs on one stream
     - Taken in order, and used in order.
   * - A read and a write of one partial word
     - The read of pass p+1 is presented after the write of pass p (see Order of traffic).

Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Each passes a two-stage synchronizer in its own domain, and registers reset synchronously. The synchronized reset is ORed into every clock-gate enable, so gated registers are reset too. Each domain keeps its state while the other is in reset.

A core reset ends the running job. The partials of a job cut by a core reset are undefined, and so are its result words. While the core is in reset, ``op_link_up``, ``op_credit``, ``psr_req_valid``, ``psr_rsp_ready`` and ``psw_valid`` are low, offered words and responses are ignored, and the ring node refuses core writes. Within three cycles of ``rst_n`` falling these outputs are low. After the reset ends the block takes no operand word until a new START, presents no read in the first 64 cycles after ``psr_rsp_ready`` rises and discards any response with no read outstanding. The sigmoid table keeps its contents through either reset.

A ring reset clears WIDTH, FEATURES, PSUM_BASE, OUT_BASE and the ring-side status. A crossing open at that moment is abandoned by the core, which records CORE_ABANDONED if it was a status transfer. A TABLE or CONTROL write whose crossing is cut by either reset may or may not have taken effect, and software repeats it. A core reset during an open TABLE or CONTROL crossing makes the ring side abandon it and set RING_ABANDONED. After either reset each side starts its next handshake with request and acknowledge low, so no stale acknowledge is taken.

Scan
----

In shift mode (``scan_en`` = 1, ``scan_mode`` = 1) the 16 chains shift one bit per rising edge of their clock, chain c from ``scan_in[c]`` to ``scan_out[c]``. Chains 0 to 14 are clocked by ``clk`` and chain 15 by ``ring_clk``, both at 100 MHz. Clock gates are open while ``scan_en`` is high. The length of each chain and whether it inverts are written by the flow beside the netlist.
