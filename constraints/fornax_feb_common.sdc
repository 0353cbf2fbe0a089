# clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
create_clock -name tck -period $tck_period [get_ports tck]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk hclk tck}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.010 [all_outputs]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set bus_clock [at_mean_arrival hclk]
set test_clock [at_mean_arrival tck]

# sample stream
set_input_delay {*}$core_clock -max 3.4 [get_ports {s_valid s_data*}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {s_valid s_data*}]
set_output_delay {*}$core_clock -max 3.4 [get_ports s_ready]
set_output_delay {*}$core_clock -min 0.0 [get_ports s_ready]

# result stream
set_input_delay {*}$core_clock -max 4.3 [get_ports m_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports m_ready]
set_output_delay {*}$core_clock -max 4.3 [get_ports {m_valid m_data* m_last}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {m_valid m_data* m_last}]

# ahb-lite slave
# hresetn is asserted at any time but released on a rising hclk edge by the bus, so it takes the
# bus budget and its release is checked for recovery and removal at the port's registers
set bus_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hmastlock hready hwdata*}]
set_input_delay {*}$bus_clock -max 9.0 $bus_inputs
set_input_delay {*}$bus_clock -min 0.0 $bus_inputs
set_output_delay {*}$bus_clock -max 9.0 [get_ports {hreadyout hresp hrdata*}]
set_output_delay {*}$bus_clock -min 0.0 [get_ports {hreadyout hresp hrdata*}]

# test access port
# tdo and tdo_en leave a falling-edge register and are taken at the next rising edge, so the
# block has half a period less the 22 ns budget and the uncertainty (2.74 ns)
set_input_delay {*}$test_clock -max 22.0 [get_ports {tms tdi}]
set_input_delay {*}$test_clock -min 0.0 [get_ports {tms tdi}]
set_output_delay {*}$test_clock -max 22.0 [get_ports {tdo tdo_en}]
set_output_delay {*}$test_clock -min 0.0 [get_ports {tdo tdo_en}]

# scan chains: all on clk but the last, which is the hclk chain
set last_chain [expr {[llength [get_ports scan_in*]] - 1}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < $last_chain} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_clock -max [expr {0.4 * $clk_period}] $core_scan_in
set_input_delay {*}$core_clock -min 0.0 $core_scan_in
set_output_delay {*}$core_clock -max [expr {0.4 * $clk_period}] $core_scan_out
set_output_delay {*}$core_clock -min 0.0 $core_scan_out
set_input_delay {*}$bus_clock -max [expr {0.4 * $hclk_period}] [get_ports "scan_in\[$last_chain\]"]
set_input_delay {*}$bus_clock -min 0.0 [get_ports "scan_in\[$last_chain\]"]
set_output_delay {*}$bus_clock -max [expr {0.4 * $hclk_period}] [get_ports "scan_out\[$last_chain\]"]
set_output_delay {*}$bus_clock -min 0.0 [get_ports "scan_out\[$last_chain\]"]

# asynchronous resets
# rst_n is asserted at any time and reaches only the core reset synchronizer, which releases it
# (with test_mode high the registers take it straight), so its paths are bounded to one clk
# period in place of a recovery check against a clock it does not follow
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
# rst_n has no hold relation to any clock
set_false_path -hold -from [get_ports rst_n]
# trst_n clears the tap registers directly and rises only while tms is high or tck is
# stopped, so the controller stays in test-logic-reset and the path needs only a bound
set_max_delay -ignore_clock_latency $tck_period -from [get_ports trst_n]
# trst_n has no hold relation to tck
set_false_path -hold -from [get_ports trst_n]

# clock crossings
# register requests, held address, data and direction from hclk into clk: the request goes
# through a synchronizer and the held words are read only after it, so each path is bounded
# to the faster period and has no hold relation
set_max_delay -ignore_clock_latency [expr {min($clk_period, $hclk_period)}] -from [get_clocks hclk] -to [get_clocks clk]
# hclk to clk is asynchronous
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# register acknowledges, held read data and the core's ready flag from clk into hclk, bounded
# as above
set_max_delay -ignore_clock_latency [expr {min($clk_period, $hclk_period)}] -from [get_clocks clk] -to [get_clocks hclk]
# clk to hclk is asynchronous
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# bist request and settings from tck into clk: a four-phase handshake whose settings are
# captured only after the synchronized request, bounded to the faster period
set_max_delay -ignore_clock_latency [expr {min($clk_period, $tck_period)}] -from [get_clocks tck] -to [get_clocks clk]
# tck to clk is asynchronous
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
# bist acknowledge, run and refusal flags, and the result held stable with the acknowledge, from
# clk into tck, bounded as above
set_max_delay -ignore_clock_latency [expr {min($clk_period, $tck_period)}] -from [get_clocks clk] -to [get_clocks tck]
# clk to tck is asynchronous
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
