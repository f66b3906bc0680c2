# times in ps, capacitance in fF

# clocks
# In scan shift the tester drives every clock at 10 ns on its own port.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_axi -period 10000 [get_ports clk_axi]
create_clock -name clk_afe -period 10000 [get_ports clk_afe]

# The block comes with its clock trees built.
set_propagated_clock [all_clocks]

# uncertainty
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# shift mode
# Scan enable and scan mode are high, so the flops shift and the reset synchronizers follow their ports.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# reference registers
# Port budgets count from the mean clock arrival at the block's registers, as in the functional mode.
set reference_pins [file join [file dirname [info script]] pirita_fde_reference_pins.sdc]
if {![file exists $reference_pins]} {
  error "$reference_pins is missing: read the boundary constraints from the views folder"
}
source $reference_pins

proc from_registers {clock} {
  list -clock $clock -reference_pin [get_pins $::reference_pin($clock)]
}

# south: scan chains
# Chains 0 to 13 shift on clk_core, chain 14 on clk_afe and chain 15 on clk_axi.
proc chain_ports {direction first last} {
  set names {}
  for {set chain $first} {$chain <= $last} {incr chain} {
    lappend names "$direction\[$chain\]"
  }
  get_ports $names
}

foreach {clock first last} {clk_core 0 13 clk_afe 14 14 clk_axi 15 15} {
  set_input_delay {*}[from_registers $clock] -max 3000 [chain_ports scan_in $first $last]
  set_input_delay {*}[from_registers $clock] -min 0 [chain_ports scan_in $first $last]
  set_output_delay {*}[from_registers $clock] -max 3000 [chain_ports scan_out $first $last]
  set_output_delay {*}[from_registers $clock] -min 0 [chain_ports scan_out $first $last]
}

# west: afe samples
set afe_inputs [get_ports {afe_data[*] afe_valid afe_cef_start}]
set_input_delay {*}[from_registers clk_afe] -max 3000 $afe_inputs
set_input_delay {*}[from_registers clk_afe] -min 0 $afe_inputs

# east: soft bits
set soft_bit_outputs [get_ports {sb_soft[*] sb_valid sb_frame_start sb_frame_end}]
set_output_delay {*}[from_registers clk_core] -max 3000 $soft_bit_outputs
set_output_delay {*}[from_registers clk_core] -min 0 $soft_bit_outputs

# north: axi4-lite
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}[from_registers clk_axi] -max 3000 $axi_inputs
set_input_delay {*}[from_registers clk_axi] -min 0 $axi_inputs
set_output_delay {*}[from_registers clk_axi] -max 3000 $axi_outputs
set_output_delay {*}[from_registers clk_axi] -min 0 $axi_outputs

# resets and the crossing FIFO
# The three clocks come from separate tester channels in shift too, so the crossings keep their functional bounds.
source [file join [file dirname [info script]] pirita_fde_crossings.sdc]
