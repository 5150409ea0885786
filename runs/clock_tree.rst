Clock trees on the M7-strap grid
================================

Both trials start from the same placed database (build/flow/4_place.odb of commit 99558f3, the power grid with M7 straps) and run flow/cts.tcl and flow/global_route.tcl with six to eight threads. Timing is from flow/report.tcl with propagated clocks, at the three corners, with placement parasitics after the tree and global-route parasitics after global routing.

The first trial hung each SRAM clock pin on a buffer of its own beside the nearest register leaf, and let that buffer climb the register tree while the SRAM arrived late. The climb moves the buffer next to its new driver, so the whole run from the middle of the die to the SRAM pin at the north edge stays one unbuffered wire. The report of the down-weight bank 0 clock showed it::

     1   61.6   15.7   30.9  220.0 ^ sram_clock_buffer_0/Y (BUFx12_ASAP7_75t_L)
               499.8  220.7  440.7 ^ u_down_buffer.u_bank0.u_macro/clk (fakeram_256x128)
                             -217.7   slack (VIOLATED)

The SRAMs arrived 10 to 150 ps after the registers' mean, and each address and write pin then needed the 50 ps hold of the SRAM view on top of that skew. Hold repair put up to eight buffers on the address paths, which set the worst setup path after the tree (u_down_buffer.out_valid_reg to u_down_buffer.u_bank1.u_macro/addr_in[5], -153.8 ps at SS).

The second trial leaves the SRAM clock pins on the clock net, so the tree builder gives them a buffered macro tree of their own. That tree arrives early, and each SRAM then takes BUFx4 delay cells beside its clock pin until it lies within 30 ps of the registers' mean. The step per delay cell was also corrected from 18 ps to 26 ps, the delay of a BUFx4 driving the next at SS, since gate balancing only adds delay and a small step overshoots.

.. list-table::
   :header-rows: 1

   * - Trial
     - SRAM clocks against the mean (ps, SS)
     - Hold buffers
     - Setup after tree (ps, SS)
     - Setup at global route (ps, SS)
     - Hold at global route (ps, worst corner)
     - Clock-pin slew (ps, TT)
   * - SRAMs on register leaves
     - -29 to +153
     - 9,905
     - -153.8
     - -0.3
     - +4.6
     - 87.5
   * - SRAMs on the macro tree
     - -29 to -8
     - 8,938
     - -15.6
     - +8.9
     - +1.7
     - 43.0

Global routing had no overflow in either trial (M2 at 38%, M7 at 0.5% of its derated tracks). The second trial meets setup and hold at every corner in both modes at global route, and was taken on to detailed routing.

Left open at this stage: the registers on port paths spread up to 130 ps from the clk mean in the flow's own count, which includes the scan chain heads and tails behind scan_in and scan_out. The largest are the chain-14 head u_down_buffer.u_bank0.read_pending_reg (+130 ps, on a leaf buffer that was moved to its registers and so has a long input wire) and the chain-14 tail u_down_buffer.read_pointer[6]_reg (-100 ps).

A third trial put the gate balancing delay behind each clock gate, on its gated clock, so that the delay cells stop with the gate. Its first two runs stopped with EST-0104 (inconsistent parasitics state) when a port register was moved onto a net that insert_buffer had made, and the third, which moves port registers only onto the tree builder's own leaves, reached global route at -27.8 ps after the tree, +0.2 ps setup and -2.1 ps hold at global route. On the global-route netlist with estimated wires its idle power came to 11.7% of full load and half load to 58.1%, against 14.3% and 59.2% for the second trial with the same method. Its detailed route was stopped to leave memory and time for the routed block of the second trial, so it is the candidate for the idle-power miss (:doc:`routed`).


Hold buffers by endpoint class
------------------------------

scripts/hold_buffers.tcl counts the hold buffers of a routed block by the class of endpoint that they serve, and gives the skew and clock-path pessimism that those paths see. Run on the final database of commit 98573a9 with its extracted parasitics, one corner a session, it found 12,437 hold buffers (all BUFx2_ASAP7_75t_R) on the worst hold paths of 8,849 endpoints. A buffer that serves several classes counts in each, and the last column counts the buffers of one class only.

