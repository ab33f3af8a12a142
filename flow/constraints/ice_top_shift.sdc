# ice_top scan shift mode

# Clock
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan_en is left free, so that its paths to the SE and test-enable pins are timed at the
# shift period, as are the shift and the capture that follows it.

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

# Every port at 40% of the period
set_input_delay {*}$outside -max 2000 [get_ports {rst_n smp_valid smp_kind* smp_data* rpt_ready scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n smp_valid smp_kind* smp_data* rpt_ready scan_en scan_in*}]
set_output_delay {*}$outside -max 2000 [get_ports {smp_ready rpt_valid rpt_data* rpt_last scan_out*}]
set_output_delay {*}$outside -min 0 [get_ports {smp_ready rpt_valid rpt_data* rpt_last scan_out*}]
