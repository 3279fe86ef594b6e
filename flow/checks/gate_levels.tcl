# Queue table clock gating by level: gate chain, clock arrival and clock power of every flop
# With VCD set the session runs at one corner on the dump's window and reports power and gate
# activity; without it, clock arrival at each corner of CORNERS.
source flow/common/checks.tcl
source flow/common/corners.tcl

read_db $::env(INPUT)
source flow/common/timing.tcl
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF)
}
set unit_prefix [expr {[info exists ::env(UNIT)] ? $::env(UNIT) : "u_table."}]
set out $::env(OUT)
set period_s [sta::time_ui_sta [get_property [get_clocks clk] period]]

# Clock chain of one clock input
# Walks from a clock input up to the port through buffers, inverters and clock gates, and returns
# the driving instances from the root down. Chains are cached by net.
array set chain_of_net {}
proc clock_chain {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "gate_levels: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no net"
  }
  set name [$net getName]
  if {[info exists ::chain_of_net($name)]} {
    return $::chain_of_net($name)
  }
  set driver ""
  foreach other [$net getITerms] {
    if {[$other getIoType] eq "OUTPUT"} {
      set driver $other
    }
  }
  if {$driver eq ""} {
    if {[llength [$net getBTerms]] == 0} {
      error "gate_levels: clock net $name has neither a driver nor a port"
    }
    set ::chain_of_net($name) {}
    return {}
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  set input ""
  if {[string match ICG* $master]} {
    set input [$inst findITerm CLK]
  } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
    set input [$inst findITerm A]
  } else {
    error "gate_levels: clock net $name driven by [$inst getName] ($master), neither buffer nor gate"
  }
  set chain [concat [clock_chain $input] [list [plain_name $inst]]]
  set ::chain_of_net($name) $chain
  return $chain
}

# Names as the netlist writes them, without the database's escapes
proc plain_name {inst} {
  string map {\\ ""} [$inst getName]
}

proc gate_kind {name} {
  set master [[[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]] getMaster]
  if {![string match ICG* [$master getName]]} {
    return ""
  }
  if {[regexp {^u_table\.g_entry\[[0-9]+\]\.u_gate} $name]} {
    return entry
  }
  if {[string match {clockgate$*} $name]} {
    return inserted
  }
  return other
}

# Structure and level of each flop
# A buffer's level is the kind of the nearest gate above it in the chain, or the root.
set block [ord::get_db_block]
set flops {}
array set group_of {}
array set chain_of {}
array set level_of_buffer {}
array set units_of_buffer {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential]} {
    continue
  }
  set name [plain_name $inst]
  if {[string match ICG* [$master getName]]} {
    continue
  }
  set clock_pin ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK clk rclk wclk}} {
      set clock_pin $iterm
    }
  }
  if {$clock_pin eq ""} {
    continue
  }
  set chain [clock_chain $clock_pin]
  set mine [string match "${unit_prefix}*" $name]
  set kinds {}
  set above root
  foreach cell $chain {
    set kind [gate_kind $cell]
    if {$kind ne ""} {
      lappend kinds $kind
      set above $kind
    } else {
      lappend level_of_buffer($cell) $above
      set units_of_buffer($cell,$mine) 1
    }
  }
  if {!$mine} {
    continue
  }
  set group [expr {[llength $kinds] ? [join $kinds +] : "none"}]
  lappend flops $name
  set group_of($name) $group
  set chain_of($name) $chain
}
if {[llength $flops] == 0} {
  error "gate_levels: no flop under $unit_prefix"
}
set groups [lsort -unique [lmap flop $flops {set group_of($flop)}]]

set file [open $out w]
puts $file "flops under $unit_prefix: [llength $flops]"
foreach group $groups {
  set members [lsearch -all -inline -exact [lmap flop $flops {set group_of($flop)}] $group]
  puts $file "group $group flops [llength $members]"
}

# Flat names hold brackets, which a pattern would take as a set of characters.
proc pattern_of {name} {
  string map {[ \\[ ] \\]} $name
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

if {![info exists ::env(VCD)]} {
  # Clock arrival at each flop's clock pin, rising edge, late and early
  foreach corner $corners {
    foreach group [concat $groups all] {
      set late {}
      set early {}
      foreach flop $flops {
        if {$group ne "all" && $group_of($flop) ne $group} {
          continue
        }
        set pin [get_pins "[pattern_of $flop]/CLK"]
        lappend late [get_property $pin arrival_max_rise]
      }
      set late [lsort -real $late]
      puts $file [format "arrival %s %s flops %d min %.1f mean %.1f max %.1f skew %.1f" \
        $corner $group [llength $late] [lindex $late 0] [mean $late] [lindex $late end] \
        [expr {[lindex $late end] - [lindex $late 0]}]]
    }
  }
  close $file
  puts "GATE LEVELS DONE"
  exit
}

# Power on the dump's window, as in the idle power check
delete_clock [all_clocks]
read_vcd -scope $::env(VCD_SCOPE) -begin_time $::env(BEGIN) -end_time $::env(END) $::env(VCD)

# Cells to price: the queue table's flops, every gate on their chains, and buffers by level.
# Buffers that also feed other units are "shared" and are listed apart.
set cells $flops
array set role_of {}
foreach flop $flops {
  set role_of($flop) "flops behind $group_of($flop)"
  foreach cell $chain_of($flop) {
    set kind [gate_kind $cell]
    if {$kind ne ""} {
      set role_of($cell) "gates $kind"
    } elseif {[info exists units_of_buffer($cell,0)]} {
      set role_of($cell) "buffers shared with other units"
    } else {
      set levels [lsort -unique $level_of_buffer($cell)]
      set role_of($cell) "buffers behind [join $levels ,]"
    }
  }
}
set cells [array names role_of]

set report [file rootname $out].instances
sta::redirect_file_begin $report
report_power -instances [get_cells [lmap cell $cells {pattern_of $cell}]] -digits 6
sta::redirect_file_end

array set power {}
array set count {}
set parsed 0
set lines [open $report]
while {[gets $lines line] >= 0} {
  if {[regexp {^\s*([-0-9.e+]+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s+(\S+)$} $line -> internal switching leakage total name]} {
    set name [string map {\\ ""} $name]
    if {![info exists role_of($name)]} {
      error "gate_levels: unexpected instance $name in the power report"
    }
    set role $role_of($name)
    set power($role) [expr {[info exists power($role)] ? $power($role) + $total : $total}]
    incr count($role)
    incr parsed
  }
}
close $lines
if {$parsed != [llength $cells]} {
  error "gate_levels: $parsed power lines for [llength $cells] cells"
}
foreach role [lsort [array names power]] {
  puts $file [format "power %-40s cells %5d mW %.5f" $role $count($role) [expr {$power($role) * 1e3}]]
}

# Open share of each gate kind: gated clock transitions against two a period
foreach kind {entry inserted other} {
  set shares {}
  foreach cell $cells {
    if {$role_of($cell) ne "gates $kind"} {
      continue
    }
    set activity [get_property [get_pins "[pattern_of $cell]/GCLK"] activity]
    lappend shares [expr {[lindex $activity 0] * $period_s / 2.0}]
  }
  if {[llength $shares]} {
    set shares [lsort -real $shares]
    puts $file [format "open %s gates %d mean %.4f min %.4f max %.4f" $kind [llength $shares] [mean $shares] \
      [lindex $shares 0] [lindex $shares end]]
  }
}
close $file
puts "GATE LEVELS DONE"
