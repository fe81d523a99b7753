# CLOCKS
create_clock -name core_clk -period 8.696 [get_ports core_clk]
create_clock -name in_clk -period 10.0 [get_ports in_clk]
create_clock -name vid_refclk -period 13.468 [get_ports vid_refclk]

# The board captures vid_data on this clock: vid_refclk inverted and delayed by the forwarding chain.
create_generated_clock -name vid_clk -source [get_ports vid_refclk] -divide_by 1 -invert [get_ports vid_clk]

set_clock_uncertainty -setup 0.261 [get_clocks core_clk]
set_clock_uncertainty -setup 0.30 [get_clocks in_clk]
set_clock_uncertainty -setup 0.404 [get_clocks {vid_refclk vid_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk in_clk vid_refclk vid_clk}]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# MODE
# Functional operation holds test_mode and scan_en low: the clock muxes pass the functional clocks, the resets come
# through their synchronizers, the clock gates follow their enables and the scan outputs are deselected.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The timer's clock search does not apply case analysis, so the core clock would also reach the ingress and video
# registers through the test inputs of their clock muxes. Those arcs are cut here, as test_mode = 0 does in the chip.
set_disable_timing -from A1 -to X [get_cells {u_core.u_in_clk_mux.u_cell u_core.u_vid_clk_mux.u_cell}]

# BOARD
# On the clock pins the buf_4 gives 0.53 ns rising and 0.41 ns falling edges at the pads at the slow corner. The clock
# pads' falling delay grows with the falling edge and sets the duty cycle inside, so the board must drive no slower.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 8.0 [all_outputs]

# The SRAM views give their read-data pins a capacitance limit of 6.4e-14 pF, which no flip-flop input meets, so
# sign-off holds those pins to the design's limit. It is the largest limit of the cell library (4.8 pF), so that every
# cell keeps its own: at 0.3 pF it bound the strong buffers too, and run D's ECO stage found 345 pins over.
set_max_capacitance 4.8 [current_design]

# INGRESS
# The window holds at the pins, against in_clk's edge at its pad.
set ingress_inputs [get_ports {in_data[*] in_valid in_sop in_eop}]
set_input_delay -clock in_clk -max 4.5 $ingress_inputs
set_input_delay -clock in_clk -min 1.0 $ingress_inputs

# in_hold is synchronized by the MAC, so only its delay from the register is bounded.
set_output_delay -clock in_clk 0.0 [get_ports in_hold]
set_max_delay 8.696 -ignore_clock_latency -to [get_ports in_hold]
set_false_path -hold -to [get_ports in_hold]

# VIDEO
set_output_delay -clock vid_clk -max 5.4 [get_ports {vid_data[*]}]
set_output_delay -clock vid_clk -min -1.0 [get_ports {vid_data[*]}]

# vid_clk is the clock that vid_data is timed against, and the timer does not time it as data. The port still gets
# the interface's budget, against its source, so that no output is left without a delay.
set_output_delay -clock vid_refclk -max 5.4 [get_ports vid_clk]
set_output_delay -clock vid_refclk -min -1.0 [get_ports vid_clk]

# SPI, INTERRUPT AND RESETS
set_input_delay -clock core_clk 0.0 [get_ports {spi_sclk spi_cs_n spi_mosi rst_core_n}]
set_input_delay -clock in_clk 0.0 [get_ports rst_in_n]
set_input_delay -clock vid_refclk 0.0 [get_ports rst_vid_n]
set_output_delay -clock core_clk 0.0 [get_ports {spi_miso irq}]

# The SPI pins are oversampled through two-flop synchronizers and the resets are asserted asynchronously and released
# through rst_sync, so each path from these pins is bounded by one core period.
set_max_delay 8.696 -ignore_clock_latency -from [get_ports {spi_cs_n spi_mosi rst_core_n rst_in_n rst_vid_n}]
set_false_path -hold -from [get_ports {spi_sclk spi_cs_n spi_mosi rst_core_n rst_in_n rst_vid_n}]

# spi_miso is sampled by the host on its own slower clock and irq is asynchronous, so only their delay from the register
# is bounded. The host allows 28 ns from a fall of spi_sclk to spi_miso: 2.5 ns into the synchronizer, two core
# periods and 8.0 ns out to the pin.
set_max_delay 2.5 -ignore_clock_latency -from [get_ports spi_sclk]
set_max_delay 8.0 -ignore_clock_latency -to [get_ports spi_miso]
set_max_delay 8.696 -ignore_clock_latency -to [get_ports irq]
set_false_path -hold -to [get_ports {spi_miso irq}]

# SCAN DATA
# In func mode scan_en is 0 by the case analysis above and drives the SCE pin of every scan flip-flop, so SCD never
# reaches a register and the hold check on SCD is false by structure. The chains join registers of different domains
# at SCD, so those paths keep the crossing bound. The netlist has no scan pins before the scan stage of the flow.
set scan_data [get_pins -quiet */SCD]
if {[llength $scan_data] > 0} {
  set_max_delay 8.696 -ignore_clock_latency -to $scan_data
  set_false_path -hold -to $scan_data
}

