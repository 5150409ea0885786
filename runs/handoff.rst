Hand-off views and their read-back
==================================

The hand-off views come from the routed block of commit fef59fe, and that block is not signed off. Its sign-off run (signoff 1.6d, runs/routed.rst, section of fef59fe) ended SIGNOFF FAIL on setup at SS, -25.4 ps on 27 of 27,393 endpoints, and on the slew limit at 79 pins at SS (worst _86567_/A2 at 0.518 ns against 0.32 ns). Every failing path and pin lies on one net, that of place2560 in u_ingress. The clocks group failed only on its pending row for the port skew, under which nothing failed any more (43.7 ps at SS, clock-pin slew 42.3 ps at TT). Every other group passed. The views are therefore written from the best routed database and not from a signed-off one, and they must be written again from the block that passes.

Views
-----

``make views`` wrote the views in its eight sessions as the last step of ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on commit fef59fe, from ``6_final.odb`` with SHA-256 5052c32e, which is the database that the sign-off run recorded as its input. The sessions ran with OpenROAD 26Q2 from 22:35 to 22:45 by their stamps. flow/views.tcl is unchanged since commit 7d26818, so these are the first views that ``make views`` itself wrote with the fixes that the read-back of commit 98573a9 called for.

That read-back had found the timing models characterized without wires, the shift models present at TT only and missing most arcs, three copies of one SPEF, an SDC whose reference register sat up to 7.8 ps off the mean arrival, an abstract that blocked every layer, supplies given as signal inputs and no GDS among the views. Commit 7d26818 fixed each of them, and the read-back below finds none of them in the views of fef59fe. The fault that remains is in OpenSTA's write_timing_model, which leaves the SDC's derates out of the models.

Read-back
---------

scripts/readback.sh was run from the checkout on the views and on a copy of the sign-off run's folder, with its output in a scratch folder outside the checkout (``$SCRATCH``)::

    THREADS=3 READBACK_OUT=$SCRATCH/readback scripts/readback.sh build/views \
        /var/cache/ledger/signoff_fef59fe/tree > $SCRATCH/readback.log 2>&1; echo $?

It used OpenROAD 26Q2 for the abstract and the database, OpenSTA 3.1.0 for the netlist and the models, and Tcl 8.6.16 for the comparison. It took 2 minutes 24 seconds and exited with status 2, with the last line::

    READBACK DIFFERS: 92 comparisons fail

Every check of the layout and the abstract passed. The GDS among the views has the SHA-256 that the sign-off run recorded for ``6_final.gds`` (74a74ba9). The abstract, read with the kit's technology LEF, has 598 signal pins, all on the outline: 138 on the north edge and 294 on the south edge on M5, and 132 on the east edge and 34 on the west edge on M4. Each pin has the same edge, layer and position as in the database, and the 27 port groups are the same as those of commit 98573a9. VDD and VSS each have 11 M8 and 11 M9 shapes, equal to the database's, and M1 to M7 are blocked over the outline.

The netlist, the SPEF and the SDC were timed in OpenSTA with the kit's Liberty, one corner a session, once with the SDC as delivered and once with the sign-off run's own reference registers in its place. With the sign-off run's registers, worst setup and hold match the sign-off reports to the printed digit in both modes at every corner, so the setup miss reads -25.4 ps at SS on u_ingress.stream_data[279]_reg in the read-back as well.

