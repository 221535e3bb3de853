# Bus skew checks. The timer drops a data check that ends where a set_max_delay ends, so no check can end on a
# crossing's own end pin. Each bit is checked at the pins nearest that end which only the bus reaches: the inputs of
# the reset gate in front of a synchronizer, of the enable mux in front of a held register, or the driver of a
# partition pin.
proc bus_check_pins {sources ends} {
  if {![llength $sources] || ![llength $ends]} {
    error "bus_check_pins: the bus has no launching pin or no end"
  }
  set bus {}
  foreach pin [concat [get_fanout -from $sources] [get_fanin -to $sources]] {
    dict set bus $pin 1
  }
  set pins {}
  foreach end $ends {
    set pure {}
    set reached 0
    foreach pin [get_fanin -to $end] {
      if {$pin eq $end || ![dict exists $bus $pin]} {
        continue
      }
      incr reached
      set alone 1
      foreach other [get_fanin -to $pin] {
        if {![dict exists $bus $other]} {
          set alone 0
          break
        }
      }
      if {$alone} {
        dict set pure $pin 1
      }
    }
    set found 0
    foreach pin [dict keys $pure] {
      if {[get_property $pin direction] eq "output"} {
        set next [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
      } else {
        set next [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
      }
      set last 1
      foreach after $next {
        if {[dict exists $pure $after]} {
          set last 0
        }
      }
      if {$last} {
        lappend pins $pin
        incr found
      }
    }
    if {$reached && !$found} {
      error "bus_check_pins: no pin before [get_full_name $end] is reached from the bus alone"
    }
  }
  if {![llength $pins]} {
    error "bus_check_pins: the bus reaches none of its ends"
  }
  return $pins
}

proc register_outputs {path} {
  return [get_pins -of_objects [rtl_registers $path] -filter "direction == output"]
}

# A data check is a setup check with no cycle between its pins, and the timer takes the launching clock's setup
# uncertainty off it. The bits of a Gray bus leave on one clock edge, so that uncertainty is given back.
proc bound_gray_skew {limit uncertainty pins} {
  if {[crossings_as_groups]} {
    return
  }
  foreach from $pins {
    foreach to $pins {
      if {$from ne $to} {
        set_data_check -setup -from $from -to $to [expr {-($limit + $uncertainty)}]
      }
    }
  }
}

proc bound_held_skew {limit toggle_pins data_pins} {
  if {[crossings_as_groups]} {
    return
  }
  foreach from $toggle_pins {
    foreach to $data_pins {
      set_data_check -setup -from $from -to $to [expr {-$limit}]
    }
  }
}

# raw receive reset into its synchronizers on both clocks, 350 ps here and 250 ps in the top's wire
bound_crossing 350 [get_ports rx_rst_n] [rtl_data_pins u_reset_ctl.u_pin_rst_sync.stage1_n*]
bound_crossing 350 [get_ports rx_rst_n] [rtl_data_pins u_reset_ctl.u_pin_core_sync.stage1_n*]

# PON count in Gray code from the top's register, 350 ps here and 250 ps in the top
bound_crossing 350 [get_ports ptm_gray*] [rtl_data_pins u_time_sync.u_time_sync.stage1*]

# The PON count keeps 30 ps of its 150 ps spread for this level and the top takes the rest. It gets no data check
# here, because the ports carry no clock (sign-off keeps the hold check of a clocked port), so the whole-die Gray bus
# skew report holds it.

# reset state of the core side
bound_crossing 600 [rtl_registers u_reset_ctl.core_rst_state*] [rtl_data_pins u_reset_ctl.u_core_state_sync.stage1*]

# reset state of the receive side
bound_crossing 600 [rtl_registers u_reset_ctl.rx_rst_state*] [rtl_data_pins u_reset_ctl.u_rx_state_sync.stage1*]

# elastic buffer write pointer, Gray coded
bound_crossing 600 [rtl_registers u_elastic_buf.wr_gray*] [rtl_data_pins u_elastic_buf.u_wr_sync.stage1*]

# every bit of the write pointer within 150 ps of the others
set write_pointer [bus_check_pins [register_outputs u_elastic_buf.wr_gray*] [rtl_data_pins u_elastic_buf.u_wr_sync.stage1*]]
bound_gray_skew 150 $setup_uncertainty(rx) $write_pointer

# elastic buffer read pointer, Gray coded
bound_crossing 600 [rtl_registers u_elastic_buf.rd_gray*] [rtl_data_pins u_elastic_buf.u_rd_sync.stage1*]

# every bit of the read pointer within 150 ps of the others
set read_pointer [bus_check_pins [register_outputs u_elastic_buf.rd_gray*] [rtl_data_pins u_elastic_buf.u_rd_sync.stage1*]]
bound_gray_skew 150 $setup_uncertainty(core) $read_pointer

# elastic buffer words, read only below the synchronized write pointer
set payload [concat [rtl_data_pins u_elastic_buf.pay_data*] [rtl_data_pins u_elastic_buf.pay_tag*]]
bound_crossing 600 [rtl_registers u_elastic_buf.word_held*] $payload

# A word is written on the edge that moves the write pointer and is read two core cycles after the pointer can first
# be caught, so it may arrive up to one core cycle (709 ps) after the pointer.
bound_held_skew 709 $write_pointer [bus_check_pins [register_outputs u_elastic_buf.word_held*] $payload]

# grant and seed request toggle
bound_crossing 600 [rtl_registers u_seed_xfer.req_toggle*] [rtl_data_pins u_seed_xfer.u_req_sync.stage1*]

# grant and seed acknowledge toggle
bound_crossing 600 [rtl_registers u_seed_xfer.ack_toggle*] [rtl_data_pins u_seed_xfer.u_ack_sync.stage1*]

# held grant and seed, stable from the request toggle until the acknowledge
bound_crossing 600 [rtl_registers u_seed_xfer.seed_held*] [rtl_data_pins u_burst_ctl.grant_*]

# The grant registers load two receive cycles after the request toggle can first be caught, so the seed may arrive up
# to one receive cycle (1280 ps) after the toggle.
set seed_request [bus_check_pins [register_outputs u_seed_xfer.req_toggle*] [rtl_data_pins u_seed_xfer.u_req_sync.stage1*]]
bound_held_skew 1280 $seed_request [bus_check_pins [register_outputs u_seed_xfer.seed_held*] [rtl_data_pins u_burst_ctl.grant_*]]

# configuration request toggle
bound_crossing 600 [rtl_registers u_cfg_xfer.req_toggle*] [rtl_data_pins u_cfg_xfer.u_req_sync.stage1*]

# configuration acknowledge toggle
bound_crossing 600 [rtl_registers u_cfg_xfer.ack_toggle*] [rtl_data_pins u_cfg_xfer.u_ack_sync.stage1*]

# held configuration, stable from the request toggle until the acknowledge
bound_crossing 600 [rtl_registers u_cfg_xfer.cfg_held*] [rtl_data_pins u_cfg_xfer.cfg_rx*]

# The configuration is loaded two receive cycles after the request toggle can first be caught, so it may arrive up to
# one receive cycle (1280 ps) after the toggle.
set config_request [bus_check_pins [register_outputs u_cfg_xfer.req_toggle*] [rtl_data_pins u_cfg_xfer.u_req_sync.stage1*]]
bound_held_skew 1280 $config_request [bus_check_pins [register_outputs u_cfg_xfer.cfg_held*] [rtl_data_pins u_cfg_xfer.cfg_rx*]]

# report request toggle
bound_crossing 600 [rtl_registers u_report_xfer.req_toggle*] [rtl_data_pins u_report_xfer.u_req_sync.stage1*]

# report acknowledge toggle
bound_crossing 600 [rtl_registers u_report_xfer.ack_toggle*] [rtl_data_pins u_report_xfer.u_ack_sync.stage1*]

# held report, stable from the request toggle until the acknowledge
bound_crossing 600 [rtl_registers u_report_xfer.report_held*] [rtl_data_pins u_report_xfer.rpt_bus*]

# The report is loaded two core cycles after the request toggle can first be caught, so it may arrive up to one core
# cycle (709 ps) after the toggle.
set report_request [bus_check_pins [register_outputs u_report_xfer.req_toggle*] [rtl_data_pins u_report_xfer.u_req_sync.stage1*]]
bound_held_skew 709 $report_request [bus_check_pins [register_outputs u_report_xfer.report_held*] [rtl_data_pins u_report_xfer.rpt_bus*]]

# synthesis only: the clocks as asynchronous groups in place of the bounds above
group_crossing_clocks
