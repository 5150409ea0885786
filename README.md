# Ledger-MLPB

Ledger-MLPB is the backward-data unit of a gated MLP: for a block of 16 tokens it reduces the output gradient against the down weights, recomputes the SiLU derivative from the saved pre-activations, and adds the gate and up terms to the FP32 partial input gradients held in the neighbouring scratchpad slice, bit-exact to a fixed numeric contract. It is one flat block, `ledger_mlpb`, on ASAP7 at 1.0 GHz, with three lanes, about 59,000 standard cells after synthesis and seven SRAM macros, closed with fine-grained clock gating and operand isolation.

![Routed layout](runs/routed.png)

The design is **not signed off**, and release 1.0 has not been made. The figures below come from the routed block of commit fef59fe (runs/routed.rst, section of fef59fe), built by one `make signoff SIGNOFF_FLAGS=--record THREADS=8` and signed off again on the same database with the pending list of this commit. The sign-off run misses two items, both on one net: setup at SS by 25.4 ps and the slew limit at 79 loads of place2560, a 90-load buffer in u_ingress whose routed wire came out far slower than its global route. Function, equivalence, gate-level simulation, port skew, clock slew, power, IR and DRC pass, and so do the own checks, with the idle power at 12.8% of full load. The power and IR figures rest on the typical-only SRAM views and are estimates. The RTL is frozen at commit 7ffc462.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, func, with 5% OCV | 1.0 GHz at SS, TT and FF | **missed at SS** by 25.4 ps on 27 endpoints through one net; +145.4 ps at TT, +191.9 ps at FF | runs/routed.rst, fef59fe |
| Scan shift clock | 100 MHz | setup met: +821.2 ps at SS | runs/worst_paths.txt, fef59fe |
| Hold | no violation at any corner | met: +4.7 ps at SS, +9.8 ps at TT, +1.5 ps at FF | runs/worst_paths.txt, fef59fe |
| Port registers | within 50 ps of the clk mean | met: 43.7 ps at SS, 27.8 at TT, 18.6 at FF, 0 of 428 over | runs/routed.rst, fef59fe |
| Clock-pin slew | at most 60 ps at TT | 42.3 ps | runs/routed.rst, fef59fe |
| Pin slew | at most 0.32 ns | **missed** at 79 pins of one net, worst 0.518 ns at SS | runs/routed.rst, fef59fe |
| Workload throughput | at most 25.0 cycles per pass per unit of W | 24.15 | runs/function.rst |
| Bit-exact results | every partial and result word | every testbench run passes on the RTL and on the final netlist (signoff gatesim, 22 of 22 items) | runs/routed.rst, fef59fe |
| Reset without unknowns | no control output unknown after reset | 0 of 450 samples on the final netlist, four-state Icarus | scripts/xcheck_reset.sh, fef59fe |
| Cells | about 48,000 planned, at most 96,000 | 59,443 after synthesis, 66,180 routed | runs/routed.rst, fef59fe |
| Outline | rectangle 2:1 from 53% utilization | die 241.92 x 122.04 um, core 239.76 x 119.88 um, 53.1% at floorplan | doc/specification.rst |
| Region density | at most 65% | 54.8% worst (north strip), 59.8% utilization routed | scripts/check_floorplan.tcl, fef59fe |
| Static IR drop | at most 2% per rail | 0.86% (6.05 mV, estimate: macro power from the specification) | runs/routed.rst, fef59fe |
| DRC and connectivity | no marker, every pin on its net | drc, routing and lvs groups pass | runs/routed.rst, fef59fe |
| SLVT share | at most 28% of cells | 14.86% | scripts/slvt_share.tcl, fef59fe |
| Idle power | at most 15% of full load | 12.8% (2.874 of 22.453 mW in standard cells at TT, estimate) | runs/power.rst, fef59fe |
| Half-load power | at most 60% of full load | 58.9% (13.230 mW at TT, estimate) | runs/power.rst, fef59fe |
| Scan chains | 16 chains, 15 on clk and 1 on ring_clk | 16 of 16 flush on the final netlist at the shift period | scripts/scan_flush.sh, fef59fe |
| Coverage | 90% of lines and branches | 97.6% lines, 98.7% branches | runs/function.rst |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20, with 3 survivors that reach no output (run of a6a6df5) | runs/function.rst |