.. list-table:: Commit 98573a9, routed, medians of the worst hold path per endpoint (ps, SS / FF)
   :header-rows: 1

   * - Class
     - Buffers
     - Only this class
     - Endpoints
     - Skew
     - Pessimism credit
     - Derate part
     - Nominal part
   * - Input ports
     - 693
     - 693
     - 437
     - 59.1 / 29.3
     - 0 / 0
     - 59.1 / 30.5
     - 0.9 / 0.8
   * - Scan inputs (SI)
     - 9,789
     - 8,255
     - 6,341
     - 56.4 / 31.9
     - 21.6 / 12.5
     - 32.5 / 18.0
     - 1.2 / 0.8
   * - Register to register
     - 2,381
     - 693
     - 1,460
     - 68.7 / 37.5
     - 20.1 / 11.7
     - 32.6 / 18.2
     - 11.6 / 5.1
   * - SRAM pins
     - 1,752
     - 930
     - 600
     - 98.1 / 61.6
     - 21.5 / 12.5
     - 30.9 / 20.3
     - 46.2 / 29.2

Four hold buffers in five served scan inputs. Of the 6,341 shift paths that carried one, 6,148 ran between registers behind different clock gates and none stayed under one leaf buffer, because the chains were stitched by location after global placement, before the tree existed. Such a step goes straight from QN to SI (56 ps at SS), and its two clock paths part near the root, so the nominal skew was about 1 ps but the 5% derate on the uncommon part of the two paths cost 32 ps at SS and 18 ps at FF. The input ports get no pessimism credit at all, since the input delay counts from a reference register, so the full 5% spread of the insertion delay (59 ps at SS) is charged to every input path. The SRAM pins carry the SRAM view's 50 ps hold on top of the skew. Among register-to-register paths, only those between different clock gates needed buffers, most of them into u_deriv.u_unit_gate and the ingress port and FIFO gates, whose balancing delay cells sat on the uncommon part.

The tree's parts behave differently from corner to corner. On the worst setup path of the routed block, the clock gates (ICGx1_ASAP7_75t_R, instantiated by the RTL) took 42 ps at SS and 11 to 13 ps at FF, while an LVT BUFx12 of the tree took 29 to 35 ps at SS and 20 to 24 ps at FF and the BUFx4 delay cells 26 ps and 13 ps. A register behind two gates thus moved by about 60 ps against an ungated one between the corners, and a tree balanced at SS was 64 ps out at FF: the port register u_psum.response_valid_pin_reg arrived 25 ps before the mean at SS and 64 ps after it at FF, so its input path from psr_rsp_valid took eight hold buffers (about 240 ps at SS) and kept 1.6 ps of setup.

The same script ran on the routed block of commit fef59fe (build/flow/6_final.odb) with the SPEF of the sign-off run of that database, one openroad session a corner at three threads. It found 4,534 hold buffers, all BUFx2_ASAP7_75t_R, which are the 3,693 of the tree stage and the 841 of global route (RSZ-0032), on the worst hold paths of 3,668 endpoints. Outside the table, 31 buffers serve register paths into clock-gate enables (16 endpoints) and 9 sit on input paths that are not timed for hold. The script reads the typical-only SRAM views at both corners, so the SRAM row is an estimate.

.. list-table:: Commit fef59fe, routed, medians of the worst hold path per endpoint (ps, SS / FF)
   :header-rows: 1

   * - Class
     - Buffers
     - Only this class
     - Endpoints
     - Skew
     - Pessimism credit
     - Derate part
     - Nominal part
   * - Input ports
     - 605
     - 605
     - 431
     - 44.3 / 19.8
     - 0 / 0
     - 56.9 / 30.6
     - -0.4 / 0.2
   * - Scan inputs (SI)
     - 949
     - 822
     - 712
     - 55.8 / 33.1
     - 23.0 / 13.0
     - 29.6 / 18.3
     - 0.5 / 0.5
   * - Register to register
     - 2,208
     - 1,530
     - 1,941
     - 65.1 / 39.1
     - 24.8 / 13.9
     - 31.0 / 19.3
     - 10.3 / 6.9
   * - SRAM pins (estimate)
     - 1,476
     - 856
     - 568
     - 94.9 / 59.7
     - 22.4 / 12.9
     - 30.5 / 21.0
     - 43.2 / 26.4