.. list-table:: Worst slack (ns), sign-off run of fef59fe against its read-back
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
     - -0.025401
     - -0.025401
     - -0.025401
     - 0.7
     - pass
   * - func
     - SS
     - hold
     - 0.004747
     - 0.004747
     - 0.004335
     - 0.7
     - pass
   * - func
     - TT
     - setup
     - 0.145404
     - 0.145404
     - 0.141959
     - 3.9
     - pass
   * - func
     - TT
     - hold
     - 0.009820
     - 0.009820
     - 0.006654
     - 3.9
     - pass
   * - func
     - FF
     - setup
     - 0.191879
     - 0.191879
     - 0.189268
     - 2.8
     - pass
   * - func
     - FF
     - hold
     - 0.001482
     - 0.001482
     - 0.001482
     - 2.8
     - pass
   * - shift
     - SS
     - setup
     - 0.821201
     - 0.821201
     - 0.821201
     - 0.7
     - pass
   * - shift
     - SS
     - hold
     - 0.004747
     - 0.004747
     - 0.004335
     - 0.7
     - pass
   * - shift
     - TT
     - setup
     - 0.878633
     - 0.878633
     - 0.878633
     - 3.9
     - pass
   * - shift
     - TT
     - hold
     - 0.009820
     - 0.009820
     - 0.006654
     - 3.9
     - pass
   * - shift
     - FF
     - setup
     - 0.909732
     - 0.909732
     - 0.909732
     - 2.8
     - pass
   * - shift
     - FF
     - hold
     - 0.001482
     - 0.001482
     - 0.001482
     - 2.8
     - pass

The delivered SDC names one reference register per clock for every corner, gen_lane[1].u_lane.first_tag[6]_reg for clk and u_ring.crossing_payload[59]_reg for ring_clk, and both lie within 0.2 ps of the mean arrival at every corner. The sign-off run takes the register nearest the mean at each corner, for clk gen_lane[1].u_lane.u_first_adder.align_tag[24]_reg at SS, u_psum.u_write_queue.entries[399]_reg at TT and entries[855]_reg at FF. Their means agree, but their early and late arrivals differ by up to 0.7 ps at SS, 3.9 ps at TT and 2.8 ps at FF (the bound). Only port paths move with the reference register, and each moved by less than the bound. The largest move is 3.4 ps of setup at TT on u_psum.request_ready_pin_reg, behind psr_req_ready.

The mean clock arrivals of the read-back equal the sign-off run's figures to 0.1 ps for both clocks at every corner, in both modes. The figures are in the integration notes.

OpenSTA reports 1,275 drivers without parasitics in every session. Each drives a net with no load: 1,099 clkload cells, 144 unused SRAM read outputs and the 32 inputs psr_rsp_data[127:96]. The sign-off run likewise found no loaded net without parasitics.

Liberty models
--------------

Each model has the 598 signal ports of the abstract.

.. list-table:: Arcs of the timing models of fef59fe, equal at SS, TT and FF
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

Each model was read into a parent that holds the block alone. The delivered SDC's budgets were counted from the sign-off run's reference arrivals at that corner, and the worst slack of each of eight port groups, setup and hold, was compared with the sign-off run's worst slack for the same ports. Of the 96 comparisons 4 pass within 5 ps and 92 fail. Every failure lies on the optimistic side.

.. list-table:: Liberty models, slack above the sign-off run's (ps)
   :header-rows: 1

   * - Mode
     - Corner
     - Smallest
     - Largest
     - Largest at
   * - func
     - SS
     - 9.4
     - 42.5
     - scan_outputs setup
   * - func
     - TT
     - 5.9
     - 32.8
     - scan_outputs hold
   * - func
     - FF
     - 4.2
     - 27.5
     - scan_outputs hold
   * - shift
     - SS
     - -3.0
     - 42.2
     - scan_outputs hold
   * - shift
     - TT
     - 1.8
     - 32.8
     - scan_outputs hold
   * - shift
     - FF
     - 4.2
     - 27.5
     - scan_outputs hold

Most of the difference is the missing derates. To show it on this database, the netlist was timed once more at SS in func, in two scratch OpenSTA sessions that count the budgets from the sign-off run's reference arrivals, as the parent does. With the derates of the SDC, that flat run gave the sign-off run's figure for every group to 0.001 ps. With every derate removed, it came within 4.5 ps of the models on every input group.

