# ============================================================================
# handoff_sdc.tcl  Stand-alone SDC of one mode and corner
# ============================================================================

source [file join [file dirname [info script]] handoff_common.tcl]

set project  [file normalize [file join [file dirname [info script]] ..]]
set mode     [setting MODE]
set corner   [setting CORNER]
set odb_file [readable [setting ODB]]
set spef     [readable [setting SPEF]]
set out      [setting HANDOFF]
set work     [setting HANDOFF_WORK]
set source   [readable $project/constraints/$mode.sdc]

# ---------------------------------------------------------------- measured reference
# The source SDC is read as sign-off reads it, with this corner alone and the
# parasitics before it, so that at_mean_arrival picks the same register. With
# several corners loaded it ranks each register by its worst offset over all
# of them, which can be 2 ps off the mean of a single corner.
read_corner $corner
read_db $odb_file
set design [[ord::get_db_block] getName]
read_spef $spef

set ::clock_tree_built 1
cd $project
source $source
write_sdc $work/effective_${mode}_$corner.sdc

set references [reference_pins $work/effective_${mode}_$corner.sdc]
set channel [open $work/reference_${mode}_$corner.txt w]
dict for {clock pin} $references {
  puts $channel [list $clock $pin]
}
close $channel

# ---------------------------------------------------------------- text editing
proc wrap_comment {text} {
  set lines {}
  set line "#"
  foreach word [regexp -all -inline {\S+} $text] {
    if {[string length "$line $word"] > 78} {
      lappend lines $line
      set line "#"
    }
    append line " $word"
  }
  lappend lines $line
  return $lines
}

# Sentences of a comment block that do not name the given word.
proc comment_without {block word} {
  set text [join [lmap line $block { string trimleft [string range $line 1 end] }] " "]
  regsub -all {\.\s+} $text ".\n" text
  set kept [lsearch -all -inline -not [split $text \n] *$word*]
  if {![llength $kept]} {
    return {}
  }
  return [wrap_comment [join $kept " "]]
}

proc drop_empty_sections {lines} {
  set result {}
  set section {}
  set filled 1
  foreach line [concat $lines [list "# ----"]] {
    if {[string match "# ----*" $line]} {
      if {$filled} {
        lappend result {*}$section
      }
      set section [list $line]
      set filled 0
    } else {
      lappend section $line
      if {[string trim $line] ne ""} {
        set filled 1
      }
    }
  }
  return [lrange $result 0 end]
}

proc squeeze_blank_lines {lines} {
  set result {}
  set blank 0
  foreach line $lines {
    set empty [expr {[string trim $line] eq ""}]
    if {!($empty && $blank)} {
      lappend result $line
    }
    set blank $empty
  }
  return $result
}

# ---------------------------------------------------------------- resolve the source
# handoff keeps every constraint as sign-off reads it, with each port budget
# counted from its measured reference pin. model gives the chip's view of the
# functional constraints for write_timing_model: budgets from the clock
# ports, no driving cell and no derates, and test controls left free as the
# flow leaves them.
proc resolve {source variant references header} {
  set channel [open $source]
  set lines [split [string trimright [read $channel]] \n]
  close $channel

  set result {}
  set pending {}
  set block ""
  set outside {}
  set resolved 0
  foreach line [lrange $lines 3 end] {
    if {$resolved && [string trim $line] eq ""} {
      set resolved 0
      continue
    }
    set resolved 0

    if {$block ne ""} {
      if {$line eq "\}"} {
        set block ""
      } elseif {$block eq "keep"} {
        lappend result [regsub {^  } $line ""]
      }
      continue
    }

    if {[regexp {^#( |$)} $line] && ![string match "# ----*" $line]} {
      lappend pending $line
      continue
    }

    if {[regexp {^source /opt/signoff/} $line]} {
      set pending {}
      continue
    }

    if {[regexp {^set (\w+) +\[at_mean_arrival (\w+)\]$} $line -> name clock]} {
      set resolved 1
      if {$variant eq "model"} {
        dict set outside $name "-clock $clock"
        set pending {}
        continue
      }
      if {![dict exists $references $clock]} {
        stop "no reference pin measured for $clock"
      }
      set pin [dict get $references $clock]
      dict set outside $name "-clock $clock -reference_pin \[get_pins {$pin}\]"
      lappend result {*}$pending {*}[wrap_comment "Budgets on $clock count from $pin, the register clock pin nearest the mean arrival of $clock at $::corner."]
      set pending {}
      continue
    }

    if {[regexp {^if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{$} $line]} {
      lappend result {*}$pending
      set pending {}
      set block keep
      continue
    }

    if {[regexp {^if \{!\[info exists ::env\((\w+)\)\]\} \{$} $line -> variable]} {
      if {$variant eq "model"} {
        set block drop
      } else {
        lappend result {*}[comment_without $pending $variable]
        set block keep
      }
      set pending {}
      continue
    }

    if {$variant eq "model" && [regexp {^(set_driving_cell|set_timing_derate)\M} $line]} {
      set pending {}
      continue
    }

    dict for {name words} $outside {
      set line [string map [list "\{*\}\$$name" $words] $line]
    }
    lappend result {*}$pending $line
    set pending {}
  }
  lappend result {*}$pending

  set text [join [squeeze_blank_lines [concat $header [drop_empty_sections $result]]] \n]\n

  foreach construct {/opt/signoff at_mean_arrival mean_clock_arrival ::env $:: \{*\} "if \{"} {
    if {[string first $construct $text] >= 0} {
      stop "[file tail $source]: '$construct' is left in the $variant SDC"
    }
  }
  if {[regexp -line {^\s*source\s} $text]} {
    stop "[file tail $source]: the $variant SDC still sources a file"
  }
  return $text
}

proc banner {name description source} {
  set rule "# [string repeat = 76]"
  return [list $rule "# $name  $description" $rule \
            "# Generated by scripts/handoff_sdc.tcl from constraints/[file tail $source]" \
            "# and the routed database. Edit the source and rerun make handoff." ""]
}

set channel [open $source]
gets $channel
gets $channel title
close $channel
if {![regexp {^# \S+\s+(.+)$} $title -> description]} {
  stop "[file tail $source] has no banner title"
}

# ---------------------------------------------------------------- stand-alone SDC of this corner
# The port budgets of this file hold at its own corner. The other corners
# have files of their own, because the register nearest the mean differs.
set name ${design}_${mode}_[string tolower $corner].sdc
set channel [open $out/$name.partial w]
puts -nonewline $channel [resolve $source handoff $references [banner $name "$description at $corner" $source]]
close $channel
file rename -force $out/$name.partial $out/$name
puts "sdc: $out/$name"

# ---------------------------------------------------------------- model constraints
# The model variant has no reference pin, so it is the same at every corner
# and is written by the functional session at SS alone.
if {$mode eq "func" && $corner eq "SS"} {
  set channel [open $work/model.sdc w]
  puts -nonewline $channel [resolve $source model $references [banner model.sdc "Port view of $design for timing models" $source]]
  close $channel
  puts "sdc: $work/model.sdc"
}

dict for {clock pin} $references {
  puts [format "reference: %-9s %-3s %s" $clock $corner $pin]
}
