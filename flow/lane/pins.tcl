# Lane pins
source $::env(RATLINE_ROOT)/flow/common/pins.tcl

# Inputs on the west edge, vector bus south of the R bus
place_band_pins west {
  v_data* v_first v_last v_valid v_ready
  clk rst_n scan_en scan_in*
  r_data* r_setting r_valid r_ready
}

# LLR outputs on the east edge
place_band_pins east {
  llr_data* llr_first llr_last llr_valid llr_ready
  scan_out*
}
