# Lane, scan shift
source /opt/signoff/sdc.tcl

# Core clock at the tester's 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold scan enable high while shifting
set_case_analysis 1 [get_ports scan_en]

# Drive and load at the partition's pins, as in functional mode
set inputs [all_inputs -no_clocks]
set_driving_cell -max -lib_cell BUFx8_ASAP7_75t_L -pin Y $inputs
set_driving_cell -min -lib_cell BUFx4_ASAP7_75t_L -pin Y $inputs
set_load -max 40 $inputs
set_load -min 0 $inputs
if {![info exists ::views_undriven_clock]} {
  set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports clk]
}
set_load 3 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs by 10% more, since their views are typical only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# Every port at 3 ns, from the mean clock arrival
set outside [at_mean_arrival clk]
set inputs [get_ports {r_data[*] r_setting r_valid v_data[*] v_first v_last v_valid llr_ready rst_n scan_en scan_in[*]}]
set outputs [get_ports {r_ready v_ready llr_data[*] llr_first llr_last llr_valid scan_out[*]}]
set_input_delay {*}$outside -max 3000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 3000 $outputs
set_output_delay {*}$outside -min 0 $outputs
