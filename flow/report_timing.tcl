# ============================================================================
# report_timing.tcl  Slack by clock at the slow and fast corners
# ============================================================================

# Writes REPORT.txt with setup WNS and TNS of each clock at the slow corner,
# hold WNS at the fast corner, and the worst paths.
proc report_stage_timing {name} {
    global reports_dir
    set summary [open $reports_dir/$name.txt w]
    puts $summary [format "%-12s %-6s %-6s %10s %10s %8s" group check corner wns_ns tns_ns failing]
    foreach {check corner} {max slow min fast} {
        foreach group {sample_clk hclk tck asynchronous {path delay}} {
            set paths [find_timing_paths -path_group [list $group] -path_delay $check -corner $corner \
                           -group_path_count 100000 -endpoint_path_count 1]
            set worst ""
            set total 0.0
            set failing 0
            foreach path $paths {
                set slack [get_property $path slack]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
                if {$slack < 0} {
                    set total [expr {$total + $slack}]
                    incr failing
                }
            }
            if {$worst eq ""} continue
            puts $summary [format "%-12s %-6s %-6s %10.3f %10.3f %8d" [string map {" " _} $group] \
                               $check $corner $worst $total $failing]
        }
    }
    close $summary
    report_checks -corner slow -path_delay max -group_path_count 5 -fields {slew cap fanout} \
        -digits 3 > $reports_dir/${name}_setup_paths.txt
    report_checks -corner fast -path_delay min -group_path_count 5 -digits 3 \
        > $reports_dir/${name}_hold_paths.txt
}
