# ice_top functional mode

# Clock
create_clock -name clk -period 678.168 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan shift is off in functional mode, which also holds every clock gate's test enable low.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so they get 10% each way.
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# Port budgets count from the mean clock arrival at the top's registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Sample stream
set_input_delay {*}$outside -max 300 [get_ports {smp_valid smp_kind* smp_data*}]
set_input_delay {*}$outside -min 0 [get_ports {smp_valid smp_kind* smp_data*}]
set_output_delay {*}$outside -max 300 [get_ports smp_ready]
set_output_delay {*}$outside -min 0 [get_ports smp_ready]

# Report stream
set_input_delay {*}$outside -max 270 [get_ports rpt_ready]
set_input_delay {*}$outside -min 0 [get_ports rpt_ready]
set_output_delay {*}$outside -max 270 [get_ports {rpt_valid rpt_data* rpt_last}]
set_output_delay {*}$outside -min 0 [get_ports {rpt_valid rpt_data* rpt_last}]

# Reset and scan
set_input_delay {*}$outside -max 300 [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en scan_in*}]
set_output_delay {*}$outside -max 270 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