The block of fef59fe carries 4,534 hold buffers against 12,437 on that of 98573a9, and almost all of the difference is in the scan inputs, where the chains are now ordered by clock arrival (flow/scan_order.tcl). The buffers that serve only scan inputs fell from 8,255 to 822 and the shift paths that carry one from 6,341 to 712. The shift paths that remain look like the old ones, 679 of them between different clock gates with a median skew of 55.8 ps at SS. Pessimism per path has barely changed in any class. The credit is 22 to 25 ps at SS and 13 to 14 ps at FF, and the derate part left after it is 30 to 31 ps at SS and 18 to 21 ps at FF. The input ports still get no credit, so their derate part stays at the full spread (56.9 ps at SS), though their median skew fell from 59.1 to 44.3 ps. Register-to-register endpoints rose from 1,460 to 1,941, on fewer buffers (2,208 against 2,381). Of those endpoints, 379 are launched behind a clock gate and captured on the ungated register tree (clk_register_buffer and clkbuf_0_clk_registers), which after the credit runs 101 ps later than the launch clock on average at SS. The SRAM pins keep the largest skew. On their capture side the sram_clock_delay cells add 184 ps on average at SS, and the longer launch path through the rest of the tree takes back 115 ps of it.

The hold buffers are needed far more at FF than at SS. At FF 1,496 endpoints have less hold slack than the delay of the buffers on their path, against 827 at SS, and the SRAM pins have the largest share (490 of 568). The worst hold slack through a hold buffer is +15.0 ps at SS and +1.5 ps at FF (u_preact_buffer.read_pointer[6]_reg to u_preact_buffer.u_sram.u_macro/addr_in[6], estimate), which is the FF hold figure of the sign-off run.

Hold buffers after the load split
---------------------------------

The routed block of commit e0ed4f8 (build/flow/6_final.odb, after its threshold-swap ECO) was measured in the same way, with the SPEF of its sign-off run, one openroad session a corner at three threads. The script found 5,114 hold buffers, all BUFx2_ASAP7_75t_R, which are the 3,693 of the tree stage and the 1,421 of global route (RSZ-0032), on the worst hold paths of 3,672 endpoints. Outside the table, 30 buffers serve register paths into clock-gate enables (15 endpoints) and 9 sit on input paths that are not timed for hold. The SRAM row is an estimate, as before.

.. list-table:: Commit e0ed4f8, routed, medians of the worst hold path per endpoint (ps, SS / FF)
   :header-rows: 1

   * - Class
     - Buffers
     - Only this class
     - Endpoints
     - Skew
     - Pessimism credit
     - Derate part
     - Nominal part
   * - Input ports
     - 765
     - 765
     - 432
     - 42.8 / 18.1
     - 0 / 0
     - 56.8 / 30.6
     - 0.8 / 0.4
   * - Scan inputs (SI)
     - 997
     - 853
     - 726
     - 56.3 / 33.9
     - 23.2 / 13.1
     - 29.9 / 18.4
     - 0.4 / 0.4
   * - Register to register
     - 2,585
     - 1,892
     - 1,935
     - 64.5 / 37.8
     - 24.1 / 13.3
     - 32.0 / 19.3
     - 9.7 / 5.6
   * - SRAM pins (estimate)
     - 1,484
     - 869
     - 564
     - 95.1 / 60.2
     - 22.3 / 12.8
     - 30.7 / 21.3
     - 43.4 / 26.8

