First routed block
==================

Commit 98573a9 (RTL freeze at 7ffc462): flow/cts.tcl, flow/global_route.tcl and flow/route.tcl with seven to eight threads from the placed database of the M7-strap grid, flow/eco.tcl (threshold swaps for hold), flow/finish.tcl (fill in all three flavours, stream-out through KLayout) and `make signoff`. The clock tree is the second trial of :doc:`clock_tree`. The first sign-off run, on commit 06431f6, judged the same routed block before the ECO.

.. image:: routed.png
   :width: 800

The picture, renewed with each routed block and now of commit e0ed4f8, shows cells and signal wiring without the supply grid and fill. The lanes fill the south half, the weight pairs stand in the north corners and the pre-activation, table and gradient macros in the north strip, with M6 wiring over them.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Func setup at SS (ps)
     - Hold, worst corner (ps)
     - Notes
   * - Placement
     - 57,417
     - +25.2 (ideal clocks)
     - +0.3
     - 53.1% utilization at floorplan
   * - Clock tree
     - 72,039
     - -15.6
     - -17.0
     - 8,938 hold buffers, clock-pin slew 40.8 ps
   * - Global route
     - 74,013
     - +8.9
     - +1.7
     - no overflow, 1,961 hold buffers more
   * - Detailed route
     - 74,013
     - +1.9
     - -7.2
     - sign-off figures, extracted wires
   * - Threshold-swap ECO
     - 74,013
     - +1.6
     - -0.42
     - 89 cells to RVT, sign-off figures

Global routing used 19.8% of the derated tracks, 37.2% on M2 and 0.34% on M7, with no overflow on any layer. Detailed routing took 71 minutes (8 hours of CPU, 24.6 GB at its peak) through four passes::

    [INFO DRT-0199]   Number of violations = 19140.
    [INFO DRT-0199]   Number of violations = 2073.
    [INFO DRT-0199]   Number of violations = 1203.
    [INFO DRT-0199]   Number of violations = 12.
    [INFO DRT-0199]   Number of violations = 0.

The routed block has 395,345 um of wire and 691,106 vias, none on M8 or M9, and the kit's LEF gives no antenna rules, so check_antennas finds nothing.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the ECO (06431f6)
     - After the ECO (98573a9)
   * - Func setup at SS, TT, FF (ps)
     - +1.9, +121.1, +181.2
     - +1.6, +121.1, +181.2
   * - Hold at SS, TT, FF (ps)
     - -4.7, -5.9, -7.2
     - +4.9, +4.1, -0.42
   * - Hold endpoints missing at FF
     - 51
     - 4
   * - Registers on port paths off the clk mean (ps, SS)
     - 103.8
     - 103.8
   * - Verdict
     - SIGNOFF OPEN, 27 checks pass
     - SIGNOFF OPEN, 27 checks pass

Two items stand in signoff/pending after the ECO.

* Hold misses at FF on four endpoints behind op_data inputs, by at most 0.42 ps (op_data[8] to u_ingress.gen_stream[0].u_fifo.push_data[8]_reg/D). Those paths hold only RVT buffers already, so they need one more buffer each and a new detailed route.
* Two registers on the chain-14 scan ports sit outside 50 ps of the clk mean: the chain head u_down_buffer.u_bank0.read_pending_reg at +104 ps (SS), on a leaf buffer that was moved to its registers and so has a long input wire, and the chain tail u_down_buffer.read_pointer[6]_reg at -99 ps. The other 426 registers on port paths are within the limit.

Setup is met in both modes at all three corners. Static IR drop is 0.87% (6.1 mV), the clock-pin slew at TT is at most 38.8 ps, the judged DRC rules show no marker in 65 windows, and the traced connectivity matches the database. Power and IR drop rest on the typical-only SRAM views and on the macro power that the specification gives, so they are estimates.

