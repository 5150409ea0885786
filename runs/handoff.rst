Hand-off views and their read-back
==================================

The hand-off views come from the routed block of commit e0ed4f8, and that block is signed off by the verdict of its sign-off run. The run (signoff 1.6d, runs/routed.rst, section of e0ed4f8) ended SIGNOFF PASS with 29 groups passed. Its report.json gives the verdict PASS with no group left unrun, and frozen, antenna, rebuilt, levels and record were not applicable. The block differs from that of fef59fe by the load split at global route (flow/split_loads.tcl) and the threshold-swap ECO (flow/eco.tcl). The setup miss and the 79 slew misses of fef59fe are gone. Setup at SS is +23.7 ps, and the worst pin slew at SS is 0.290 ns against 0.32 ns. The views were written in the same run from the database that passed.

Views
-----

``make views`` wrote the views in its eight sessions as the last step of ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on commit e0ed4f8, from ``6_final.odb`` with SHA-256 dc4a3ffd, which is the database that the sign-off run recorded as its input. The sessions ran with OpenROAD 26Q2 between 03:49 and 04:02 by the stamps of the files they wrote. flow/views.tcl is unchanged since commit 7d26818, so these views are written in the same way as those of fef59fe.

The read-back of commit 98573a9 had found the timing models characterized without wires, the shift models present at TT only and missing most arcs, three copies of one SPEF, an SDC whose reference register sat up to 7.8 ps off the mean arrival, an abstract that blocked every layer, supplies given as signal inputs and no GDS among the views. Commit 7d26818 fixed each of them, and the read-back below finds none of them in the views of e0ed4f8. The fault that remains is in OpenSTA's write_timing_model, which leaves the SDC's derates out of the models.

Read-back
---------

scripts/readback.sh was run once from the checkout on the views and on a copy of the sign-off run's folder, with its output in a scratch folder outside the checkout (``$SCRATCH``)::

    THREADS=3 READBACK_OUT=$SCRATCH/readback scripts/readback.sh build/views \
        /var/cache/ledger/signoff_e0ed4f8/tree > $SCRATCH/readback.log 2>&1; echo $?

It used OpenROAD 26Q2 for the abstract and the database, OpenSTA 3.1.0 for the netlist and the models, and Tcl 8.6.16 for the comparison. It took 2 minutes 26 seconds and exited with status 2, with the last line::

    READBACK DIFFERS: 94 comparisons fail

Every check of the layout and the abstract passed. The GDS among the views has the SHA-256 that the sign-off run recorded for ``6_final.gds`` (04931a77). The abstract, read with the kit's technology LEF, has 598 signal pins, all on the outline: 138 on the north edge and 294 on the south edge on M5, and 132 on the east edge and 34 on the west edge on M4. Each pin has the same edge, layer and position as in the database, and the 27 port groups are the same as those of fef59fe. VDD and VSS each have 11 M8 and 11 M9 shapes, equal to the database's, and M1 to M7 are blocked over the outline.

The netlist, the SPEF and the SDC were timed in OpenSTA with the kit's Liberty, one corner a session, once with the SDC as delivered and once with the sign-off run's own reference registers in its place. With the sign-off run's registers, worst setup and hold match the sign-off reports to the printed digit in both modes at every corner, so the worst setup at SS reads +23.7 ps on u_ingress.stream_data[405]_reg in the read-back as well.

.. list-table:: Worst slack (ns), sign-off run of e0ed4f8 against its read-back
   :header-rows: 1

   * - Mode
     - Corner
     - Check
     - Sign-off
     - Own references
     - Delivered
     - Bound (ps)
     - Result
   * - func
     - SS
     - setup
     - 0.023667
     - 0.023667
     - 0.023667
     - 0.9
     - pass
   * - func
     - SS
     - hold
     - 0.005085
     - 0.005085
     - 0.004945
     - 0.9
     - pass
   * - func
     - TT
     - setup
     - 0.137922
     - 0.137922
     - 0.135058
     - 3.7
     - pass
   * - func
     - TT
     - hold
     - 0.008670
     - 0.008670
     - 0.007153
     - 3.7
     - pass
   * - func
     - FF
     - setup
     - 0.186015
     - 0.186015
     - 0.183886
     - 3.1
     - pass
   * - func
     - FF
     - hold
     - 0.001126
     - 0.001126
     - 0.001126
     - 3.1
     - pass
   * - shift
     - SS
     - setup
     - 0.821548
     - 0.821548
     - 0.821548
     - 0.9
     - pass
   * - shift
     - SS
     - hold
     - 0.005085
     - 0.005085
     - 0.004945
     - 0.9
     - pass
   * - shift
     - TT
     - setup
     - 0.878897
     - 0.878897
     - 0.878897
     - 3.7
     - pass
   * - shift
     - TT
     - hold
     - 0.008670
     - 0.008670
     - 0.007153
     - 3.7
     - pass
   * - shift
     - FF
     - setup
     - 0.909931
     - 0.909931
     - 0.909931
     - 3.1
     - pass
   * - shift
     - FF
     - hold
     - 0.001126
     - 0.001126
     - 0.001126
     - 3.1
     - pass