Against fef59fe the block carries 580 more hold buffers, all from global route and mostly on register-to-register paths (2,585 against 2,208) and input ports (765 against 605), while the endpoints behind hold buffers and the medians of skew, credit and derate are almost unchanged in every class. The median hold slack of the input ports rose from 53.9 to 79.7 ps at SS and from 16.0 to 21.4 ps at FF, and the worst hold slack through a hold buffer is +15.4 ps at SS and +1.1 ps at FF (u_gradient_control.sram_write_data[47]_reg to u_gradient_sram.u_macro/wd_in[47], estimate), which is the FF hold figure of the sign-off run. Hold repair at global route started from 948 failing endpoints (worst -52.3 ps at u_ingress.stream_data[441]_reg/D), and a separate session at FF on the same database found a split buffer on the worst hold path of only 97 of the 2,073 endpoints behind a global-route hold buffer, so the data does not tie most of the new buffers to the split buffers themselves, and the global-route log of fef59fe, which would show where its repair started, is no longer in the build.

Clock tree and scan order for hold
----------------------------------

Three changes were made at those causes. The tree takes the LVT twin of each clock gate (ICGx1_ASAP7_75t_L, same outline and pins), so that the gated branches scale with the buffers. The scan chains are laid out again once the tree is built (flow/scan_order.tcl): the 15 core chains over 15 regions of equal register count, each visiting whole leaves from the latest to the earliest arrival, turned so that it starts and ends at the mean; the lengths and parities stay as stitched, and the scan flush checks them. The gate-balancing delay goes behind each outermost gate, on its gated clock, so that it stops with the gate. Each trial ran flow/cts.tcl and flow/global_route.tcl from the placed database of commit 98573a9 (build/flow/4_place.odb, whose inputs have not changed since) with six threads, and timing is from the flow's own sessions (SS and FF) with placement and then global-route parasitics.

On the tree of commit 98573a9 before its repair (5_1_cts_tree.odb), the new scan order alone took the shift paths that miss hold from 4,207 (-40.8 ns in all) to 181 (-1.5 ns), for 39 mm more half-perimeter on the QN nets that the chains share, 99 mm against 59 mm.

.. list-table:: Trials, hold buffers and timing (ps)
   :header-rows: 1

   * - Trial
     - Hold buffers after the tree
     - Hold buffers at global route
     - Setup at global route, SS
     - Hold at global route
   * - Commit 98573a9
     - 8,938
     - 1,961
     - +8.9
     - +1.7
   * - LVT gates, scan order, delay behind the gates
     - 2,217
     - 1,461
     - -30.4
     - -4.0
   * - The same with the delay ahead of the gates
     - 2,132
     - 512
     - -25.8
     - +6.9
   * - Both, with SRAM pin buffers and a second port pass, delay behind the gates
     - 2,872
     - 2,745
     - +3.7
     - +7.7
   * - The same with the delay ahead of the gates
     - 3,286
     - 1,485
     - +0.7
     - +2.4

The first two trials missed setup on u_gateup_buffer.out_valid_reg, whose clock gate u_gateup_buffer.u_control_gate took 272 ps from its leaf. The leaf net clknet_3_7__leaf_clk ran from the middle of the die to the two gate/up SRAM clock pins at the north edge (25 fF each) and to that gate, 112 fF in all. In the tree of commit 98573a9 the SRAMs arrived early, so delay cells at their pins had cut those loads off; with LVT gates the SRAMs came within 30 ps of the mean and took none. Every SRAM clock pin now has a buffer of its own beside it. The port pass had also moved u_ingress.op_link_up_reg to a leaf 100 um away, at 96 ps of clock slew, so moves are held to 40 um. A trial that rounded the balancing steps to the nearest delay cell instead of down raised the 75th-percentile target in every round, from 397 ps to 454 ps with 750 delay cells, and was stopped. The fourth trial, with the delay behind the gates, was taken on.

Its ungated port registers still arrived up to 91 ps late at SS, in the placement estimate, because the ungated registers share one tree from a buffer at their centroid and the port registers sit at its far ends. flow/clock_ports.tcl, run after the tree, moves each late port register up that tree one level at a time, and keeps the level nearest the mean at which the clock slew stays within 65 ps at SS. It moved ten of the 13 late registers to within 16 ps of the mean. The other three, u_ingress.gen_stream[1].credit_reg (+74 ps), u_ingress.gen_stream[3].credit_reg (+90 ps) and u_ingress.op_link_up_reg (+91 ps), found no level within 100 um whose slew stayed in bounds.
