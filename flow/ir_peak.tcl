# Power of one level in each activity window

set task $::env(IR_PEAK_TASK)
set level $::env(IR_PEAK_LEVEL)
set out $::env(IR_PEAK_OUT)
set libs [concat $::env(IR_PEAK_CELL_LIBS) $::env(IR_PEAK_MACRO_LIBS)]
set netlist $::env(IR_PEAK_NETLIST)
set started [clock seconds]

proc fail {reason} {
  puts "ir-peak: FAIL $::level $reason"
  exit 1
}

# Check every input before reading any
set inputs [concat $libs $netlist]
if {$task in {power groups}} {
  set spef $::env(IR_PEAK_SPEF)
  set sdc $::env(IR_PEAK_SDC)
  set listing $::env(IR_PEAK_LIST)
  lappend inputs $spef $sdc $listing
} elseif {$task ne "map"} {
  fail "task must be map, power or groups, not '$task'"
}
foreach path $inputs {
  if {$path eq "" || ![file readable $path]} { fail "missing [expr {$path eq "" ? "(empty name)" : $path}]" }
}

# Read the power corner's cells and the macros, then the netlist
foreach lib $libs {
  if {[catch {read_liberty $lib} error]} { fail "could not read $lib: $error" }
}
if {[catch {read_verilog $netlist} error]} { fail "could not read $netlist: $error" }
if {[catch {link_design $level} error]} { fail "could not link $level: $error" }

# Write the net of every leaf pin, so the activity files can name pins
if {$task eq "map"} {
  set stream [open $out w]
  set count 0
  foreach instance [get_cells *] {
    if {[$instance liberty_cell] eq "NULL"} continue
    set name [get_full_name $instance]
    set cell [get_property $instance ref_name]
    foreach pin [get_pins -quiet -of_objects $instance] {
      set net [$pin net]
      if {$net eq "NULL" || [$pin is_pwr_gnd]} continue
      puts $stream "$name\t$cell\t[get_property $pin lib_pin_name]\t[get_full_name $net]"
      incr count
    }
  }
  close $stream
  puts "ir-peak: $level map of $count pins in $out"
  exit 0
}

# Parasitics and the mode's constraints
if {[catch {read_spef $spef} error]} { fail "could not read $spef: $error" }

# Stop on a driver without parasitics whose net reaches another pin
tee -quiet -variable text {report_parasitic_annotation -report_unannotated}
set loaded {}
foreach name [split $text \n] {
  set pin [get_pins -quiet [string trim $name]]
  if {![llength $pin]} continue
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] > 1} { lappend loaded [string trim $name] }
}
if {[llength $loaded] || ![regexp {Found 0 partially unannotated drivers} $text]} {
  fail "$spef leaves [llength $loaded] loaded drivers unannotated (first: [lindex $loaded 0]) or some in part"
}
set ::env(SIGNOFF_MODE) [expr {[info exists ::env(IR_PEAK_MODE)] ? $::env(IR_PEAK_MODE) : "shaped"}]
set ::env(LANE_VIEWS) corners
if {[catch {read_sdc $sdc} error]} { fail "could not read $sdc: $error" }

# Count the macros, to which the judgement adds the sign-off's macro_mw
set stream [open $out w]
puts $stream "level $level"
set macros [dict create]
foreach cell $::env(IR_PEAK_MACROS) {
  set instances [get_cells -quiet -filter "ref_name == $cell" *]
  puts $stream "cells $cell [llength $instances]"
  if {[llength $instances]} { dict set macros $cell $instances }
}
set boxes {}
foreach cell $::env(IR_PEAK_BOXES) {
  set boxes [concat $boxes [get_cells -quiet -filter "ref_name == $cell" *]]
}

# Total power of the design, or of some instances, from report_power
proc power_total {instances} {
  if {[llength $instances]} {
    tee -quiet -variable text [list report_power -instances $instances -digits 6 -format json]
    set pattern {"total": ([-+0-9.eE]+)}
  } else {
    tee -quiet -variable text {report_power -digits 6 -format json}
    set pattern {"Total": \{[^\}]*"total": ([-+0-9.eE]+)}
  }
  set values [regexp -all -inline $pattern $text]
  if {![llength $values]} { fail "report_power gave no total" }
  set sum 0.0
  foreach {-> value} $values { set sum [expr {$sum + $value}] }
  return $sum
}

# The macros' clock split holds pins, which would carry into a second window
set entries [read [set file [open $listing]]]
if {$task eq "groups" && [llength $entries] != 3} {
  fail "groups takes one activity file, and $listing lists [expr {[llength $entries] / 3}]"
}

