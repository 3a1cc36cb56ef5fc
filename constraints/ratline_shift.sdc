# Top level, scan shift
source /opt/signoff/sdc.tcl

# Both clocks at the tester's 100 MHz, in phase
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name clk_ctrl -period 10000 [get_ports clk_ctrl]
set_clock_uncertainty -setup 25 [get_clocks {clk clk_ctrl}]
set_clock_uncertainty -hold 8 [get_clocks {clk clk_ctrl}]

# Crossings between the clocks also take the skew that the chip may leave
# between the clk and clk_ctrl pins, at most 20 ps either way
set pin_skew 20
foreach {from to} {clk clk_ctrl clk_ctrl clk} {
  set_clock_uncertainty -setup [expr {25 + $pin_skew}] -from [get_clocks $from] -to [get_clocks $to]
  set_clock_uncertainty -hold [expr {8 + $pin_skew}] -from [get_clocks $from] -to [get_clocks $to]
}

# The partitions' timing views carry their input checks without the 5%
# derates that flat timing puts on the partition's own tree and paths
# (write_timing_model leaves them out), so the checks at the partitions'
# clock pins take a margin as uncertainty; flat timing has no check there.
# The hold error grows with the partition's clock latency, so the margin
# follows the corner that the views' library names (lane_slow, _typical,
# _fast): with 22 ps at every corner the views read partition input hold
# 7 ps optimistic at SS and 8 to 15 ps pessimistic at FF against flat
# timing (medians, ratline_route9), hence 30 ps at SS and 11 ps at FF, and
# 22 ps at TT, which flat timing does not time. A session with several
# corners loaded (the flow's) takes the largest; so does one without views.
set view_margin 0
foreach library [get_libs -quiet {lane_*}] {
  set view_corner [string range [get_name $library] 5 end]
  set view_margin [expr {max($view_margin, [dict get {slow 30 typical 22 fast 11} $view_corner])}]
}
if {$view_margin == 0} {
  set view_margin 30
}
set_clock_uncertainty -setup [expr {25 + 22}] [get_pins {u_frontend/clk u_lane*/clk}]
set_clock_uncertainty -hold [expr {8 + $view_margin}] [get_pins {u_frontend/clk u_lane*/clk}]

# Hold scan enable high while shifting
set_case_analysis 1 [get_ports scan_en]

# Drive and load at the pins
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The partitions' views give each clock-to-output arc from the late
# analysis, which takes the high end of the kit's input capacitance ranges,
# and the early analysis takes the low end: timed flat, a partition's
# outputs arrive about 5% sooner than its view's arc says (median ratio of
# early to late arrival 0.947 at SS and 0.955 at FF over the lane's 205
# outputs, 0.947 and 0.952 over the front end's 337; routed lane_route3 and
# frontend_route5, derates off). That made the views 16 to 17 ps
# optimistic for hold on lane 3's LLR outputs at SS (ratline_route9). The
# views' arcs take the 5% on top of the early derate. Flat timing, where
# the partitions are netlists, has no such cells and skips this.
if {[llength [get_lib_cells -quiet {*/lane */frontend}]] > 0} {
  set_timing_derate -early [expr {0.95 * 0.95}] -cell_delay [get_cells {u_frontend u_lane*}]
}

# Every port at 3 ns, from the mean clock arrival
set core [at_mean_arrival clk]
set control [at_mean_arrival clk_ctrl]
set core_inputs [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid m_axis_tready scan_en scan_in[*]}]
set core_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tuser m_axis_tlast m_axis_tvalid scan_out[*]}]
set axil_inputs [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$control -max 3000 $axil_inputs
set_input_delay {*}$control -min 0 $axil_inputs
set_output_delay {*}$control -max 3000 $axil_outputs
set_output_delay {*}$control -min 0 $axil_outputs

# Bound the asynchronous resets into their synchronisers' first stages
set_max_delay 925 -ignore_clock_latency -from [get_ports {rst_n rst_ctrl_n}]

# Drop their hold checks, since the synchronisers settle any arrival
set_false_path -hold -from [get_ports {rst_n rst_ctrl_n}]
