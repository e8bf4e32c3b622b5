set mode shift
set core_period 40.0
source constraints/clocks.sdc

# TEST CONTROLS
# Test mode puts every scanned domain on clk_core. scan_en stays free, so shift and capture are timed together.
set_case_analysis 1 [get_ports test_mode]

# TESTER PORTS
# The tester sees each clock at its pad, so the budgets count from the clock's pin edge.
set tester_inputs [get_ports {scan_en rst_n smp_clk smp_sync smp_i[*] smp_q[*] host_rx_data[*] host_rx_valid host_tx_ready}]
set_input_delay -clock clk_core -max 10.0 $tester_inputs
set_input_delay -clock clk_core -min 0.0 $tester_inputs

set tester_outputs [get_ports {host_tx_data[*] host_tx_valid host_rx_ready host_clk}]
set_output_delay -clock clk_core -max 10.0 $tester_outputs
set_output_delay -clock clk_core -min 0.0 $tester_outputs

# JTAG
set jtag_inputs [get_ports {jtag_tms jtag_tdi}]
set_input_delay -clock clk_tck -max 40.0 $jtag_inputs
set_input_delay -clock clk_tck -min 0.0 $jtag_inputs
set_output_delay -clock clk_tck -max 40.0 [get_ports jtag_tdo]
set_output_delay -clock clk_tck -min 0.0 [get_ports jtag_tdo]

set_input_delay 0.0 -clock clk_tck [get_ports jtag_trst_n]

# TRST is released while TMS is high, so the TAP stays in Test-Logic-Reset whichever TCK edge sees it first.
set_max_delay 50.0 -ignore_clock_latency -from [get_ports jtag_trst_n]
set_false_path -hold -from [get_ports jtag_trst_n]

# TEST ACCESS PORT CROSSINGS
# BIST select and start enter the core through two-flop synchronisers, one core period apart at most.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_tck] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_tck] -to [get_clocks clk_core]

# The BIST status leaves through the TAP's own synchronisers, and the boundary-scan cells sample pads and core
# outputs that the TAP holds still; half a TCK period bounds both, port delays included.
set_max_delay 50.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_tck]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_tck]

# In EXTEST the boundary-scan update cells drive the host pads, which the tester reads a TCK period later.
set_max_delay 50.0 -ignore_clock_latency -from [get_clocks clk_tck] -to $tester_outputs
set_false_path -hold -from [get_clocks clk_tck] -to $tester_outputs
