# capture_overflow cleared by a write: slack of the changed registers

foreach lib $::env(PATHS_LIBS) {
  read_liberty $lib
}
read_db $::env(PATHS_ODB)
read_spef $::env(PATHS_SPEF)
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]

# Report the worst late and early path into each register that the ECO added or rewired
set ends {u_capture.u_read.overflow$_DFF_P_/D u_capture.u_read.toggle_seen$_DFF_P_/D
  u_capture.u_write.overflow$_SDFFE_PP0P_/D u_capture.u_read.u_overflow_sync.first_stage$_DFF_P_/D}
foreach end $ends {
  foreach kind {max min} {
    set path [lindex [find_timing_paths -to [get_pins $end] -path_delay $kind] 0]
    if {$path eq ""} {
      puts "ECO paths: $::env(PATHS_CORNER) $kind $end unconstrained"
      continue
    }
    puts [format "ECO paths: %s %s %s slack %.3f ns from %s" $::env(PATHS_CORNER) $kind $end \
      [get_property $path slack] [get_full_name [get_property $path startpoint]]]
  }
}
