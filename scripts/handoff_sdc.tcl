# Hand-off constraints and port slacks

set started [clock milliseconds]

# Read the corner's libraries, sign-off's netlist and its parasitics
suppress_msg 1212
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_DESIGN)
read_spef $::env(HANDOFF_SPEF)

# Read the constraints behind a built tree and set up the session as sign-off does.
# The parasitics are read again because a load set ahead of the first arrival query is
# otherwise timed on the reduced nets of the first read.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $::env(HANDOFF_SPEF)

# Name the inputs by SHA-256, for the header and the slack table
set hashes {}
foreach {hash file} [exec sha256sum $::env(HANDOFF_NETLIST) $::env(HANDOFF_SPEF)] {
  lappend hashes $hash
}
lassign $hashes netlist_hash spef_hash

# Hash the parasitics again without the *DATE line, which every extraction rewrites
set spef_content [lindex [exec grep -v {^\*DATE} $::env(HANDOFF_SPEF) | sha256sum] 0]
proc project_path {file} {
  set root [string trimright $::env(HANDOFF_ROOT) /]/
  return [expr {[string first $root $file] == 0 ? [string range $file [string length $root] end] : $file}]
}

# Early and late arrival of a clock's rising edge at a pin, in ps
proc clock_arrival {pin clock} {
  sta::worst_slack_cmd max
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> name] || $name ne $clock} {
        continue
      }
      set time [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
      if {![dict exists $found $side] || ($side eq "max" ? $time > [dict get $found $side] : $time < [dict get $found $side])} {
        dict set found $side $time
      }
    }
    $paths finish
  }
  if {[dict size $found] != 2} {
    error "[get_full_name $pin] has no propagated arrival of $clock"
  }
  return [list [sta::time_sta_ui [dict get $found min]] [sta::time_sta_ui [dict get $found max]]]
}

# Split a command into its words as written, keeping brackets, braces and variables
proc words {command} {
  set found {}
  set word ""
  set depth 0
  foreach char [split $command ""] {
    if {$depth == 0 && [string is space $char]} {
      if {$word ne ""} {
        lappend found $word
        set word ""
      }
      continue
    }
    if {$char in {[ \{}} {
      incr depth
    } elseif {$char in {] \}}} {
      incr depth -1
    }
    append word $char
  }
  if {$word ne ""} {
    lappend found $word
  }
  return $found
}

