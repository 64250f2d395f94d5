# yasawa_l2 scan shift mode

source /opt/signoff/sdc.tcl

# Clocks
# One shift clock reaches the block on both clock pins, because the chip's clock
# controller switches clk and cfg_clk to it
create_clock -name scan_clk -period 10000 [get_ports {clk cfg_clk}]
set_clock_uncertainty -setup 32 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so their delays take 10% each way
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# Test controls
# Hold scan_en high, so every scan flop takes its scan input and the macros stay idle
set_case_analysis 1 [get_ports scan_en]
# Hold test_mode high, so the clock gates pass the clock
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
set_load 5 [all_outputs]

# Every port at half the shift period
set scan_outside [at_mean_arrival scan_clk]
set timed_inputs [get_ports -filter "direction == input" {req_* rsp_* inv_* m_axi_* s_axil_* test_mode scan_en scan_in*}]
set timed_outputs [all_outputs]
set_input_delay {*}$scan_outside -max 5000 $timed_inputs
set_input_delay {*}$scan_outside -min 0 $timed_inputs
set_output_delay {*}$scan_outside -max 5000 $timed_outputs
set_output_delay {*}$scan_outside -min 0 $timed_outputs

# Resets
# Give the resets a start on the shift clock, so the synchronizer inputs count as
# timed endpoints. The bound below replaces their setup check.
set_input_delay 0 -clock scan_clk [get_ports {rst_n cfg_rst_n}]
# Bound rst_n and cfg_rst_n to 1072 ps from the pin, because both are asserted
# asynchronously and released through synchronizers
set_max_delay -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}] 1072
# Cut hold from the resets, since the synchronizers absorb any arrival time
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# Slice strap
# Give slice_id a start on the shift clock, so the flops it feeds count as timed
# endpoints. The bound below replaces their setup check.
set_input_delay 0 -clock scan_clk [get_ports slice_id*]
# Bound slice_id instead of timing it against a clock, because it is strapped at the chip level
set_max_delay -ignore_clock_latency -from [get_ports slice_id*] 1072
# Cut hold from slice_id, because it never changes while the clocks run
set_false_path -hold -from [get_ports slice_id*]