# Report the power of each window, less the boxes whose own level covers them
set scopes_checked {}
set windows 0
foreach {scope window saif} $entries {
  if {[catch {read_saif -scope $scope $saif} error]} { fail "could not read $saif: $error" }

  # Check once a scope that every pin has the file's activity or, on a clock
  # network, the constraints' clock
  if {$scope ni $scopes_checked} {
    set sources [dict create saif 0 clock 0]
    foreach instance [get_cells *] {
      if {[$instance liberty_cell] eq "NULL"} continue
      foreach pin [get_pins -quiet -of_objects $instance] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        dict incr sources [lindex [get_property $pin activity] 2]
      }
    }
    set other [dict filter $sources script {source count} { expr {$source ni {saif clock}} }]
    if {[dict size $other]} { fail "$scope: pins without activity from $saif: $other" }
    puts "ir-peak: $level $scope, [dict get $sources saif] pins from the file, [dict get $sources clock] on clocks"
    lappend scopes_checked $scope
  }

  set total [power_total {}]
  set boxed [expr {[llength $boxes] ? [power_total $boxes] : 0.0}]

  # Write the power of every instance but the boxes, each macro's clock part,
  # and every pin and port with its net, from which the groups are traced
  if {$task eq "groups"} {
    puts $stream [format "total\t%s\t%s\t%.6e" $scope $window [expr {$total - $boxed}]]
    set leaves {}
    set cells [dict create]
    foreach instance [get_cells *] {
      if {[$instance liberty_cell] eq "NULL"} continue
      set name [get_full_name $instance]
      set cell [get_property $instance ref_name]
      dict set cells $name $cell
      if {$instance in $boxes} {
        puts $stream "box\t$name\t$cell"
      } else {
        lappend leaves $instance
      }
      foreach pin [get_pins -quiet -of_objects $instance] {
        set net [$pin net]
        if {$net eq "NULL" || [$pin is_pwr_gnd]} continue
        puts $stream "pin\t$name\t[get_property $pin lib_pin_name]\t[get_property $pin direction]\t[get_property $pin is_clock]\t[get_full_name $net]"
      }
    }
    foreach port [get_ports *] {
      set net [get_nets -quiet -of_objects $port]
      if {![llength $net]} continue
      puts $stream "port\t[get_full_name $port]\t[get_property $port direction]\t[get_full_name $net]"
    }

    # Instance power, names unescaped
    tee -quiet -variable text [list report_power -instances $leaves -digits 6 -format json]
    set pattern {"name": "([^"]*)",\s*"internal": (\S+),\s*"switching": (\S+),\s*"leakage": (\S+),\s*"total": (\S+)\s*\}}
    set count 0
    foreach {-> name internal switching leakage sum} [regexp -all -inline $pattern $text] {
      set name [string map {\\ {}} $name]
      if {![dict exists $cells $name]} { fail "report_power names an unknown instance $name" }
      puts $stream "instance\t$name\t[dict get $cells $name]\t$internal\t$switching\t$leakage\t$sum"
      incr count
    }
    if {$count != [llength $leaves]} { fail "report_power gave $count of [llength $leaves] instances" }

    # Hold every data input of the macros, so that their internal power is
    # that of the clock pins alone. One call for all pins, since each call
    # takes a third of a second.
    set held [concat {*}[dict values $macros]]
    if {![llength $held]} { fail "no macro to split into clock and data" }
    set data_pins {}
    foreach pin [get_pins -quiet -of_objects $held] {
      if {[$pin is_pwr_gnd] || [$pin net] eq "NULL" || [get_property $pin is_clock]} continue
      if {[get_property $pin direction] eq "input"} { lappend data_pins $pin }
    }
    set_power_activity -pins $data_pins -density 0
    tee -quiet -variable text [list report_power -instances $held -digits 6 -format json]
    foreach {-> name internal} [regexp -all -inline {"name": "([^"]*)",\s*"internal": (\S+),} $text] {
      puts $stream "macro_clock\t[string map {\\ {}} $name]\t$internal"
    }
    incr windows
    continue
  }

  puts $stream [format "power %s %s %.6e" $scope $window [expr {$total - $boxed}]]

  # Give each macro type's model power and the mean toggle rate of its clock
  # pins, by which a figure of the sign-off's clock scales to this mode's
  dict for {cell instances} $macros {
    set rates {}
    foreach instance $instances {
      foreach pin [get_pins -quiet -of_objects $instance] {
        if {[get_property $pin is_clock]} { lappend rates [lindex [get_property $pin activity] 0] }
      }
    }
    if {![llength $rates]} { fail "$cell has no clock pin" }
    set rate [expr {[tcl::mathop::+ {*}$rates] / [llength $rates]}]
    puts $stream [format "macro %s %s %s %.6e %.6e" $scope $window $cell [power_total $instances] $rate]
  }
  incr windows
}
close $file
close $stream
if {!$windows} { fail "$listing lists no activity file" }
if {$task eq "groups"} {
  puts "ir-peak: $level power of each instance in $out, [expr {[clock seconds] - $started}] s"
} else {
  puts "ir-peak: $level power of $windows windows in $out, [expr {[clock seconds] - $started}] s"
}
