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

Liberty models with the sign-off derates
---------------------------------------

OpenSTA's write_timing_model leaves every derate out of the model. On a scratch netlist of 16 cells with hand-written parasitics, models written with the derates of the SDC, with -data and -clock, -rise and -fall, -cell_check, on library cells or on instances, and with a late derate of 1.5, were byte for byte the model written without derates, while the flat timing of the same sessions moved by up to 99 ps. The writer keeps the derates out, but it does follow the delays of the timer. Liberty k-factors (k_process_cell_rise and k_process_cell_fall in copies of the kit's libraries, with an early and a late operating condition under on_chip_variation) and SPEF files with the resistance scaled by 0.95 and 1.05, read with read_spef -min and -max, both reached the model. Neither was taken, because the model would still have one clock-to-output table for the early and the late path, would still leave out the driver of the clock port, and would need copies of every kit library at each corner.

Each setup and hold arc of the model is a single value for each transition at the port, the worst over the port's endpoints. For setup it is the late data arrival less the early clock arrival plus the setup time, and for hold the late clock arrival less the early data arrival plus the hold time. The arc holds no clock uncertainty and does not depend on the input slew. Each clock-to-output arc is a table over the output load, taken from the late path only. That is why the output groups kept hold optimism even against a flat run without derates.

flow/views.tcl now writes the model into a work folder, puts back the port drivers that the SDC sets, and times the block flat with the SDC's derates, keeping the worst slack of every port for each check, transition at the port and clock (scripts in flow/model_procs.tcl). flow/model_margins.tcl then reads the written model into a parent that holds the block alone, with the same constraints and with the input and output budgets counted from the arrivals at the SDC's reference registers, times the same port checks there, and shifts each arc by the difference. The late model (ledger_mlpb_func_SS.lib) takes the setup offsets on its clock-to-output tables and the early model (ledger_mlpb_func_SS_min.lib) the hold offsets, and both carry the same shifted setup and hold checks. A second session reads the two models with read_liberty -max and -min and fails the stage when any port check differs from the flat slack by more than 0.05 ps, or is timed on one side only. Each model's comment states that it is generated and how. The stage log gives, for each model, how far the written model was above the flat slack:

.. list-table:: Written model above the flat slack with derates (ps), views of the release database
   :header-rows: 1

   * - Model
     - Setup of inputs
     - Hold of inputs
     - Setup of outputs
     - Hold of outputs
   * - func SS
     - 5.8 to 414.5
     - 7.7 to 30.2
     - 19.8 to 42.7
     - 10.9 to 59.5
   * - func TT
     - 4.8 to 314.4
     - 5.2 to 21.0
     - 13.1 to 29.5
     - 7.9 to 44.3
   * - func FF
     - 3.1 to 257.2
     - 4.1 to 16.2
     - 9.4 to 22.5
     - 6.5 to 36.1
   * - shift SS
     - 5.8 to 410.7
     - 7.7 to 38.1
     - 19.8 to 42.7
     - 10.9 to 59.5
   * - shift TT
     - 4.8 to 314.7
     - 5.2 to 25.8
     - 13.1 to 29.5
     - 7.9 to 44.3
   * - shift FF
     - 3.1 to 260.0
     - 4.1 to 19.1
     - 9.4 to 22.5
     - 6.5 to 36.1

The largest offsets are on rst_n and ring_rst_n, whose paths carry a bound of 1 ns (6 ns in shift) that ignores clock latency, while the model's arc contains the clock tree. Four hold arcs of the shift models are untimed by the constraints, the hold checks of rst_n from ring_clk and of ring_rst_n from clk, and they stay as written.

The check was seen to fail once: with 2 ps added to one setup value of psw_ready in a late model written from the global-route database, the checking session reported ``psw_ready setup rise clk flat 289.2675 model 287.2674`` and ``1 beyond 0.05 ps`` and exited with status 1.

Read-back of the new models
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The views were written from the rebuilt release database (6_final.odb with SHA-256 dc4a3ffd, the database of the recorded run) into a scratch folder, by flow/views.tcl in its eight sessions with one thread each, two at a time. The six model sessions took 6.4 to 10.1 minutes each. Every checking session ended like this one::

    MODEL ledger_mlpb_func_SS checked: 2244 port checks, largest difference 0.0010 ps at ring_in_data[27] setup fall ring_clk, 0 beyond 0.05 ps, 0 on one side only

The GDS, the abstract and the netlist are byte-identical to those that ``make views`` wrote from the same database with the scripts of release 1.0, the SPEF differs only in its date line, and the two SDCs differ only in the order of two set_timing_derate lines of fakeram_256x64. Only the models changed, and six early models were added.

The read-back ran against the sign-off run of the release database in build/signoff/ledger_mlpb (signoff 1.6d, ``make signoff-release SIGNOFF_FLAGS=--release THREADS=4``). That run had not yet written its report.json, so scripts/readback.sh could not run whole. Its sessions ran from a copy that leaves report.json out of the files it needs, and compare.tcl ran with its layout and clock-insertion sections removed, which are the two that read report.json. Every other comparison passed, and every Liberty comparison passed (96 of 96). Each port group of the models is within 0.002 ps of the flat figure, which equals the sign-off run's listed figure to 0.001 ps wherever the listing shows the group's path. In shift the listing gives u_ring.features[15]_reg/D the path from ring_rst_n (5513.8 ps at SS), so ring_inputs setup was compared with the flat 5526.6 ps, which equals func.

