# Ledger-MLPB

Ledger-MLPB is the backward-data unit of a gated MLP: for a block of 16 tokens it reduces the output gradient against the down weights, recomputes the SiLU derivative from the saved pre-activations, and adds the gate and up terms to the FP32 partial input gradients held in the neighbouring scratchpad slice, bit-exact to a fixed numeric contract. It is one flat block, `ledger_mlpb`, on ASAP7 at 1.0 GHz, with three lanes, about 59,000 standard cells after synthesis and seven SRAM macros, closed with fine-grained clock gating and operand isolation.

![Routed layout](runs/routed.png)

Commit 9f218fc is **release 1.0** (runs/release.rst), and its design is **signed off**: `make signoff THREADS=8` from a clean clone of that commit, in an empty build folder, ran every stage from synthesis to the views in 3 h 8 min and ended SIGNOFF PASS with 30 groups passed and signoff/pending empty, and every own check passed. Its RTL, constraints, flow and sign-off configuration are those of commit e0ed4f8, whose run `make signoff SIGNOFF_FLAGS=--record THREADS=8` made the figures below (runs/routed.rst, section of e0ed4f8) and runs/signoff.csv, and the clean run gave those figures again. Later commits add revision 1.1 and change make targets, scripts/own_checks.sh and records, and leave every database of release 1.0 as it was: a rebuild on commit 3037f0d gave a final database byte-identical to the recorded one. A later run with the command's release bars, `make signoff-release SIGNOFF_FLAGS=--release THREADS=4` on commit 9586259 on a rebuilt, byte-identical database, also ended SIGNOFF PASS, with 6 of 6 faults caught, the power-ratio fault included (runs/release.rst, Release bars). The power and IR figures, and every timing path through an SRAM, rest on the typical-only SRAM views and are estimates. The RTL is frozen at commit 7ffc462.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, func, with 5% OCV | 1.0 GHz at SS, TT and FF | met: +23.7 ps at SS, +137.9 ps at TT, +186.0 ps at FF | runs/worst_paths.txt, e0ed4f8 |
| Scan shift clock | 100 MHz | met: +821.5 ps at SS | runs/worst_paths.txt, e0ed4f8 |
| Hold | no violation at any corner | met: +5.1 ps at SS, +8.7 ps at TT, +1.1 ps at FF (an SRAM input, estimate) | runs/worst_paths.txt, e0ed4f8 |
| Port registers | within 50 ps of the clk mean | met: 38.7 ps at SS, 24.2 at TT, 24.2 at FF, 0 of 428 over | runs/routed.rst, e0ed4f8 |
| Clock-pin slew | at most 60 ps at TT | 40.3 ps | runs/routed.rst, e0ed4f8 |
| Pin slew | at most 0.32 ns | met: worst 0.290 ns at SS | runs/routed.rst, e0ed4f8 |
| Workload throughput | at most 25.0 cycles per pass per unit of W | 24.15 | runs/function.rst |
| Bit-exact results | every partial and result word | every testbench run passes on the RTL and on the final netlist (signoff gatesim, 22 of 22 items) | runs/routed.rst, e0ed4f8 |
| Reset without unknowns | no control output unknown after reset | 0 of 450 samples on the final netlist, four-state Icarus | scripts/xcheck_reset.sh, e0ed4f8 |
| Cells | about 48,000 planned, at most 96,000 | 59,443 after synthesis, 66,852 routed | runs/routed.rst, e0ed4f8 |
| Outline | rectangle 2:1 from 53% utilization | die 241.92 x 122.04 um, core 239.76 x 119.88 um, 53.1% at floorplan | doc/specification.rst |
| Region density | at most 65% | 55.3% worst (north strip), 60.0% utilization routed | scripts/check_floorplan.tcl, e0ed4f8 |
| Static IR drop | at most 2% per rail | 0.90% (6.30 mV, estimate: macro power from the specification) | runs/routed.rst, e0ed4f8 |
| DRC and connectivity | no marker, every pin on its net | drc, routing and lvs groups pass | runs/routed.rst, e0ed4f8 |
| SLVT share | at most 28% of cells | 14.72% | scripts/slvt_share.tcl, e0ed4f8 |
| Idle power | at most 15% of full load | 12.8% (2.872 of 22.487 mW in standard cells at TT, estimate) | runs/power.rst, e0ed4f8 |
| Half-load power | at most 60% of full load | 58.9% (13.245 mW at TT, estimate) | runs/power.rst, e0ed4f8 |
| Scan chains | 16 chains, 15 on clk and 1 on ring_clk | 16 of 16 flush on the final netlist at the shift period | scripts/scan_flush.sh, e0ed4f8 |
| Coverage | 90% of lines and branches | 97.6% lines, 98.7% branches | runs/function.rst |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20, with 3 survivors that reach no output (run of a6a6df5) | runs/function.rst |

