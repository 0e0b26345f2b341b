# Sign-off of the U-interface transceiver core

include = "signoff/utr.limits.toml"
design = "design.json"

# The final netlist simulates at about 2.3 us a second, so its resets run
# (16.8 ms) takes about two hours against the 20 minutes that the gate-level
# check gives a run at patience 1.
patience = 8

[files]
synth = "build/utr/synth.v"
def = "build/utr/final.def"
gds = "build/utr/final.gds"

# modes, functional first
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# Shift mode, which the limits leave open: the PLL clocks keep their own
# figures while they run the controllers' sequencers, and every port is timed
# against scan_clk at 40% of its period.
[[timing.clock]]
name = ["clk_dsp*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["clk_cnv*"]
modes = ["shift"]
period_ns = 16.276
uncertainty_ns = [0.05, 0.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# SRAMs, with the run-time LEF copies that carry an antenna gate area on every input
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/utr/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/utr/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "The SRAM Liberty limits address and mask pins to a 0.04 ns slew, which no kit cell meets at the slow corner even unloaded. The constraints hold the design to the kit's 1.5 ns, and the layout flow holds these pins to 0.4 ns through its run-time copy of the SRAM Liberty."

# scan, added in layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops are swapped in after the floorplan and stitched after placement; the scan ports stand in the RTL with the outputs tied low."

[power]
workload = "test=power"

# The receive chain's units against the reference model's cases, visit by
# visit. It drives the units themselves, because the core's bench sees no
# decision at the ports. It counts for coverage only: the mutant check
# mutates the flattened top, which this bench does not instantiate, so there
# it runs unmutated units and can catch no mutant.
[[extra_bench]]
top = "receive_tb"
files = ["tb/receive_tb.sv"]
plusargs = ["+cases=tests/cases"]

# Crossings
# Each is bounded in the constraints by set_max_delay without clock latency,
# with its hold check false.
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_*_fifo.u_fifo.write_gray", "u_cdc_*_fifo.u_fifo.write_alive",
        "u_cdc_*_fifo.u_fifo.read_gray", "u_cdc_*_fifo.u_fifo.read_alive"]
reason = "FIFO pointers in Gray code and the alive flags that carry each side's reset to the other, into sync_cell"

[[crossing]]
scheme = "synchroniser"
from = ["u_host_if.transfer_req", "u_host_if.done_level"]
reason = "register port request and done levels of the four-phase handshake, into sync_cell"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_*_fifo.u_fifo.storage*"]
reason = "FIFO words, read only once the synchronized write pointer shows them"

[[crossing]]
scheme = "qualified"
from = ["u_host_if.transfer_write", "u_host_if.transfer_addr", "u_host_if.transfer_wdata", "u_host_if.rdata_hold"]
reason = "request fields and read data, which keep no reset, held while their level is high and taken after the synchronized level"

[[crossing]]
scheme = "reset"
from = ["rst_dsp_n", "rst_cnv_n", "rst_host_n"]
modes = ["func"]
reason = "each reset pin asserts at once and is released through its domain's reset_sync"

[[crossing]]
scheme = "static"
from = ["test_cap_sel"]
modes = ["capture"]
reason = "the capture select is set during shift and held until scan_en rises again"

# The kit's SRAM models give read data 3 ns after the falling edge and clear it
# 1 ns after the rising edge. Read without those delays, the model clears the
# data in the same instant as the capture register takes it, and no line locks.
[[mutants.keep]]
module = "sky130_sram_2kbyte_1rw1r_32x512_8"
reason = "the kit's model needs its read-data delays; it is the macro, not design logic"

[[mutants.keep]]
module = "sky130_sram_1kbyte_1rw1r_32x256_8"
reason = "the kit's model needs its read-data delays; it is the macro, not design logic"
