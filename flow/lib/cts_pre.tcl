# ----------------------------------------------------------------------------
# cts_pre.tcl    Take the SRAM clock pins off the tree builder
# ----------------------------------------------------------------------------

source [file dirname [info script]]/trace.tcl

# The tree builder would put the SRAMs on a macro tree of their own and
# clock them well before the registers. Their clock pins are opened here
# and hung on the register tree by cts_post.tcl.
set ::tnr_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  set root [tnr::ungated_root [$clock_pin getNet]]
  if {$root eq ""} {
    error "cts_pre: the clock of [$inst getName] is gated or open"
  }
  lappend ::tnr_sram_clocks [list [$inst getName] $root]
  $clock_pin disconnect
}
puts "cts_pre: [llength $::tnr_sram_clocks] SRAM clock pins opened"