Worst paths before the ECO, from the sign-off timing reports of 06431f6 (the full paths are in runs/worst_paths.txt):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Check
     - Slack (ps)
     - Path
   * - func, SS
     - setup
     - +1.9
     - psr_rsp_valid to u_psum.response_valid_pin_reg
   * - func, TT
     - setup
     - +121.1
     - psr_rsp_valid to u_psum.response_valid_pin_reg
   * - func, FF
     - setup
     - +181.2
     - psr_rsp_valid to u_psum.response_valid_pin_reg
   * - shift, SS
     - setup
     - +821.1
     - u_ring_core.status_payload[5]_reg to u_ring.published[5]_reg
   * - func, SS
     - hold
     - -4.7
     - scan_in[13] to u_ingress.gen_stream[1].u_fifo.gen_entry[1].value[23]_reg/SI
   * - func, TT
     - hold
     - -5.9
     - u_preact_buffer.u_sram.read_pending_reg to u_ingress.stream_data[450]_reg/SI
   * - func, FF
     - hold
     - -7.2
     - u_preact_buffer.u_sram.read_pending_reg to u_ingress.stream_data[450]_reg/SI

Shift mode has the same hold paths as func. The worst func setup path is the partial-sum response valid, whose 650 ps input budget meets eight hold buffers (BUFx2) that hold repair put behind the port buffer against its zero minimum input delay, so setup and hold at that port now pull against each other.

ECO
---

A first ECO on the routed database (extraction, hold repair with an 8 ps margin at both corners, the new cells placed with the rest locked, wires removed on the 3,885 nets of the 1,947 new or resized cells, incremental global route and detailed route) inserted 898 hold buffers. The detailed router then laid every net again over the wires that were kept and stood at 685,140 violations at 30% of its first pass, so it was stopped and that script was dropped.

flow/eco.tcl now repairs hold without moving a wire. It extracts the routed block, times it at SS, TT and FF, and on each path that misses hold gives one cell, from the launching register towards the endpoint, the next slower threshold (SLVT to LVT, LVT to RVT), where the cell's outputs keep 25 ps of setup. The flavours share outline and pins, so the routing stands. From the log of the run on this block::

    eco: before, slow setup -0.4 ps, hold -4.0 ps
    eco: before, typical setup 115.2 ps, hold -5.9 ps
    eco: before, fast setup 176.0 ps, hold -7.2 ps
    eco: round 1, 91 failing paths, 86 cells swapped
    eco: round 2, 18 failing paths, 3 cells swapped
    eco: round 3, 15 failing paths, 0 cells swapped

It swapped 61 scan flops and 28 buffers to RVT. The script's closing worst-slack query read -1011.6 ps of setup at SS after the swaps, while report_checks in the same session read -0.4 ps and sign-off +1.6 ps, so the script's own closing figures are not relied on. A database that was written in the session that extracted the block lost the router's short M2 patches (13 shapes missing from the GDS, 23,708 M2 minimum-area faults at sign-off), so the ECO stage writes only its swap list, and finish applies it to the routed database. The paths left are op_data inputs whose hold buffers are RVT already, so they need one more buffer each, which means a new detailed route.

Routed block of commit a6a6df5 (clock tree of :doc:`clock_tree`, trial v11)
------------------------------------------------------------------------------

One `make signoff SIGNOFF_FLAGS=--record THREADS=8` from an empty build folder on commit a6a6df5 (2026-12-22, 11:36 to 14:10): synthesis to placement 9 minutes, the clock tree with flow/clock_ports.tcl 14, global route 8, detailed route 72 (23.2 GB, peak 25.6 GB, 0 violations, 0 antenna violations), ECO, finish and the eight view sessions 12, the sign-off run 12 and the own checks 5. Its setup and hold figures equal those of the same commit's interrupted run the day before, so the flow repeated exactly at eight threads.

Tree and global route (flow logs): 2,872 hold buffers after the tree (RSZ-0032), 1,401 more at global route; at global route worst setup +1.23 ps and hold -5.71 ps at SS and FF in one session. Against the routed block of 98573a9: 8,938 and 1,961 hold buffers. The ECO stage (flow/eco.tcl, all three corners in one session) read before setup +17.0 / +122.3 / +181.4 ps and hold -8.8 / -5.2 / -10.3 ps at SS / TT / FF, swapped 108 cells in its first round, and read after hold +4.3 / +2.3 / -7.0 ps.

The sign-off run (excerpt in runs/excerpts/signoff_a6a6df5.txt) ended SIGNOFF FAIL:

