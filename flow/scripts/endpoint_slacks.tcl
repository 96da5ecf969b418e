# setup and hold slack of every register data pin, to compare the estimates with the extraction
proc write_endpoint_slacks {path} {
  set listing [open $path w]
  foreach pin [all_registers -data_pins] {
    puts $listing "[get_full_name $pin] [get_property $pin slack_max] [get_property $pin slack_min]"
  }
  close $listing
}