## Status

RTL freeze is declared at commit 7ffc462. From there the outline in doc/specification.rst is fixed, and later RTL changes need a reason from a report, a review or a failing test. Coverage is part of `make ci`.

Closed: the specification, interface and review table (doc/), the reference model and its tests, the full RTL at three lanes, the testbench with eleven runs, the constraints by mode, and the flow from synthesis through clock trees, global and detailed routing, fill, GDS and the timing views, with `make signoff` running the sign-off command and the project's own checks. On the block of fef59fe the port-register skew, the idle-power ratio and hold at FF, the earlier misses, are met, and their pending rows are gone.

Open (signoff/pending):

- Setup at SS, -25.4 ps on 27 endpoints, and the slew at 79 pins, worst 0.518 ns against 0.32. All of them pass the net of place2560 (BUFx24, 90 loads, 115 fF in u_ingress), whose routed wire is about 200 ps slower at its far loads than its global route. Setup was +0.6 ps at global route. An electrical repair on the extracted wires with an incremental reroute (8 buffers on 6 nets) was tried and stopped, because the router then worked on the whole block (748,301 violations halfway through its first pass, 29 GB). No such stage is in the flow.
- Release 1.0, which waits for a block without these misses. The hand-off views of fef59fe and their read-back are in runs/handoff.rst, and they come from a block that is not signed off.

Known weaknesses are listed in runs/function.rst: three mutants survive because no output shows them (rtl/ledger_deriv_feeder.sv:129, rtl/ledger_lane.sv:94, rtl/ledger_sram_weight.sv:25), and no run resets the core while the derivative path is busy. The SRAM views are typical only, so every timing path through a macro, and the power and IR figures, are estimates. flow/views.tcl writes each timing model in a session of its own corner and without the SDC's set_driving_cell, so that a fast model does not carry slow clock-to-output delays and no arc counts the clock port's driving cell. flow/clock_ports.tcl takes about 30 minutes, since each trial re-estimates the whole block. The Liberty models of build/views are optimistic against the sign-off run, by 9.4 to 42.5 ps of slack at SS in func, because OpenSTA's write_timing_model leaves the SDC's 5% derates out (runs/handoff.rst), so the level above must add them.

## Use

The tools the project needs are Yosys (with read_slang), OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, the ASAP7 platform in `$FLOW_HOME/platforms/asap7`, and the `signoff` command, which is the project's sign-off.

    make ci              # the test command: model tests, four-state check, signoff's function group, flow through global placement, early sign-off
    make place           # synthesis, floorplan, power grid, placement
    make finish          # clock trees, global and detailed routing, hold ECO, fill and GDS
    make views           # Liberty, LEF, SPEF, netlist and SDC for the level above, in build/views
    make signoff         # everything to GDS and views, then signoff run and every own check
    make own-checks      # the own checks alone, on build/flow
    make own-checks-bad  # each own check on its bad input, which it must fail
    make model-test      # reference model tests
    make function        # signoff run --only lock,design,bench,coverage,mutants

The own checks take their inputs from the build folder, and SCAN_NETLIST, XCHECK_NETLIST, FLOORPLAN_ODB, FLOORPLAN_SYNTH, SLVT_ODB, POWER_NETLIST and POWER_PARASITICS override them. `make signoff SIGNOFF_FLAGS=--record` renews runs/signoff.csv. A stage runs again when the content of its inputs changes. THREADS sets the thread count (6 by default), and results repeat exactly only at the same count. `build/` holds every build output and is not committed.

## Layout

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the top-level testbench and the macros' behavioural models |
| model/ | the bit-exact reference model and the test-case generator |
| tests/ | model tests, generated cases, the four-state check, bad inputs and fault patches |
| constraints/ | SDC for func and shift |
| flow/ | Yosys and OpenROAD scripts, one per stage, and their settings |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, locked limits, pending list |
| doc/ | specification, interface, integration notes, design review |
| runs/ | the run table, run records, the layout pictures and the last sign-off figures |
