set_units -time ps -capacitance fF

# clocks
create_clock -name core_clk -period 800 [get_ports core_clk]
create_clock -name cfg_clk -period 1600 [get_ports cfg_clk]
create_clock -name rx_clk_a -period 2559.744 [get_ports rx_clk_a]
create_clock -name rx_clk_b -period 2559.744 [get_ports rx_clk_b]
create_clock -name rx_clk_i -period 2559.744 [get_ports rx_clk_i]
create_clock -name tx_clk -period 2559.744 [get_ports tx_clk]

set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -setup 53 [get_clocks cfg_clk]
set_clock_uncertainty -setup 75 [get_clocks {rx_clk_a rx_clk_b rx_clk_i tx_clk}]
set_clock_uncertainty -hold 8 [all_clocks]

# test ports held off in functional mode
set_case_analysis 0 [get_ports scan_en]
# test ports held off in functional mode
set_case_analysis 0 [get_ports scan_mode]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the SRAMs have a typical view only, so their delays are an estimate with a wider derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
# the SRAMs have a typical view only, so their delays are an estimate with a wider derate
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_*]

# boundary drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# core_clk: fabric streams and time load
set outside [at_mean_arrival core_clk]
set fabric_inputs [get_ports -filter "direction == input" fab_*]
set fabric_outputs [get_ports -filter "direction == output" fab_*]
set_input_delay {*}$outside -max 440 $fabric_inputs
set_input_delay {*}$outside -min 0 $fabric_inputs
set_output_delay {*}$outside -max 440 $fabric_outputs
set_output_delay {*}$outside -min 0 $fabric_outputs

# cfg_clk: AXI4-Lite
set outside [at_mean_arrival cfg_clk]
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$outside -max 980 $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set_output_delay {*}$outside -max 980 $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs

# rx_clk_a, rx_clk_b, rx_clk_i: PCS receive
foreach port {a b i} {
  set outside [at_mean_arrival rx_clk_$port]
  set_input_delay {*}$outside -max 1000 [get_ports "pcs_rx_${port}_*"]
  set_input_delay {*}$outside -min 0 [get_ports "pcs_rx_${port}_*"]
}

# tx_clk: PCS transmit
set outside [at_mean_arrival tx_clk]
set_output_delay {*}$outside -max 1000 [get_ports pcs_tx_*]
set_output_delay {*}$outside -min 0 [get_ports pcs_tx_*]

# scan ports, idle in this mode, at 40% of the period of each chain's clock
foreach chain {0 1 2 3 4 5 6 7} clock {core_clk core_clk core_clk cfg_clk rx_clk_a rx_clk_b rx_clk_i tx_clk} budget {320 320 320 640 1024 1024 1024 1024} {
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside -max $budget [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside -max $budget [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
}

# Gray buses
# every bit of a pointer or time copy is bounded at 400 ps from its last launching register to the first
# synchronizer stage, so the bits of one count arrive within the 400 ps skew limit
foreach {launch capture} {
  *u_rx_buffer.wr_gray* *u_rx_buffer.u_wr_pointer.stage*
  *u_rx_buffer.rd_gray* *u_rx_buffer.u_rd_pointer.stage*
  *u_tx_buffer.wr_gray* *u_tx_buffer.u_wr_pointer.stage*
  *u_tx_buffer.rd_gray* *u_tx_buffer.u_rd_pointer.stage*
  *time_copy.local_gray* *time_copy.u_sync.stage*
} {
  # asynchronous Gray bus, 400 ps from the launching register
  set_max_delay 400 -ignore_clock_latency -from [get_cells $launch] -to [get_cells $capture]
  # no hold relation between asynchronous clocks
  set_false_path -hold -from [get_cells $launch] -to [get_cells $capture]
}

# other crossings
foreach foreign {rx_clk_a rx_clk_b rx_clk_i tx_clk} {
  # buffer words, clearing flags, valid flags and grid samples held stable by their handshakes, 800 ps at most
  set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks $foreign]
  # buffer words, clearing flags, valid flags and grid samples held stable by their handshakes, 800 ps at most
  set_max_delay 800 -ignore_clock_latency -from [get_clocks $foreign] -to [get_clocks core_clk]
  # no hold relation between asynchronous clocks
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks $foreign]
  # no hold relation between asynchronous clocks
  set_false_path -hold -from [get_clocks $foreign] -to [get_clocks core_clk]
}

# raw resets
set reset_ports [get_ports {core_rst_n cfg_rst_n tx_rst_n rx_rst_a_n rx_rst_b_n rx_rst_i_n}]
# asserted asynchronously and released through a synchronizer in every domain that sees it
set_max_delay 800 -from $reset_ports
# asserted asynchronously, no hold relation to any clock
set_false_path -hold -from $reset_ports
