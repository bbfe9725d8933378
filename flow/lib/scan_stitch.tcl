# ----------------------------------------------------------------------------
# scan_stitch.tcl    Scan chains stitched by location
# ----------------------------------------------------------------------------

source [file dirname [info script]]/trace.tcl

set block  [ord::get_db_block]
set chains $::env(TNR_SCAN_CHAINS)
set limit  $::env(TNR_SCAN_MAX_LENGTH)

# Scan flops by clock domain
set domains {}
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set domain [tnr::clock_domain $inst]
  if {$domain ni {clk pclk}} {
    error "scan_stitch: [$inst getName] is clocked from '$domain'"
  }
  dict set domains [$inst getName] $domain
  dict lappend flops $domain $inst
}

# Chain 31 holds the APB domain, chains 0 to 30 the core domain
set apb_flops  [dict get $flops pclk]
set core_flops [dict get $flops clk]
set core_chains [expr {$chains - 1}]
if {[llength $apb_flops] > $limit} {
  error "scan_stitch: [llength $apb_flops] pclk flops need more than one chain"
}
if {[llength $core_flops] > $core_chains * $limit} {
  error "scan_stitch: [llength $core_flops] clk flops exceed $core_chains chains of $limit"
}

proc tnr::west_first {a b} {
  return [expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}]
}
proc tnr::north_first {a b} {
  return [expr {[lindex [$b getLocation] 1] - [lindex [$a getLocation] 1]}]
}
proc tnr::south_first {a b} {
  return [expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}]
}

# Order one chain: down the west half of its stripe, then up the east
# half, so that it starts and ends near the scan pins on the north edge
proc tnr::order {insts} {
  set by_x [lsort -command tnr::west_first $insts]
  set half [expr {[llength $by_x] / 2}]
  set down [lsort -command tnr::north_first [lrange $by_x 0 [expr {$half - 1}]]]
  set up   [lsort -command tnr::south_first [lrange $by_x $half end]]
  return [concat $down $up]
}

# Cut the core domain into vertical stripes of equal flop count
set by_x [lsort -command tnr::west_first $core_flops]
set groups {}
set total [llength $by_x]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last  [expr {($chain + 1) * $total / $core_chains - 1}]
  lappend groups [tnr::order [lrange $by_x $first $last]]
}
lappend groups [tnr::order $apb_flops]

# Net on an iterm, made if the pin is open
proc tnr::net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Stitch: scan_in to SI, QN to the next SI, the last QN to scan_out
set report {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lindex $groups $chain]
  if {![llength $members]} {
    error "scan_stitch: chain $chain is empty"
  }

  # No chain ends on a synchronizer's first stage
  set last [lindex $members end]
  if {[tnr::first_stage $last $domains]} {
    for {set k [expr {[llength $members] - 2}]} {$k >= 0} {incr k -1} {
      if {![tnr::first_stage [lindex $members $k] $domains]} {
        break
      }
    }
    set members [concat [lreplace $members $k $k] [list [lindex $members $k]]]
  }

  # Each scan input reaches its chain through a buffer at the pin
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set port_net [$scan_in getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in_chain$chain"]
    $scan_in connect $port_net
  }
  set in_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_in_buffer$chain"]
  set previous [odb::dbNet_create $block "scan_in_buffered$chain"]
  [$in_buffer findITerm A] connect $port_net
  [$in_buffer findITerm Y] connect $previous
  $in_buffer setLocation {*}[[$scan_in getBBox] ll]
  $in_buffer setPlacementStatus PLACED
  foreach inst $members {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [tnr::net_of [$inst findITerm QN] "[$inst getName]_scan_qn"]
  }

  # The RTL ties scan_out low. The chain end drives the port through a
  # buffer at the pin instead.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  if {$tied ne "NULL"} {
    $scan_out disconnect
    foreach iterm [$tied getITerms] {
      set cell [$iterm getInst]
      if {[string match TIE* [[$cell getMaster] getName]] && [llength [$tied getITerms]] == 1} {
        odb::dbInst_destroy $cell
      }
    }
    if {![llength [$tied getITerms]] && ![llength [$tied getBTerms]]} {
      odb::dbNet_destroy $tied
    }
  }
  set out_net [odb::dbNet_create $block "scan_out_chain$chain"]
  $scan_out connect $out_net
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  $buffer setLocation {*}[[$scan_out getBBox] ll]
  $buffer setPlacementStatus PLACED

  lappend report [list $chain [dict get $domains [[lindex $members 0] getName]] [llength $members]]
}

# Supply pins of the new buffers
global_connect

foreach entry $report {
  puts [format "scan chain %2d  %-4s %4d flops" {*}$entry]
}
