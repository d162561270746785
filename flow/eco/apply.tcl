# Patch edits on the database

# The database escapes the brackets of every hierarchy level but the last,
# where the netlists write them plain.
proc db_name {name} {
  set last [string last . $name]
  if {$last < 0} { return $name }
  return [string map {[ \\[ ] \\]} [string range $name 0 $last]][string range $name [expr {$last + 1}] end]
}

proc plain_name {name} { string map {\\[ [ \\] ]} $name }

# The base's registers carry escaped brackets at their last level too
# (data_q\[528\]$_DFF_P_), and a new cell must match them: the timer reads a
# name with plain brackets back from the sign-off's parasitics as another one.
proc inst_db_name {name} { string map {[ \\[ ] \\]} [plain_name $name] }

proc find_inst {name} {
  set inst [$::block findInst [inst_db_name $name]]
  if {$inst eq "NULL"} { set inst [$::block findInst [db_name $name]] }
  if {$inst eq "NULL"} { set inst [$::block findInst $name] }
  if {$inst eq "NULL"} { eco_fail "no instance $name in the database" }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { set net [$::block findNet [db_name $name]] }
  if {$net eq "NULL"} { eco_fail "no net $name in the database" }
  return $net
}

proc find_pin {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { eco_fail "[$inst getName] has no pin $pin" }
  return $iterm
}

proc eco_fail {message} {
  puts "eco: FAIL $message"
  exit 1
}

proc signal_net {net} {
  expr {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}
}

# kit-cell wrappers, by the patterns of the wrapper list
proc glob_regexp {pattern} {
  regsub -all {[][\\.^$+?(){}|]} $pattern {\\&} escaped
  return "^[string map {* .*} $escaped]\$"
}

proc read_wrappers {path} {
  set names {}
  set masters {}
  set stream [open $path]
  foreach line [split [read $stream] "\n"] {
    set line [string trim [lindex [split $line #] 0]]
    if {$line eq ""} continue
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      name - clamp { lappend names [glob_regexp [lindex $words 1]] }
      master { lappend masters [glob_regexp [lindex $words 1]] }
      default { eco_fail "$path: cannot read '$line'" }
    }
  }
  close $stream
  return [list $names $masters]
}

proc wrapper_instances {wrappers} {
  lassign $wrappers names masters
  set found {}
  foreach inst [$::block getInsts] {
    set name [plain_name [$inst getName]]
    set master [[$inst getMaster] getName]
    regsub {\$_DFF[A-Z]*_[A-Z0-9]*_$} $name {} short
    set match 0
    foreach pattern $names { if {[regexp $pattern $short]} { set match 1; break } }
    foreach pattern $masters { if {!$match && [regexp $pattern $master]} { set match 1 } }
    if {$match} { dict set found $name $master }
  }
  return $found
}

# Check (a): the patch adds and removes no wrapper and changes none's cell.
proc check_wrappers {before after} {
  set added {}
  set removed {}
  set changed {}
  dict for {name master} $after {
    if {![dict exists $before $name]} {
      lappend added "$name ($master)"
    } elseif {[dict get $before $name] ne $master} {
      lappend changed "$name ([dict get $before $name] to $master)"
    }
  }
  dict for {name master} $before {
    if {![dict exists $after $name]} { lappend removed "$name ($master)" }
  }
  if {[llength $added] || [llength $removed] || [llength $changed]} {
    set shown [lrange [concat $added $removed $changed] 0 4]
    eco_fail "kit-cell wrappers differ from the base's: [llength $added] added, [llength $removed] removed,\
      [llength $changed] of another cell ([join $shown {, }])"
  }
  puts "eco: check (a) PASS, the [dict size $after] kit-cell wrappers are the base's"
}

# apply the edits of the patch file, and give the nets that they touched
# The new instances and the new registers' clocks are left in eco_created and
# eco_clocks.
proc apply_patch {path} {
  set ::eco_created {}
  set ::eco_clocks {}
  set stream [open $path]
  set lines [split [string trim [read $stream]] "\n"]
  close $stream
  set touched {}
  set counts [dict create net 0 inst 0 disconnect 0 connect 0 clock 0 remove 0]
  set db [ord::get_db]
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    set kind [lindex $words 0]
    switch -- $kind {
      net {
        odb::dbNet_create $::block [lindex $words 1]
      }
      inst {
        set master [$db findMaster [lindex $words 2]]
        if {$master eq "NULL"} { eco_fail "no cell [lindex $words 2]" }
        set inst [odb::dbInst_create $::block $master [inst_db_name [lindex $words 1]]]
        if {$inst eq "NULL"} { eco_fail "cannot create [lindex $words 1]" }
        lappend ::eco_created $inst
      }
      disconnect {
        set iterm [find_pin [find_inst [lindex $words 1]] [lindex $words 2]]
        if {[signal_net [$iterm getNet]]} { dict set touched [[$iterm getNet] getName] 1 }
        $iterm disconnect
      }
      connect {
        set iterm [find_pin [find_inst [lindex $words 1]] [lindex $words 2]]
        set net [find_net [lindex $words 3]]
        if {[$iterm getNet] ne "NULL"} { eco_fail "[lindex $words 1]/[lindex $words 2] is already connected" }
        $iterm connect $net
        dict set touched [$net getName] 1
      }
      clock {
        set iterm [find_pin [find_inst [lindex $words 1]] [lindex $words 2]]
        set sibling [find_pin [find_inst [lindex $words 3]] [lindex $words 2]]
        $iterm connect [$sibling getNet]
        dict set touched [[$sibling getNet] getName] 1
        lappend ::eco_clocks [list $iterm [lrange $words 3 end]]
      }
      remove {
        set inst [find_inst [lindex $words 1]]
        foreach iterm [$inst getITerms] {
          if {[signal_net [$iterm getNet]]} { dict set touched [[$iterm getNet] getName] 1 }
        }
        # Hold pads are dont_touch, and go all the same once nothing reads them.
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
      }
      default { eco_fail "$path: cannot read '$line'" }
    }
    dict incr counts $kind
  }

  # drop the nets that the removed gates left with no pin
  set dropped 0
  foreach name [dict keys $touched] {
    set net [$::block findNet $name]
    if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      dict unset touched $name
      odb::dbNet_destroy $net
      incr dropped
    }
  }
  puts "eco: applied [dict get $counts inst] new instances, [dict get $counts net] new nets,\
    [dict get $counts connect] connections, [dict get $counts disconnect] disconnections,\
    [dict get $counts clock] clocks, [dict get $counts remove] instances removed, $dropped empty nets dropped"
  return [dict keys $touched]
}
