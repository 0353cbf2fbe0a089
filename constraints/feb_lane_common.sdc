# clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads, as at the top's own ports
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.010 [all_outputs]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# both ends of every lane port are registers next to the pins, the lane's inside it and the
# top's in the channel band below it. the lane keeps 30% of the period (2.55 ns at 8.51 ns)
# for its pin buffer and the register at the pin, and the top gets 70% (5.96 ns) for its own
# clock to output, about 2 mm of buffered wire between the claim table and an outer lane,
# and its pin logic
set outside [expr {0.7 * $clk_period}]

# window stream
set_input_delay {*}$core_clock -max $outside [get_ports {win_valid win_first win_data*}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {win_valid win_first win_data*}]
set_output_delay {*}$core_clock -max $outside [get_ports win_credit]
set_output_delay {*}$core_clock -min 0.0 [get_ports win_credit]

# context reads and claims
set claim_outputs [get_ports {clm_req clm_op clm_tag* clm_kind* clm_ts* clm_bin* clm_coarse*}]
set_output_delay {*}$core_clock -max $outside $claim_outputs
set_output_delay {*}$core_clock -min 0.0 $claim_outputs
set_input_delay {*}$core_clock -max $outside [get_ports {clm_ack clm_grant clm_ctx*}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {clm_ack clm_grant clm_ctx*}]

# window results
set result_outputs [get_ports {est_valid est_tag* est_ctx* est_final est_result* est_cycles*}]
set_output_delay {*}$core_clock -max $outside $result_outputs
set_output_delay {*}$core_clock -min 0.0 $result_outputs
set_input_delay {*}$core_clock -max $outside [get_ports est_ack]
set_input_delay {*}$core_clock -min 0.0 [get_ports est_ack]

# settings
set_input_delay {*}$core_clock -max $outside [get_ports cfg_cand_max*]
set_input_delay {*}$core_clock -min 0.0 [get_ports cfg_cand_max*]

# memory bist
set bist_inputs [get_ports {bist_mode bist_men bist_wen bist_ren bist_addr* bist_pattern* bist_check bist_clear}]
set_input_delay {*}$core_clock -max $outside $bist_inputs
set_input_delay {*}$core_clock -min 0.0 $bist_inputs
set_output_delay {*}$core_clock -max $outside [get_ports bist_fail*]
set_output_delay {*}$core_clock -min 0.0 [get_ports bist_fail*]

# scan chains, wired straight to the top's scan ports
set_input_delay {*}$core_clock -max $outside [get_ports scan_in*]
set_input_delay {*}$core_clock -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_clock -max $outside [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0.0 [get_ports scan_out*]

# core reset
# rst_n comes from the top's reset synchronizer and reaches every lane register after the pin,
# so the lane keeps half the period for its reset tree
set_input_delay {*}$core_clock -max [expr {0.5 * $clk_period}] [get_ports rst_n]
set_input_delay {*}$core_clock -min 0.0 [get_ports rst_n]
