# times in ps, capacitance in fF

# clk_core
create_clock -name clk_core -period 909 [get_ports clk_core]

# clk_axi
# The chip divides clk_core by two ahead of the block and brings both clocks to the pins edge aligned.
create_generated_clock -name clk_axi -source [get_ports clk_core] -divide_by 2 [get_ports clk_axi]

# clk_afe
create_clock -name clk_afe -period 2272 [get_ports clk_afe]

# The block comes with its clock trees built.
set_propagated_clock [all_clocks]

# uncertainty
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# functional mode
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# reference registers
# Port budgets count from the mean clock arrival at the block's registers. For each clock, the register whose
# clock pin lies nearest that mean in the routed block is named in pirita_fde_reference_pins.sdc, which is
# written with the views and must stand beside this file.
set reference_pins [file join [file dirname [info script]] pirita_fde_reference_pins.sdc]
if {![file exists $reference_pins]} {
  error "$reference_pins is missing: read the boundary constraints from the views folder"
}
source $reference_pins

proc from_registers {clock} {
  list -clock $clock -reference_pin [get_pins $::reference_pin($clock)]
}

# west: afe samples
set afe_inputs [get_ports {afe_data[*] afe_valid afe_cef_start}]
set_input_delay {*}[from_registers clk_afe] -max 1000 $afe_inputs
set_input_delay {*}[from_registers clk_afe] -min 0 $afe_inputs

# east: soft bits
set soft_bit_outputs [get_ports {sb_soft[*] sb_valid sb_frame_start sb_frame_end}]
set_output_delay {*}[from_registers clk_core] -max 360 $soft_bit_outputs
set_output_delay {*}[from_registers clk_core] -min 0 $soft_bit_outputs

# north: axi4-lite
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}[from_registers clk_axi] -max 1000 $axi_inputs
set_input_delay {*}[from_registers clk_axi] -min 0 $axi_inputs
set_output_delay {*}[from_registers clk_axi] -max 1000 $axi_outputs
set_output_delay {*}[from_registers clk_axi] -min 0 $axi_outputs

# south: scan
# Chains 0 to 13 shift on clk_core, chain 14 on clk_afe and chain 15 on clk_axi. The scan enable is low in this
# mode, so the ports carry no data and get a nominal budget of a third of their clock.
proc chain_ports {direction first last} {
  set names {}
  for {set chain $first} {$chain <= $last} {incr chain} {
    lappend names "$direction\[$chain\]"
  }
  get_ports $names
}

foreach {clock first last budget} {clk_core 0 13 300 clk_afe 14 14 750 clk_axi 15 15 600} {
  set_input_delay {*}[from_registers $clock] -max $budget [chain_ports scan_in $first $last]
  set_input_delay {*}[from_registers $clock] -min 0 [chain_ports scan_in $first $last]
  set_output_delay {*}[from_registers $clock] -max $budget [chain_ports scan_out $first $last]
  set_output_delay {*}[from_registers $clock] -min 0 [chain_ports scan_out $first $last]
}

# resets and the crossing FIFO, the same in every mode
source [file join [file dirname [info script]] pirita_fde_crossings.sdc]
