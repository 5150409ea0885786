Hand-off views and their read-back
==================================

The views were written by flow/views.tcl from a copy of the final database of commit 98573a9 (``6_final.odb``, SHA-256 0f430b9d, the database of the sign-off run on that commit), in the eight sessions that ``make views`` runs, with OpenROAD 26Q2. The sessions were started directly with the environment of the ``view`` target, since the back end was being rerun in the main build folder at the same time. scripts/readback.sh then read every view back with OpenROAD and OpenSTA 3.1.0 and compared it with that sign-off run's reports.

Views
-----

The views that ``make views`` had written on commit 98573a9 were read first, and five faults were found in them.

The timing models had been characterized without wires. In this OpenROAD, extract_parasitics fills the database but annotates no corner of the timer. A TT session left 75,034 drivers unannotated, put the mean clock arrival at 202.4 ps instead of 284.1 ps and the worst setup slack at 95.1 ps instead of 121.1 ps. The clock to output of psw_valid in the SS model was 359.1 ps at 5.76 fF, against 538.1 ps once the parasitics are read. Every session now writes the extracted SPEF and reads it back, and the model sessions read it again after the SDC, so that its port loads reach the reduced nets. flow/report.tcl extracts in the same way and is not changed here.

The shift model existed at TT only, and it had lost most of its arcs, because OpenSTA passes no clock through a kit clock gate whose SE is held at 1. The shift sessions now leave ``scan_en`` free, as flow/report.tcl does, and set a false path from it. The SDC keeps its case analysis, because it is applied only after the clock arrivals have been measured.

The three SPEF files were the same file under three names, differing only in their date line, since the kit's rules (rcx_patterns.rules) hold one RC model. One SPEF is written now.

The SDC had been written in a TT session, where the reference register for the mean clock arrival is the one nearest the mean at TT. It was gen_lane[1].u_lane.second_tag[0]_reg, which the sign-off run puts 6.3 to 7.8 ps below the mean at the three corners. The SDC is now written in a session with all three corners, which picks u_psum.u_write_queue.entries[331]_reg for clk and u_ring.crossing_payload[7]_reg for ring_clk, both within 0.2 ps of the mean at every corner.

The abstract blocked every layer over the whole outline, the implant layers and M8 and M9 included, although M8 and M9 hold nothing but the VDD and VSS straps that are already its supply pins. It now blocks M1 to M7. The timing models gave VDD and VSS as signal inputs, and they are now supply pins at the corner's voltage. The GDS was missing from the views, and it is now copied in.

.. list-table::
   :header-rows: 1

   * - View
     - Before
     - After
   * - Timing models
     - func at SS, TT and FF, shift at TT, timed without parasitics
     - func and shift at SS, TT and FF, timed with the SPEF
   * - Shift model arcs (setup, hold, clock to output)
     - 74, 74, 74
     - 315, 315, 249
   * - Supplies in the models
     - VDD and VSS as signal inputs
     - supply pins
   * - SPEF
     - three copies
     - one file for all corners
   * - SDC reference register off the mean
     - up to 7.8 ps
     - at most 0.2 ps
   * - Abstract blockages
     - 15 layers (implants, M1 to M9)
     - M1 to M7
   * - GDS
     - not among the views
     - copied, equal SHA-256

Read-back
---------

Every check of the layout and the abstract passed. The GDS among the views has the SHA-256 that the sign-off run recorded for its input. The abstract read with the kit's technology LEF has 598 signal pins, all on the outline: 138 on the north edge and 294 on the south edge on M5, and 132 on the east edge and 34 on the west edge on M4. Each pin has the same edge, layer and position as in the database. VDD and VSS each have 11 M8 and 11 M9 shapes, equal to the database's, and M1 to M7 are blocked over the outline.

The netlist, the SPEF and the SDC were timed in OpenSTA with the kit's Liberty, one corner a session, twice: with the SDC as delivered and with the sign-off run's own reference registers put in its place. With the sign-off run's registers, worst setup and hold slack match the sign-off reports to the printed digit in both modes at every corner. With the SDC as delivered, the difference is at most the difference in arrival between the two reference registers, which is the largest that a reference register can move a port budget. The means of the clock arrival match the sign-off run's figures to 0.5 ps at every corner.

