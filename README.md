# Ledger-MLPB

Ledger-MLPB is the backward-data unit of a gated MLP: for a block of 16 tokens it reduces the output gradient against the down weights, recomputes the SiLU derivative from the saved pre-activations, and adds the gate and up terms to the FP32 partial input gradients held in the neighbouring scratchpad slice, bit-exact to a fixed numeric contract. It is one flat block, `ledger_mlpb`, on ASAP7 at 1.0 GHz, with three lanes, about 59,000 standard cells after synthesis and seven SRAM macros, closed with fine-grained clock gating and operand isolation.

![Routed layout](runs/routed.png)

The design is **not signed off**, and release 1.0 has not been made. The figures below come from the routed block of commit 98573a9, the last one whose final netlist passes every function check: its sign-off run ended SIGNOFF OPEN on hold at FF (at most 0.42 ps short on four op_data paths) and on two scan-port registers' clock arrival, and the idle power ratio missed by 0.2 points (runs/routed.rst, section of 98573a9; the power ratios from `make signoff` on b73b49e, whose final netlist is the same file). The newer routed block of commit a6a6df5 (the clock tree of runs/clock_tree.rst, 2,872 + 1,401 hold buffers against 8,938 + 1,961) met setup (+1.8 ps) and hold (+1.3 ps) at every corner, but its sign-off run ended SIGNOFF FAIL: the flow's clock tree had moved one register across a clock gate, so equivalence, gate-level simulation and the power checks fail, and it missed a clock slew, the port skew of three registers and eight scan-wire slews (runs/routed.rst, section of a6a6df5). Commit f7bf695 fixes the cause and adds a stage check for it; no routed block has been built from it yet. The power and IR figures rest on the typical-only SRAM views and are estimates. The RTL is frozen at commit 7ffc462.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, func, with 5% OCV | 1.0 GHz at SS, TT and FF | setup met: +1.6 ps at SS, +121.1 ps at TT, +181.2 ps at FF | runs/routed.rst |
| Scan shift clock | 100 MHz | setup met: +821.1 ps at SS | runs/routed.rst |
| Hold | no violation at any corner | met at SS and TT; **missed** at FF by 0.42 ps on 4 endpoints | runs/routed.rst |
| Port registers | within 50 ps of the clk mean | **missed** by two registers of scan chain 14: 103.8 ps at SS | runs/routed.rst |
| Clock-pin slew | at most 60 ps at TT | 38.8 ps | runs/routed.rst |
| Workload throughput | at most 25.0 cycles per pass per unit of W | 24.15 | runs/function.rst |
| Bit-exact results | every partial and result word | 11 of 11 testbench runs pass on the RTL and on the synthesized and final netlists | runs/function.rst |
| Reset without unknowns | no control output unknown after reset | 0 of 450 samples on the final netlist, four-state Icarus | scripts/xcheck_reset.sh |
| Cells | about 48,000 planned, at most 96,000 | 59,443 after synthesis, 74,013 routed | runs/routed.rst |
| Outline | rectangle 2:1 from 53% utilization | die 241.92 x 122.04 um, core 239.76 x 119.88 um, 53.1% at floorplan | doc/specification.rst |
| Region density | at most 65% | 57.9% worst (north strip), 61.8% utilization routed | scripts/check_floorplan.tcl |
| Static IR drop | at most 2% per rail | 0.87% (estimate: macro power from the specification) | runs/routed.rst |
| DRC and connectivity | no marker, every pin on its net | no judged marker in 65 windows; connectivity matches | runs/routed.rst |
| SLVT share | at most 28% of cells | 13.29% | scripts/slvt_share.tcl |
| Idle power | at most 15% of full load | **missed**: 15.2% (3.489 of 22.904 mW in standard cells, estimate) | scripts/power_ratio.sh |
| Half-load power | at most 60% of full load | 59.9% (13.716 mW, estimate) | scripts/power_ratio.sh |
| Scan chains | 16 chains, 15 on clk and 1 on ring_clk | 16 of 16 flush on the final netlist at the shift period | scripts/scan_flush.sh |
| Coverage | 90% of lines and branches | 97.6% lines, 98.7% branches | runs/function.rst |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20, with 3 survivors that reach no output (run of a6a6df5) | runs/function.rst |

## Status

RTL freeze is declared at commit 7ffc462. From there the outline in doc/specification.rst is fixed, and later RTL changes need a reason from a report, a review or a failing test. Coverage is part of `make ci`.

Closed: the specification, interface and review table (doc/), the reference model and its tests, the full RTL at three lanes, the testbench with eleven runs, the constraints by mode, and the flow from synthesis through clock trees, global and detailed routing, fill, GDS and the timing views, with `make signoff` running the sign-off command and the project's own checks.

Open:

- The next routed block. The flow of commit f7bf695 (register moves kept within their clock gates and checked by scripts/gate_domains.tcl, port-register buffers, 20% slew margin at global route) has run through the tree only, on a scratch build; detailed routing, sign-off and the own checks are still to run on it. Until then the function failures of the a6a6df5 block (equiv, rtl, gatesim, power, ir) and its clock and scan-wire slews stand as that run's result and are not in signoff/pending.
- Port-register skew (signoff/pending): on the a6a6df5 block u_ingress.op_link_up_reg arrives 83 ps (SS) after the clk mean against 50, and two ingress credit registers are over at SS; the scan-chain heads and tails that missed on 98573a9 are within limit.
- Idle power (signoff/pending): 15.2% of full load on 98573a9 against 15%; the a6a6df5 block, whose balancing delay sits behind the clock gates, could not be measured.
- Hold at FF: missed by 0.42 ps on 98573a9, met (+1.3 ps) on a6a6df5.
- The hand-off views (`make views`) and their read-back (runs/handoff.rst) were built for 98573a9 and for a6a6df5; the views of a block that has not passed sign-off are not a release.

Known weaknesses are listed in runs/function.rst: three mutants survive because no output shows them (rtl/ledger_deriv_feeder.sv:129, rtl/ledger_lane.sv:94, rtl/ledger_sram_weight.sv:25), and no run resets the core while the derivative path is busy. The SRAM views are typical only, so every timing path through a macro, and the power and IR figures, are estimates. flow/views.tcl writes each timing model in a session of its own corner and without the SDC's set_driving_cell, so that a fast model does not carry slow clock-to-output delays and no arc counts the clock port's driving cell.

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
