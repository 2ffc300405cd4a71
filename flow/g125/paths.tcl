source flow/top/open.tcl
open_top 7_detail_place
estimate_parasitics -placement

# endpoints below the limit, worst first, by start and end
set report [open $::env(PATHS_REPORT) w]
puts $report "placed top, slow corner, [file tail $top_sdc], ideal clocks, placement parasitics"
puts $report [format "%-8s %-56s %s" slack startpoint endpoint]
foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $::env(PATHS_LIMIT)] {
  puts $report [format "%8.3f %-56s %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $report