# Write one design SDC again with its port delays counted from the clock edge, or with
# pin set, counted from that reference pin as at_mean_arrival would name it
proc resolve {design target clock label against header {pin ""}} {
  set source [open $design]
  set lines [split [read $source] "\n"]
  close $source
  if {[lindex $lines end] eq ""} {
    set lines [lrange $lines 0 end-1]
  }

  set out [open $target.new w]
  foreach line $header {
    puts $out "# $line"
  }
  set variables {}
  set procedure_var ""
  set resolved 0
  set command ""
  foreach line $lines {
    append command $line
    if {![info complete $command]} {
      append command "\n"
      continue
    }
    set text [string trim $command]
    set command ""
    if {$text eq "" || [string index $text 0] eq "#"} {
      puts $out $text
      continue
    }
    set parts [words $text]

    # Drop the SDC procedures and take in the other variables
    if {[lindex $parts 0] eq "source" && [file tail [lindex $parts end]] eq "sdc.tcl"} {
      puts $out "# Propagate the clock, which the resolved delays assume"
      puts $out "set_propagated_clock \[all_clocks\]"
      continue
    }
    if {[lindex $parts 0] eq "set" && [llength $parts] == 3} {
      lassign $parts - name value
      if {[string match {\[at_mean_arrival *\]} $value]} {
        set procedure_var $name
      } else {
        dict set variables $name $value
      }
      continue
    }

    # Put the variables' own text in place
    set plain {}
    set referenced 0
    foreach part $parts {
      if {$procedure_var ne "" && $part eq "{*}\$$procedure_var"} {
        set referenced 1
        lappend plain -clock $clock
        if {$pin ne ""} {
          lappend plain -reference_pin "\[get_pins {[string map {\[ \\\[ \] \\\]} $pin]}\]"
        }
      } elseif {[regexp {^\$\{?(\w+)\}?$} $part -> name] && [dict exists $variables $name]} {
        lappend plain [dict get $variables $name]
      } elseif {[string first "\$" $part] >= 0} {
        error "line '$text': cannot resolve '$part'"
      } else {
        lappend plain $part
      }
    }

    # Resolve a port delay that counted from the reference pin
    set verb [lindex $plain 0]
    if {$referenced && $pin ne ""} {
      puts $out [join $plain " "]
      incr resolved
      continue
    }
    if {$referenced} {
      if {$verb ni {set_input_delay set_output_delay}} {
        error "line '$text': the procedure's words in $verb"
      }
      foreach option {-clock_fall -reference_pin -network_latency_included -source_latency_included -rise -fall} {
        if {$option in [lrange $plain 3 end]} {
          error "line '$text': $option is not resolved"
        }
      }
      set at [lsearch -regexp [lrange $plain 1 end] {^-?[0-9.]+$}]
      if {$at < 0} {
        error "line '$text': no delay value"
      }
      incr at
      set value [lindex $plain $at]
      set sides [lsearch -all -inline -regexp $plain {^-(max|min)$}]
      if {![llength $sides]} {
        set sides {-max -min}
      }
      foreach side $sides {
        set arrival [dict get $against $side]
        set delay [expr {$verb eq "set_input_delay" ? $value + $arrival : $value - $arrival}]
        set words [lsearch -all -inline -not -regexp $plain {^-(max|min)$}]
        set words [lreplace $words [expr {$at - 1}] [expr {$at - 1}] $side [format %.4f $delay]]
        puts $out [join $words " "]
        incr resolved
      }
      continue
    }
    puts $out [join $plain " "]
  }
  close $out
  if {!$resolved} {
    error "no port delay of $design counted from at_mean_arrival"
  }
  file rename -force $target.new $target
  puts "hand-off constraints: $target, $resolved port delays against $label"
}

# Register clock pin nearest the mean arrival of the rising-edge registers, and that mean.
# at_mean_arrival leaves the macros out only where it can read their LEF class, which a plain
# session cannot, so the macros are named here.
proc nearest_register {clock macros} {
  set pins [dict get [::clock_arrival::latencies $macros] $clock]
  set times [lmap {pin corners} $pins { lindex $corners 1 }]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set ranked {}
  dict for {pin corners} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {[dict exists $rising $clock]} {
      lappend ranked [list [expr {abs([lindex [dict get $rising $clock] 1] - $mean)}] [get_full_name $pin] $pin]
    }
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] - label pin
  return [list $pin $label [sta::time_sta_ui $mean] [llength $times]]
}

