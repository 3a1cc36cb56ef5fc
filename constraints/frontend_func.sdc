# Front end, functional mode
source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 925 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold scan enable low in functional mode
set_case_analysis 0 [get_ports scan_en]

# Drive and load at the partition's pins, from the top's repeaters. Setup
# takes a BUFx8 driving one lane of M6 (about 200 um, 40 fF beside the
# pin's own load), hold a BUFx4 a few microns away, and each output drives
# a repeater over a few microns of wire (3 fF). The abstract's timing views
# leave the clock undriven, since the model would count its driver into
# every arc.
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
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Budgets at the pins, 60% of the period outside the partition
set outside [at_mean_arrival clk]
set budget 555

# Input beats from the top's port registers
set_input_delay {*}$outside -max $budget [get_ports {in_data[*] in_user[*] in_last in_valid}]
set_input_delay {*}$outside -min 0 [get_ports {in_data[*] in_user[*] in_last in_valid}]
set_output_delay {*}$outside -max $budget [get_ports in_ready]
set_output_delay {*}$outside -min 0 [get_ports in_ready]

# Register fields, carried with each beat from the top's input buffer
set_input_delay {*}$outside -max $budget [get_ports {cfg_nss_m1[*] cfg_mod[*] cfg_scale[*] cfg_tones_m4[*]}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_nss_m1[*] cfg_mod[*] cfg_scale[*] cfg_tones_m4[*]}]

# R bus
set_output_delay {*}$outside -max $budget [get_ports {r_data[*] r_setting r_valid}]
set_output_delay {*}$outside -min 0 [get_ports {r_data[*] r_setting r_valid}]
set_input_delay {*}$outside -max $budget [get_ports r_ready]
set_input_delay {*}$outside -min 0 [get_ports r_ready]

# Vector bus
set_output_delay {*}$outside -max $budget [get_ports {v_data[*] v_first v_last v_valid}]
set_output_delay {*}$outside -min 0 [get_ports {v_data[*] v_first v_last v_valid}]
set_input_delay {*}$outside -max $budget [get_ports v_ready]
set_input_delay {*}$outside -min 0 [get_ports v_ready]

# Events and status for the top's counters
set_output_delay {*}$outside -max $budget [get_ports {ev_ppdu ev_error busy}]
set_output_delay {*}$outside -min 0 [get_ports {ev_ppdu ev_error busy}]

# Reset, from a register of the top
set_input_delay {*}$outside -max $budget [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan
set_input_delay {*}$outside -max $budget [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
