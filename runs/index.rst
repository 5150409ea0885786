Runs
====

Each row is a flow run that decided something. Timing is at the SS corner with 5% OCV and the specification's uncertainty, in func mode unless noted. Area is the standard-cell area without fill. Figures that rest on the typical-only SRAM views are estimates.

.. list-table::
   :header-rows: 1
   :widths: 14 12 14 9 9 9 9 8 16

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - :doc:`synthesis`
     - 1670354, 4a6546c
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 8,225 at L = 3
   * - :doc:`placement`
     - ac4350e
     - detailed placement
     - +25.2
     - 0
     - +0.3
     - -
     - -
     - 9,148
   * - :doc:`clock_tree`, SRAMs on leaves
     - 99558f3, trial script not kept
     - global route
     - -0.3
     - -0.3
     - +4.6
     - 0
     - -
     - 10,856
   * - :doc:`clock_tree`, SRAMs on the macro tree
     - 3e3d3f0
     - global route
     - +8.9
     - 0
     - +1.7
     - 0
     - -
     - 10,738
   * - :doc:`routed`
     - 06431f6
     - sign-off
     - +1.9
     - 0
     - -7.2
     - 0
     - 0
     - 10,738
   * - :doc:`routed`, threshold-swap ECO
     - 98573a9
     - sign-off
     - +1.6
     - 0
     - -0.42
     - 0
     - 0
     - 10,738
   * - :doc:`routed`, tree v11, sign-off FAIL (a register moved across a clock gate)
     - a6a6df5
     - sign-off
     - +1.8
     - 0
     - +1.3
     - 0
     - 0
     - 10,186
   * - :doc:`routed`, port buffers at their registers, stopped
     - b25efc2
     - global route
     - -33.3
     - -1,427
     - n/a
     - not read
     - n/a
     - 10,284
   * - :doc:`routed`, repair after the port moves, stopped
     - 9460fad
     - global route
     - -5.8
     - -43.6
     - n/a
     - 0
     - n/a
     - 10,175
   * - :doc:`routed`, port buffers halfway, sign-off FAIL (one net's routed slew)
     - fef59fe
     - sign-off
     - -25.4
     - -252.2
     - +1.5
     - 0
     - 0
     - 10,167
   * - :doc:`routed`, load split at global route, sign-off FAIL (3 pins over the slew limit)
     - f5858c7
     - sign-off
     - +23.7
     - 0
     - +0.2
     - 0
     - 0
     - 10,222
   * - :doc:`routed`, slew and hold ECO by threshold, SIGNOFF PASS
     - e0ed4f8
     - sign-off
     - +23.7
     - 0
     - +1.1
     - 0
     - 0
     - 10,222
   * - :doc:`release`, release run from a clean clone, SIGNOFF PASS
     - 9f218fc
     - sign-off
     - +23.7
     - 0
     - +1.1
     - 0
     - 0
     - 10,222
   * - :doc:`release`, release 1.0 rebuilt and signed off with the release bars (faults 6 of 6), SIGNOFF PASS
     - 9586259
     - sign-off
     - +23.7
     - 0
     - +1.1
     - 0
     - 0
     - 10,222
   * - :doc:`revision11`, revision 1.1 ECO placed and repaired, placement parasitics (estimate)
     - cf11915
     - ECO placement
     - -51.6
     - -637.3
     - -0.8
     - -
     - -
     - -
   * - :doc:`revision11`, mended revision 1.1 ECO placed and repaired, placement parasitics (estimate)
     - a87359c
     - ECO placement
     - -37.5
     - -121.4
     - -0.8
     - -
     - -
     - -
   * - :doc:`revision11`, mended revision 1.1 routed again in full, sign-off FAIL (hold at FF, final netlist unreadable)
     - 1e5fa8c
     - ECO finish
     - +31.6
     - 0
     - -11.3
     - 0
     - 0
     - 10,440
   * - :doc:`revision11`, repair round routed along eco-route's guides, SIGNOFF PASS
     - 81d77d2
     - sign-off
     - +26.4
     - 0
     - +0.3
     - 0
     - 0
     - 10,450

runs/signoff.csv holds the main figures of the last complete sign-off run of release 1.0, that of commit e0ed4f8, which passed, and, in the rows named ledger_mlpb-rev11, those of revision 1.1 from its run on commit 81d77d2, which passed (result lines in runs/excerpts/signoff_81d77d2_rev11.txt; its hold figure, +0.3 ps at FF, ends on an SRAM input and is an estimate). It is written by `make signoff SIGNOFF_FLAGS=--record`, and the sign-off command compares later runs with it. runs/worst_paths.txt holds the worst path of each mode, corner and side of that run, written by scripts/worst_paths.py, and runs/excerpts/signoff_e0ed4f8.txt its result lines (runs/excerpts/signoff_f5858c7.txt those of the run before the ECO). The release run of 9f218fc, from a clean clone, compared its figures with this file and passed; its result lines are in runs/excerpts/signoff_9f218fc.txt. The placed revision 1.1 rows are timed with placement parasitics on the ECO's placed database, and their hold figures are func at FF (shift at FF reads -6.2 and -6.3 ps). The routed row's figures are those of its sign-off run, and the release database timed under the same placement estimate reads -36.1 ps of setup and -14.9 ps of hold at FF (:doc:`revision11`). The hold figures of the two stopped builds are left out, because flow/report.tcl read the SDC before the wires there and its input hold figures did not hold (:doc:`routed`).