- slack: setup +1.793 ps, hold +1.296 ps over every mode and corner (runs/signoff.csv); the pending row for hold at FF matched nothing and was removed.
- equiv and rtl: 1 of 13,240 registers differs, gen_lane[1].u_lane.u_multiply_0.carry_reg; gatesim fails all seven runs with wrong scratchpad data; power and ir could not run, since their workload fails on the final netlist.
- clocks: u_ingress.gen_stream[0].credit_reg/CLK at 70.1 ps slew at TT (limit 60); port skew 83.1 ps (SS), 64.0 (TT) and 53.2 (FF) on u_ingress.op_link_up_reg, 3 of 428 port registers over at SS (op_link_up_reg and u_ingress.gen_stream[1] and [3].credit_reg).
- electrical: 8 pins over the 0.32 ns slew limit at SS, worst u_ingress.gen_stream[1].u_fifo.gen_entry[1].value[53]_reg/SI at 0.376 ns, all on QN to SI scan wires or QN nets.
- the own checks: scan flush, four-state, floorplan density (final 59.9%) and SLVT share (14.80%) pass; the power ratios could not run, since the bench fails on the final netlist.

Diagnosis. The register that differs is the head of scan chain 12 and so a port register. Its clock pin was on gen_lane[1].u_lane.multiply_clk (behind the multiply gate) in 4_place and on a leaf of gen_lane[1].u_lane.issued_clk in 5_1_cts_tree: the port pass of flow/cts.tcl moved it to a leaf of the same outermost gate (u_lane_gate) but of another inner gate, since it compared only the balancing point. The register then loaded on the issued enable instead of the multiply enable. The clock slew miss is a port register that flow/clock_ports.tcl moved straight onto the mid-tree net clknet_2_3_0_clk_registers at an estimate of 63.8 ps at SS; routed, it read 70.1 ps at TT. The scan-wire slews are QN to SI nets made long by the chain order of flow/scan_order.tcl, estimated under the limit at global route and 12 to 17% over it once routed.

Fixes (commit f7bf695): a register moves only to a leaf with the same list of clock gates, and scripts/gate_domains.tcl, run in the cts stage, compares each clock pin's list of gates between 4_place and 5_cts and fails the stage on any difference; on the database of this run it reported exactly the moved register. A late port register may take a BUFx4 of its own beside it, driven from a level higher in the tree, and a straight move must estimate under 50 ps of slew. repair_design at global route keeps 20% of the slew limit in hand. On a scratch run of the new tree (flow/cts.tcl of f7bf695 from the same placed database, then flow/clock_ports.tcl), the buffered option brought u_ingress.op_link_up_reg from +96.8 to -1.7 ps and u_ingress.gen_stream[0].credit_reg from +84.4 to -2.4 ps of the clk mean (placement parasitics, SS); u_ingress.gen_stream[1] and [3].credit_reg stayed at +73.0 and +82.9 ps, as no level that the script tried came nearer the mean within the slew limit. That session was stopped by a 15-minute time-out after eight of the thirteen late registers, as each trial re-estimates the whole block; a full run of it has not been made. No routed block has been built from f7bf695 yet.

Global routes of commits b25efc2 and 9460fad (builds stopped)
---------------------------------------------------------------

Both builds ran from the placed database of the a6a6df5 flow (synthesis to placement, 7 minutes at eight threads) and were stopped once global routing had shown the cause of a miss. The timing figures come from flow/report.tcl on 6_1_global_route.odb in scratch folders.

Commit b25efc2 gave flow/clock_ports.tcl a reach of 120 um, so that stream credit registers 1 and 3, which sit 105 and 108 um from the level above their leaf, could climb. All 13 late port registers came within 17 ps of the clk mean at placement, through ten port buffers. Global routing then missed setup at SS::

    corner       setup ps       TNS ps
    slow            -33.3      -1427.0
    clk        slow    mean 416.7 ps, port registers at most 41.1 ps off

All 91 failing paths ran from u_ingress.gen_stream[0].u_fifo.head_valid_reg to u_ingress.stream_data[*]_reg through five hold buffers (160 ps at SS) between QN and an inverter that also feeds the grant registers. Those buffers were needed, since u_ingress.gen_stream[0].grant[0]_reg, on the ungated register tree, was clocked 140 ps after the FIFO head register at FF and kept 7.8 ps of hold. Before the port moves (5_1_cts_tree.odb, placement parasitics) its clock arrived at 509.6 ps at SS, and after them at 577.8 ps. The stage driven by clknet_1_1_0_clk_registers had grown from 41.7 to 80.2 ps, because six port buffers, each placed at its register with up to 120 um of wire, and one straight move hung on that level-1 net. The script checked the slew only at the moved register.

