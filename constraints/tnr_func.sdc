# ----------------------------------------------------------------------------
# tnr_func.sdc    Functional mode constraints (ps, fF)
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk  -period 1000  [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 30  [get_clocks clk]
set_clock_uncertainty -hold  8   [get_clocks clk]
set_clock_uncertainty -setup 200 [get_clocks pclk]
set_clock_uncertainty -hold  8   [get_clocks pclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan mode is off in functional operation. scan_en is left free, so the
# flow also sees and repairs the shift paths.
set_case_analysis 0 [get_ports scan_mode]

# ----------------------------------------------------------------------------
# Port electrical environment
# ----------------------------------------------------------------------------

# Every input, clocks included, is driven by a BUFx4f and every output
# sees 5 fF (one BUFx4f input plus about 20 um of wire)
set_driving_cell -lib_cell BUFx4f_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set_max_transition 200 [current_design]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they get 10% each way
set sram_cells [get_lib_cells {*/fakeram7_2048x39 */fakeram_256x128 */fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ----------------------------------------------------------------------------
# Port budgets, counted from the mean clock arrival at the registers
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock  [at_mean_arrival pclk]

set pixel_inputs  [get_ports {pix_in_valid pix_in_data[*] pix_in_plane[*] pix_in_tile[*] pix_in_weight[*] pix_out_ready}]
set pixel_outputs [get_ports {pix_in_ready pix_out_valid pix_out_data[*] pix_out_last}]
set_input_delay  {*}$core_clock -max 650 $pixel_inputs
set_input_delay  {*}$core_clock -min 0   $pixel_inputs
set_output_delay {*}$core_clock -max 650 $pixel_outputs
set_output_delay {*}$core_clock -min 0   $pixel_outputs

set axi_inputs  [get_ports {axi_awready axi_wready axi_bresp[*] axi_bvalid axi_arready axi_rdata[*] axi_rresp[*] axi_rlast axi_rvalid}]
set axi_outputs [get_ports {axi_aw*[*] axi_awvalid axi_wdata[*] axi_wstrb[*] axi_wlast axi_wvalid axi_bready axi_ar*[*] axi_arvalid axi_rready}]
set_input_delay  {*}$core_clock -max 450 $axi_inputs
set_input_delay  {*}$core_clock -min 0   $axi_inputs
set_output_delay {*}$core_clock -max 450 $axi_outputs
set_output_delay {*}$core_clock -min 0   $axi_outputs

set apb_inputs  [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay  {*}$apb_clock -max 4000 $apb_inputs
set_input_delay  {*}$apb_clock -min 0    $apb_inputs
set_output_delay {*}$apb_clock -max 4000 $apb_outputs
set_output_delay {*}$apb_clock -min 0    $apb_outputs

# Scan pins carry only shift data, which the shift mode times. Here they get
# a fifth of the period as external delay, so that the flow sees their paths
# and a chain end far from its pin still meets them. Chain 31 is the APB
# domain's. scan_en changes well ahead of a capture edge, so it gets 200 ps.
set core_scan_inputs  {}
set core_scan_outputs {}
for {set chain 0} {$chain < 31} {incr chain} {
  lappend core_scan_inputs  [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$core_clock -max 200 [get_ports scan_en]
set_input_delay  {*}$core_clock -min 0   [get_ports scan_en]
set_input_delay  {*}$core_clock -max 200 $core_scan_inputs
set_input_delay  {*}$core_clock -min 0   $core_scan_inputs
set_output_delay {*}$core_clock -max 200 $core_scan_outputs
set_output_delay {*}$core_clock -min 0   $core_scan_outputs
set_input_delay  {*}$apb_clock  -max 2000 [get_ports {scan_in[31]}]
set_input_delay  {*}$apb_clock  -min 0    [get_ports {scan_in[31]}]
set_output_delay {*}$apb_clock  -max 2000 [get_ports {scan_out[31]}]
set_output_delay {*}$apb_clock  -min 0    [get_ports {scan_out[31]}]

# scan_en also reaches the pclk flops of chain 31, where the crossing bound
# below would count the core tree's mean arrival against it. Those paths get
# the 2000 ps of chain 31 instead.
set_max_delay 2000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks pclk]

# ----------------------------------------------------------------------------
# Reset inputs
# ----------------------------------------------------------------------------

# rst_n is an asynchronous input. The core reset synchronizer samples it, so
# both of its edges reach the core three clk edges later, and the ready
# outputs are low from the fourth edge. One core period bounds its spread,
# and it has no hold relation to any clock. The zero input delay only names
# its clock, since the bound replaces the budget.
set_input_delay {*}$core_clock 0 [get_ports rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# presetn is sampled in the same way by the APB reset synchronizer. One APB
# period bounds its spread, with no hold relation.
set_input_delay {*}$apb_clock 0 [get_ports presetn]
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

# Configuration and status cross between pclk and clk as held words under a
# four-phase request and acknowledge through two-stage synchronizers. One
# core period bounds the skew between the bits of a word, far below the
# handshake's several cycles, and the crossing has no hold relation.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Status and acknowledge go back from clk to pclk the same way.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
