Release 1.0
===========

Release 1.0 of Ledger-MLPB is the commit that adds this file. Its RTL, testbench, model, constraints, flow and sign-off configuration are those of commit e0ed4f8, whose routed block was signed off by ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` (runs/routed.rst, section of e0ed4f8). The commits since then change records and documents only. No build stage reads them, and of them only runs/signoff.csv is read, by the sign-off command's comparison of figures; it holds the figures of that run.

Sign-off
--------

The release is the commit on which ``make signoff THREADS=8`` was run from a clean clone, in an empty build folder, with no stage reused. It ran every stage from synthesis to the views, then the sign-off command, which ended SIGNOFF PASS with signoff/pending empty and every group passed or not applicable, the comparison of the figures with runs/signoff.csv included, and then the project's own checks, which ended OWN CHECKS PASS. The figures below are those of the sign-off run of e0ed4f8, which the clean run gave again. Times are at the corners SS, TT and FF with 5% OCV and the specification's uncertainty.

.. list-table:: Sign-off figures of the routed block
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Setup slack in func (ps)
     - +23.7
     - +137.9
     - +186.0
   * - Hold slack in func (ps)
     - +5.1
     - +8.7
     - +1.1 (SRAM input, estimate)
   * - Setup slack in shift (ps)
     - +821.5
     - +878.9
     - +909.9
   * - Port registers off the clk mean (ps, limit 50)
     - 38.7
     - 24.2
     - 24.2
   * - Worst pin slew (ns, limit 0.32)
     - 0.290
     - 0.229
     - 0.239

The clock-pin slew is 40.3 ps at TT (limit 60). The static IR drop is 0.899% on VDD and 0.821% on VSS at TT (estimate). The routed block has 66,852 standard cells and 7 SRAM macros, 10,222 um2 of cell area and 432,695 um of wire, with no router or DRC violation. The worst path of each mode, corner and side is in runs/worst_paths.txt, and the result lines are in runs/excerpts/signoff_e0ed4f8.txt.

Every own check passed: 16 of 16 scan chains flush on the final netlist, 0 of 450 reset samples show an unknown control output, the densest region is at 55.3% (limit 65%), SLVT cells are 14.72% (limit 28%), and idle and half-load power are 12.8% and 58.9% of full load (limits 15% and 60%).

Power
-----

The figures come from the power-ratio own check, which runs the testbench's three runs on the final netlist and times their activity with the extracted parasitics (runs/power.rst, with the activity windows and why each is representative). Macro power rests on the typical-only SRAM views, so it and every total are estimates.

.. list-table:: Power in mW
   :header-rows: 1

   * - Run
     - Corner
     - Standard cells
     - of which clock network
     - Macros (estimate)
     - Total (estimate)
   * - Full load
     - TT
     - 22.487
     - 7.179
     - 19.745
     - 42.232
   * - Half load
     - TT
     - 13.245
     - 4.981
     - 19.739
     - 32.984
   * - Idle
     - TT
     - 2.872
     - 1.784
     - 19.732
     - 22.605
   * - Full load
     - FF
     - 29.823
     - 9.759
     - 19.745
     - 49.568
   * - Half load
     - FF
     - 17.535
     - 6.773
     - 19.739
     - 37.274
   * - Idle
     - FF
     - 3.674
     - 2.400
     - 19.732
     - 23.406

Views
-----

``make views`` writes the GDS with fill, the LEF abstract, Liberty models for func and shift at SS, TT and FF, the netlist, the SPEF and an SDC for each mode into build/views, from the signed-off database. doc/integration.rst lists them with the corner and mode of each, together with the pin map, the port budgets, clock insertion, reset and job sequence, supplies and the IR share. runs/handoff.rst records the read-back of the views that the recorded run of e0ed4f8 wrote. The layout, the abstract and the netlist with its SPEF and SDC agree with the sign-off run. The Liberty models are optimistic by 9.4 to 42.7 ps of slack at SS in func, because OpenSTA's write_timing_model leaves the SDC's derates out, so the level above must add the derates to them or time the port interfaces flat.

Record of the release run
-------------------------

``make signoff THREADS=8`` ran from a clean clone of commit 9f218fc, in an empty build folder, from 08:15 to 11:23 on 2026-12-23 (3 h 8 min, with CI running beside it for its first 15 minutes): synthesis to 08:17, placement to 08:24, clock trees to 09:03, global route to 09:18, detailed route to 10:42 (0 violations after the same counts in every pass as the recorded run), ECO, finish and views to 10:54, the sign-off command to 11:08 and the own checks to 11:23. The sign-off command ended ``SIGNOFF PASS ledger_mlpb: 30 passed; not applicable: frozen, antenna, rebuilt, levels``, with the lock comparison passed (2 of 2 items) and the record comparison passed (18 of 18 items), and its figures line is the same as that of the recorded run of e0ed4f8 (runs/excerpts/signoff_9f218fc.txt). Every item text of its report.json equals that of the recorded run but for four that name the build folder. The own checks ended OWN CHECKS PASS with the same figures, and the power-ratio check printed the same power table at TT and FF as runs/power.rst.

Against the build of the recorded run, the synthesized netlist, the floorplan, placed and clock-tree databases, the split database and the final netlist are byte-identical. Of the views, the LEF, the netlist, both SDCs, the three func models and the shift model at TT are byte-identical; the SPEF differs only in its date line; the shift models at SS and FF differ only in the order of the four timing groups of ring_rst_n (the same lines, sorted, with the two clocks' groups swapped), which write_timing_model writes in an order that varies from run to run; and the GDS differs in bytes, while KLayout's strmcmp finds the two layouts equal (it was seen to fail once against another layout). The read-back of runs/handoff.rst was not repeated on these views.

Release bars
------------

The release run of 9f218fc left out the sign-off command's release bars, so the fault of the power-ratio own check, which runs only with them, was not run (faults 5 of 5). The release database was later rebuilt from the same scripts with ``make views THREADS=8`` in an empty build folder on commit 3037f0d, and its 6_final.odb came out byte-identical to the recorded one (SHA-256 dc4a3ffd). ``make signoff-release SIGNOFF_FLAGS=--release THREADS=4`` was then run on it at commit 9586259, whose RTL, constraints and flow scripts are those of the release (later commits add revision 1.1 beside them). The command ended::

    PASS  faults       6 of 6 items passed, 3222 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ledger_mlpb: 30 passed; not applicable: frozen, antenna, rebuilt, levels

with every figure equal to the release run's (setup +23.7 ps at SS, hold +1.1 ps at FF, 66,852 cells, 58.76 mW). The result lines are in runs/excerpts/signoff_9586259_release.txt. The own checks of the same make run ended OWN CHECKS PASS with the figures of the release (16 of 16 chains, 0 of 450 samples, 55.3%, 14.72%, idle 12.8%, half load 58.9%).

Known limits
------------

The SRAM views are typical only, so every path through a macro and the power and IR figures are estimates. Three mutants survive because no output shows them (runs/function.rst). The other weaknesses are listed in the README.
