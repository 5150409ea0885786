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
# the 212 cells left without a load by the patch, written by flow/frozen_except.py from the removed
# cells in reports/eco_patch_cells.txt and reports/eco_place_frozen.txt; fill is not listed, since
# it goes before placement and comes back after routing under the same names
except = ["_91186_", "_91194_", "_91195_", "_91196_", "_91197_", "_91198_", "_91199_", "_91200_", "_91201_", "_91202_", "_91203_", "_91205_", "_91206_", "_91207_", "_91209_", "_91211_", "_91212_", "_91213_", "_91214_", "_91215_", "_91216_", "_91217_", "_91218_", "_91219_", "_91221_", "_91222_", "_91223_", "_94575_", "_94576_", "_94577_", "_94578_", "_94579_", "_94619_", "_95969_", "_95970_", "_95971_", "_95975_", "_95978_", "_95979_", "_95980_", "_95981_", "_95982_", "_95984_", "_95985_", "_95986_", "_95988_", "_95989_", "_95991_", "_95992_", "_95993_", "_95994_", "_95996_", "_95997_", "_95998_", "_95999_", "_96001_", "_96002_", "_96004_", "_96005_", "_96006_", "_96007_", "_96008_", "_96009_", "_96010_", "_96011_", "_96012_", "_96015_", "_96016_", "_96017_", "_96018_", "_96019_", "_96020_", "_96022_", "_96024_", "_96025_", "_96026_", "_96029_", "_96030_", "_96031_", "_96032_", "_96035_", "_96036_", "_96038_", "_96039_", "_96040_", "_96041_", "_96043_", "_96044_", "_96046_", "_96047_", "_96049_", "_96050_", "_96051_", "_96052_", "_96055_", "_96056_", "_96058_", "_96059_", "_96060_", "_96061_", "_96064_", "_96065_", "_96067_", "_96068_", "_96069_", "_96070_", "_96072_", "_96074_", "_96075_", "_96076_", "_96077_", "_96078_", "_96080_", "_96082_", "_96083_", "_96084_", "_96085_", "_96086_", "_96088_", "_96090_", "_96091_", "_96092_", "_96093_", "_96094_", "_96097_", "_96098_", "_96099_", "_96100_", "_96101_", "_96102_", "_96105_", "_96106_", "_96107_", "_96108_", "_96109_", "_96110_", "_96111_", "_96112_", "_96113_", "_96115_", "_96116_", "_96117_", "_96118_", "_96119_", "_96120_", "_96121_", "_96122_", "_96123_", "_96124_", "_96125_", "_96126_", "_96127_", "_96128_", "_96129_", "_96130_", "_96131_", "_96132_", "_96133_", "_96134_", "_96135_", "_96136_", "_96611_", "_96612_", "_96613_", "_96614_", "_96615_", "_96616_", "_96617_", "_96618_", "_96619_", "_96620_", "_96621_", "_96622_", "_96623_", "_96671_", "_96712_", "_96985_", "_96986_", "_96987_", "_96988_", "_96989_", "_96990_", "_96991_", "_96992_", "_96993_", "_96994_", "_96995_", "_96996_", "_96997_", "_96998_", "_96999_", "_97000_", "_97003_", "_97004_", "hold10204", "hold10503", "hold10504", "hold5727", "hold6590", "hold8249", "hold8250", "hold8256", "hold8257", "hold8258", "hold8961", "hold8962", "hold8963", "hold8964", "hold8965", "hold8979", "hold8980", "place2795"]
reason = "the cells left without a load once the patched cones drive ring_out_data, the START check and the outstanding count, removed by the patch stage"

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