Commit 60b8d36 moved timing repair after the tree into flow/cts_repair.tcl, after the port moves, so that hold buffers are sized for the final arrivals. Commit 9460fad kept a move only while the other loads of its level stay within 10 ps of their arrival before any move, and let later registers share a buffer already placed. At global route that build still missed setup by 5.8 ps on 15 of the same paths, and the six partial-sum port registers, which found no level left within the bound, went to the root level at 34 to 45 ps before the mean at placement and 60.8 ps off at SS at global route.

Commit fef59fe places each port buffer halfway between the level's driver and the register. Placed at its driver, a buffer drove up to 120 um of M5 at 60 to 107 ps of slew at the register, and placed at the register, its wire slowed the level's other loads by about 9 ps. Halfway, each move cost the level 4 to 5 ps and left 25 to 46 ps of slew. The same commit reads the SDC again in flow/cts_repair.tcl, flow/global_route.tcl and flow/eco.tcl once the wires are known, because the input budgets take their reference register (the one nearest the clk mean) when the SDC is read. flow/report.tcl had read the SDC before estimating the global routes and reported input hold misses of up to 26.3 ps at SS that the same database does not have when the wires come first (commit 710eea7).

Routed block of commit fef59fe
------------------------------

One `make signoff SIGNOFF_FLAGS=--record THREADS=8` on commit fef59fe (2026-12-22), from the placed database that the same build folder held since 18:09: the clock tree with the port moves and the repair after them 41 minutes (20:21 to 21:02), global route 8, detailed route 81 (peak 24.5 GB, 0 violations), ECO, finish and the eight view sessions 14, and the sign-off run 13.

flow/clock_ports.tcl moved the 11 late port registers to between -1.3 and +13.2 ps of the clk mean at placement, through eight port buffers, three of them shared. Timing repair after the moves put 3,693 hold buffers in the tree stage and 841 more at global route (2,872 and 1,401 on a6a6df5). flow/report.tcl on the global routes (commit 710eea7, in a scratch copy of the same stages at four threads) read::

    corner       setup ps       TNS ps    hold ps       TNS ps
    slow              0.6          0.0        8.6          0.0
    typical         152.4          0.0       12.7          0.0
    fast            195.9          0.0        7.6          0.0
    clk        slow    mean 413.6 ps, port registers at most 46.5 ps off (u_ingress.gen_stream[3].u_fifo.gen_entry[0].value[102]_reg)

The ECO stage read setup -25.4 / +142.0 / +189.3 ps and hold -9.2 / -1.6 / -1.5 ps at SS / TT / FF on the routed block, and five threshold swaps brought hold to +4.3 / +6.7 / +1.5 ps. The sign-off run ended SIGNOFF FAIL on three groups, and 26 passed, among them equiv, rtl, gatesim, power and ir, which had failed on a6a6df5:

- slack: setup at SS -25.4 ps, 27 of 27,393 endpoints, worst u_down_buffer.out_valid_reg/QN to u_ingress.stream_data[279]_reg/D; hold +1.48 ps at FF.
- electrical: 79 pins over the 0.32 ns slew limit at SS, worst _86567_/A2 at 0.518 ns (0.583 ns at FF).
- clocks: the port skew passes at every corner (43.7 ps at SS on u_ingress.gen_stream[3].u_fifo.gen_entry[0].value[102]_reg, 0 of 428 over), so the pending row had to go. The clock-pin slew is 42.3 ps at TT.

Both misses are one net. The failing paths pass place2560 (BUFx24, 90 loads, 115 fF), and at SS the AO31x2 after it took 245.6 ps, almost all of it wire delay to its input, with 0.52 ns of slew at the far loads. Its global routes had kept the net within the slew limit, so the repair at global route left it alone.

An electrical repair on the routed database was tried as a new stage between detailed routing and the ECO, in a session of its own: extraction with the kit's rules, the SDC read after the SPEF, repair_design with a 20% slew margin inside an incremental global route, and the wires of every net whose pins or cells had changed destroyed before detailed_route. repair_design found 6 slew violations and inserted 8 buffers in 6 nets, and 34 nets changed. The router then ran pin access (2 minutes 47) and track assignment over the whole block, reported 748,301 violations from 30% of its first pass on, and was at 50% after 11 minutes with 29.1 GB in use, above the full route's peak. The session was stopped there, and the stage was not committed. The sign-off run was then repeated on the unchanged database of fef59fe with the setup and slew misses listed in signoff/pending and the rows of the port skew and idle power removed.

