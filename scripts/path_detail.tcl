proc fail {message} {
  puts "PATH DETAIL FAIL: $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc write_file {path text} {
  set out [open $path w]
  puts -nonewline $out $text
  close $out
}

set level [setting PATH_LEVEL]
set mode [setting TIMING_MODE]
set lanes_as [expr {[info exists ::env(PATH_LANES)] ? $::env(PATH_LANES) : "view"}]
set out_dir [setting PATH_OUT]
set lane_instances {u_lane0 u_lane1 u_lane2 u_lane3}
if {$level ni {top lane}} {
  fail "PATH_LEVEL is $level, not top or lane"
}
if {$lanes_as ni {view flat}} {
  fail "PATH_LANES is $lanes_as, not view or flat"
}

set inputs {LIB_FILES SDC_FILE}
if {$level eq "lane"} {
  lappend inputs LANE_NETLIST LANE_SPEF
} else {
  lappend inputs TOP_NETLIST TOP_SPEF
  if {$lanes_as eq "flat"} {
    lappend inputs LANE_NETLIST LANE_SPEF
  }
}
foreach name $inputs {
  foreach path [setting $name] {
    if {![file readable $path]} {
      fail "$name: cannot read $path"
    }
  }
}
file mkdir $out_dir

# DESIGN
# With PATH_LANES view the top sees each lane through its Liberty view, as the top's layout does.
# With flat the lane netlist and its parasitics stand at every lane instance.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
if {$level eq "lane"} {
  read_verilog $::env(LANE_NETLIST)
  link_design pgt_lane
} else {
  if {$lanes_as eq "flat"} {
    read_verilog $::env(LANE_NETLIST)
  }
  read_verilog $::env(TOP_NETLIST)
  link_design pgt_top
}

proc read_parasitics {} {
  if {$::level eq "lane"} {
    read_spef $::env(LANE_SPEF)
    return
  }
  read_spef $::env(TOP_SPEF)
  if {$::lanes_as eq "flat"} {
    foreach lane $::lane_instances {
      read_spef -path $lane $::env(LANE_SPEF)
    }
  }
}
read_parasitics

# CONSTRAINTS
set ::clock_tree_built 1
set ::TIMING_MODE $mode
read_sdc $::env(SDC_FILE)

# Loads set by the constraints reach the port nets only after the parasitics are read again.
read_parasitics

# PATHS
# PATH_REQUESTS holds one path a line: a label, max or min, then -from, -through and -to with one
# pin or port each. Every request must find a path. Brackets in instance names are escaped, so
# that they are not read as a pattern, and those of a pin name stay a bus index.
proc find_object {name} {
  set slash [string last / $name]
  if {$slash < 0} {
    set object [get_ports -quiet $name]
  } else {
    set instance [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]
    set object [get_pins -quiet $instance/[string range $name [expr {$slash + 1}] end]]
  }
  if {[llength $object] != 1} {
    fail "[llength $object] pins or ports found for $name, not one"
  }
  return $object
}

set summary {}
set count 0
foreach line [split [setting PATH_REQUESTS] \n] {
  set words [regexp -all -inline {\S+} $line]
  if {[llength $words] == 0} {
    continue
  }
  set label [lindex $words 0]
  set delay [lindex $words 1]
  if {$delay ni {max min} || [llength $words] % 2 != 0 || [llength $words] < 4} {
    fail "request not understood: $line"
  }
  set options {}
  set shown {}
  foreach {key name} [lrange $words 2 end] {
    if {$key ni {-from -through -to}} {
      fail "request $label: $key is not -from, -through or -to"
    }
    lappend options $key [find_object $name]
    lappend shown "$key $name"
  }

  set paths [find_timing_paths -path_delay $delay {*}$options -group_path_count 1]
  if {[llength $paths] == 0} {
    fail "request $label: no path [join $shown]"
  }
  set slack [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
  report_checks -path_delay $delay {*}$options -format full_clock_expanded \
    -fields {input_pin slew capacitance fanout} -digits 4 > $out_dir/$label.rpt
  lappend summary [format "%-24s %s %s %9.4f  %s" $label $mode $delay $slack [join $shown]]
  incr count
}
if {$count == 0} {
  fail "PATH_REQUESTS holds no path"
}

# NETS
# PATH_NETS names driver pins whose nets are listed with their pin and wire capacitance.
if {[info exists ::env(PATH_NETS)]} {
  set net_text ""
  foreach name [regexp -all -inline {\S+} $::env(PATH_NETS)] {
    set net [get_nets -of_objects [find_object $name]]
    if {[llength $net] != 1} {
      fail "no single net at $name"
    }
    # The command runs inside the procedure that captures it, so it gets the name, not a variable.
    with_output_to_variable report "report_net -digits 4 [list [get_full_name $net]]"
    if {![string match "*Wire capacitance*" $report]} {
      fail "no capacitance reported for the net at $name"
    }
    append net_text $report \n
  }
  write_file $out_dir/nets.rpt $net_text
}

write_file $out_dir/summary.txt "# label, mode, check, slack in ns, request\n[join $summary \n]\n"
puts [join $summary \n]
set lanes_note [expr {$level eq "top" ? ", lanes as $lanes_as" : ""}]
puts "PATH DETAIL DONE: $count paths of $level in $mode$lanes_note"
