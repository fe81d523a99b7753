# CLOCKS
# The tester drives the test clock on the core clock pad, and the clock muxes pass it to the ingress and video domains.
create_clock -name test_clk -period 33.333 [get_ports core_clk]

set_clock_uncertainty -setup 1.0 [get_clocks test_clk]
set_clock_uncertainty -hold 0.05 [get_clocks test_clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# MODE
# Capture holds test_mode high: the clock muxes select the test clock, every reset comes straight from its pin, the
# scan outputs are selected onto vid_data[7:0], and with scan_en low the clock gates, macros and the other output pins
# work as in functional operation, all on the test clock. scan_en is timed as data. It falls 13.333 ns after the last
# shift edge and must reach every scan flip-flop, clock gate, SRAM enable and the stagger before the capture edge, and
# it rises 13.333 ns after the capture edge and must reach them again before the next edge.
set_case_analysis 1 [get_ports test_mode]

# TESTER
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 8.0 [all_outputs]

# The SRAM views give their read-data pins a capacitance limit of 6.4e-14 pF, which no flip-flop input meets, so
# sign-off holds those pins to the design's limit. It is the largest limit of the cell library (4.8 pF), so that every
# cell keeps its own: at 0.3 pF it bound the strong buffers too, and run D's ECO stage found 345 pins over.
set_max_capacitance 4.8 [current_design]

# The tester's budgets hold at the pins, against the test clock's edge at the core_clk pad.
set tester_inputs [get_ports {in_clk in_data[*] in_valid in_sop in_eop vid_refclk spi_sclk spi_cs_n spi_mosi
  rst_core_n rst_in_n rst_vid_n test_mode scan_en}]
set_input_delay -clock test_clk -max 13.333 $tester_inputs
set_input_delay -clock test_clk -min 13.333 $tester_inputs

set_output_delay -clock test_clk -max 13.333 [all_outputs]
set_output_delay -clock test_clk -min 0.0 [all_outputs]
