# ice_tile functional mode

# Clock
create_clock -name clk -period 678.168 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan shift is off in functional mode, which also holds every clock gate's test enable low.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port budgets count from the mean clock arrival at the tile's registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Broadcast, commands, reset and tie-offs from the bay registers
set bay_inputs [get_ports {rst_n tile_index* bcast_* cmd_valid cmd_op* cmd_bank cmd_subband* cmd_flags* cmd_exp_old* cmd_exp_new* cmd_k*}]
set_input_delay {*}$outside -max 300 $bay_inputs
set_input_delay {*}$outside -min 0 $bay_inputs

# Partial sums and done to the bay reduction
set bay_outputs [get_ports {cmd_done part_*}]
set_output_delay {*}$outside -max 350 $bay_outputs
set_output_delay {*}$outside -min 0 $bay_outputs

# Slot and averaged bank requests
set bank_requests [get_ports {slot_ce slot_we slot_addr* slot_wdata* avg_ce avg_we avg_addr* avg_wdata*}]
set_output_delay {*}$outside -max 200 $bank_requests
set_output_delay {*}$outside -min -55 $bank_requests

# Slot and averaged bank read data
set bank_data [get_ports {slot_rdata* avg_rdata*}]
set_input_delay {*}$outside -max 360 $bank_data
set_input_delay {*}$outside -min 150 $bank_data

# Scan ports
set_input_delay {*}$outside -max 300 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 350 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