The repeated run (`make signoff SIGNOFF_FLAGS=--record THREADS=8`, every flow stage unchanged, 23:22 to 23:51) ended SIGNOFF OPEN: 27 groups pass, and slack and electrical stay open under their rows in signoff/pending (runs/excerpts/signoff_fef59fe.txt). Every own check passes: 16 of 16 chains flush, 0 of 450 reset samples unknown, the worst region density 54.8%, SLVT 14.86% of cells, and the idle and half-load power at 12.8% and 58.9% of full load (runs/power.rst).

Load split at global route, commit f5858c7
------------------------------------------

The slew and setup misses of fef59fe sat on a net that repair_design had not split. On the global routes of fef59fe the loads of net2560 (place2560, BUFx24, 90 loads) saw 300 ps of slew, above the 256 ps that the repair's 20% margin asks for, and repair_design left it there. Other nets with 48 to 102 loads read 190 to 243 ps on the global routes and 200 to 253 ps routed, while net2560 went from 300 to 518 ps, with 29.8 fF of wire against 12 to 14 fF on the others. A maximum fanout of 48 or 64 made things worse in two trials on the same global routes: repair_design put one BUFx2 ahead of each group of 48 or 64 loads and left those nets at 310 to 450 ps.

flow/split_loads.tcl now routes the block globally once, groups the loads of every data net above 200 ps by location (at most 24 a group), puts a BUFx6f_ASAP7_75t_L at the centre of each group, and writes the legalized block as 5_3_split.odb, which flow/global_route.tcl routes again from the start. The threshold lets a routed wire come out 60% slower than its global route and still meet 320 ps. The split runs in a session of its own, because nets made in a session that already holds global routes left the estimator inconsistent (EST-0104 in the next repair, commits 771acd8 and b5ba911). The table is written to build/flow/reports/6_1_split_loads.txt::

    # 42 nets split into 104 groups, each behind one BUFx6f_ASAP7_75t_L
    # after the split, placement estimate: worst load slew of the groups 95.6 ps at gen_lane[1].u_lane.first_tag[28]_reg/SE
    # global routes before repair: worst load slew of the groups 112.6 ps at gen_lane[1].u_lane.first_tag[23]_reg/SE
    # data nets still above the threshold: 3

The three nets left above the threshold read 200.3 to 216.0 ps on the new global routes. One `make signoff SIGNOFF_FLAGS=--record THREADS=8` on f5858c7 reused the placed block and the clock tree of fef59fe, whose inputs had not changed, and ran the global-route stage (16 minutes with the split), detailed route (80.5 minutes, peak 25.2 GB, 0 violations), ECO, finish and views (14 minutes) and the sign-off run (13 minutes). Hold repair at global route put in 1,421 buffers, against 841 on fef59fe. flow/report.tcl on the global routes (four threads) read::

    corner       setup ps       TNS ps    hold ps       TNS ps
    slow              4.2          0.0       14.7          0.0
    typical         149.9          0.0       13.6          0.0
    fast            192.6          0.0        7.9          0.0
    clk        slow    mean 414.5 ps, port registers at most 42.0 ps off

The sign-off run ended SIGNOFF FAIL (runs/excerpts/signoff_f5858c7.txt). Setup at SS came to +23.7 ps (u_deriv_feeder.preact_issued[1]_reg to u_ingress.stream_data[405]_reg), so nothing failed any more under the pending row of setup, which the tool then reports as a failure. Three pins stayed over the slew limit at SS, all on the net from the QN of the scan flop u_psum.u_prefetch_fifo.gen_entry[9].value[53]_reg to the SI of u_psum.psw_data[79]_reg and to _92770_/B (0.3331 ns at the SI). Hold was +5.1 / +5.8 / +0.2 ps at SS / TT / FF, where flow/eco.tcl had read -2.9 ps at FF on the same endpoint (scan_in[2] to u_ingress.gen_stream[1].u_fifo.gen_entry[2].value[46]_reg/SI), because its session loads all three corners and counts the input budgets from one reference register.

Slew ECO and sign-off, commit e0ed4f8
-------------------------------------

