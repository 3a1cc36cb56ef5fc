# Top hold mend where the repair stops

# The hold repair leaves an endpoint short when its path shares a net with
# a setup miss (RSZ-0064): u_merge.skid_word[8] feeds both the scan input
# of u_merge.g_lane[3].word[19] and the data mux of m_axis_tdata[8], the
# worst setup endpoint, and the repair delayed neither. Each such path
# gets a delay cell in front of the latest pin on it that has the setup
# slack for one, nearest the endpoint first.
proc mend_hold {estimate} {
  set margin $::env(HOLD_SLACK_MARGIN)
  set master [lindex [get_lib_cells */HB4xp67_ASAP7_75t_L] 0]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set added 0
  for {set round 0} {$round < 4} {incr round} {
    set paths {}
    foreach path_end [find_timing_paths -path_delay min -group_path_count 10000 -slack_max $margin] {
      set inputs {}
      foreach point [lreverse [get_property $path_end points]] {
        set pin [get_property $point pin]
        if {[$pin is_top_level_port]} break
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} break
        if {[sta::pin_direction $pin] eq "input"} { lappend inputs $pin }
      }
      lappend paths $inputs
    }
    set pins {}
    foreach inputs $paths {
      foreach pin $inputs {
        if {[get_property $pin slack_max] > 100.0} {
          dict set pins [get_full_name $pin] $pin
          break
        }
      }
    }
    if {![dict size $pins]} break
    dict for {name pin} $pins {
      set box [[sta::sta_to_db_pin $pin] getBBox]
      set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
      insert_buffer -buffer_cell $master -load_pins $pin -location $location \
        -buffer_name hold_mend_$added -net_name hold_mend_net_$added
      incr added
    }
    estimate_parasitics $estimate
  }
  utl::info FLW 981 "Delay cells where the hold repair stopped: $added"
  return $added
}