Release 1.0 carries four faults at its ports, which revision 1.1 mends (runs/function.rst, Port faults of revision 1.1). It accepts START for widths above 12,288 at three lanes, whose partials then wrap in the 2^16-word address space and give wrong sums without a flag, so software must keep W at or below 12,288 (doc/interface.rst, Jobs). It takes a response that arrives in the cycle before a read request's beat as that request's data, which a scratchpad that follows the protocol sends only after a core reset, where the read wait clears it. For one ring cycle after CORE_IN_RESET rises, STATUS can still show BUSY and JOBS_DONE. At five and six lanes, which are not laid out, its lanes stall at the first and last visits of every column group (27.82 cycles per pass per unit of W at six lanes).

## Revision 1.1

Revision 1.1 adds two job counters, JOB_CYCLES (0x107) and STALL_CYCLES (0x108), and INFO.REVISION = 1, readable over the register ring (doc/interface.rst, Job counters). JOB_CYCLES - STALL_CYCLES is the job's number of lane visits, V = 8·W·P + 16·G·F (doc/specification.rst, Revision 1.1). It is made as a functional ECO on the final database of release 1.0: rtl/, tb/, constraints/ and the release's flow scripts are unchanged, the RTL and testbench changes are the patches eco/rtl.patch and eco/tb.patch, which `make eco-source` applies to a copy in build/eco/src, and the ECO's stages are flow/eco_*.tcl, run by flow/eco.mk on the database that make rebuilds. signoff/ledger_mlpb-rev11.toml is its sign-off configuration, with the same locked limits and a [frozen] table against release 1.0.

**Revision 1.1 is signed off.** Its ECO ran through routing, fill and GDS with 0 release cells moved and the whole block routed again with 0 violations (runs/revision11.rst). The sign-off run on commit f8dcac6 ended SIGNOFF FAIL (runs/excerpts/signoff_f8dcac6_rev11.txt), with hold at FF, the clock of two port registers and the slew of nine pins left by the complete route, a [frozen] exception that matched no change and the power-ratio own check, which ran the release bench, still open; the last two were mended in the flow's configuration and scripts. The repair round of `make eco-repair` (flow/eco_rename.tcl, flow/eco_repair.tcl, flow/eco_repair_route.sh) mends the first three with two clock delay swaps, two slew buffers, 379 hold threshold swaps and 132 hold buffers, and routes the block again along the guides of eco-route's global route, so that the clock wires keep the layers that the round was sized on (a new global route of the whole block put one clock leaf net on other layers and left hold at -25.5 ps at FF). `make -j8 signoff-rev11 THREADS=1 SIGNOFF_FLAGS=--record` on commit 81d77d2 then ended **SIGNOFF PASS** with 30 groups passed and signoff/pending empty, wrote the revision's row to runs/signoff.csv (runs/excerpts/signoff_81d77d2_rev11.txt), and every own check passed on it (OWN CHECKS PASS: scan-flush through 16 chains, xcheck-netlist, floorplan-final, slvt-share and power-ratio). The figures below are those of that run unless the row says otherwise. Revision 1.1 has no release record of its own: no run from a clean clone, no run with the release bars and no read-back of its views.

