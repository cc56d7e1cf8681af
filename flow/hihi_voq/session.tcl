source flow/hihi_voq/setup.tcl
source flow/voq_port/corners.tcl
suppress_message STA 1111
suppress_message STA 1140

# the kit and the partition's views at the slow and fast corners in one session, so that repair
# sees setup and hold at once
proc read_top_corners {} {
  read_corners {slow fast}
  foreach corner {slow fast} {
    read_liberty -corner $corner $::abstract_dir/voq_port_$corner.lib
  }
}

# the top's long clock wires run on M7. with the kit's M5 estimate the partitions' clock pins came
# 41 ps later at the slow corner than extraction gave, against 22 ps at the strip's registers, and
# the M7 figures put both within 6 ps of it.
proc read_top_rc {} {
  uplevel #0 source flow/lib/rc.tcl
  set_wire_rc -clock -layer M7
}

# a stage after the tree, from the database of the one before with both corners and the built clock
proc open_stage {previous} {
  read_db $::build_dir/$previous.odb
  read_top_corners
  read_top_rc
  set ::clock_tree_built 1
  read_constraints $::sdc
}

# scan_en and test_mode are free for electrical and hold repair, so the shift paths get hold repair
# too. setup is repaired in the functional mode alone, since the scan ports have 10 ns in shift.
# the line and fabric nets keep no repeater (see the placement), so their own slack is the
# partition budget's and the resizer leaves them alone.
proc repair_corners {} {
  repair_electrical
  repair_timing -setup -setup_margin 15 -repair_tns 100
  repair_hold
}

proc repair_electrical {} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design -slew_margin 20 -cap_margin 20
  read_constraints $::sdc
}

proc repair_hold {} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_timing -hold -hold_margin 30
  read_constraints $::sdc
}

# clock balance between the levels

proc pin_arrival {pin corner} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1]
  return [expr {[dict get $times clk $corner] * 1e12}]
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# a partition's registers are clocked at its pin arrival plus its own mean latency, which is read
# from the routed partition in a session of its own
proc read_partition_latency {} {
  set message [exec openroad -threads 4 -no_init -no_splash -exit flow/hihi_voq/partition_clock.tcl 2>@1]
  if {![regexp {partition clock latency: slow (\S+) fast (\S+)} $message - slow fast]} {
    stage_error "no partition clock latency: [lrange [split $message \n] end-5 end]"
  }
  set ::inside [dict create slow $slow fast $fast]
}

proc partition_arrivals {corner} {
  lmap inst [partitions] {expr {[pin_arrival [$inst getName]/clk $corner] + [dict get $::inside $corner]}}
}

