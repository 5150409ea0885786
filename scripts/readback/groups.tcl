set port_groups {
    op_inputs {op_valid op_stream* op_data*}
    op_outputs {op_credit* op_link_up}
    psum_inputs {psr_req_ready psr_rsp_valid psr_rsp_data* psw_ready}
    psum_outputs {psr_req_valid psr_req_addr* psr_rsp_ready psw_valid psw_addr* psw_data*}
    ring_inputs {ring_in_valid ring_in_data*}
    ring_outputs {ring_out_valid ring_out_data*}
    scan_inputs {scan_in*}
    scan_outputs {scan_out*}
}

# worst slack of each port group, setup and hold, with its start and end
proc report_groups {label report} {
    file delete $report
    dict for {group patterns} $::port_groups {
        set direction [expr {[string match *_inputs $group] ? "-from" : "-to"}]
        foreach {check side} {setup max hold min} {
            set paths [find_timing_paths $direction [get_ports $patterns] -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
            if {![llength $paths]} {
                puts "GROUP $label $group $check none"
                continue
            }
            set worst [lindex $paths 0]
            puts [format "GROUP %s %s %s %.6f %s %s" $label $group $check [get_property $worst slack] \
                [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
            report_checks $direction [get_ports $patterns] -path_delay $side -digits 4 >> $report
        }
    }
}
