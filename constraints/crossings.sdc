# Crossings between clock domains

# Every crossing is bounded by $async_bound, the shorter period of the two
# sides, measured without clock latency. The receiving side never samples
# these paths on a known edge, so their hold checks are false.

# Registers by full name, whether the netlist is flat or keeps its units
proc cells_named {args} {
  set cells {}
  foreach pattern $args {
    lappend cells {*}[get_cells -hierarchical -filter "full_name =~ $pattern" *]
  }
  return $cells
}

proc data_pins {pattern} {
  get_pins -of_objects [cells_named $pattern] -filter "lib_pin_name == D"
}

# Gray pointers and alive flags into the first stage of each FIFO synchronizer.
# A bound of one period keeps the pointer bits within one receiving edge of
# each other, so the synchronized pointer is never more than one step off.
set fifo_first_stages [data_pins {u_cdc_*_fifo*u_*_sync*meta*}]
set_max_delay $async_bound -ignore_clock_latency -to $fifo_first_stages
# hold of the FIFO synchronizer inputs, not sampled on a known edge
set_false_path -hold -to $fifo_first_stages

# FIFO words, read through the read pointer's mux
# A word is written at least three receiving edges before the synchronized
# write pointer shows it, so a bound of one period leaves it settled when read.
set receive_words [cells_named {u_cdc_rx_fifo*storage*}]
set_max_delay $async_bound -ignore_clock_latency -from $receive_words -to [get_clocks clk_dsp]
# hold of the receive FIFO words, read only after they settled
set_false_path -hold -from $receive_words -to [get_clocks clk_dsp]

# transmit FIFO words, the same scheme towards clk_cnv
set transmit_words [cells_named {u_cdc_tx_fifo*storage*}]
set_max_delay $async_bound -ignore_clock_latency -from $transmit_words -to [get_clocks clk_cnv]
# hold of the transmit FIFO words, read only after they settled
set_false_path -hold -from $transmit_words -to [get_clocks clk_cnv]

# register port request and done levels into their synchronizers
set handshake_first_stages [data_pins {u_host_if*u_*_sync*meta*}]
set_max_delay $async_bound -ignore_clock_latency -to $handshake_first_stages
# hold of the handshake synchronizer inputs, not sampled on a known edge
set_false_path -hold -to $handshake_first_stages

# Request fields are loaded with the request level and held until the next
# request, through a clk_host reset too, since they keep no reset. clk_dsp
# takes them only after the synchronized request, two edges later.
set request_fields [cells_named u_host_if*transfer_write* u_host_if*transfer_addr* u_host_if*transfer_wdata*]
set_max_delay $async_bound -ignore_clock_latency -from $request_fields -to [get_clocks clk_dsp]
# hold of the request fields, taken only after they settled
set_false_path -hold -from $request_fields -to [get_clocks clk_dsp]

# Read data keeps no reset and is held while the done level is high. The host
# side takes it only after the synchronized done level.
set read_fields [cells_named {u_host_if*rdata_hold*}]
set read_captures [data_pins {u_host_if*reg_rdata*}]
set_max_delay $async_bound -ignore_clock_latency -from $read_fields -to $read_captures
# hold of the read data, taken only after it settled
set_false_path -hold -from $read_fields -to $read_captures
