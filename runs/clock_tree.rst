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