.. list-table:: Worst slack (ns), sign-off run against the read-back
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
     - 0.001631
     - 0.001631
     - 0.006877
     - 5.2
     - pass
   * - func
     - SS
     - hold
     - 0.004929
     - 0.004929
     - 0.004929
     - 5.2
     - pass
   * - func
     - TT
     - setup
     - 0.121141
     - 0.121141
     - 0.120853
     - 0.3
     - pass
   * - func
     - TT
     - hold
     - 0.004149
     - 0.004149
     - 0.004149
     - 0.3
     - pass
   * - func
     - FF
     - setup
     - 0.180974
     - 0.180974
     - 0.181178
     - 0.4
     - pass
   * - func
     - FF
     - hold
     - -0.000424
     - -0.000424
     - -0.000068
     - 0.4
     - pass
   * - shift
     - SS
     - setup
     - 0.821134
     - 0.821134
     - 0.821134
     - 5.2
     - pass
   * - shift
     - SS
     - hold
     - 0.004929
     - 0.004929
     - 0.004929
     - 5.2
     - pass
   * - shift
     - TT
     - setup
     - 0.878572
     - 0.878572
     - 0.878572
     - 0.3
     - pass
   * - shift
     - TT
     - hold
     - 0.004149
     - 0.004149
     - 0.004149
     - 0.3
     - pass
   * - shift
     - FF
     - setup
     - 0.909694
     - 0.909694
     - 0.909694
     - 0.4
     - pass
   * - shift
     - FF
     - hold
     - -0.000424
     - -0.000424
     - -0.000068
     - 0.4
     - pass

Each Liberty model has the 598 signal ports of the abstract, with 313 setup, 311 hold and 249 clock-to-output arcs in func and 315, 315 and 249 in shift. Each was read into a parent that holds the block alone, with the delivered SDC's budgets counted from the sign-off run's reference arrivals at that corner, and the worst slack of each of eight port groups was compared with the sign-off run's worst slack for the same ports. Of the 96 comparisons 3 pass within 5 ps and 93 fail, every failure but one on the optimistic side:

.. list-table:: Liberty models, slack above the sign-off run's (ps)
   :header-rows: 1

   * - Mode
     - Corner
     - Smallest
     - Largest
     - Largest at
   * - func
     - SS
     - 10.2
     - 43.3
     - op_outputs setup
   * - func
     - TT
     - 6.6
     - 30.1
     - scan_inputs setup
   * - func
     - FF
     - 4.7
     - 24.7
     - scan_inputs setup
   * - shift
     - SS
     - -35.4
     - 43.3
     - op_outputs setup
   * - shift
     - TT
     - 4.9
     - 30.1
     - scan_inputs setup
   * - shift
     - FF
     - 4.7
     - 24.7
     - scan_inputs setup

The cause is write_timing_model, which leaves the SDC's derates out. A model written with the clock derates swapped (0.95 late, 1.05 early) came out byte for byte equal to the normal one. The models are therefore nominal, and a parent timed with them sees neither the 5% late data nor the 5% early capture clock that the sign-off run applies. Derating the block's arcs by 5% in the parent brought the output groups at SS to within 1 to 11 ps of the sign-off run and left the input groups unchanged, since a setup or hold constraint is not a delay that a derate scales. The one pessimistic case, ring_inputs setup in shift at SS, comes from the freed ``scan_en``, with which the shift model also times the functional inputs of the ring's scan flip-flops at the shift period. The integration notes give these margins to the level above.

The script was run twice on bad inputs. With ledger_mlpb_shift_FF.lib left out of the views it stopped before any timing::

    READBACK ERROR: missing or empty: .../views_missing/ledger_mlpb_shift_FF.lib

With the sign-off run's func TT hold.rpt cut to its first path's header, it timed every view and then stopped on the report::

    READBACK ERROR: no slack in .../signoff_unparsed/timing/func/TT/hold.rpt

Both runs exited with status 1. The complete run exits with status 2, because the Liberty comparisons fail.

Not checked
-----------

``make views`` itself was not run, because the back end was being rebuilt in the main build folder at the same time. Its sessions were started directly with the same variables. The GDS was compared by its checksum only and not streamed in. The abstract was read and compared, but no parent was placed or routed with it, so pin access through the blockage on M4 and M5 is untried. The netlist and the SPEF were read only by OpenSTA. Every figure that passes through an SRAM rests on the typical-only fakeram views and is an estimate.
