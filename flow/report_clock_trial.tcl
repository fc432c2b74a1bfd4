# ============================================================================
# report_clock_trial.tcl  Trial clock tree for port timing estimates
# ============================================================================

# A tree is built on a scratch copy of the placed design only to estimate
# where the port registers' clock arrives against the mean. Nothing is
# written back.
set_thread_count $::env(FLOW_THREADS)
read_db $::env(FLOW_IN)
source flow/corners.tcl
set_wire_rc -signal -layers {met2 met3}
set_wire_rc -clock  -layers {met3 met4}
read_sdc $::env(FLOW_SDC)
set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)

clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} -dont_use_dummy_load
set_propagated_clock [all_clocks]
detailed_placement

# Port budgets now count from the mean arrival, as sign-off counts them
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

set output [open $::env(FLOW_OUT) w]
puts $output [format "core_clk mean arrival at the registers, slow corner: %.3f ns" [mean_clock_arrival core_clk slow]]

# Clock arrival at the registers behind each port group, against the mean
set mean [mean_clock_arrival core_clk slow]
foreach {label ports direction} {
  llr_inputs  {llr_data[*] llr_valid llr_last} input
  llr_ready   llr_ready                        output
  dec_ready   dec_ready                        input
  dec_outputs {dec_data[*] dec_valid dec_last} output
} {
  set offsets {}
  foreach port [get_ports $ports] {
    if {$direction eq "input"} {
      set ends [find_timing_paths -scenes slow -path_delay max -from $port -group_path_count 1000 -endpoint_path_count 1]
    } else {
      # The launching register's latency, from a path that it captures
      set ends {}
      foreach output_end [find_timing_paths -scenes slow -path_delay max -to $port] {
        foreach pin [[$output_end path] pins] {
          if {[regexp {/CLK$} [get_full_name $pin]]} {
            foreach data [get_pins -of_objects [$pin instance]] {
              if {[get_property $data name] eq "D"} {
                lappend ends {*}[find_timing_paths -scenes slow -path_delay max -to $data]
              }
            }
            break
          }
        }
      }
    }
    foreach path_end $ends {
      lappend offsets [expr {1e9 * [$path_end target_clk_delay] - $mean}]
    }
  }
  if {[llength $offsets]} {
    puts $output [format "%-12s %4d paths, register clock arrival %+.3f to %+.3f ns from the mean" $label \
      [llength $offsets] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
  }
}
close $output

report_checks -scenes slow -path_delay max -to [get_ports llr_ready] -format full_clock_expanded -digits 3 \
  >> $::env(FLOW_OUT)
report_checks -scenes slow -path_delay max -from [get_ports {llr_data[*] llr_valid llr_last}] -format full_clock_expanded -digits 3 \
  >> $::env(FLOW_OUT)
report_clock_skew -setup >> $::env(FLOW_OUT)
