# Front end pins
source $::env(RATLINE_ROOT)/flow/common/pins.tcl

# Input beats and register fields on the west edge
place_band_pins west {
  in_data* in_user* in_last in_valid in_ready
  clk rst_n scan_en scan_in*
  cfg_nss_m1* cfg_mod* cfg_scale* cfg_tones_m4*
}

# R and vector buses on the east edge, R bus to the north
place_band_pins east {
  v_data* v_first v_last v_valid v_ready
  ev_ppdu ev_error busy scan_out*
  r_data* r_setting r_valid r_ready
}
