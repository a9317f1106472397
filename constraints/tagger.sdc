# Top constraints, functional mode (times in ps, loads in fF)

# Clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The weight SRAM has a typical view only, so its own delays take 10%.
set weight_sram [get_cells u_wmem.u_sram]
set_timing_derate -early -cell_delay 0.90 $weight_sram
set_timing_derate -late -cell_delay 1.10 $weight_sram

# Scan enable is held low in functional operation, so the scan multiplexers
# stay out of the functional paths.
set_case_analysis 0 [get_ports scan_en]

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports {tag_valid tag_jet[*] tag_score[*]}]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set port [at_mean_arrival cfg_clk]

# West constituent stream
set stream_in [get_ports {cin_valid cin_first cin_data[*]}]
set_input_delay {*}$core -max 400 $stream_in
set_input_delay {*}$core -min 0 $stream_in

# East tag stream
set stream_out [get_ports {tag_valid tag_jet[*] tag_score[*]}]
set_output_delay {*}$core -max 450 $stream_out
set_output_delay {*}$core -min 0 $stream_out

# North register port
set port_in [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set port_out [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$port -max 4000 $port_in
set_input_delay {*}$port -min 0 $port_in
set_output_delay {*}$port -max 4000 $port_out
set_output_delay {*}$port -min 0 $port_out

# Scan ports
# Scan data moves only in shift mode (tagger_shift.sdc, 10 ns). The scan
# inputs still reach the first flop of each chain at the functional clock,
# so they get the stream's budget, which costs a few buffers at most.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core -max 400 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
# scan_en is held low here, but the flow frees it to build its buffer tree,
# which then has to reach every scan enable within the cycle.
set_input_delay {*}$core -max 200 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$port -max 400 [get_ports {scan_in[8]}]
set_input_delay {*}$port -min 0 [get_ports {scan_in[8]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core -max 4000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_output_delay {*}$port -max 4000 [get_ports {scan_out[8]}]
set_output_delay {*}$port -min 0 [get_ports {scan_out[8]}]
# The tester ignores the scan outputs outside shift mode, so they carry
# their shift budgets and are not timed at the functional clock.
set_false_path -to [get_ports {scan_out[*]}]

# Resets
# rst_n and cfg_rst_n are asynchronous and enter two-flop synchronizers.
# Each is referred to its own clock, bounded to one core cycle to the first
# stage, so that the pin is kept near its synchronizer, and has no hold
# relation to the clock.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$port 0 [get_ports cfg_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n] -to [get_cells u_rst_sync.sync_meta_q*]
# rst_n has no clock, so its hold check is meaningless.
set_false_path -hold -from [get_ports rst_n]
# Bound on cfg_rst_n, as for rst_n above.
set_max_delay 1000 -ignore_clock_latency -from [get_ports cfg_rst_n] -to [get_cells u_cfg_rst_sync.sync_meta_q*]
# cfg_rst_n has no clock, so its hold check is meaningless.
set_false_path -hold -from [get_ports cfg_rst_n]

# Register port crossings
# cfg_clk and clk are asynchronous. The request and the acknowledge are
# four-phase levels that each pass a two-flop synchronizer. The transfer
# fields change only when a request starts and are read by the core only
# after the synchronized request, at least two core cycles later. The read
# data is a core register that holds while the acknowledge is up and is
# sampled only after the synchronized acknowledge, at least one cfg_clk
# cycle later. Every crossing is therefore bounded to one core cycle,
# without clock latency, and none has a hold relation.

# Request into the core's synchronizer
set_max_delay 1000 -ignore_clock_latency -from [get_cells u_cfg_port.xfer_req*] -to [get_cells u_regs.u_req_sync.sync_meta_q*]
# No hold relation across the request synchronizer
set_false_path -hold -from [get_cells u_cfg_port.xfer_req*] -to [get_cells u_regs.u_req_sync.sync_meta_q*]

# Transfer fields, qualified by the synchronized request
set transfer_fields [get_cells {u_cfg_port.xfer_we* u_cfg_port.xfer_addr* u_cfg_port.xfer_wdata*}]
set_max_delay 1000 -ignore_clock_latency -from $transfer_fields -to [get_clocks clk]
# No hold relation for the held transfer fields
set_false_path -hold -from $transfer_fields -to [get_clocks clk]

# Acknowledge into the port's synchronizer
set_max_delay 1000 -ignore_clock_latency -from [get_cells u_regs.xfer_ack*] -to [get_cells u_cfg_port.u_ack_sync.sync_meta_q*]
# No hold relation across the acknowledge synchronizer
set_false_path -hold -from [get_cells u_regs.xfer_ack*] -to [get_cells u_cfg_port.u_ack_sync.sync_meta_q*]

# Read data, qualified by the synchronized acknowledge
set read_data [get_cells u_regs.xfer_rdata*]
set_max_delay 1000 -ignore_clock_latency -from $read_data -to [get_clocks cfg_clk]
# No hold relation for the held read data
set_false_path -hold -from $read_data -to [get_clocks cfg_clk]
