# Clock-gating share of the registers

read_db $::env(REPORT_ODB)
set block [ord::get_db_block]

# Follow a clock pin back through buffers and inverters to its clock gate or source
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return "open"
    }
    if {[llength [$net getBTerms]] > 0} {
      return "port"
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal] || [[$pin getMTerm] getIoType] eq "OUTPUT"} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      return "open"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *lgcp* $master]} {
      return "gate [$inst getName]"
    }
    if {![string match sg13g2_buf* $master] && ![string match sg13g2_inv* $master]} {
      return "cell $master"
    }
    set net [[$inst findITerm A] getNet]
  }
  error "clock gating: no source within 64 stages of [[$iterm getInst] getName]"
}

# Count the flops behind a clock gate
set flops 0
set gated 0
set gates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [string match *lgcp* [$master getName]]} {
    continue
  }
  incr flops
  set source [clock_source $clock]
  if {[lindex $source 0] eq "gate"} {
    incr gated
    dict incr gates [lindex $source 1]
  } elseif {[lindex $source 0] ni {port}} {
    error "clock gating: [$inst getName] is clocked from $source"
  }
}
if {$flops == 0} {
  error "clock gating: no flops found"
}

set report [open $::env(REPORT_FILE) w]
puts $report "flops $flops"
puts $report "gated_flops $gated"
puts $report [format "gated_share_pct %.1f" [expr {100.0 * $gated / $flops}]]
puts $report "clock_gates [dict size $gates]"
foreach gate [lsort [dict keys $gates]] {
  puts $report "gate $gate [dict get $gates $gate]"
}
close $report
puts [format "clock gating: %d of %d flops behind %d gates (%.1f%%)" $gated $flops [dict size $gates] [expr {100.0 * $gated / $flops}]]