The delivered SDC names one reference register per clock for every corner, gen_lane[1].u_lane.u_second_adder.align_larger[11]_reg for clk and u_ring.ring_out_data[5]_reg for ring_clk. The first lies within 0.5 ps of the mean arrival at every corner and the second within 0.1 ps. The sign-off run takes the register nearest the mean at each corner, for clk gen_lane[2].u_lane.u_multiply_0.multiply_significand[7]_reg at SS, u_psum.u_prefetch_fifo.gen_entry[11].value[90]_reg at TT and u_psum.u_write_queue.entries[523]_reg at FF. Their means agree, but their early and late arrivals differ by up to 0.9 ps at SS, 3.7 ps at TT and 3.1 ps at FF (the bound). Only port paths move with the reference register, and each moved by less than the bound. The largest move is 2.9 ps of setup at TT on u_psum.request_ready_pin_reg, behind psr_req_ready. At TT the worst hold path with the delivered SDC is a port path (scan_in[12] to gen_lane[2].u_lane.u_second_adder.align_tag[1]_reg/SI, 7.2 ps), while the sign-off run's is a register path into u_ingress.stream_data[501]_reg/SI (8.7 ps).

The mean clock arrivals of the read-back equal the sign-off run's figures to 0.1 ps for both clocks at every corner, in both modes. The figures are in the integration notes.

OpenSTA reports 1,275 drivers without parasitics in every session. Each drives a net with no load: 1,099 clkload cells, 144 unused SRAM read outputs and the 32 inputs psr_rsp_data[127:96]. The sign-off run likewise found no loaded net without parasitics, 0 of 66,598 at each corner.

Liberty models
--------------

Each model has the 598 signal ports of the abstract.

.. list-table:: Arcs of the timing models of e0ed4f8, equal at SS, TT and FF
   :header-rows: 1

   * - Mode
     - Setup
     - Hold
     - Clock to output
     - Clock tree (min, max)
   * - func
     - 313
     - 311
     - 249
     - 2, 2
   * - shift
     - 315
     - 315
     - 249
     - 2, 2

Each model was read into a parent that holds the block alone. The delivered SDC's budgets were counted from the sign-off run's reference arrivals at that corner, and the worst slack of each of eight port groups, setup and hold, was compared with the sign-off run's worst slack for the same ports. Of the 96 comparisons 2 pass within 5 ps (ring_inputs hold at FF in both modes) and 94 fail. Every failure in func lies on the optimistic side. In shift every failure but one per corner does too, and the exception, ring_inputs setup, comes from the comparison and not from the model (see below).

.. list-table:: Liberty models, slack above the sign-off run's (ps), read-back of e0ed4f8
   :header-rows: 1

   * - Mode
     - Corner
     - Smallest
     - Largest
     - Largest at
   * - func
     - SS
     - 9.4
     - 42.7
     - scan_outputs setup
   * - func
     - TT
     - 5.9
     - 31.0
     - scan_outputs hold
   * - func
     - FF
     - 4.2
     - 23.8
     - scan_outputs hold
   * - shift
     - SS
     - -10.5
     - 39.9
     - psum_outputs setup
   * - shift
     - TT
     - -12.7
     - 31.0
     - scan_outputs hold
   * - shift
     - FF
     - -19.5
     - 23.8
     - scan_outputs hold

Most of the difference is the missing derates. The scratch comparison of fef59fe was repeated on the views of e0ed4f8. The netlist was timed at SS in func in two scratch OpenSTA sessions that count the budgets from the sign-off run's reference arrivals, as the parent does. With the derates of the SDC, that flat run gave the sign-off run's figure for every group to 0.001 ps. With every derate removed, it came within 4.6 ps of the models on every input group.