| Target | Specification | Revision 1.1 | Run |
|---|---|---|---|
| Bench on the patched RTL | every run passes, counts checked in every completed job | 12 of 12 runs pass (16 of 16 items), the tests of the four port faults included | runs/function.rst, make function-rev11 on eb94725 |
| Workload throughput | at most 25.0 | 24.15 at three lanes, 24.33 at five and 24.21 at six | runs/function.rst |
| Coverage | 90% of lines and branches | 98.1% lines, 98.6% branches | runs/function.rst |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20 (default draw); a probe draw with seed 3 gave 25 of 30 | runs/function.rst |
| Saturation of both counts | stop at 0xFFFFFFFF | tests/ring_core/run.sh passes and fails on both broken copies | runs/function.rst |
| Logic of the patched database | equal to the patched synthesis | 14,407 of 14,407 points proven by the patch stage's own check; equiv, rtl and gatesim groups pass | runs/revision11.rst, 81d77d2 |
| Release cells moved | none | 0, with 212 removed (left without a load) | runs/revision11.rst |
| Core clock, func, with 5% OCV | 1.0 GHz at SS, TT and FF | met: +26.4 ps at SS | runs/revision11.rst, 81d77d2 |
| Hold | no violation at any corner | met: +0.3 ps at FF on an SRAM input (estimate), +1.3 ps between registers; +12.6 ps at SS, +8.8 ps at TT | runs/revision11.rst, 81d77d2 |
| Port registers | within 50 ps of the clk mean | met: 48.3 ps at SS, 0 of 428 over | runs/revision11.rst, 81d77d2 |
| Pin slew | at most 0.32 ns | met: 0.283 ns at SS | runs/revision11.rst, 81d77d2 |
| Routing, DRC, LVS, grid, placement, macros | as release 1.0 | pass (routing, drc, lvs, grid, placement and macros groups) | runs/revision11.rst, 81d77d2 |
| East band density | at most 65% | 56.9% (44.2% in release 1.0) | own check of 81d77d2 |
| SLVT share | at most 28% | 14.98% | own check of 81d77d2 |
| IR, power | as release 1.0 | ir and power groups pass; idle 12.7% and half load 59.5% of full load (own check, patched bench, estimate) | runs/revision11.rst, 81d77d2 |

## Status

RTL freeze is declared at commit 7ffc462. From there the outline in doc/specification.rst is fixed, and later RTL changes need a reason from a report, a review or a failing test. Coverage is part of `make ci`.

Closed: the specification, interface and review table (doc/), the reference model and its tests, the full RTL at three lanes, the testbench with eleven runs, the constraints by mode, and the flow from synthesis through clock trees, load split, global and detailed routing, the threshold ECO, fill, GDS and the timing views, with `make signoff` running the sign-off command and the project's own checks. The routed block of e0ed4f8 is signed off with signoff/pending empty, and release 1.0 is made with its views, power figures, integration notes (doc/integration.rst) and release record (runs/release.rst). The last misses, setup at SS and the slew of one 90-load net, were closed by splitting slow data nets ahead of global routing (flow/split_loads.tcl) and by two threshold moves in the ECO. Revision 1.1, which mends four port faults of release 1.0 and adds the job counters, is signed off on its ECO database with signoff/pending empty and every own check passed (commit 81d77d2, above).

Open: a release record of revision 1.1 (a run from a clean clone, the release bars and a read-back of its views), and the read-back of the views that `make views` now writes with the new models (below). Revision 1.1 is signed off (above). Release 1.0 meets every target of the specification. The known weaknesses below stay listed.