.. list-table:: Worst slack of each port group (ps), sign-off run and the models of the release database
   :header-rows: 1

   * - Ports
     - Check
     - func SS, sign-off
     - func SS, model
     - func FF, sign-off
     - func FF, model
     - shift SS, sign-off
     - shift SS, model
     - shift FF, sign-off
     - shift FF, model
   * - op_inputs
     - setup
     - 250.950
     - 250.949
     - 393.055
     - 393.055
     - 5700.950
     - 5700.949
     - 5843.056
     - 5843.056
   * - op_inputs
     - hold
     - 56.581
     - 56.581
     - 9.954
     - 9.954
     - 56.581
     - 56.581
     - 9.954
     - 9.954
   * - op_outputs
     - setup
     - 299.421
     - 299.421
     - 410.314
     - 410.314
     - 5749.422
     - 5749.420
     - 5860.314
     - 5860.313
   * - op_outputs
     - hold
     - 117.316
     - 117.316
     - 57.831
     - 57.831
     - 117.316
     - 117.316
     - 57.831
     - 57.831
   * - psum_inputs
     - setup
     - 40.866
     - 40.866
     - 186.015
     - 186.015
     - 5690.866
     - 5690.865
     - 5836.014
     - 5836.014
   * - psum_inputs
     - hold
     - 20.133
     - 20.133
     - 7.392
     - 7.392
     - 20.133
     - 20.133
     - 7.392
     - 7.392
   * - psum_outputs
     - setup
     - 93.372
     - 93.373
     - 216.145
     - 216.145
     - 5743.373
     - 5743.372
     - 5866.146
     - 5866.145
   * - psum_outputs
     - hold
     - 92.688
     - 92.688
     - 38.398
     - 38.398
     - 92.688
     - 92.688
     - 38.398
     - 38.398
   * - ring_inputs
     - setup
     - 5526.608
     - 5526.608
     - 5717.769
     - 5717.769
     - 5526.608
     - 5526.608
     - 5717.769
     - 5717.769
   * - ring_inputs
     - hold
     - 34.636
     - 34.636
     - 8.904
     - 8.904
     - 34.636
     - 34.636
     - 8.904
     - 8.904
   * - ring_outputs
     - setup
     - 5812.324
     - 5812.324
     - 5892.949
     - 5892.948
     - 5812.324
     - 5812.324
     - 5892.949
     - 5892.948
   * - ring_outputs
     - hold
     - 91.418
     - 91.418
     - 43.412
     - 43.412
     - 91.418
     - 91.418
     - 43.412
     - 43.412
   * - scan_inputs
     - setup
     - 273.703
     - 273.703
     - 374.964
     - 374.964
     - 5723.704
     - 5723.704
     - 5824.964
     - 5824.964
   * - scan_inputs
     - hold
     - 5.085
     - 5.084
     - 4.752
     - 4.752
     - 5.085
     - 5.084
     - 4.752
     - 4.752
   * - scan_outputs
     - setup
     - 234.174
     - 234.175
     - 351.265
     - 351.265
     - 5666.559
     - 5666.559
     - 5797.225
     - 5797.225
   * - scan_outputs
     - hold
     - 124.087
     - 124.088
     - 58.129
     - 58.129
     - 124.087
     - 124.088
     - 58.129
     - 58.129

At TT the models pass in the same way, within 0.002 ps. With only the late model read, as a single library, the output groups show 31.2 to 74.9 ps more hold slack than the sign-off run at SS and 16.0 to 42.0 ps at FF, which is why the early models are needed.


The read-back now compares each port group of the models with the flat timing of the netlist, SPEF and SDC that it runs with the sign-off run's reference registers, and checks that flat figure against the sign-off run's listing. Where the listing gives the group's worst endpoint a path from a port of the group, the two must agree to 0.5 ps. Where it gives that endpoint a worse path from another start, as for ring_rst_n to u_ring.features[15]_reg/D in shift, the listing cannot show the group's path and the flat figure stands. A model passes when it is at most 0.1 ps above the flat figure and at most 5 ps below.

Not checked
~~~~~~~~~~~

The sign-off run's report.json did not exist when the read-back ran, so the check of the GDS checksum and of the mean clock arrivals was not repeated on these views. The whole of scripts/readback.sh has not run on the new models. The shift applies at the port drivers and loads of the SDC, and no parent with other drivers, other loads or a real clock network above the block was timed with the models. The read-back parent is built in the same way as the one that flow/model_margins.tcl times, so it confirms the shift against the sign-off run but is not an independent model of a parent. The models of revision 1.1 were not written, since the ECO's final database does not exist yet. The check of flow/model_margins.tcl was seen to fail once, and the new group comparison of the read-back once (a group figure of a func SS model raised by 1 ps gave ``psum_inputs setup model 0.041866 flat 0.040866 diff 1.0 ps FAIL`` and exit status 2). The k-factor and scaled-parasitics trials ran on the scratch netlist only. Every figure that passes through an SRAM rests on the typical-only fakeram views and is an estimate.