.. list-table:: Worst slack of each port group in func at SS (ps), e0ed4f8
   :header-rows: 1

   * - Ports
     - Check
     - Sign-off
     - Model
     - Flat, no derates
   * - op_inputs
     - setup
     - 250.9
     - 275.4
     - 278.9
   * - op_inputs
     - hold
     - 56.6
     - 83.5
     - 82.8
   * - op_outputs
     - setup
     - 299.4
     - 339.0
     - 329.1
   * - op_outputs
     - hold
     - 117.3
     - 149.6
     - 141.9
   * - psum_inputs
     - setup
     - 40.9
     - 64.0
     - 67.7
   * - psum_inputs
     - hold
     - 20.1
     - 44.3
     - 42.6
   * - psum_outputs
     - setup
     - 93.4
     - 133.3
     - 123.4
   * - psum_outputs
     - hold
     - 92.7
     - 124.8
     - 116.0
   * - ring_inputs
     - setup
     - 5526.6
     - 5549.3
     - 5550.9
   * - ring_inputs
     - hold
     - 34.6
     - 44.0
     - 43.6
   * - ring_outputs
     - setup
     - 5812.3
     - 5834.1
     - 5825.4
   * - ring_outputs
     - hold
     - 91.4
     - 102.8
     - 102.0
   * - scan_inputs
     - setup
     - 273.7
     - 294.5
     - 299.1
   * - scan_inputs
     - hold
     - 5.1
     - 31.6
     - 28.5
   * - scan_outputs
     - setup
     - 234.2
     - 276.8
     - 267.0
   * - scan_outputs
     - hold
     - 124.1
     - 162.9
     - 149.0

The output groups keep 8.7 to 9.9 ps of setup and up to 13.9 ps of hold above the flat run without derates. In hold this comes from the model, which has one clock-to-output table per output that serves the early path as well as the late one. At scan_out[0] the flat run without derates puts the early arrival at 498.4 ps and the late one at 527.5 ps, while the model gives 515.3 ps on the early path. In setup, at psw_data[8], the stage of the clock port's driving cell takes 20.0 ps in the parent and 23.7 ps in the flat run, and the model's arc from clk to the port is 6.2 ps shorter than the flat path between the same pins (570.4 against 576.6 ps). Neither of these two parts was traced further.

In shift the read-back puts ring_inputs setup 10.5 ps below the sign-off run at SS, 12.7 ps at TT and 19.5 ps at FF. The sign-off run lists one path per endpoint, and the read-back takes a group's worst slack from the endpoints whose listed path starts at one of its ports. In func the worst ring input is ring_in_data[51] to u_ring.features[15]_reg/D at SS (5526.6 ps). In shift ring_rst_n is timed as an ordinary input, and its path to the same pin (5513.8 ps at SS) is the one listed there, so the read-back takes the worst of the other endpoints, ring_in_data[45] to u_ring.width[3]_reg/D at 5559.7 ps. A scratch flat session in shift with the SDC's derates, with scan_en held at 1 as in the sign-off run, timed ring_in_data[51] to u_ring.features[15]_reg/D at 5526.6 ps at SS, 5649.6 ps at TT and 5717.8 ps at FF, equal to func. Against those figures the shift models are as optimistic on ring_inputs setup as the func models (22.7, 17.7 and 13.9 ps). The record of fef59fe put its 3.0 ps in shift at SS down to the sign-off run not timing the functional input with scan_en at 1. That does not hold on e0ed4f8, and fef59fe was not checked again.

The integration notes give the margins of the models to the level above.

.. list-table:: Read-back of commit fef59fe against that of e0ed4f8
   :header-rows: 1

   * - Figure
     - fef59fe
     - e0ed4f8
   * - Worst setup at SS, sign-off and read-back
     - -25.4 ps
     - +23.7 ps
   * - Worst hold, sign-off and read-back
     - +1.5 ps at FF
     - +1.1 ps at FF
   * - Delivered SDC against own references, largest
     - 3.4 ps at TT
     - 2.9 ps at TT
   * - Delivered reference register off the clk mean, largest
     - 0.2 ps
     - 0.5 ps
   * - Mean and spread of the clk insertion at SS
     - 372 and 280 ps
     - 373 and 285 ps
   * - Liberty comparisons that fail
     - 92 of 96
     - 94 of 96
   * - Liberty models above the sign-off run, func at SS
     - 9.4 to 42.5 ps
     - 9.4 to 42.7 ps
   * - Flat run without derates against the models, input groups
     - within 4.5 ps
     - within 4.6 ps
   * - Pin map and supply pins
     - 598 pins in 27 groups, 11 + 11 straps a net
     - unchanged

Not checked
-----------

``make views`` was not run again for the read-back, which read the views that ``make signoff`` had written. The read-back ran once, and the two runs on bad inputs that tested the script on commit 98573a9 (a missing Liberty file and a cut report) were not repeated. The GDS was compared by its checksum only and not streamed in. The abstract was read and compared, but no parent was placed or routed with it, so pin access through the blockage on M4 and M5 is untried. The netlist and the SPEF were read only by OpenSTA. The read-back compares no slew, capacitance or fanout, so those figures come from the sign-off reports alone (0 pins over the slew limit, worst 0.290 ns at SS). The flat run without derates covers func at SS only, and the shift check of ring_inputs covers only the one path at each corner. scripts/readback.sh still compares ring_inputs setup in shift against the listed paths, so it will report those three failures again. This record covers the verdict of the sign-off command and not the project's own checks of the same ``make signoff``. Every figure that passes through an SRAM rests on the typical-only fakeram views and is an estimate.
