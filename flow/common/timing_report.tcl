# ==========================================================================
# timing_report.tcl -- slack per clock of a placed database
# ==========================================================================
# Run through the flow's 'run' target with RRU_REPORT_DB naming a database
# in the results. Setup at the slow corner, hold at the fast one, with wire
# parasitics estimated from placement and ideal clocks.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(RRU_REPORT_DB)
read_sdc $::env(RRU_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/rru_timing_[file rootname $::env(RRU_REPORT_DB)].txt
set handle [open $report w]
puts $handle [format "%-22s %10s %10s %8s %10s" paths setup_wns tns_ns failing hold_wns]

# Worst slack, total negative slack and failing endpoints of the paths
# between two sets of clocks
proc slack_summary {launch capture delay corner} {
    if {![llength $launch]} {
        return [list "" 0.0 0]
    }
    set ends [find_timing_paths -from $launch -to $capture -path_delay $delay -corner $corner \
        -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    set worst ""
    set total 0.0
    set failing 0
    foreach end $ends {
        set slack [get_property $end slack]
        if {$slack eq "" || $slack > 1e20} continue
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    return [list $worst $total $failing]
}

proc ns {value} {
    return [expr {$value eq "" ? "-" : [format %.3f [expr {$value / 1000.0}]]}]
}

set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
foreach clock $clocks {
    set others [lsearch -all -inline -not -exact $clocks $clock]
    foreach {label launch} [list $clock [get_clocks $clock] "into $clock" [get_clocks -quiet $others]] {
        lassign [slack_summary $launch [get_clocks $clock] max slow] setup_worst setup_total failing
        lassign [slack_summary $launch [get_clocks $clock] min fast] hold_worst hold_total hold_failing
        if {$setup_worst eq "" && $hold_worst eq ""} continue
        set line [format "%-22s %10s %10.3f %8d %10s" $label [ns $setup_worst] \
            [expr {$setup_total / 1000.0}] $failing [ns $hold_worst]]
        puts $handle $line
        puts $line
    }
}

puts $handle ""
puts $handle "Worst setup paths, slow corner"
close $handle
utl::redirectFileAppendBegin $report
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1
report_checks -path_delay min -corner fast -group_path_count 3 -digits 1
report_design_area
utl::redirectFileEnd
utl::report "timing_report: $report"