Two threshold moves were added to flow/eco.tcl, both without a change of outline or pins, so no wire moves. The driver of every net with a load above 304 ps of slew takes the next faster threshold, if its loads keep 1 ps of hold, and a failing hold path may now slow its capturing register as the last cell, if every pin but the clock keeps 25 ps of setup. A scratch session at each corner with the sign-off SPEF had shown the first move on the scan flop (SDFHx1_ASAP7_75t_L to _SL) at 0.290 ns at SS, with hold on its loads at 51.5 / 30.8 / 18.7 ps, and the second (value[46]_reg to _R) at +4.75 ps at FF. In the ECO::

    eco: slew, 1 nets above 304.0 ps, 1 drivers swapped
    eco: slew, worst input pin now 289.8 ps, 0 over 320 ps
    eco: round 1, 6 failing paths, 5 cells swapped
    eco: after, slow setup 23.7 ps, hold 4.9 ps
    eco: after, typical setup 135.1 ps, hold 7.2 ps
    eco: after, fast setup 183.9 ps, hold 1.1 ps

`make signoff SIGNOFF_FLAGS=--record THREADS=8` on e0ed4f8, with signoff/pending empty, redid the ECO, finish, views and sign-off from the routed database of f5858c7 and ended SIGNOFF PASS with 29 groups (runs/excerpts/signoff_e0ed4f8.txt). The worst path of each mode, corner and side is in runs/worst_paths.txt. Every own check passed.

.. list-table:: Routed block, fef59fe against e0ed4f8 (sign-off runs)
   :header-rows: 1

   * - Figure
     - fef59fe
     - e0ed4f8
   * - Setup at SS / TT / FF (ps)
     - -25.4 / +145.4 / +191.9
     - +23.7 / +137.9 / +186.0
   * - Hold at SS / TT / FF (ps)
     - +4.7 / +9.8 / +1.5
     - +5.1 / +8.7 / +1.1
   * - Pins over the slew limit at SS
     - 79, worst 0.518 ns
     - 0, worst 0.290 ns
   * - Port registers off the clk mean, SS / TT / FF (ps)
     - 43.7 / 27.8 / 18.6
     - 38.7 / 24.2 / 24.2
   * - Clock-pin slew at TT (ps)
     - 42.3
     - 40.3
   * - Hold buffers, tree + global route
     - 3,693 + 841
     - 3,693 + 1,421
   * - Standard cells routed
     - 66,180
     - 66,852
   * - Cell area (um2)
     - 10,167
     - 10,222
   * - Wire length (um)
     - 430,946
     - 432,695
   * - IR drop, VDD at TT (estimate)
     - 0.864% (6.05 mV)
     - 0.899% (6.30 mV)
   * - Power at TT, workload (estimate)
     - 58.7 mW
     - 58.76 mW

The worst FF hold path, +1.1 ps, ends on u_gradient_sram.u_macro/wd_in[47] and rests on the typical-only SRAM view, so it is an estimate. The run reused the stages up to the clock tree from the build of fef59fe by their content stamps. The routed picture at the top of this page is of e0ed4f8.

A `make signoff THREADS=8` from a clean clone of e0ed4f8, in an empty build folder, ran from 04:19 to 07:36 on the same day, beside the records work and CI. Its synthesized netlist, floorplan, placed database and clock-tree databases were byte-identical to those of the build above, and so were the split table, the global-route repair figures, the router's violation counts in every pass, the ECO and the final netlist; the databases and the GDS differ in bytes that carry no design data (the GDS in its time stamps). The sign-off run printed the same figures line and ended SIGNOFF FAIL on one group, record, since the runs/signoff.csv of commit e0ed4f8 still held the figures of fef59fe (setup_slack_ns recorded as -0.025401 against 0.023667). The lock comparison did not apply in that folder. Every own check passed there with the same figures. The renewed runs/signoff.csv landed in the next commit, so a clean run of a later commit compares against the figures of this block.

Release 1.0 is commit 9f218fc, which differs from e0ed4f8 in records and documents only. A `make signoff THREADS=8` from a clean clone of it, in an empty build folder, ran from 08:15 to 11:23 on 2026-12-23 and ended SIGNOFF PASS with 30 groups passed, the lock and record comparisons among them, and OWN CHECKS PASS, with the figures of the recorded run of e0ed4f8 (runs/release.rst, runs/excerpts/signoff_9f218fc.txt).