.. list-table:: Worst slack of each port group in func at SS (ps)
   :header-rows: 1

   * - Ports
     - Check
     - Sign-off
     - Model
     - Flat, no derates
   * - op_inputs
     - setup
     - 279.0
     - 303.4
     - 305.9
   * - op_inputs
     - hold
     - 34.7
     - 59.7
     - 59.2
   * - op_outputs
     - setup
     - 313.7
     - 352.6
     - 342.7
   * - op_outputs
     - hold
     - 118.3
     - 150.5
     - 142.9
   * - psum_inputs
     - setup
     - 50.7
     - 74.1
     - 77.8
   * - psum_inputs
     - hold
     - 15.9
     - 41.8
     - 40.2
   * - psum_outputs
     - setup
     - 77.6
     - 118.2
     - 108.3
   * - psum_outputs
     - hold
     - 94.0
     - 126.2
     - 117.3
   * - ring_inputs
     - setup
     - 5489.6
     - 5515.7
     - 5516.1
   * - ring_inputs
     - hold
     - 34.4
     - 43.8
     - 43.4
   * - ring_outputs
     - setup
     - 5813.3
     - 5835.1
     - 5826.4
   * - ring_outputs
     - hold
     - 92.0
     - 103.5
     - 102.6
   * - scan_inputs
     - setup
     - 277.3
     - 298.1
     - 302.6
   * - scan_inputs
     - hold
     - 4.7
     - 31.2
     - 28.0
   * - scan_outputs
     - setup
     - 237.2
     - 279.7
     - 269.8
   * - scan_outputs
     - hold
     - 126.9
     - 169.2
     - 152.0

The output groups keep 8.7 to 9.9 ps of setup and up to 17.2 ps of hold above the flat run without derates. In hold this comes from the model, which has one clock-to-output table per output that serves the early path as well as the late one. At scan_out[0] the flat run without derates puts the early arrival at 500.7 ps and the late one at 530.2 ps, while the model gives 517.9 ps on the early path. In setup, at psw_data[8], the stage of the clock port's driving cell takes 20.0 ps in the parent and 23.7 ps in the flat run, and the model's arc from clk to the port is 6.2 ps shorter than the flat path between the same pins (584.7 against 590.9 ps). Neither of these two parts was traced further.

In shift the model is pessimistic by 3.0 ps on ring_inputs setup at SS and close to the sign-off run at TT, which makes these two comparisons pass. The shift models are written with ``scan_en`` free, so they also time ring_in_data[44] to the functional input of u_ring.crossing_payload[1]_reg, which the sign-off run in shift does not time with ``scan_en`` held at 1. The model gives that path the same 5515.7 ps as in func, while the sign-off run's worst ring input in shift is the path to u_ring.width[4]_reg at 5518.6 ps. The 26.1 ps of missing derate and this 29.1 ps shift between the two modes nearly cancel.

The integration notes give the margins of the models to the level above.

.. list-table:: Read-back of commit 98573a9 against that of fef59fe
   :header-rows: 1

   * - Figure
     - 98573a9
     - fef59fe
   * - Worst setup at SS, sign-off and read-back
     - +1.6 ps
     - -25.4 ps
   * - Worst hold, sign-off and read-back
     - -0.4 ps at FF
     - +1.5 ps at FF
   * - Delivered SDC against own references, largest
     - 5.2 ps at SS
     - 3.4 ps at TT
   * - Mean and spread of the clk insertion at SS
     - 384 and 254 ps
     - 372 and 280 ps
   * - Liberty comparisons that fail
     - 93 of 96
     - 92 of 96
   * - Liberty models above the sign-off run, func at SS
     - 10.2 to 43.3 ps
     - 9.4 to 42.5 ps
   * - Pin map
     - 598 pins in 27 groups
     - unchanged

Not checked
-----------

``make views`` was not run again for the read-back, which read the views that ``make signoff`` had written. The read-back ran once, and the two runs on bad inputs that tested the script on commit 98573a9 (a missing Liberty file and a cut report) were not repeated. The GDS was compared by its checksum only and not streamed in. The abstract was read and compared, but no parent was placed or routed with it, so pin access through the blockage on M4 and M5 is untried. The netlist and the SPEF were read only by OpenSTA. The read-back compares no slew, capacitance or fanout, so the 79 slew misses appear only in the sign-off reports. The flat run without derates covers func at SS only. Every figure that passes through an SRAM rests on the typical-only fakeram views and is an estimate.
