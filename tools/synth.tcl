# Synthesis of one level

# read the settings that make passes
proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default ne ""} { return $default }
    puts stderr "synth: $name is not set"
    exit 1
}

set top        [setting SYNTH_TOP]
set file_list  [setting SYNTH_FILE_LIST]
set sdc        [setting SYNTH_SDC]
set netlist    [setting SYNTH_NETLIST]
set report_dir [setting SYNTH_REPORT_DIR]
set threads    [setting THREADS 8]
set slvt_limit [setting SYNTH_SLVT_MAX_PCT 32]
set blackboxes [setting SYNTH_BLACKBOX " "]
set kept       [setting SYNTH_KEEP " "]
set sdc_dir    [setting SIGNOFF_SDC_DIR /opt/signoff]
file mkdir $report_dir

# read the cell libraries, macros last
foreach lib [setting SYNTH_CELL_LIBS] { read_liberty $lib }
foreach lib [setting SYNTH_MACRO_LIBS] { read_liberty $lib }
set_dont_use [setting SYNTH_DONT_USE]
read_lef [setting SYNTH_LEFS]

# price leakage so that SLVT stays on the late paths
set_layout_estimate -figures [list leak_price [setting SYNTH_LEAK_PRICE 0.04]]

# read the sources of one file list
set sources {}
foreach path [split [string trim [read [open $file_list]]] "\n"] {
    set path [string trim $path]
    if {$path eq "" || [string match "#*" $path] || [string match "//*" $path]} continue
    lappend sources $path
}
puts "synth: $top from [llength $sources] files of $file_list"
set options [list -top $top]
foreach box $blackboxes { lappend options -blackbox $box }
read_rtl {*}$options {*}$sources

# keep the modules whose cells the floorplan places by name
if {[llength $kept]} { set_keep_hierarchy $kept }

# keep every register of the source, stored as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# time the shaped mode
set ::SIGNOFF_MODE shaped
set ::env(SIGNOFF_MODE) shaped
set_thread_count $threads
read_sdc -read_dir $sdc_dir $sdc

# Write the inner stages for the equivalence check. They guide its search and
# leave the netlist as it is.
file delete -force $report_dir/stages
synthesize -stages $report_dir/stages
report_results > $report_dir/results.txt
report_cell_usage -flat > $report_dir/cells.txt
report_checks -path_count 20 > $report_dir/paths.txt
report_design_area > $report_dir/area.txt
write_netlist -flat -paths $netlist

# count instances by threshold voltage
array set count {LVT 0 RVT 0 SLVT 0 SRAM 0 macro 0 other 0}
set cells 0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    incr cells
    switch -regexp -- $master {
        {_ASAP7_75t_L$}  { incr count(LVT) }
        {_ASAP7_75t_R$}  { incr count(RVT) }
        {_ASAP7_75t_SL$} { incr count(SLVT) }
        {_ASAP7_75t_SRAM$} { incr count(SRAM) }
        {^fake}          { incr count(macro) }
        default          { incr count(other) }
    }
}
set slvt_pct [expr {$cells ? 100.0 * $count(SLVT) / $cells : 0.0}]
set summary [open $report_dir/vt.txt w]
puts $summary [format "instances %d" $cells]
foreach flavour {LVT RVT SLVT SRAM macro other} {
    puts $summary [format "%-6s %7d %5.1f%%" $flavour $count($flavour) [expr {$cells ? 100.0 * $count($flavour) / $cells : 0.0}]]
}
close $summary
puts [format "synth: %d instances, SLVT %.1f%% (limit %s%%)" $cells $slvt_pct $slvt_limit]
if {$slvt_pct > $slvt_limit} {
    puts stderr [format "synth: SLVT share %.1f%% is above %s%%" $slvt_pct $slvt_limit]
    exit 1
}
