# ice_tile scan shift mode

# Clock
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan_en is left free, so that its paths to the SE and test-enable pins are timed at the
# shift period, as are the shift and the capture that follows it.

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

# Every input at 40% of the period
set data_inputs [get_ports {rst_n tile_index* scan_en scan_in* bcast_* cmd_valid cmd_op* cmd_bank cmd_subband* cmd_flags* cmd_exp_old* cmd_exp_new* cmd_k* slot_rdata* avg_rdata*}]
set_input_delay {*}$outside -max 2000 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs

# Every output at 40% of the period
set_output_delay {*}$outside -max 2000 [get_ports {cmd_done part_* scan_out*}]
set_output_delay {*}$outside -min 0 [get_ports {cmd_done part_* scan_out*}]

# Bank requests keep the banks' hold time, since the banks are clocked in shift too
set bank_requests [get_ports {slot_ce slot_we slot_addr* slot_wdata* avg_ce avg_we avg_addr* avg_wdata*}]
set_output_delay {*}$outside -max 2000 $bank_requests
set_output_delay {*}$outside -min -55 $bank_requests
