foreach name {IR_LEVEL IR_DB IR_LIBS IR_SDC IR_VOLTS IR_SCALE IR_LIMIT_PCT IR_TOTAL_LIMIT_PCT IR_DIR IR_REPORT PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "ir_report: $name is not set"
  }
}
set level $::env(IR_LEVEL)
if {$level ni {partition top}} {
  error "ir_report: IR_LEVEL is $level, not partition or top"
}
foreach file [list $::env(IR_DB) $::env(IR_SDC) {*}$::env(IR_LIBS)] {
  if {![file exists $file]} {
    error "ir_report: missing $file"
  }
}

foreach library $::env(IR_LIBS) {
  read_liberty $library
}
read_db $::env(IR_DB)
set ::env(SDC_MODE) func
read_sdc $::env(IR_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# the platform gives M8 and M9 no resistance; these are the extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

if {[info exists ::env(IR_SPEF)] && $::env(IR_SPEF) ne ""} {
  read_spef $::env(IR_SPEF)
  set parasitics "extracted ([file tail $::env(IR_SPEF)])"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

set block [ord::get_db_block]
set volts $::env(IR_VOLTS)
set scale $::env(IR_SCALE)
set limit $::env(IR_LIMIT_PCT)
set total_limit $::env(IR_TOTAL_LIMIT_PCT)
set out $::env(IR_DIR)
file mkdir $out

# peak workload as the specification estimates it: random descriptors, updates and enqueue words on every
# lane, so data inputs toggle half the cycles; test and configuration inputs stay at rest
set_power_activity -input -activity 0.5
set quiet_ports [get_ports -quiet {scan_en test_mode mbist_run drop_clear cfg_* scan_in* tck tms tdi trst_n s_axi_*}]
if {[llength $quiet_ports]} {
  set_power_activity -input_ports $quiet_ports -activity 0 -duty 0
}
set held_ports [get_ports -quiet {rst_n s_axi_aresetn upd_valid* desc_valid* enq_in_valid* s_axi_bready s_axi_rready}]
if {[llength $held_ports]} {
  set_power_activity -input_ports $held_ports -activity 0 -duty 1
}

# each macro counts 2 mW in place of its own view's power; at the top each partition counts its own run's total
set macro_watts 0.002
set partition_watts 0.0
set partition_drops {}
if {$level eq "top"} {
  set partition_report $::env(IR_PARTITION_REPORT)
  if {![file exists $partition_report]} {
    error "ir_report: missing the partition's report $partition_report"
  }
  set file [open $partition_report]
  set text [read $file]
  close $file
  if {![regexp -line {^power: ([0-9.]+) mW} $text -> partition_mw]} {
    error "ir_report: no power line in $partition_report"
  }
  set partition_watts [expr {$partition_mw / 1000.0}]
  foreach net {VDD VSS} {
    if {![regexp -line "^$net: .* (\[0-9.\]+)% at \[0-9.\]+ times peak" $text -> percent]} {
      error "ir_report: no $net drop in $partition_report"
    }
    dict set partition_drops $net $percent
  }
}
set macros 0
set partitions 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[$master getName] eq "efd_part"} {
    set_pdnsim_inst_power -inst [$inst getName] -power $partition_watts
    incr partitions
  } else {
    set_pdnsim_inst_power -inst [$inst getName] -power $macro_watts
    incr macros
  }
}

