if {![info exists mode]} {
  set mode func
}
set core_period 8.333
source constraints/clocks.sdc

# TEST CONTROLS
# Scan and the test clock muxes are off in functional operation, so both controls are held low.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# SAMPLE BUS
# The board sees each clock at its pad, so the sample and JTAG budgets count from the clock's pin edge.
# The host port counts from its forwarded clock.
set sample_inputs [get_ports {smp_sync smp_i[*] smp_q[*]}]
set_input_delay -clock clk_smp -max 15.0 $sample_inputs
set_input_delay -clock clk_smp -min 0.0 $sample_inputs

# HOST PORT
set host_inputs [get_ports {host_rx_data[*] host_rx_valid host_tx_ready}]
set_input_delay {*}[at_mean_arrival clk_host_fwd] -max 13.5 $host_inputs
set_input_delay {*}[at_mean_arrival clk_host_fwd] -min 0.0 $host_inputs

set host_outputs [get_ports {host_tx_data[*] host_tx_valid host_rx_ready}]
set_output_delay {*}[at_mean_arrival clk_host_fwd] -max 11.0 $host_outputs
set_output_delay {*}[at_mean_arrival clk_host_fwd] -min 0.0 $host_outputs

# JTAG
set jtag_inputs [get_ports {jtag_tms jtag_tdi}]
set_input_delay -clock clk_tck -max 40.0 $jtag_inputs
set_input_delay -clock clk_tck -min 0.0 $jtag_inputs
set_output_delay -clock clk_tck -max 40.0 [get_ports jtag_tdo]
set_output_delay -clock clk_tck -min 0.0 [get_ports jtag_tdo]

# BOUNDARY SCAN
# host_clk carries clk_host_fwd and is data only in EXTEST, where the tester reads it on TCK.
set_output_delay -clock clk_tck -max 40.0 [get_ports host_clk]
set_output_delay -clock clk_tck -min 0.0 [get_ports host_clk]

# RESETS
set_input_delay 0.0 -clock clk_core [get_ports rst_n]
set_input_delay 0.0 -clock clk_tck [get_ports jtag_trst_n]

# rst_n is asynchronous to every clock and is released through a synchroniser in each domain.
# One core period keeps the release of all first stages within a cycle of each other.
set_max_delay 8.333 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# TRST is released while TMS is high, so the TAP stays in Test-Logic-Reset whichever TCK edge sees it first.
set_max_delay 50.0 -ignore_clock_latency -from [get_ports jtag_trst_n]
set_false_path -hold -from [get_ports jtag_trst_n]

# SAMPLE FIFO CROSSING
# Gray pointers cross both ways through two-flop synchronisers and the FIFO words are read under the synchronised pointer.
# One core period bounds the skew between pointer bits. The scan chains are stitched by place, so a chain can also pass
# between a sample register and a host register, a path that is idle with scan_en low; the same bound covers it.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_smp] -to [get_clocks {clk_core clk_host}]
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks {clk_core clk_host}] -to [get_clocks clk_smp]
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks {clk_core clk_host}]
set_false_path -hold -from [get_clocks {clk_core clk_host}] -to [get_clocks clk_smp]

# SCAN INPUTS
# smp_i[7:0] also feed the first flop of each scan chain, which runs on clk_core. With scan_en low that
# path is idle; a bound above the sample bus budget keeps it from reading as a failed crossing.
set_max_delay 25.0 -ignore_clock_latency -from [get_ports {smp_i[*]}] -to [get_clocks clk_core]
set_false_path -hold -from [get_ports {smp_i[*]}] -to [get_clocks clk_core]

# TEST ACCESS PORT CROSSINGS
# BIST select and start enter the core through two-flop synchronisers, one core period apart at most.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_tck] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_tck] -to [get_clocks clk_core]

# The BIST status leaves through the TAP's own synchronisers, and the boundary-scan cells sample pads and core
# outputs that the TAP holds still; half a TCK period bounds both, port delays included.
set_max_delay 50.0 -ignore_clock_latency -from [get_clocks {clk_core clk_smp clk_host clk_host_fwd}] -to [get_clocks clk_tck]
set_false_path -hold -from [get_clocks {clk_core clk_smp clk_host clk_host_fwd}] -to [get_clocks clk_tck]

# In EXTEST the boundary-scan update cells drive the host pads, which the tester reads a TCK period later.
set_max_delay 50.0 -ignore_clock_latency -from [get_clocks clk_tck] -to [get_clocks clk_host_fwd]
set_false_path -hold -from [get_clocks clk_tck] -to [get_clocks clk_host_fwd]