# the tap above a register, found up its clock tree
proc clock_zone_of {inst} {
  set pin [$inst findITerm CLK]
  for {set depth 0} {$depth < 12} {incr depth} {
    set driver ""
    foreach other [[$pin getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[regexp {^clock_zone_(west|centre|east)$} [$driver getName] - zone]} {
      return $zone
    }
    set pin [$driver findITerm A]
    if {$pin eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc zone_means {corner} {
  set times {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    set zone [clock_zone_of [sta::sta_to_db_inst [$pin instance]]]
    if {$zone ne ""} {
      dict lappend times $zone [expr {[dict get $corners $corner] * 1e12}]
    }
  }
  dict map {zone values} $times {mean $values}
}

# the delay line ahead of a zone's tap, from the tap back to the trunk
proc delay_line {zone} {
  set block [ord::get_db_block]
  set line {}
  set pin [[$block findInst clock_zone_$zone] findITerm A]
  while 1 {
    set driver ""
    foreach other [[$pin getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![string match clock_zone_${zone}_delay_* [$driver getName]]} {
      return $line
    }
    lappend line $driver
    set pin [$driver findITerm A]
  }
}

proc add_delay {zone master} {
  set tap [[ord::get_db_block] findInst clock_zone_$zone]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [instance_center $tap] x y
  set name clock_zone_${zone}_delay_[incr ::delay_count]
  insert_buffer -buffer_cell $master -load_pins [list clock_zone_$zone/A] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name $name -net_name ${name}_clk
  lappend ::changed_nets [[[$tap findITerm A] getNet] getName]
}

# the buffer's loads move to its input net
proc remove_delay {inst} {
  set block [ord::get_db_block]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  lappend ::changed_nets [$input getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# the driver of an input pin, or ""
proc driver_of {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return ""
}

# the branch head above a partition's clock pin
proc clock_branch_of {inst} {
  set pin [$inst findITerm clk]
  for {set depth 0} {$depth < 12} {incr depth} {
    set driver [driver_of $pin]
    if {$driver eq ""} {
      return ""
    }
    if {[regexp {^clock_branch_([0-9]+)$} [$driver getName] - branch]} {
      return $branch
    }
    set pin [$driver findITerm A]
  }
  return ""
}

# the worse corner's spread, and a quarter of the other's, so that a branch that is early at one corner
# alone is still brought in while the other corner's spread stays
proc partition_spread {arrivals} {
  set spreads [lmap corner {slow fast} {
    set values [dict values [dict get $arrivals $corner]]
    expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
  }]
  expr {[tcl::mathfunc::max {*}$spreads] + 0.25 * [tcl::mathfunc::min {*}$spreads]}
}

# equal branches at both corners
# the tree stage equals the branch heads at the slow corner with estimated wires. with extracted
# wires a branch can still reach its partitions early at both corners, and an LVT or SLVT buffer
# ahead of its head is added while the predicted cost of the partitions' pin arrival (partition_spread)
# falls.
proc balance_branches {refresh} {
  set block [ord::get_db_block]
  set step {BUFx4_ASAP7_75t_L {24.1 14.1} BUFx4_ASAP7_75t_SL {20.5 13.3}}
  set branch_of {}
  foreach inst [partitions] {
    dict set branch_of [$inst getName] [clock_branch_of $inst]
  }
  for {set round 0} {$round < 8} {incr round} {
    set arrivals {}
    foreach corner {slow fast} {
      foreach inst [partitions] {
        dict set arrivals $corner [$inst getName] [pin_arrival [$inst getName]/clk $corner]
      }
    }
    set now [partition_spread $arrivals]
    set best ""
    foreach branch [lsort -unique [dict values $branch_of]] {
      foreach {kind delays} $step {
        set after $arrivals
        foreach corner {slow fast} delay $delays {
          dict for {name branch_name} $branch_of {
            if {$branch_name eq $branch} {
              dict set after $corner $name [expr {[dict get $arrivals $corner $name] + $delay}]
            }
          }
        }
        set cost [partition_spread $after]
        if {$cost < $now - 0.5 && ($best eq "" || $cost < [lindex $best 0])} {
          set best [list $cost $branch $kind]
        }
      }
    }
    if {$best eq ""} break
    lassign $best - branch kind
    set head [$block findInst clock_branch_$branch]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    lassign [instance_center $head] x y
    lappend ::changed_nets [[[$head findITerm A] getNet] getName]
    set name clock_branch_${branch}_delay_eco_$round
    insert_buffer -buffer_cell $kind -load_pins [list clock_branch_$branch/A] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name $name -net_name ${name}_clk
    puts [format "branch %s: %s ahead of its head, predicted cost %.1f ps from %.1f ps" $branch $kind [lindex $best 0] $now]
    eval $refresh
  }
}

# zone delay lines
# a zone's registers are brought to the partitions' register arrival with LVT and SLVT buffers ahead
# of its tap. from the slow to the fast corner an SLVT buffer's delay falls less than an LVT one's
# (20.5 to 13.3 ps against 24.1 to 14.1 ps in the line), so a mix of the two lets the strip follow
# the partitions' clock, which holds more wire, at both corners. each pass predicts every mix of up
# to 40 buffers of each kind from the zone's measured arrival, builds the one with the smallest
# worst offset from any partition at either corner, and measures again. refresh updates the
# parasitics of the changed nets.
proc zone_cost {zone_slow zone_fast} {
  expr {max($::partition_latest(slow) - $zone_slow, $zone_slow - $::partition_earliest(slow),
    $::partition_latest(fast) - $zone_fast, $zone_fast - $::partition_earliest(fast))}
}

proc balance_zones {refresh} {
  set kinds {BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_SL}
  set step {BUFx4_ASAP7_75t_L {24.1 14.1} BUFx4_ASAP7_75t_SL {20.5 13.3}}
  foreach corner {slow fast} {
    set arrivals [partition_arrivals $corner]
    set ::partition_earliest($corner) [tcl::mathfunc::min {*}$arrivals]
    set ::partition_latest($corner) [tcl::mathfunc::max {*}$arrivals]
  }
  foreach zone {west centre east} {
    for {set pass 0} {$pass < 3} {incr pass} {
      set zone_slow [dict get [zone_means slow] $zone]
      set zone_fast [dict get [zone_means fast] $zone]
      set line [delay_line $zone]
      set masters [lmap inst $line {[$inst getMaster] getName}]
      set count {}
      foreach kind $kinds {
        dict set count $kind [llength [lsearch -all -exact $masters $kind]]
      }
      set now [zone_cost $zone_slow $zone_fast]
      set best [list $now [dict values $count]]
      for {set lvt 0} {$lvt <= 40} {incr lvt} {
        for {set slvt 0} {$slvt <= 40} {incr slvt} {
          set after_slow $zone_slow
          set after_fast $zone_fast
          foreach kind $kinds wanted [list $lvt $slvt] {
            set more [expr {$wanted - [dict get $count $kind]}]
            lassign [dict get $step $kind] delay_slow delay_fast
            set after_slow [expr {$after_slow + $more * $delay_slow}]
            set after_fast [expr {$after_fast + $more * $delay_fast}]
          }
          set cost [zone_cost $after_slow $after_fast]
          if {$cost < [lindex $best 0] - 0.5} {
            set best [list $cost [list $lvt $slvt]]
          }
        }
      }
      if {[lindex $best 1] eq [dict values $count]} break

      # kinds are changed before buffers are added or removed
      lassign [lindex $best 1] lvt slvt
      set surplus [expr {[dict get $count BUFx4_ASAP7_75t_L] - $lvt}]
      set shortfall [expr {$slvt - [dict get $count BUFx4_ASAP7_75t_SL]}]
      foreach inst $line master $masters {
        if {$surplus > 0 && $shortfall > 0 && $master eq "BUFx4_ASAP7_75t_L"} {
          set to BUFx4_ASAP7_75t_SL
        } elseif {$surplus < 0 && $shortfall < 0 && $master eq "BUFx4_ASAP7_75t_SL"} {
          set to BUFx4_ASAP7_75t_L
        } else {
          continue
        }
        replace_cell [$inst getName] $to
        lappend ::changed_nets [[[$inst findITerm A] getNet] getName] [[[$inst findITerm Y] getNet] getName]
        set surplus [expr {$surplus - ($to eq "BUFx4_ASAP7_75t_SL" ? 1 : -1)}]
        set shortfall [expr {$shortfall - ($to eq "BUFx4_ASAP7_75t_SL" ? 1 : -1)}]
      }
      foreach kind $kinds more [list [expr {-$surplus}] $shortfall] {
        for {set k 0} {$k < $more} {incr k} {
          add_delay $zone $kind
        }
        for {set k 0} {$k < -$more} {incr k} {
          set line [delay_line $zone]
          remove_delay [lindex $line [lsearch -exact [lmap inst $line {[$inst getMaster] getName}] $kind]]
        }
      }
      eval $refresh
    }
    set masters [lmap inst [delay_line $zone] {[$inst getMaster] getName}]
    puts [format "zone %s: %d LVT and %d SLVT buffers ahead of its tap, %.1f and %.1f ps against partitions %.1f to %.1f and %.1f to %.1f ps" \
      $zone [llength [lsearch -all -exact $masters BUFx4_ASAP7_75t_L]] [llength [lsearch -all -exact $masters BUFx4_ASAP7_75t_SL]] \
      [dict get [zone_means slow] $zone] [dict get [zone_means fast] $zone] \
      $::partition_earliest(slow) $::partition_latest(slow) $::partition_earliest(fast) $::partition_latest(fast)]
  }
}

proc report_balance {file} {
  set lines [list [format "%-8s %10s %14s %12s %10s %s" corner "strip ps" "partitions ps" "spread ps" "offset ps" "zones ps"]]
  foreach corner {slow fast} {
    set arrivals [partition_arrivals $corner]
    set strip [mean_clock_arrival clk $corner]
    set zones [lmap {zone value} [zone_means $corner] {format "%s %.1f" $zone $value}]
    lappend lines [format "%-8s %10.1f %14.1f %12.1f %10.1f %s" $corner $strip [mean $arrivals] \
      [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}] [expr {$strip - [mean $arrivals]}] \
      [join $zones {, }]]
    lappend lines "  partitions: [lmap value $arrivals {format %.1f $value}]"
  }
  foreach zone {west centre east} {
    set kinds [lmap inst [delay_line $zone] {[$inst getMaster] getName}]
    lappend lines "zone $zone delay line: [llength [lsearch -all $kinds *_L]] LVT, [llength [lsearch -all $kinds *_SL]] SLVT"
  }
  lappend lines [format "partition latency from its clock pin: %.1f ps slow, %.1f ps fast" \
    [dict get $::inside slow] [dict get $::inside fast]]
  set channel [open [stage_file $file] w]
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]
}
