# Flat timing across the hierarchy

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set lanes $::env(FLAT_LANES)
set parasitics $::env(FLAT_PARASITICS)
set started [clock seconds]
file mkdir $out
file delete -force $out/figures.txt

# Write the session's row of the summary and stop
proc finish {status {figures {}}} {
  upvar #0 mode mode corner corner parasitics parasitics out out started started
  set seconds [expr {[clock seconds] - $started}]
  set row [format "%-8s %-3s %-5s" $mode $corner $parasitics]
  foreach value $figures {
    if {$value eq ""} {
      append row [format " %8s" -]
    } else {
      append row [format " %8.1f" $value]
    }
  }
  append row [format " %5d s  %s" $seconds $status]
  set stream [open $out/figures.txt w]
  puts $stream $row
  close $stream
  puts "flat: $mode $corner $status"
  exit [expr {[string match PASS* $status] ? 0 : 1}]
}

proc fail {reason} {
  puts "flat: FAIL $reason"
  finish "FAIL $reason"
}

# Check every input before reading any
set cell_libs [concat $::env(FLAT_CELL_LIBS) $::env(FLAT_MACRO_LIBS)]
set netlists [list $::env(FLAT_LANE_NETLIST) $::env(FLAT_TOP_NETLIST)]
set inputs [concat $cell_libs $netlists $::env(TOP_SDC)]
switch -- $parasitics {
  spef {
    set lane_spef $::env(FLAT_LANE_SPEF)
    set top_spef $::env(FLAT_TOP_SPEF)
    lappend inputs $lane_spef $top_spef
  }
  none {
    puts "flat: no parasitics read, so every wire is ideal"
  }
  default {
    fail "parasitics must be spef or none, not '$parasitics'"
  }
}
set missing {}
foreach path $inputs {
  if {$path eq "" || ![file readable $path]} { lappend missing [expr {$path eq "" ? "(empty name)" : $path}] }
}
if {[llength $missing]} { fail "missing [join $missing {, }]" }

