# Tile constraints, functional mode (times in ps, loads in fF)

# Core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Scan enable is held low in functional operation, so the scan multiplexers
# and the clock gates' test enables stay out of the functional paths.
set_case_analysis 0 [get_ports scan_en]

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets count from the mean clock arrival at the tile's registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Broadcast buses, control word, own constituent and reset
# Each comes from a repeater register in the spine. Max 350 ps is the
# repeater's clock-to-output at SS (about 60 ps) plus up to 290 ps of
# buffered wire to the farthest tile edge of its half, which leaves 620 ps
# after uncertainty for the tile to reach its port registers. Min 30 ps is
# the repeater's clock-to-output at FF with no credit for the wire.
set broadcast [get_ports {w_word[*] k_bus[*] v_bus[*] c_bus[*] ctl_word[*] c_own[*] rst_n}]
set_input_delay {*}$outside -max 350 $broadcast
set_input_delay {*}$outside -min 30 $broadcast

# Key, value and layer-2 output words
# Each bit goes into a gather chain register in the spine in front of the
# tile. Max 300 ps covers the buffered wire from the tile edge (about 80 ps),
# the chain's select multiplexer (40 ps), setup (40 ps) and 140 ps for the
# top's placement, which leaves the tile 700 ps from its output registers.
# Min -20 ps holds the output 20 ps past the edge for the gather register's
# hold time and the skew between the two trees.
set gathered [get_ports {k_word[*] v_word[*] x_word[*]}]
set_output_delay {*}$outside -max 300 $gathered
set_output_delay {*}$outside -min -20 $gathered

# Scan ports
# The chains of the tiles are joined in the spine, so they get the same
# budgets as the buses on either side.
set_input_delay {*}$outside -max 350 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 30 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 300 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min -20 [get_ports {scan_out[*]}]
