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

# raw core reset into its synchronizer at the centre
bound_crossing 600 [get_ports core_rst_n] [rtl_data_pins u_core_rst_sync.stage1_n*]

# raw receive resets to the partitions, 250 ps here and 350 ps up to their synchronizers
bound_crossing 250 [get_ports rx_rst*_n] [get_pins u_port*/rx_rst_n]

# PON count in Gray code from the slice registers, 250 ps here and 350 ps up to the partitions' synchronizers
bound_crossing 250 [rtl_registers u_pon_time.*gray_q*] [get_pins u_port*/ptm_gray*]

# Each port's PON count keeps its bits within 120 ps of each other up to the partition, and the partition keeps the
# other 30 ps of the 150 ps spread. This level takes the larger share because most of the spread is the slice
# registers' own clock to output time, rising bits against falling ones. The checks end on the driver of each
# partition pin, a few microns from the pin.
foreach port {0 1 2 3 4 5 6 7} {
  set count [register_outputs u_pon_time.g_port*$port*.gray_q*]
  bound_gray_skew 120 $setup_uncertainty(core) [bus_check_pins $count [get_pins u_port$port/ptm_gray*]]
}

# reset state of the fabric half of the AHB bridge
bound_crossing 600 [rtl_registers u_ahb_regs.u_slave.fabric_rst_state_n*] [rtl_data_pins u_ahb_regs.u_bridge_core.u_fabric_rst_sync.stage1_n*]

# reset state of the core half of the AHB bridge
bound_crossing 600 [rtl_registers u_ahb_regs.u_bridge_core.core_rst_state_n*] [rtl_data_pins u_ahb_regs.u_slave.u_core_rst_sync.stage1_n*]

# AHB request toggle
bound_crossing 600 [rtl_registers u_ahb_regs.u_slave.req_toggle*] [rtl_data_pins u_ahb_regs.u_bridge_core.u_req_sync.stage1*]

# AHB acknowledge toggle
bound_crossing 600 [rtl_registers u_ahb_regs.u_bridge_core.ack_toggle*] [rtl_data_pins u_ahb_regs.u_slave.u_ack_sync.stage1*]

# held AHB access, stable from the request toggle until the acknowledge
bound_crossing 600 [rtl_registers u_ahb_regs.u_slave.req_held_*] [rtl_data_pins u_ahb_regs.u_bridge_core.access_w*]

# The bridge copies the access two core cycles after the request toggle can first be caught, so it may arrive up to
# one core cycle (709 ps) after the toggle.
set access_request [bus_check_pins [register_outputs u_ahb_regs.u_slave.req_toggle*] [rtl_data_pins u_ahb_regs.u_bridge_core.u_req_sync.stage1*]]
bound_held_skew 709 $access_request [bus_check_pins [register_outputs u_ahb_regs.u_slave.req_held_*] [rtl_data_pins u_ahb_regs.u_bridge_core.access_w*]]

# held read response, stable from the acknowledge until the next request
bound_crossing 600 [rtl_registers u_ahb_regs.u_bridge_core.rsp_held*] [rtl_data_pins u_ahb_regs.u_slave.hrdata*]

# The slave takes the response two fabric cycles after the acknowledge toggle can first be caught, so it may arrive up
# to one fabric cycle (2500 ps) after the toggle.
set access_done [bus_check_pins [register_outputs u_ahb_regs.u_bridge_core.ack_toggle*] [rtl_data_pins u_ahb_regs.u_slave.u_ack_sync.stage1*]]
bound_held_skew 2500 $access_done [bus_check_pins [register_outputs u_ahb_regs.u_bridge_core.rsp_held*] [rtl_data_pins u_ahb_regs.u_slave.hrdata*]]

# synthesis only: the clocks as asynchronous groups in place of the bounds above
group_crossing_clocks
