# setup and hold slack of every register data pin, to compare the estimates with the extraction
proc write_endpoint_slacks {path} {
  set listing [open $path w]
  foreach pin [all_registers -data_pins] {
    puts $listing "[get_full_name $pin] [get_property $pin slack_max] [get_property $pin slack_min]"
  }
  close $listing
}

# worst slacks and failing endpoints after a step
proc report_slack {label} {
  puts "$label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  utl::info FLW 932 "$label: [sta::endpoint_violation_count max] setup and [sta::endpoint_violation_count min] hold endpoints failing"
}

# The port budgets count from the mean clock arrival that the constraints find when they are
# read, so they are read again after each new set of parasitics.
proc read_parasitics {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  read_sdc $::env(FLOW_SDC_FILE)
  set_propagated_clock [all_clocks]
}
