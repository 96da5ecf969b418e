# Hold repair can leave a few endpoints unmended (RSZ-0064). Each of them gets a delay buffer
# ahead of its pin, one a round, until it meets the margin or the rounds run out. A pin with
# less setup slack than the buffer could cost is left alone with a warning.
proc insert_hold_buffers {margin cell rounds setup_reserve {prefix eco_hold}} {
  set inserted 0
  for {set round 0} {$round < $rounds} {incr round} {
    # The path ends are read before any setup slack is asked for, since that search frees
    # them (an assertion in get_property on a global route).
    set endpoints [lmap path_end [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 -slack_max $margin] {
      get_property $path_end endpoint
    }]
    set pins {}
    foreach pin $endpoints {
      if {[get_property $pin is_port]} {
        continue
      }
      if {[get_property $pin slack_max] < $setup_reserve} {
        utl::warn FLW 935 "[get_full_name $pin]: hold buffer would break setup, left"
        continue
      }
      lappend pins [get_full_name $pin]
    }
    if {[llength $pins] == 0} {
      break
    }
    foreach name $pins {
      incr inserted
      insert_buffer -buffer_cell $cell -load_pins [get_pins $name] \
        -buffer_name "${prefix}_$inserted" -net_name "${prefix}_${inserted}_net"
    }
    utl::info FLW 934 "hold buffers, round $round: [llength $pins] endpoints within $margin ps"
  }
  return $inserted
}
