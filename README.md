# Ledger-MLPB

Ledger-MLPB is the backward-data unit of a gated MLP: for a block of 16 tokens it reduces the output gradient against the down weights, recomputes the SiLU derivative from the saved pre-activations, and adds the gate and up terms to the FP32 partial input gradients held in the neighbouring scratchpad slice, bit-exact to a fixed numeric contract. It is one flat block, `ledger_mlpb`, on ASAP7 at 1.0 GHz, with three lanes, about 59,000 standard cells and seven SRAM macros, closed with fine-grained clock gating and operand isolation.

![Placed layout](runs/placement.png)

The design is **not signed off**: it is placed but not yet routed. The layout figures below come from the placed database of commit ac4350e (the power, SLVT and scan figures were measured on it with the scripts of commit 5ae3989), and the testbench, coverage and mutant figures from commit e445d4c (the RTL is unchanged since commit 4a6546c); what is open is listed under Status.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, func, SS with 5% OCV | 1.0 GHz | WNS +25.2 ps after placement, ideal clocks | runs/placement.rst |
| Scan shift clock | 100 MHz | WNS +488.0 ps after placement | runs/placement.rst |
| Hold at SS | no violation | +0.3 ps after placement, ideal clocks; FF not yet timed | runs/placement.rst |
| Workload throughput | at most 25.0 cycles per pass per unit of W | 24.15 | runs/function.rst |
| Bit-exact results | every partial and result word | 11 of 11 testbench runs pass | runs/function.rst |
| Cells | about 48,000 planned, at most 144,000 | 59,359 after synthesis | runs/synthesis.rst |
| Outline | rectangle 2:1, 53% utilization | core 239.76 x 119.88 um, 52.9% | runs/placement.rst |
| Region density | at most 65% | 47.9% worst | runs/placement.rst |
| SLVT share | at most 28% of cells | 17.79% after placement | scripts/slvt_share.tcl |
| Static IR drop | at most 2% per rail | not yet run | |
| Idle power | at most 15% of full load | 7.2% on the placed netlist, estimated parasitics (estimate) | scripts/power_ratio.sh |
| Half-load power | at most 60% of full load | 54.6% on the placed netlist, estimated parasitics (estimate) | scripts/power_ratio.sh |
| Scan chains | 16 chains, 15 on clk and 1 on ring_clk | 16 chains flush on the placed netlist | scripts/scan_flush.sh |
| Coverage | 90% of lines and branches | 97.6% lines, 98.7% branches | runs/function.rst |
| Mutants | 26 of 30, 14 of 20 in control | pass, 4 survivors that reach no output | runs/function.rst |

## Status

Closed: the specification, interface and review table (doc/), the reference model and its tests, the full RTL at three lanes, the testbench with eleven runs, the constraints by mode, and the flow through detailed placement with its floorplan and scan checks.

Open: clock trees, routing, GDS and the hand-off views, the complete sign-off run, the scan flush, power-ratio and SLVT scripts on the final netlist, and RTL freeze. Every check that needs the routed database stands in signoff/pending with its reason. Known weaknesses are listed in runs/function.rst: four mutants survive because no output shows them, three RTL assertions fire before reset when a simulation starts from random state, and the numeric case has a single pass.

## Use

The tools the project needs are Yosys (with read_slang), OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, the ASAP7 platform in `$FLOW_HOME/platforms/asap7`, and the `signoff` command, which is the project's sign-off.

    make ci            # the test command: model tests, four-state check, signoff's function group, flow through global placement, early sign-off
    make place         # synthesis, floorplan, power grid, placement
    make model-test    # reference model tests
    make function      # signoff run --only lock,design,bench,coverage,mutants
    make own-checks    # scan flush, SLVT share and power ratios on the final netlist (SCAN_NETLIST, SLVT_ODB, POWER_NETLIST, POWER_PARASITICS override the inputs)

`build/` holds every build output and is not committed.

## Layout

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the top-level testbench and the macros' behavioural models |
| model/ | the bit-exact reference model and the test-case generator |
| tests/ | model tests, generated cases, the four-state check, fault patches |
| constraints/ | SDC for func and shift |
| flow/ | Yosys and OpenROAD scripts, one per stage, and their settings |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, locked limits, pending list |
| doc/ | specification, interface, integration notes, design review |
| runs/ | the run table and records |