Known weaknesses are listed in runs/function.rst: three mutants survive because no output shows them (rtl/ledger_deriv_feeder.sv:129, rtl/ledger_lane.sv:94, rtl/ledger_sram_weight.sv:25), and no run resets the core while the derivative path is busy. The SRAM views are typical only, so every timing path through a macro, and the power and IR figures, are estimates. flow/views.tcl writes each timing model in a session of its own corner and without the SDC's set_driving_cell, so that a fast model does not carry slow clock-to-output delays and no arc counts the clock port's driving cell. flow/clock_ports.tcl takes about 30 minutes, since each trial re-estimates the whole block, and the power-ratio own check about 20. The Liberty models that release 1.0 was handed off with (runs/release.rst) are optimistic against the sign-off run, by 9.4 to 42.7 ps of slack at SS in func, because OpenSTA's write_timing_model leaves the SDC's 5% derates out. flow/views.tcl now shifts each arc of a written model to the block's flat timing with the derates (flow/model_margins.tcl) and writes an early model beside each late one, and in a read-back of the release database the new models came within 0.002 ps of the sign-off run in every port group, both modes, at SS, TT and FF (runs/handoff.rst). That read-back ran from views written in a scratch folder and without its two sections that need the sign-off run's report.json, and `make views THREADS=2` on commit 94907a2 then wrote all eight sessions with the new script from the rebuilt release database, each within the stage's 0.05 ps bound, but the read-back has not been run on those views. The read-back now compares shift ring_inputs setup with the flat figure of the worst ring input, since the sign-off listing gives that endpoint the path from ring_rst_n. flow/eco.tcl times all three corners in one session, where the input budgets count from one reference register, so its hold figures can differ from the sign-off run by a few ps (-2.9 ps at FF against +0.2 ps on the block of f5858c7). The worst hold slack, +1.1 ps at FF, ends on an SRAM input and is an estimate. After the load split, three data nets still read 200 to 216 ps of slew on the global routes, under the limit once routed.

## Use

The tools the project needs are Yosys (with read_slang), OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, the ASAP7 platform in `$FLOW_HOME/platforms/asap7`, and the `signoff` command, which is the project's sign-off.

    make ci              # the test command: model tests, four-state check, ring core test, workload at five and six lanes, the function groups of both designs, flow through global placement, early sign-off
    make place           # synthesis, floorplan, power grid, placement
    make finish          # clock trees, global and detailed routing, hold ECO, fill and GDS
    make views           # Liberty, LEF, SPEF, netlist and SDC for the level above, in build/views
    make signoff         # both designs to GDS and views, then signoff run and every own check on each
    make own-checks      # the own checks alone, on build/flow
    make own-checks-bad  # each own check on its bad input, which it must fail
    make model-test      # reference model tests
    make function        # signoff run --only lock,design,bench,coverage,mutants
    make eco-source      # the patched RTL and testbench of revision 1.1, in build/eco/src
    make function-rev11  # the function groups of revision 1.1
    make ring-core-test  # saturation of the job counters, on ledger_ring_core alone
    make lanes-test      # the workload of revision 1.1 at five and six lanes, with cases from the model
    make eco-place       # the ECO of revision 1.1 through placement and repair, in build/eco/flow
    make eco-repair      # the ECO routed, then its repair round (late port registers, slew, hold) routed again
    make eco-views       # the ECO finished, and its views in build/eco/views

The own checks take their inputs from the build folder, and SCAN_NETLIST, XCHECK_NETLIST, FLOORPLAN_ODB, FLOORPLAN_SYNTH, SLVT_ODB, POWER_NETLIST and POWER_PARASITICS override them. `make signoff SIGNOFF_FLAGS=--record` renews runs/signoff.csv. A stage runs again when the content of its inputs changes. THREADS sets the thread count (6 by default), and results repeat exactly only at the same count. `build/` holds every build output and is not committed.

## Layout

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the top-level testbench and the macros' behavioural models |
| eco/ | revision 1.1: the RTL and testbench patches and the patched design's description |
| model/ | the bit-exact reference model and the test-case generator |
| tests/ | model tests, generated cases, the four-state check, the ring core test, bad inputs and fault patches |
| constraints/ | SDC for func and shift |
| flow/ | Yosys and OpenROAD scripts, one per stage, and their settings |
| scripts/ | the project's own checks |
| signoff/ | sign-off configurations of release 1.0 and revision 1.1, locked limits, pending list |
| doc/ | specification, interface, integration notes, design review |
| runs/ | the run table, run records, the layout pictures and the last sign-off figures |
