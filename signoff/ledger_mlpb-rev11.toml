include = "signoff/ledger_mlpb.limits.toml"
name = "ledger_mlpb-rev11"
design = "eco/design.json"
patience = 4

# revision 1.1: the job counters as a functional ECO on the final database of release 1.0
[vars]
stage = "6_final"
flow = "build/eco/flow"
release = "build/flow"

[files]
synth = "$flow/1_synth.v"
odb = "$flow/$stage.odb"
gds = "$flow/6_final.gds"

# ports, pins, outline and every placed cell of release 1.0 stay as they were
[frozen]
start = "$release/6_final.odb"
keep = ["ports", "pin_order", "pins", "outline", "placement"]
except = []
reason = "cells left without a load once the patched logic drives the changed registers are removed"

[[mode]]
name = "func"
sdc = ["constraints/ledger_mlpb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ledger_mlpb_shift.sdc"]

# macros with the project's own behavioural models
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

# the workload's window leaves out the table load before the job
[power]
mode = "func"
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

[[allow]]
what = "unread_input"
names = ["psr_rsp_data[96]", "psr_rsp_data[97]", "psr_rsp_data[98]", "psr_rsp_data[99]", "psr_rsp_data[100]", "psr_rsp_data[101]", "psr_rsp_data[102]", "psr_rsp_data[103]", "psr_rsp_data[104]", "psr_rsp_data[105]", "psr_rsp_data[106]", "psr_rsp_data[107]", "psr_rsp_data[108]", "psr_rsp_data[109]", "psr_rsp_data[110]", "psr_rsp_data[111]", "psr_rsp_data[112]", "psr_rsp_data[113]", "psr_rsp_data[114]", "psr_rsp_data[115]", "psr_rsp_data[116]", "psr_rsp_data[117]", "psr_rsp_data[118]", "psr_rsp_data[119]", "psr_rsp_data[120]", "psr_rsp_data[121]", "psr_rsp_data[122]", "psr_rsp_data[123]", "psr_rsp_data[124]", "psr_rsp_data[125]", "psr_rsp_data[126]", "psr_rsp_data[127]"]
reason = "bits 127:96 of a partial-sum word belong to a fourth lane, which a three-lane block does not have; the interface ignores them on read"

# clock-domain crossings between clk and ring_clk
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.u_sync.first_stage_reg"]
modes = ["func"]
reason = "the core reset pin is asynchronous and enters its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.u_sync.first_stage_reg"]
modes = ["func"]
reason = "the ring reset pin is asynchronous and enters its two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.rst_n_synchronized_reg", "u_ring_reset.rst_n_synchronized_reg"]
reason = "each domain's in-reset flag reaches the other domain through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.crossing_request_reg", "u_ring.status_acknowledge_reg", "u_ring_core.crossing_acknowledge_reg", "u_ring_core.status_request_reg"]
reason = "request and acknowledge of the two four-phase handshakes, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.crossing_payload[*]_reg", "u_ring.crossing_control_reg"]
reason = "ring-to-core payload, held from the request's rise until the acknowledge returns, and taken by the core only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_core.status_payload[*]_reg", "u_ring_core.status_job_cycles[*]_reg", "u_ring_core.status_stall_cycles[*]_reg"]
reason = "core-to-ring status with the job counts of revision 1.1, 75 bits held from the request's rise until the acknowledge returns, and taken by the ring only on the synchronized request"

# scan chains are stitched after global placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops are swapped to scan flip-flops after synthesis and stitched into 16 chains after global placement; the RTL declares the scan ports and ties scan_out low"

# every cell that has an SLVT twin swapped to it fails the SLVT share check
[[fault]]
name = "slvt_share_swap"
build = "env CHECK_ODB=build/eco/flow/6_final.odb BAD_ODB=build/eco/flow/6_final.odb openroad -exit -no_init tests/cases/slvt_bad.tcl"
command = "make slvt-share SLVT_ODB=build/eco/flow/6_final.odb"
says = "SLVT FAIL"
needs = ["build/eco/flow/6_final.odb"]

# a core clock constrained ten times too fast fails the idle and half-load power ratios
[[fault]]
patch = "tests/faults/power_clock_period.patch"
command = "make power-ratio FLOW_BUILD=build/eco/flow VIEWS=build/eco/views"
says = "POWER FAIL idle"
needs = ["build/eco/flow/6_final.v", "build/eco/views/ledger_mlpb.spef"]
release = true

# a scan chain cut after its 400th flop fails the flush
[[fault]]
name = "scan_chain_cut"
build = "python3 tests/scan/bad_netlist.py build/eco/flow/6_final.v build/eco/flow/6_final.v cut"
command = "make scan-flush FLOW_BUILD=build/eco/flow"
says = "SCAN FAIL chain 3"
needs = ["build/eco/flow/6_final.v", "build/eco/flow/scan_chains.txt"]

# op_link_up's flop without its data input is unknown in and after reset
[[fault]]
name = "link_up_unknown_netlist"
build = "python3 tests/xcheck/bad_netlist.py build/eco/flow/6_final.v build/eco/flow/6_final.v"
command = "make xcheck-netlist FLOW_BUILD=build/eco/flow"
says = "XCHECK FAIL"
needs = ["build/eco/flow/6_final.v"]

# a core sized too small and a crowded east band fail the floorplan check
[[fault]]
name = "floorplan_crowded"
build = "env CHECK_ODB=build/eco/flow/6_final.odb BAD_ODB=build/eco/flow/6_final.odb openroad -exit -no_init tests/cases/floorplan_bad.tcl"
command = "make floorplan-final FLOW_BUILD=build/eco/flow"
says = "FAIL  density east band"
needs = ["build/eco/flow/6_final.odb", "build/eco/flow/1_synth.v"]
