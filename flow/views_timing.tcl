# Timing of the hand-off views

set level $::env(VIEWS_LEVEL)
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set views $::env(VIEWS_DIR)
set work $::env(VIEWS_WORK)/${level}_$corner
file mkdir $work

proc fail {reason} {
  puts "views-timing: FAIL $::level $::corner $::mode: $reason"
  exit 1
}

# Check every input before reading any
# The top is timed with the lane's shaped view in every mode, as its sign-off
# reads it.
set cell_libs $::env([dict get {ss CELL_LIBS tt TYP_CELL_LIBS ff FAST_CELL_LIBS} $corner])
switch -- $level {
  lane {
    set lane_lib $views/ess_lane_[expr {$mode eq "shaped" ? "" : "${mode}_"}]$corner.lib
    set inputs [concat $cell_libs $lane_lib $::env(VIEWS_WORK)/lane_wrapper.v $::env(VIEWS_WORK)/lane_${mode}_$corner.sdc]
    set table $work/ports_$mode.txt
  }
  top {
    set lane_lib $views/ess_lane_$corner.lib
    set macro_libs $::env(VIEWS_MACRO_LIBS)
    set inputs [concat $cell_libs $macro_libs $lane_lib $views/ess_top.v $views/ess_top_$corner.spef $views/ess_top_$mode.sdc]
    set table $work/$mode.txt
  }
  default { fail "no level $level" }
}
file delete -force $table
foreach path $inputs {
  if {![file readable $path]} { fail "missing $path" }
}

# Read the kit and the corner's cells, cells first so that they set the units
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
read_lef $views/ess_lane.lef
foreach lib $cell_libs { read_liberty $lib }

# Time the lane's view in a wrapper with the sign-off's port constraints
if {$level eq "lane"} {
  read_liberty $lane_lib
  read_verilog $::env(VIEWS_WORK)/lane_wrapper.v
  link_design ess_lane_wrapper
  read_sdc $::env(VIEWS_WORK)/lane_${mode}_$corner.sdc
  set stream [open $table w]
  puts $stream "# port slack through [file tail $lane_lib] in $mode, ps"
  set timed 0
  foreach {direction ports} [list in [all_inputs -no_clocks] out [all_outputs]] {
    foreach port $ports {
      foreach side {max min} {
        set slack [get_property $port slack_$side]
        if {![string is double -strict $slack] || abs($slack) > 1e6} {
          set slack -
        } else {
          set slack [format %.2f $slack]
          incr timed
        }
        puts $stream "$direction [get_full_name $port] $side $slack"
      }
    }
  }
  close $stream
  puts "views-timing: lane $corner $mode, $timed port figures in $table"
  exit 0
}

# Time the top from its views in one mode
# One mode a session, as at the sign-off: scenes of several modes in one
# session gave unset slacks here.
foreach lef $::env(VIEWS_MACRO_LEFS) { read_lef $lef }
foreach lib [concat $macro_libs $lane_lib] { read_liberty $lib }
read_verilog $views/ess_top.v
link_design ess_top
read_spef $views/ess_top_$corner.spef
read_sdc $views/ess_top_$mode.sdc

set stream [open $table w]
puts $stream "# worst slack with the views in $mode at $corner, ps"
foreach side {max min} {
  set slack [worst_slack -$side]
  if {![string is double -strict $slack] || abs($slack) > 1e6} { fail "$mode $side slack is unset ($slack)" }
  puts $stream "$side [format %.2f $slack]"
  puts [format "views-timing: top %s %s %s worst slack %.1f ps" $corner $mode [dict get {max setup min hold} $side] $slack]
}
close $stream
