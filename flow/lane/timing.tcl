# Timing figures of a routed stage

proc report_mode_timing {stage mode} {
    upvar #0 reports reports lane_corners lane_corners
    foreach corner $lane_corners {
        puts [format "%s: %s %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $stage $mode $corner \
            [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
            [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
    }
    report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/${stage}_${mode}_setup.txt
    report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/${stage}_${mode}_hold.txt
}