# INGRESS FIFO CROSSINGS
# The write pointer is Gray-coded into two-flop synchronizers, and its delay is bounded so that at most one bit changes
# per capture.
set_max_delay 8.696 -ignore_clock_latency -from [get_clocks in_clk] \
  -to [get_pins {u_core.u_in_fifo.g_write_sync*.u_sync.meta_reg/D}]
set_false_path -hold -from [get_clocks in_clk] -to [get_pins {u_core.u_in_fifo.g_write_sync*.u_sync.meta_reg/D}]

# The read pointer returns to the ingress domain the same way, for the fill level and in_hold.
set_max_delay 8.696 -ignore_clock_latency -from [get_clocks core_clk] \
  -to [get_pins {u_core.u_in_fifo.g_read_sync*.u_sync.meta_reg/D}]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins {u_core.u_in_fifo.g_read_sync*.u_sync.meta_reg/D}]

# A FIFO word is read in the core domain only after its write pointer has passed the synchronizer, so it is stable.
set_max_delay 8.696 -ignore_clock_latency -from [get_cells {u_core.u_in_fifo.memory*_reg}] \
  -to [get_pins {u_core.u_in_fifo.rd_data*_reg/D}]
set_false_path -hold -from [get_cells {u_core.u_in_fifo.memory*_reg}] -to [get_pins {u_core.u_in_fifo.rd_data*_reg/D}]

# VIDEO FIFO CROSSINGS
# The write pointer is Gray-coded into two-flop synchronizers, and its delay is bounded so that at most one bit changes
# per capture.
set_max_delay 8.696 -ignore_clock_latency -from [get_clocks core_clk] \
  -to [get_pins {u_core.u_out.u_vfifo.g_sync*.u_wr_sync.meta_reg/D}]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins {u_core.u_out.u_vfifo.g_sync*.u_wr_sync.meta_reg/D}]

# The read pointer returns to the core the same way, for the fill level.
set_max_delay 8.696 -ignore_clock_latency -from [get_clocks vid_refclk] \
  -to [get_pins {u_core.u_out.u_vfifo.g_sync*.u_rd_sync.meta_reg/D}]
set_false_path -hold -from [get_clocks vid_refclk] -to [get_pins {u_core.u_out.u_vfifo.g_sync*.u_rd_sync.meta_reg/D}]

# A FIFO entry is read in the video domain only after its write pointer has passed the synchronizer, so it is stable.
set_max_delay 8.696 -ignore_clock_latency -from [get_cells {u_core.u_out.u_vfifo.mem*_reg}] \
  -to [get_pins {u_core.u_out.u_raster.odd_sample*_reg/D u_core.u_out.u_raster.vid_data*_reg/D}]
set_false_path -hold -from [get_cells {u_core.u_out.u_vfifo.mem*_reg}] \
  -to [get_pins {u_core.u_out.u_raster.odd_sample*_reg/D u_core.u_out.u_raster.vid_data*_reg/D}]

# RASTER CROSSINGS
# The frame start toggle enters the video domain through a two-flop synchronizer.
set_max_delay 8.696 -ignore_clock_latency -from [get_clocks core_clk] \
  -to [get_pins {u_core.u_out.u_raster.u_frame_sync.meta_reg/D}]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins {u_core.u_out.u_raster.u_frame_sync.meta_reg/D}]

# The line slot toggle enters the core through a two-flop synchronizer.
set_max_delay 8.696 -ignore_clock_latency -from [get_clocks vid_refclk] -to [get_pins {u_core.u_out.u_slot_sync.meta_reg/D}]
set_false_path -hold -from [get_clocks vid_refclk] -to [get_pins {u_core.u_out.u_slot_sync.meta_reg/D}]

# The frame height is held from the frame toggle until the next frame is announced, so the raster samples it stable.
set_max_delay 8.696 -ignore_clock_latency -from [get_cells {u_core.u_out.frame_hold*_reg}] \
  -to [get_pins {u_core.u_out.u_raster.start_height*_reg/D}]
set_false_path -hold -from [get_cells {u_core.u_out.frame_hold*_reg}] \
  -to [get_pins {u_core.u_out.u_raster.start_height*_reg/D}]

# RESET STATE CROSSINGS
# The released ingress reset reaches the core through a two-flop synchronizer.
set_max_delay 8.696 -ignore_clock_latency -from [get_clocks in_clk] -to [get_pins {u_core.u_sync_in_alive.meta_reg/D}]
set_false_path -hold -from [get_clocks in_clk] -to [get_pins {u_core.u_sync_in_alive.meta_reg/D}]

# The released video reset reaches the core through a two-flop synchronizer.
set_max_delay 8.696 -ignore_clock_latency -from [get_clocks vid_refclk] -to [get_pins {u_core.u_sync_vid_alive.meta_reg/D}]
set_false_path -hold -from [get_clocks vid_refclk] -to [get_pins {u_core.u_sync_vid_alive.meta_reg/D}]