# cell power from the timer, with the blocks' own views taken out
with_output_to_variable power_text {report_power}
set file [open $out/power.txt w]
puts $file $power_text
close $file
set cell_watts ""
set block_watts 0.0
foreach line [split $power_text "\n"] {
  if {[regexp {^(Macro|Total)\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> group watts]} {
    if {$group eq "Macro"} {
      set block_watts $watts
    } else {
      set cell_watts $watts
    }
  }
}
if {$cell_watts eq ""} {
  error "ir_report: no total in the power report:\n$power_text"
}
set cell_watts [expr {$cell_watts - $block_watts}]
set total_watts [expr {$cell_watts + $macros * $macro_watts + $partitions * $partition_watts}]

# sources: the partition is fed over its supply pins; the top from bumps on a 50 um pitch, VDD and VSS
# alternating, each over its whole pad
set source_options {}
if {$level eq "top"} {
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set die_width [expr {double([$die xMax]) / $dbu}]
  set die_height [expr {double([$die yMax]) / $dbu}]
  set pitch $::env(IR_BUMP_PITCH)
  set pad $::env(IR_BUMP_PAD)
  set columns [expr {int(($die_width - $pad) / $pitch) + 1}]
  if {[info exists ::env(IR_BUMP_COLUMNS)] && $::env(IR_BUMP_COLUMNS) ne ""} {
    set columns $::env(IR_BUMP_COLUMNS)
  }
  set rows [expr {int(($die_height - $pad) / $pitch) + 1}]
  set x0 [expr {($die_width - ($columns - 1) * $pitch) / 2}]
  set y0 [expr {($die_height - ($rows - 1) * $pitch) / 2}]
  foreach net {VDD VSS} {
    set file [open $out/bumps_$net.csv w]
    for {set column 0} {$column < $columns} {incr column} {
      for {set row 0} {$row < $rows} {incr row} {
        if {(($column + $row) % 2 == 0) == ($net eq "VDD")} {
          puts $file [format "%.3f, %.3f, %.1f, %.3f" [expr {$x0 + $column * $pitch}] [expr {$y0 + $row * $pitch}] \
            $pad [expr {$net eq "VDD" ? $volts : 0.0}]]
        }
      }
    }
    close $file
    dict set source_options $net [list -vsrc $out/bumps_$net.csv]
  }
} else {
  foreach net {VDD VSS} {
    dict set source_options $net [list -source_type FULL]
  }
}

# static drop is linear in the load current, so the drop at 1.25 times peak is 1.25 times the drop at peak
set report [open $::env(IR_REPORT) w]
puts $report "level: $level, [file tail $::env(IR_DB)], typical corner at $volts V, parasitics $parasitics"
puts $report "activity: the specification's peak workload, data inputs toggling half the cycles (no simulation read)"
puts $report [format "load: %d macros at %.1f mW, %d partitions at %.2f mW, cells %.2f mW" $macros \
  [expr {$macro_watts * 1000}] $partitions [expr {$partition_watts * 1000}] [expr {$cell_watts * 1000}]]
puts $report [format "power: %.2f mW at peak" [expr {$total_watts * 1000}]]
set failures 0
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $volts : 0.0}]
  with_output_to_variable result {
    analyze_power_grid -net $net {*}[dict get $source_options $net] -voltage_file $out/$net.voltage.csv
  }
  set worst ""
  foreach line [split $result "\n"] {
    regexp {Worstcase IR drop:\s*([0-9.eE+-]+)\s*V} $line -> worst
  }
  if {$worst eq ""} {
    error "ir_report: no worst drop in the analysis of $net:\n$result"
  }
  set scaled [expr {$worst * $scale}]
  set percent [expr {100.0 * $scaled / $volts}]
  set verdict [expr {$percent <= $limit ? "pass" : "FAIL"}]
  if {$verdict ne "pass"} {
    incr failures
  }
  puts $report [format "%s: %.2f mV at peak, %.2f mV, %.3f%% at %.2f times peak, limit %.1f%%, %s" $net \
    [expr {$worst * 1000}] [expr {$scaled * 1000}] $percent $scale $limit $verdict]
  if {$level eq "top"} {
    set sum [expr {$percent + [dict get $partition_drops $net]}]
    set verdict [expr {$sum <= $total_limit ? "pass" : "FAIL"}]
    if {$verdict ne "pass"} {
      incr failures
    }
    puts $report [format "%s levels: partition %.3f%% and top %.3f%%, %.3f%% in total, limit %.1f%%, %s" $net \
      [dict get $partition_drops $net] $percent $sum $total_limit $verdict]
  }
}
puts $report [expr {$failures == 0 ? "IR PASS" : "IR FAIL"}]
close $report

set file [open $::env(IR_REPORT)]
puts [read $file]
close $file
if {$failures} {
  error "ir_report: $failures drops over their limits"
}
