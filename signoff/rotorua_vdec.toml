include = "signoff/rotorua_vdec.limits.toml"
design = "design.json"
patience = 4

# A run on another database and its stream takes -D odb=... -D gds=...
[vars]
odb = "build/pnr/final.odb"
gds = "build/pnr/final.gds"

[files]
synth = "build/synth/rotorua_vdec.v"
odb = "$odb"
gds = "$gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# CORNER VIEWS OF THE PADS
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

# SCAN
[[inserted]]
hold = { test_mode = 0, scan_en = 0 }
stage = "layout"
reason = "scan flip-flops, chains and lockup latches are added by the scan stage after synthesis"

# BOARD DRIVERS
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"

# LOCKUP LATCHES
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches that the scan stage puts between flip-flops of different clock gates in a chain"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["spi_sclk", "spi_mosi", "spi_cs_n"]
reason = "SPI pins, oversampled by the core clock through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_in_fifo.write_gray[*]_reg", "u_core.u_in_fifo.read_gray[*]_reg", "u_core.u_in_fifo.read_pointer[5]_reg", "u_core.u_out.u_vfifo.wr_gray[*]_reg", "u_core.u_out.u_vfifo.rd_gray[*]_reg"]
reason = "Gray-coded FIFO pointers into two-flop synchronizers; synthesis merged the top bit of the ingress read pointer with the equal top bit of its Gray code"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_out.frame_toggle_reg", "u_core.u_out.u_raster.slot_toggle_reg"]
reason = "frame-start and line-slot toggles, one change per event, into two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_rst_in.released_reg", "u_core.u_rst_vid.released_reg"]
to = ["u_core.u_sync_in_alive.meta_reg", "u_core.u_sync_vid_alive.meta_reg"]
reason = "released ingress and video resets, levels that the core reads through two-flop synchronizers"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_in_n", "rst_vid_n"]
modes = ["func"]
reason = "resets asserted asynchronously and released through a two-flop rst_sync in each receiving domain; each side of a crossing FIFO takes both resets"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_in_fifo.memory[*][*]_reg"]
to = ["u_core.u_in_fifo.rd_data[*]_reg"]
reason = "ingress FIFO words, read only after the write pointer has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_out.u_vfifo.mem[*][*]_reg"]
to = ["u_core.u_out.u_raster.odd_sample[*]_reg", "u_core.u_out.u_raster.vid_data[*]_reg"]
reason = "video FIFO words, read only after the write pointer has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_out.frame_hold[*]_reg"]
to = ["u_core.u_out.u_raster.start_height[*]_reg"]
reason = "frame height, held from the frame-start toggle until the next frame and sampled after the toggle's synchronizer"

# PINS THAT NO CELL MEETS
[[timing.macro_pin]]
name = ["g_pad_vid_data[*].u_pad.u_cell/pad", "u_pad_vid_clk.u_cell/pad", "u_pad_in_hold.u_cell/pad", "u_pad_spi_miso.u_cell/pad", "u_pad_irq.u_cell/pad"]
reason = "the output pads drive the 8 pF board load, above their Liberty capacitance limit of 2.1 to 2.6 pF; their tables reach 10 to 30 pF"

[[timing.macro_pin]]
name = ["u_core.*.u_macro/A_DOUT*"]
reason = "the SRAM views give A_DOUT a capacitance limit of 6.4e-14 pF; each bit drives one flip-flop beside its macro"