# Measure the reference pin of the functional constraints, then write every mode's hand-off SDC
if {[info exists ::env(HANDOFF_RESOLVE)]} {
  set chosen [array names ::clock_arrival::chosen]
  if {[llength $chosen] != 1} {
    error "expected one reference pin of at_mean_arrival, found [llength $chosen]: $chosen"
  }
  regexp {^([^,]+),(.*)$} [lindex $chosen 0] -> clock procedure_label
  set macros [expr {[info exists ::env(HANDOFF_MACROS)] ? $::env(HANDOFF_MACROS) : {}}]
  lassign [nearest_register $clock $macros] reference label mean registers
  lassign [clock_arrival $reference $clock] early late
  puts "reference of at_mean_arrival in this session: $procedure_label"
  puts "registers without the macros ($macros): $registers"
  set shift [expr {[info exists ::env(HANDOFF_SHIFT)] ? $::env(HANDOFF_SHIFT) : 0.0}]
  puts "reference $label: early [format %.4f $early] ps, late [format %.4f $late] ps, register mean [format %.4f $mean] ps"

  # Take the reference pin's own arrival, late for -max and early for -min, which is what
  # the timer adds. The midpoint of the two, and so the mean of the registers, would be
  # off by half the derated spread of the tree (about 16 ps at the slow corner).
  set against [dict create -max [expr {$late + $shift}] -min [expr {$early + $shift}]]
  foreach {design target} $::env(HANDOFF_RESOLVE) {
    set header [list \
      "Generated by scripts/handoff_sdc.tcl from [project_path $design] for the $::env(HANDOFF_CORNER) corner, do not edit" \
      "Netlist [file tail $::env(HANDOFF_NETLIST)] sha256 $netlist_hash" \
      "Parasitics [file tail $::env(HANDOFF_SPEF)] sha256 $spef_hash" \
      "Parasitics without the *DATE line sha256 $spef_content" \
      "Reference pin $label of the functional mode, nearest the register mean with the macros left out" \
      "Arrival early [format %.4f $early] ps, late [format %.4f $late] ps, register mean [format %.4f $mean] ps" \
      "Inputs add the late arrival to -max and the early one to -min, outputs subtract them."]
    if {$shift != 0} {
      lappend header "Arrivals shifted by $shift ps to test the check, never hand this file off."
    }
    if {$design ne $::env(HANDOFF_SDC)} {
      lappend header "Resolved with the functional reference, as sign-off does, because the clock tree and its arrivals\
        are the same in both modes."
    }
    lappend header "Time it with propagated clocks, OCV, and recovery, removal and clock-gating checks on."
    resolve $design $target $clock $label $against $header
  }

  # The functional constraints with at_mean_arrival's reference pin written in: the same pin
  # that sign-off's session takes, which a plain session cannot choose, since at_mean_arrival
  # leaves the macros out only where it reads their LEF class. The check times it against
  # the hand-off SDC.
  if {[info exists ::env(HANDOFF_PINNED)]} {
    set header [list \
      "Generated by scripts/handoff_sdc.tcl from [project_path $::env(HANDOFF_SDC)], do not edit" \
      "Netlist [file tail $::env(HANDOFF_NETLIST)] sha256 $netlist_hash" \
      "Port delays count from the reference pin $label, nearest the register mean with the macros left out,\
        as at_mean_arrival takes it in sign-off's session. For the check only, never hand this file off."]
    resolve $::env(HANDOFF_SDC) $::env(HANDOFF_PINNED) $clock $label $against $header $label
  }
}

# Worst slack of the paths that the options select, with the endpoint of that path, or none
proc worst {side args} {
  set least ""
  set end_pin "-"
  foreach end [find_timing_paths -path_delay $side {*}$args] {
    set slack [get_property $end slack]
    if {$least eq "" || $slack < $least} {
      set least $slack
      set end_pin [get_full_name [get_property $end endpoint]]
    }
  }
  return [expr {$least eq "" ? [list none -] : [list [format %.4f $least] $end_pin]}]
}

# Leave out the clocks' own ports
set clock_ports {}
foreach clock [all_clocks] {
  foreach pin [get_property $clock sources] {
    dict set clock_ports [get_full_name $pin] 1
  }
}

# Write the worst setup and hold slack from each input and to each output
set out [open $::env(HANDOFF_SLACKS).new w]
puts $out "# constraints\t[project_path $::env(HANDOFF_SDC)]"
puts $out "# netlist\t$netlist_hash"
puts $out "# parasitics\t$spef_hash\t$spef_content"
if {[info exists label]} {
  puts $out "# reference\t$label\t[format %.4f $early]\t[format %.4f $late]\t[format %.4f $mean]"
}
set ports {}
foreach port [get_ports *] {
  dict set ports [get_full_name $port] $port
}
set count 0
foreach name [lsort -dictionary [dict keys $ports]] {
  set port [dict get $ports $name]
  set direction [get_property $port direction]
  if {[dict exists $clock_ports $name] || $direction ni {input output}} {
    continue
  }
  set through [expr {$direction eq "input" ? "-from" : "-to"}]
  lassign [worst max $through $port] setup setup_end
  lassign [worst min $through $port] hold hold_end
  puts $out [join [list $name $direction $setup $hold $setup_end $hold_end] \t]
  if {[incr count] % 100 == 0} {
    puts "ports timed: $count"
  }
}
puts $out "end\t$count ports\t[format %.0f [expr {([clock milliseconds] - $started) / 1000.0}]] s"
close $out
file rename -force $::env(HANDOFF_SLACKS).new $::env(HANDOFF_SLACKS)
puts "port slacks: $::env(HANDOFF_SLACKS), $count ports"
