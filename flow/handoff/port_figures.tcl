proc ps {seconds} {
  format %.1f [sta::time_sta_ui $seconds]
}

# Input: setup and hold margin at the pin, against the clock edge at the clock pin, as write_timing_model
# forms them. Output: latest and earliest clock-to-output. Each search is read before the next one, which frees
# its paths. A port without a timed path gives "none".
proc port_figures {name} {
  set port [get_ports $name]
  set figures {}
  foreach side {max min} {
    if {[get_property $port direction] eq "input"} {
      set end [lindex [find_timing_paths -from $port -path_delay $side] 0]
      if {$end eq "" || ![$end is_check]} {
        lappend figures none
        continue
      }
      set data [$end data_arrival_time]
      set clock [$end target_clk_delay]
      set check [$end margin]
      lappend figures [ps [expr {$side eq "max" ? $data - $clock + $check : $clock - $data + $check}]]
    } else {
      set end [lindex [find_timing_paths -to $port -path_delay $side] 0]
      if {$end eq "" || ![$end is_output_delay]} {
        lappend figures none
        continue
      }
      lappend figures [ps [$end data_arrival_time]]
    }
  }
  return $figures
}
