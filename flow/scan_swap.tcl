# Scan flop swap: every DFF becomes its SDF twin with SE on scan_en

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_en has no net"
}

# The kit's scan flops have QN only. A flop with Q (DFFHQx4, DFFLQx4) gets an inverter behind
# its new QN, so the logic after it sees the same polarity.
set swapped 0
set inverted 0
set scan_vt [expr {[info exists ::env(SCAN_FLOP_VT)] ? $::env(SCAN_FLOP_VT) : ""}]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])Q(N?)x(\d)_ASAP7_75t_(\w+)$} $master_name -> edge has_qn drive vt]} {
    if {[string match "DFF*" $master_name]} {
      error "[$inst getName]: $master_name has no scan twin"
    }
    continue
  }
  # Synchronizer stages keep their flavour, since LVT resolves metastability faster
  set flop_vt $vt
  if {$scan_vt ne "" && ![regexp {(^|\.)u_\w+_sync\.(stage1|q)|^u_(core|fab)_reset\.} [string map {\\ {}} [$inst getName]]]} {
    set flop_vt $scan_vt
  }
  set scan_master [$db findMaster "SDF${edge}x${drive}_ASAP7_75t_$flop_vt"]
  if {$scan_master eq "NULL"} {
    error "[$inst getName]: no SDF${edge}x${drive} for $master_name"
  }

  # odb swaps only between masters with the same pins, so the flop is built anew under its
  # own name and takes over the nets of D, CLK and QN (or Q).
  set name [$inst getName]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  foreach pin {D CLK} {
    if {![dict exists $nets $pin]} {
      error "$name: $pin is not connected"
    }
    [$inst findITerm $pin] connect [dict get $nets $pin]
  }
  set q_net ""
  if {$has_qn ne ""} {
    if {[dict exists $nets QN]} {
      [$inst findITerm QN] connect [dict get $nets QN]
    }
  } elseif {[dict exists $nets Q]} {
    set q_net [dict get $nets Q]
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped

  if {$q_net ne ""} {
    set inverter_master [$db findMaster "INVx2_ASAP7_75t_$vt"]
    set inverter [odb::dbInst_create $block $inverter_master "[$inst getName]_qn_inverter"]
    set qn_net [odb::dbNet_create $block "[$inst getName]_qn"]
    [$inst findITerm QN] connect $qn_net
    [$inverter findITerm A] connect $qn_net
    [$inverter findITerm Y] connect $q_net
    incr inverted
  }
}
puts "Scan swap: $swapped flops on scan_en, $inverted of them with an output inverter"
