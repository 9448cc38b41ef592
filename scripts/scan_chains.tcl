# ============================================================================
# scan_chains.tcl  Scan chain lengths and parity from the netlist
# ============================================================================

# Run twice by scripts/scan_shift.sh. With SCAN_DB set, the database is
# written out as a netlist. Without it, SCAN_NETLIST is read back and traced,
# so the chains come from the netlist that is simulated.
set netlist $::env(SCAN_NETLIST)

# ---------------------------------------------------------------- netlist from the database
if {[info exists ::env(SCAN_DB)]} {
  read_db $::env(SCAN_DB)

  # Taps, fill and decap carry no logic and have no simulation model
  set physical_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
      }
      set type [$master getType]
      if {$signals == 0 || $type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
        lappend physical_only [$master getName]
      }
    }
  }

  write_verilog -remove_cells $physical_only $netlist
  puts "scan_chains: wrote $netlist without [llength $physical_only] physical-only masters"
  exit
}

# ---------------------------------------------------------------- netlist
set lefs $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lefs/asap7_tech_1x_201209.lef
foreach threshold {L R SL} {
  read_lef $lefs/asap7sc7p5t_28_${threshold}_1x_220121a.lef
}
foreach macro {fakeregfile_64x64 fakeregfile_128x64} {
  read_lef $lefs/$macro.lef
}

# No Liberty is read, because only connectivity is traced
suppress_message ORD 2011
read_verilog $netlist
link_design nenagh_csc
set block [ord::get_db_block]

# ---------------------------------------------------------------- cells on a chain
# Repair can put buffers, inverters and hold cells between a QN pin and the
# next SI. Anything else on the way breaks the chain.
proc inversion {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(INV|CKINV)} $master]} { return 1 }
  if {[regexp {^(BUF|HB)} $master]} { return 0 }
  return -1
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc plain {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# Every SI pin and scan_out port that a net reaches through buffers and
# inverters, each as {kind object parity}
proc next_links {net parity} {
  set found {}
  set queue [list [list $net $parity]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net parity
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} continue

    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $parity]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_scan_flop $inst]} {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend found [list flop $inst $parity]
        }
      } elseif {[inversion $inst] >= 0} {
        lappend queue [list [output_net $inst] [expr {$parity ^ [inversion $inst]}]]
      }
    }
  }
  return $found
}

# ---------------------------------------------------------------- clock domains
# A flop's clock is traced back through the tree's buffers and inverters and
# the regional gates to a clock port.
set clock_roots {}
proc clock_root {net} {
  if {$net eq "NULL"} { return none }
  set name [$net getName]
  if {[dict exists $::clock_roots $name]} { return [dict get $::clock_roots $name] }

  set root unknown
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { set root [$bterm getName] }
  }
  if {$root eq "unknown"} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      if {[string match ICG* [[$driver getMaster] getName]]} {
        set root [clock_root [[$driver findITerm CLK] getNet]]
      } elseif {[inversion $driver] >= 0} {
        set root [clock_root [[$driver findITerm A] getNet]]
      }
    }
  }
  dict set ::clock_roots $name $root
  return $root
}

# ---------------------------------------------------------------- synchronizers
# Spare flops stay off the chains until a change uses them.
# sync_2ff keeps its two flops as stage and q under the instance's name
set second_stages {}
set first_stages {}
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    incr plain_flops
  }
  if {![is_scan_flop $inst]} continue
  incr scan_flops
  if {[regexp {^(.*)/q\$} [plain $inst] -> parent]} {
    dict set second_stages $parent $inst
  }
}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst] && [regexp {^(.*)/stage\$} [plain $inst] -> parent] &&
      [dict exists $second_stages $parent]} {
    dict set first_stages [plain $inst] [dict get $second_stages $parent]
  }
}

# ---------------------------------------------------------------- chains
set faults {}
set chains {}
set chained {}
set ports 0
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName]]} { incr ports }
}

for {set index 0} {$index < $ports} {incr index} {
  set expected [expr {$index < 14 ? "core_clk" : "hclk"}]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set parity 0
  set flops {}
  set end ""

  while {1} {
    set links [next_links $net $parity]
    set where [expr {[llength $flops] ? "after [plain [lindex $flops end]]" : "at scan_in\[$index\]"}]
    if {[llength $links] == 0} {
      lappend faults "chain $index breaks $where, which reaches no SI pin or scan_out port"
      break
    }
    if {[llength $links] > 1} {
      lappend faults "chain $index forks $where into [llength $links] SI pins or ports"
      break
    }

    lassign [lindex $links 0] kind object parity
    if {$kind eq "port"} {
      set end $object
      break
    }

    set name [$object getName]
    if {[dict exists $chained $name]} {
      lappend faults "chain $index reaches [plain $object] a second time (on chain [dict get $chained $name])"
      break
    }
    dict set chained $name $index
    lappend flops $object

    # SDFH stores SI and drives QN
    set parity [expr {$parity ^ 1}]
    set net [[$object findITerm QN] getNet]
  }

  if {$end eq ""} continue
  if {$end ne "scan_out\[$index\]"} {
    lappend faults "chain $index ends at $end"
    continue
  }
  if {[llength $flops] == 0} {
    lappend faults "chain $index holds no flop"
    continue
  }

  set domains {}
  foreach flop $flops {
    dict incr domains [clock_root [[$flop findITerm CLK] getNet]]
  }
  if {[dict keys $domains] ne [list $expected]} {
    lappend faults "chain $index is clocked by [join [lmap {clock count} $domains {string cat "$clock ($count)"}] {, }], not $expected alone"
  }

  # The first stage of a synchronizer may feed only its second stage
  foreach flop $flops successor [lrange $flops 1 end] {
    set name [plain $flop]
    if {![dict exists $first_stages $name]} continue
    if {$successor eq ""} {
      lappend faults "chain $index ends on synchronizer first stage $name"
    } elseif {$successor ne [dict get $first_stages $name]} {
      lappend faults "chain $index takes synchronizer first stage $name on to [plain $successor]"
    }
  }

  lappend chains [list $index [llength $flops] $parity $expected]
  puts [format "scan_chains: chain %2d  %-8s  %5d flops  parity %s" $index $expected [llength $flops] \
    [expr {$parity ? "odd" : "even"}]]
}

# ---------------------------------------------------------------- totals
if {$ports != 16} {
  lappend faults "$ports scan_in ports, not 16"
}
if {$plain_flops > 0} {
  lappend faults "$plain_flops flops without scan"
}
if {[dict size $first_stages] == 0} {
  lappend faults "no synchronizer found by name, so chain ends are unchecked"
}
if {[dict size $chained] != $scan_flops} {
  lappend faults "[dict size $chained] of $scan_flops scan flops on a chain"
}
puts "scan_chains: [llength $chains] of $ports chains traced, [dict size $chained] of $scan_flops scan flops, [dict size $first_stages] synchronizers"

# ---------------------------------------------------------------- description
set description [open $::env(SCAN_CHAINS) w]
puts $description "# Generated by scripts/scan_chains.tcl from $netlist"
puts $description "# chain  length  parity  clock"
foreach chain $chains {
  puts $description [format "%-7d  %-6d  %-6d  %s" {*}$chain]
}
close $description

foreach fault $faults {
  puts "scan_chains: FAIL $fault"
}
if {[llength $faults] > 0} {
  exit 1
}
