# ============================================================================
# handoff_common.tcl  Settings and library loading for hand-off sessions
# ============================================================================

proc stop {message} {
  puts "HANDOFF FAIL  $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
  return $::env($name)
}

proc readable {file} {
  if {![file readable $file]} {
    stop "$file is missing"
  }
  return $file
}

# ---------------------------------------------------------------- corners
# The library list is written once by make from the flow's own variables
# (platform config.mk and flow/config.mk), one "NAME: files" line each.
set corner_lists {
  SS {WC_NLDM_LIB_FILES MACRO_LIBS}
  TT {TC_NLDM_LIB_FILES MACRO_LIBS}
  FF {BC_NLDM_LIB_FILES MACRO_LIBS}
}

proc corner_libraries {corner} {
  if {![dict exists $::corner_lists $corner]} {
    stop "corner '$corner' is not one of [dict keys $::corner_lists]"
  }
  set channel [open [readable [setting HANDOFF_LIBRARIES]]]
  set lists {}
  foreach line [split [read $channel] \n] {
    if {[regexp {^(\w+): (.+)$} $line -> name files]} {
      dict set lists $name $files
    }
  }
  close $channel

  set libraries {}
  foreach name [dict get $::corner_lists $corner] {
    if {![dict exists $lists $name]} {
      stop "$name is missing from $::env(HANDOFF_LIBRARIES)"
    }
    foreach library [dict get $lists $name] {
      lappend libraries [readable $library]
    }
  }
  return $libraries
}

# The kit's combinational libraries carry timing groups on output pins,
# which OpenSTA reports once per cell (STA-1212) and ignores.
proc read_corner {corner {scene ""}} {
  if {[info commands suppress_message] ne ""} {
    suppress_message STA 1212
  } else {
    suppress_msg 1212
  }
  foreach library [corner_libraries $corner] {
    if {$scene eq ""} {
      read_liberty $library
    } else {
      read_liberty -corner $scene $library
    }
  }
}

# ---------------------------------------------------------------- reference pins
# {clock pin} of every -reference_pin in an SDC file, as write_sdc or the
# stand-alone SDC gives it. A clock with two pins stops the session.
proc reference_pins {file} {
  set channel [open [readable $file]]
  set text [read $channel]
  close $channel
  set references {}
  foreach line [split $text \n] {
    if {[regexp {\-clock (?:\[get_clocks \{)?([^\s\}]+)(?:\}\])? .*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
      if {[dict exists $references $clock] && [dict get $references $clock] ne $pin} {
        stop "[file tail $file]: $clock has two reference pins, [dict get $references $clock] and $pin"
      }
      dict set references $clock $pin
    }
  }
  return $references
}

# ---------------------------------------------------------------- sign-off analysis settings
proc analysis_settings {} {
  set_operating_conditions -analysis_type on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
}

# ---------------------------------------------------------------- worst slack
# Worst slack over every path group, and over the paths that start or end at
# a data port, in ps. An empty set of paths reads as INF.
proc worst_slack {side args} {
  set worst INF
  foreach end [find_timing_paths -path_delay $side -group_path_count 1 {*}$args] {
    set slack [get_property $end slack]
    if {$worst eq "INF" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc slack_figures {} {
  set inputs  [all_inputs -no_clocks]
  set outputs [all_outputs]
  return [list \
    setup        [worst_slack max] \
    hold         [worst_slack min] \
    input_setup  [worst_slack max -from $inputs] \
    input_hold   [worst_slack min -from $inputs] \
    output_setup [worst_slack max -to $outputs] \
    output_hold  [worst_slack min -to $outputs]]
}
