# ----------------------------------------------------------------------------
# pins.tcl    Port placement by interface and side
# ----------------------------------------------------------------------------

source [file dirname [info script]]/regions.tcl

# Port names of a list of signals, each bus in bit order
proc tnr::ports {signals} {
  set block [ord::get_db_block]
  set names {}
  foreach signal $signals {
    set bits {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {$name eq $signal || [regexp "^${signal}\\\[\\d+\\\]\$" $name]} {
        lappend bits $name
      }
    }
    if {![llength $bits]} {
      error "pins: no port $signal"
    }
    lappend names {*}[lsort -command tnr::by_index $bits]
  }
  return $names
}

# Pins in a row along one edge, starting at position and moving by step
proc tnr::place_row {names edge position step} {
  set track 0.048
  foreach name $names {
    set along [expr {0.012 + round(($position - 0.012) / $track) * $track}]
    switch $edge {
      west  { set location [list 0.0 $along];                set layer M4; set size {0.240 0.024} }
      east  { set location [list $tnr::die_side $along];     set layer M4; set size {0.240 0.024} }
      south { set location [list $along 0.0];                set layer M5; set size {0.024 0.240} }
      north { set location [list $along $tnr::die_side];     set layer M5; set size {0.024 0.240} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# West: pixel input, centered on the lower region
set lower_middle [expr {($tnr::core_y0 + $tnr::north_band_y0) / 2}]
set west_pins [tnr::ports {pix_in_valid pix_in_ready pix_in_plane pix_in_tile pix_in_data pix_in_weight}]
set west_step 0.96
tnr::place_row $west_pins west \
  [expr {$lower_middle + $west_step * ([llength $west_pins] - 1) / 2}] -$west_step

# East: pixel output, centered on the lower region
set east_pins [tnr::ports {pix_out_valid pix_out_ready pix_out_last pix_out_data}]
set east_step 0.96
tnr::place_row $east_pins east \
  [expr {$lower_middle + $east_step * ([llength $east_pins] - 1) / 2}] -$east_step

# South: AXI between the prefetch and outgoing pairs, the read channels
# on the prefetch side and the write channels on the outgoing side
set south_pins [tnr::ports {
  axi_rdata axi_rresp axi_rlast axi_rvalid axi_rready
  axi_araddr axi_arlen axi_arsize axi_arburst axi_arvalid axi_arready
  axi_awaddr axi_awlen axi_awsize axi_awburst axi_awvalid axi_awready
  axi_bresp axi_bvalid axi_bready
  axi_wstrb axi_wlast axi_wvalid axi_wready axi_wdata
}]
set south_room [expr {$tnr::outgoing_x0 - $tnr::prefetch_x1 - 6.0}]
set south_step [expr {floor($south_room / [llength $south_pins] / 0.048) * 0.048}]
if {$south_step < 0.144} {
  error "pins: [llength $south_pins] AXI pins do not fit in $south_room um"
}
tnr::place_row $south_pins south \
  [expr {$tnr::center_x - $south_step * ([llength $south_pins] - 1) / 2}] $south_step

# North: clock, APB and scan in the gap between the base-store corners,
# with clk at the center where the tree starts
set north_west_pins [tnr::ports {
  presetn pclk apb_pslverr apb_pready apb_prdata apb_pwdata apb_pwrite
  apb_penable apb_psel apb_paddr scan_in
}]
set north_east_pins [tnr::ports {rst_n scan_mode scan_en scan_out}]
set north_room [expr {$tnr::north_east_x0 - $tnr::north_west_x1 - 6.0}]
set north_slots [expr {2 * max([llength $north_west_pins], [llength $north_east_pins]) + 1}]
set north_step [expr {min(0.432, floor($north_room / $north_slots / 0.048) * 0.048)}]
if {$north_step < 0.144} {
  error "pins: north pins do not fit in $north_room um"
}
tnr::place_row clk north $tnr::center_x 0
tnr::place_row $north_west_pins north [expr {$tnr::center_x - $north_step}] -$north_step
tnr::place_row $north_east_pins north [expr {$tnr::center_x + $north_step}] $north_step