# Read the corner's cells and macros, then both netlists
proc read_or_fail {what command} {
  if {[catch {uplevel #0 $command} error]} { fail "could not read $what: [lindex [split $error \n] 0]" }
}
foreach lib $cell_libs { read_or_fail $lib [list read_liberty $lib] }
foreach netlist $netlists { read_or_fail $netlist [list read_verilog $netlist] }
read_or_fail "the design" {tee -variable link_text {link_design ess_top}}

# Allow empty boxes only for cells that have no logic, such as taps and fill
set physical_cells $::env(FLAT_PHYSICAL_CELLS)
foreach {-> cell} [regexp -all -inline -line {(\S+) is neither a module nor a library cell} $link_text] {
  set physical 0
  foreach pattern $physical_cells { if {[string match $pattern $cell]} { set physical 1 } }
  if {!$physical} { fail "cell $cell has no Liberty view" }
}

# Each lane instance must hold the lane netlist
foreach lane $lanes {
  set instance [get_cells -quiet $lane]
  if {[llength $instance] != 1 || [get_property $instance ref_name] ne "ess_lane" ||
      ![get_property $instance is_hierarchical]} {
    fail "$lane is not linked to the lane netlist"
  }
}
puts "flat: linked ess_top with $lanes"

# Read the lane's parasitics under each instance, then the top's
if {$parasitics eq "spef"} {
  foreach lane $lanes { read_or_fail $lane_spef [list read_spef -path $lane $lane_spef] }
  read_or_fail $top_spef [list read_spef $top_spef]
}

# Count unannotated drivers whose nets have loads
# A full adder's unused carry output stays in the list with no wire at all,
# so only drivers with something to drive count.
if {$parasitics eq "spef"} {
  set unloaded 0
  set unannotated {}
  tee -quiet -variable annotation_text {report_parasitic_annotation -report_unannotated}
  foreach line [split $annotation_text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} { set pin [get_ports -quiet $name] }
    set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : ""}]
    set loads [expr {[llength $net] ? [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1 : 1}]
    if {$loads > 0} {
      lappend unannotated $name
    } else {
      incr unloaded
    }
  }
  regexp {Found (\d+) partially unannotated drivers} $annotation_text -> partial
  set stream [open $out/annotation.txt w]
  puts $stream $annotation_text
  puts $stream "Unannotated drivers with loads: [llength $unannotated]"
  puts $stream "Unannotated drivers without loads: $unloaded"
  close $stream
  if {[llength $unannotated] || $partial} {
    fail "[llength $unannotated] loaded drivers unannotated, $partial in part (first: [lindex $unannotated 0])"
  }
  puts "flat: every loaded driver annotated ($unloaded drivers without loads)"
}

# Name the level that holds a pin or instance
proc owner {name} {
  foreach lane $::lanes {
    if {[string match $lane/* $name]} { return $lane }
  }
  return top
}

# Pick the top's register nearest the mean arrival of the top's registers
# The port budgets count from the register nearest the mean clock arrival.
# At the top's sign-off the lanes are macros, so only the top's registers
# count there. Here the lanes' registers outnumber them ten to one and would
# move the reference, so the same rule is applied to the top's registers alone.
proc top_arrival_reference {clock} {
  set offsets {}
  set scenes [::clock_arrival::sinks $clock]
  dict for {scene pins} $scenes {
    set top [dict filter $pins script {pin time} { expr {[owner [get_full_name $pin]] eq "top"} }]
    set where [expr {[dict size $scenes] > 1 ? "$::corner ($scene)" : $::corner}]
    if {![dict size $top]} {
      error "$clock reaches no register of the top at $where ([dict size $pins] in the lanes)"
    }
    set mean [::clock_arrival::mean $top]
    puts [format "flat: %s %s %s mean arrival %.1f ps over the top's %d registers, %.1f ps over all %d" \
      $::mode $where $clock $mean [dict size $top] [::clock_arrival::mean $pins] [dict size $pins]]
    dict for {pin time} $top { dict lappend offsets $pin [expr {abs($time - $mean)}] }
  }
  if {![dict size $offsets]} { error "$clock reaches no register of the top at $::corner" }
  set ranked [lmap {pin gaps} $offsets { list [tcl::mathfunc::max {*}$gaps] [get_full_name $pin] $pin }]
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] gap name pin
  puts [format "flat: %s %s %s reference %s, %.1f ps from the top's mean" $::mode $::corner $clock $name $gap]
  dict set ::references $clock $pin
  list -clock $clock -reference_pin $pin
}

# Replace at_mean_arrival whenever a file that the constraints source defines it
# The constraints source the sign-off's definition just before they use it, so
# the replacement follows every source while they are read.
proc use_top_reference {args} {
  if {[info procs ::at_mean_arrival] ne ""} {
    proc ::at_mean_arrival {clock} { top_arrival_reference $clock }
  }
}

# Read the mode's constraints after the clock tree
# There are no lane views in a flat run, so the lanes' view derate is off.
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
set ::env(SIGNOFF_MODE) $mode
set ::env(LANE_VIEWS) corners
set references {}
trace add execution source leave use_top_reference
read_or_fail "the constraints" [list tee -variable sdc_text [list read_sdc $::env(TOP_SDC)]]
trace remove execution source leave use_top_reference
set sdc_warnings [regexp -all -line {^\[WARNING} $sdc_text]
puts "flat: $mode constraints read with $sdc_warnings warnings"
set stream [open $out/sdc.txt w]
puts $stream $sdc_text
close $stream
set_propagated_clock [all_clocks]

# Derate the lanes' SRAMs, which have a typical view only
# The top's constraints derate the macros that the top holds. These lie in
# the lanes, whose own constraints give them the same 10% on delays and checks.
set typical_cells [get_lib_cells -quiet [lmap name $::env(FLAT_TYPICAL_MACROS) { string cat */ $name }]]
if {[llength $typical_cells]} {
  set_timing_derate -early -cell_delay 0.90 $typical_cells
  set_timing_derate -late -cell_delay 1.10 $typical_cells
  set_timing_derate -early -cell_check 1.10 $typical_cells
  set_timing_derate -late -cell_check 1.10 $typical_cells
}

# Sort startpoints and endpoints by level
proc kind {start end} {
  set from [owner $start]
  set to [owner $end]
  if {$from eq "top"} { return [expr {$to eq "top" ? "top" : "top to lane"}] }
  if {$to eq "top"} { return "lane to top" }
  return [expr {$from eq $to ? "inside lane" : "lane to lane"}]
}

set starts {top {} lane {}}
set ends {top {} lane {}}
foreach pin [all_registers -clock_pins] {
  dict lappend starts [expr {[owner [get_full_name $pin]] eq "top" ? "top" : "lane"}] $pin
}
set gate_pins {}
foreach gate [get_cells -hier -quiet -filter "is_clock_gate == 1" *] {
  foreach pin [get_pins -of_objects $gate -filter "direction == input"] {
    if {![get_property $pin is_clock]} { lappend gate_pins $pin }
  }
}
foreach pin [concat [all_registers -data_pins] [all_registers -async_pins] $gate_pins] {
  dict lappend ends [expr {[owner [get_full_name $pin]] eq "top" ? "top" : "lane"}] $pin
}
dict lappend starts top {*}[all_inputs -no_clocks]
dict lappend ends top {*}[all_outputs]

# Find the worst paths of one kind, one to an endpoint, worst first
proc worst_paths {side kind count args} {
  set found {}
  foreach path [find_timing_paths -path_delay $side -group_path_count [expr {2 * $count}] \
      -endpoint_path_count 1 -sort_by_slack {*}$args] {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set path_kind [kind [get_full_name $start] [get_full_name $end]]
    if {$kind ne "" && $path_kind ne $kind} continue
    lappend found [list [get_property $path slack] $path_kind $start $end]
  }
  lrange [lsort -real -index 0 $found] 0 [expr {$count - 1}]
}

proc path_table {stream title paths} {
  puts $stream "$title\n"
  puts $stream [format "%9s  %-12s  %s" "Slack" "Kind" "Startpoint -> endpoint"]
  foreach path $paths {
    lassign $path slack kind start end
    puts $stream [format "%9.1f  %-12s  %s -> %s" $slack $kind [get_full_name $start] [get_full_name $end]]
  }
  if {![llength $paths]} { puts $stream "     none" }
  puts $stream ""
}

# Report one side: tables of the worst paths and of each kind's, then each
# kind's worst path and the worst 10 in full
set kinds {
  top           {-from top -to top}
  "top to lane" {-from top -to lane}
  "lane to top" {-from lane -to top}
  "inside lane" {-from lane -to lane}
}
proc report_side {side file} {
  upvar #0 kinds kinds starts starts ends ends
  set worst {}
  set full {}
  set stream [open $file w]
  set paths [worst_paths $side "" 10]
  path_table $stream "Worst 10 paths" $paths
  foreach {kind range} $kinds {
    lassign $range -> from -> to
    set kind_paths [worst_paths $side $kind 10 -from [dict get $starts $from] -to [dict get $ends $to]]
    path_table $stream "Worst 10 paths, $kind" $kind_paths
    dict set worst $kind [lindex $kind_paths 0 0]
    if {[llength $kind_paths]} { lappend full [lindex $kind_paths 0] }
  }
  close $stream
  foreach path [concat $full $paths] {
    lassign $path slack kind start end
    set stream [open $file a]
    puts $stream "\n$kind, slack [format %.1f $slack]"
    close $stream
    report_checks -path_delay $side -through $start -to $end \
      -format full_clock_expanded -fields {slew cap} -digits 1 >> $file
  }
  return $worst
}

set setup_kinds [report_side max $out/setup.txt]
puts "flat: setup by kind $setup_kinds"
set hold_kinds [report_side min $out/hold.txt]
puts "flat: hold by kind $hold_kinds"

# Summarize
set figures [list [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
foreach worst [list $setup_kinds $hold_kinds] {
  foreach {kind range} $kinds { lappend figures [dict get $worst $kind] }
}

# Time the outputs from the conservative edge
# Each budget counts from its reference register's mean arrival. The timer
# reads it from the early arrival for setup and the late one for hold, moved
# by the credit for the clock path that the launching register shares with
# the reference, and that credit can carry the edge past the mean. Each
# output is therefore read at the earlier of the two edges for setup and at
# the later for hold.
set output_groups {
  "east data"         {east_data*}
  "east valid, frame" {east_valid east_frame}
  pwr_vdds_en         {pwr_vdds_en}
  "register outputs"  {reg_ack reg_rdata* reg_err}
  tdo                 {tdo}
  scan_out            {scan_out*}
}
set group_ports {}
set grouped {}
foreach {group patterns} $output_groups {
  set ports [get_ports -quiet $patterns]
  dict set group_ports $group $ports
  foreach port $ports { dict set grouped [get_full_name $port] 1 }
}
dict set group_ports "other outputs" [lmap port [all_outputs] {
  if {[dict exists $grouped [get_full_name $port]]} continue
  set port
}]

# Read each reference register's early and late arrival of the rising edge
set edges {}
dict for {clock pin} $references {
  tee -quiet -variable ::arrival_text [list report_arrival -digits 3 $pin]
  set head "($clock ^) r "
  set at [string first $head $arrival_text]
  if {$at < 0 || [scan [string range $arrival_text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    fail "could not read the arrival of $clock at [get_full_name $pin]"
  }
  dict set edges $clock [list $early $late [get_full_name $pin]]
}

# List each timed output's worst path of one side: slack, port name, clock, port
proc output_paths {side ports} {
  if {![llength $ports]} { return {} }
  lmap path [find_timing_paths -path_delay $side -to $ports -group_path_count [llength $ports] \
      -endpoint_path_count 1] {
    set port [get_property $path endpoint]
    list [get_property $path slack] [get_full_name $port] [get_name [get_property $path endpoint_clock]] $port
  }
}

# Read every output with the credit, then without it
# Without the credit the edge is the reference's early arrival for setup and
# its late arrival for hold, so half their difference moves it to the mean.
if {![llength [trace info variable ::sta_crpr_enabled]]} { fail "the timer has no sta_crpr_enabled switch" }
set readings {}
foreach credit {1 0} {
  set ::sta_crpr_enabled $credit
  dict for {group ports} $group_ports {
    foreach side {max min} { dict set readings $credit $group $side [output_paths $side $ports] }
  }
}
set ::sta_crpr_enabled 1

# Take each group's worst slack in every reading
proc worst_of {paths} {
  lindex [lsort -real -index 0 $paths] 0
}
set stream [open $out/ports.txt w]
puts $stream "Outputs of $mode at $corner against their budgets (slack in ps)\n"
puts $stream [format "%-10s %8s %8s %8s  %s" clock early late mean reference]
dict for {clock edge} $edges {
  lassign $edge early late name
  puts $stream [format "%-10s %8.1f %8.1f %8.1f  %s" $clock $early $late [expr {($early + $late) / 2}] $name]
}
puts $stream ""
puts $stream [format "%-18s %-6s %9s %9s %9s %9s  %s" group check slack credited "at mean" "no credit" endpoint]
set output_worst {max {} min {}}
set misses {}
dict for {group ports} $group_ports {
  if {$group eq "other outputs" && ![llength $ports]} continue
  foreach side {max min} check {setup hold} {
    set credited [worst_of [dict get $readings 1 $group $side]]
    set bare [worst_of [dict get $readings 0 $group $side]]
    set centred [worst_of [lmap path [dict get $readings 0 $group $side] {
      lassign $path slack name clock
      if {![dict exists $edges $clock]} { fail "$name is timed on $clock, whose budgets name no reference register" }
      lassign [dict get $edges $clock] early late
      lreplace $path 0 0 [expr {$slack + ($late - $early) / 2}]
    }]]
    if {![llength $credited]} {
      puts $stream [format "%-18s %-6s %9s %9s %9s %9s  %s" $group $check - - - - "not timed"]
      continue
    }
    if {![llength $centred]} { fail "$group is timed with the credit but not without it" }
    set worst [worst_of [list $credited $centred]]
    lassign $worst slack port
    puts $stream [format "%-18s %-6s %9.1f %9.1f %9.1f %9.1f  %s" $group $check $slack \
      [lindex $credited 0] [lindex $centred 0] [lindex $bare 0] $port]
    if {![llength [dict get $output_worst $side]] || $slack < [lindex [dict get $output_worst $side] 0]} {
      dict set output_worst $side $worst
    }
    if {$slack < 0} { lappend misses [format "%s %s %.1f ps" $port $check $slack] }
  }
}
close $stream

# Add each group's worst path with the credit in full
dict for {group ports} $group_ports {
  foreach side {max min} check {setup hold} {
    set credited [worst_of [dict get $readings 1 $group $side]]
    if {![llength $credited]} continue
    set stream [open $out/ports.txt a]
    puts $stream "\n$group, $check, slack [format %.1f [lindex $credited 0]] with the credit"
    close $stream
    report_checks -path_delay $side -to [lindex $credited 3] \
      -format full_clock_expanded -fields {slew cap} -digits 1 >> $out/ports.txt
  }
}

foreach side {max min} check {setup hold} {
  set worst [dict get $output_worst $side]
  puts [format "flat: outputs %s %s" $check [expr {[llength $worst] ? [format "%.1f ps at %s" {*}[lrange $worst 0 1]] : "not timed"}]]
  lappend figures [lindex $worst 0]
}

# Fail the session on a missed budget
if {[llength $misses]} {
  set reason "outputs miss their budgets: [join $misses {, }]"
  puts "flat: FAIL $reason"
  finish "FAIL $reason" $figures
}
finish "PASS[expr {$sdc_warnings ? ", $sdc_warnings constraint warnings" : ""}]" $figures
