set block [ord::get_db_block]
set db [ord::get_db]

set excluded {}
if {[info exists ::env(SCAN_EXCLUDE)]} {
  set excluded $::env(SCAN_EXCLUDE)
}
proc is_excluded {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_swap: the port scan_en drives no net"
}

# SDFH is DFFHQN with a scan mux: same drive, same QN, plus SE and SI
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {![string match DFF* $master_name]} {
    continue
  }
  if {[is_excluded $name $excluded]} {
    lappend kept $name
    continue
  }
  if {![regexp {^DFFHQNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> drive suffix]} {
    error "scan_swap: $name is a $master_name, which has no scan twin"
  }
  set twin [$db findMaster "SDFHx${drive}_$suffix"]
  if {$twin eq "NULL"} {
    error "scan_swap: no SDFHx${drive}_$suffix for $name"
  }

  # the twin has more pins than the flop, so it is made anew and takes over the nets and the name
  set scan_flop [odb::dbInst_create $block $twin "${name}_scan"]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}

puts "scan_swap: $swapped flops swapped, [llength $kept] left out by SCAN_EXCLUDE"
