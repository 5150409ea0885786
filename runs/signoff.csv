name,figure,value
ledger_mlpb,bench_cycles_per_width,24.15
ledger_mlpb,bench_power_from_ns,20755
ledger_mlpb,bench_power_to_ns,70220
ledger_mlpb,cell_area_um2,10221.6
ledger_mlpb,core_area_um2,28742.4
ledger_mlpb,die_area_um2,29523.9
ledger_mlpb,excepted_endpoints,338
ledger_mlpb,exceptions,16
ledger_mlpb,hold_slack_ns,0.001126
ledger_mlpb,max_delays_ns,7
ledger_mlpb,period_ns,1
ledger_mlpb,power_mw,58.7605
ledger_mlpb,setup_slack_ns,0.023667
ledger_mlpb,synth_cells,59443
ledger_mlpb,timed_endpoints,55282
ledger_mlpb,wire_length_um,432695
ledger_mlpb-rev11,bench_cycles_per_width,24.15
ledger_mlpb-rev11,bench_power_from_ns,20755
ledger_mlpb-rev11,bench_power_to_ns,70220
ledger_mlpb-rev11,cell_area_um2,10449.6
ledger_mlpb-rev11,core_area_um2,28742.4
ledger_mlpb-rev11,die_area_um2,29523.9
ledger_mlpb-rev11,excepted_endpoints,594
ledger_mlpb-rev11,exceptions,16
ledger_mlpb-rev11,hold_slack_ns,0.000298
ledger_mlpb-rev11,max_delays_ns,7
ledger_mlpb-rev11,period_ns,1
ledger_mlpb-rev11,power_mw,59.0647
ledger_mlpb-rev11,setup_slack_ns,0.026367
ledger_mlpb-rev11,synth_cells,60500
ledger_mlpb-rev11,timed_endpoints,56322
ledger_mlpb-rev11,wire_length_um,452015
