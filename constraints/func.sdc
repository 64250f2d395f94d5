# yasawa_l2 functional mode

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 1072 [get_ports clk]
create_clock -name cfg_clk -period 2144 [get_ports cfg_clk]
set_clock_uncertainty -setup 32 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so their delays take 10% each way
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# Test controls
# Hold scan_en low, so the scan flops capture functional data
set_case_analysis 0 [get_ports scan_en]
# Hold test_mode low, so the clock gates follow their enables
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
set_load 5 [all_outputs]

# North edge: crossbar request, response and invalidation
set clk_outside [at_mean_arrival clk]
set north_inputs [get_ports -filter "direction == input" {req_* rsp_* inv_*}]
set north_outputs [get_ports -filter "direction == output" {req_* rsp_* inv_*}]
set_input_delay {*}$clk_outside -max 697 $north_inputs
set_input_delay {*}$clk_outside -min 0 $north_inputs
set_output_delay {*}$clk_outside -max 697 $north_outputs
set_output_delay {*}$clk_outside -min 0 $north_outputs

# South edge: AXI4 master to the memory controller
set south_inputs [get_ports -filter "direction == input" m_axi_*]
set south_outputs [get_ports -filter "direction == output" m_axi_*]
set_input_delay {*}$clk_outside -max 430 $south_inputs
set_input_delay {*}$clk_outside -min 0 $south_inputs
set_output_delay {*}$clk_outside -max 430 $south_outputs
set_output_delay {*}$clk_outside -min 0 $south_outputs

# West edge: AXI4-Lite, interrupt and test
set cfg_outside [at_mean_arrival cfg_clk]
set west_inputs [get_ports -filter "direction == input" {s_axil_* test_mode scan_en scan_in*}]
set west_outputs [get_ports -filter "direction == output" {s_axil_* irq scan_out*}]
set_input_delay {*}$cfg_outside -max 1072 $west_inputs
set_input_delay {*}$cfg_outside -min 0 $west_inputs
set_output_delay {*}$cfg_outside -max 1072 $west_outputs
set_output_delay {*}$cfg_outside -min 0 $west_outputs

# Scan ports
# Give scan_in a second clk cycle, because a chain may start on a clk flop and
# scan_en = 0 deselects every scan input in this mode
set_multicycle_path -setup -end 2 -from [get_ports scan_in*]
# Keep the hold check of scan_in on the launch edge
set_multicycle_path -hold -end 1 -from [get_ports scan_in*]
# Give scan_out a second clk cycle, because a chain may end on a clk flop and
# nothing samples scan_out while scan_en is low
set_multicycle_path -setup -start 2 -to [get_ports scan_out*]
# Keep the hold check of scan_out on the launch edge
set_multicycle_path -hold -start 1 -to [get_ports scan_out*]

# Resets
# Give each reset a start on its own clock, so the synchronizer inputs count as
# timed endpoints. The bound below replaces their setup check.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock cfg_clk [get_ports cfg_rst_n]
# Bound rst_n and cfg_rst_n to 1072 ps from the pin, because both are asserted
# asynchronously and released through synchronizers
set_max_delay -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}] 1072
# Cut hold from the resets, since the synchronizers absorb any arrival time
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# Slice strap
# Give slice_id a start on clk, so the flops it feeds count as timed endpoints.
# The bound below replaces their setup check.
set_input_delay 0 -clock clk [get_ports slice_id*]
# Bound slice_id instead of timing it against a clock, because it is strapped at the chip level
set_max_delay -ignore_clock_latency -from [get_ports slice_id*] 1072
# Cut hold from slice_id, because it never changes while the clocks run
set_false_path -hold -from [get_ports slice_id*]
