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
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set volts $::env(IR_VOLTS)
set report $::env(REPORT)
set out $::env(IR_DIR)

# peak workload: a random descriptor on every lane and two notices each cycle toggle the inputs half the cycles
set_power_activity -input -activity 0.5

# each flow-state macro counts 2 mW and each partition its own estimate, in place of what their views carry
set macro_watts 0.002
set partition_watts [expr {$::env(IR_PARTITION_MW) / 1000.0}]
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
report_power > $out/power.txt

# bump sites on a 50 um grid centred on the die, wherever a whole pad fits, VDD and VSS alternating as on a
# chessboard; each feeds the net over the whole of its pad
set pitch $::env(BUMP_PITCH)
set pad $::env(BUMP_PAD)
set columns [expr {int(($die_width - $pad) / $pitch) + 1}]
if {[info exists ::env(BUMP_COLUMNS)] && $::env(BUMP_COLUMNS) ne ""} {
  set columns $::env(BUMP_COLUMNS)
}
set rows [expr {int(($die_height - $pad) / $pitch) + 1}]
set x0 [expr {($die_width - ($columns - 1) * $pitch) / 2}]
set y0 [expr {($die_height - ($rows - 1) * $pitch) / 2}]
set sites {VDD {} VSS {}}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set net [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
    dict lappend sites $net [list [expr {$x0 + $column * $pitch}] [expr {$y0 + $row * $pitch}]]
  }
}

# M9 straps of a net under a pad, as feed points for sign-off: every 4 um along each strap within the pad
proc strap_points {net_name x y pad} {
  global block dbu
  set points {}
  set half [expr {$pad / 2.0}]
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
        continue
      }
      set center [expr {double([$wire xMin] + [$wire xMax]) / 2 / $dbu}]
      if {abs($center - $x) > $half} {
        continue
      }
      for {set offset [expr {-$half + 2.0}]} {$offset < $half} {set offset [expr {$offset + 4.0}]} {
        lappend points [format {["M9", %.3f, %.3f]} $center [expr {$y + $offset}]]
      }
    }
  }
  return $points
}

set sources [open $out/bump_sources.toml w]
foreach net {VDD VSS} {
  set file [open $out/bumps_$net.csv w]
  set points {}
  foreach site [dict get $sites $net] {
    lassign $site x y
    puts $file [format "%.3f, %.3f, %.1f, %.3f" $x $y $pad [expr {$net eq "VDD" ? $volts : 0.0}]]
    lappend points {*}[strap_points $net $x $y $pad]
  }
  close $file
  if {[llength $points] == 0} {
    error "ir_drop: no M9 strap of $net lies under its bumps"
  }
  puts $sources "sources.$net = \[[join $points {, }]\]"
}
close $sources

set file [open $report w]
puts $file [format "bumps: %d sites at %.0f um pitch, pads %.0f um, %d VDD and %d VSS" \
  [expr {$columns * $rows}] $pitch $pad [llength [dict get $sites VDD]] [llength [dict get $sites VSS]]]
puts $file [format "loads: %d flow-state macros at %.1f mW, %d partitions at %.1f mW, cells as report_power" \
  $macros [expr {$macro_watts * 1000}] $partitions [expr {$partition_watts * 1000}]]
close $file
exec grep -i "^total" $out/power.txt >> $report

foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $volts : 0.0}]
  with_output_to_variable result {
    analyze_power_grid -net $net -vsrc $out/bumps_$net.csv -voltage_file $out/$net.voltage.csv
  }
  set worst ""
  foreach line [split $result "\n"] {
    if {[regexp -nocase {worst.*ir drop\s*:?\s*([0-9.eE+-]+)\s*(m?V)} $line -> value unit]} {
      set worst [expr {$unit eq "mV" ? $value / 1000.0 : $value}]
    }
  }
  if {$worst eq ""} {
    error "ir_drop: no worst drop in the analysis of $net:\n$result"
  }
  set file [open $report a]
  puts $file $result
  puts $file [format "%s: worst drop %.2f mV, %.2f%% of %.2f V" $net [expr {$worst * 1000}] [expr {100 * $worst / $volts}] $volts]
  close $file
}
