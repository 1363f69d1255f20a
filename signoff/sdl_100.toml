# 100 MHz speed grade of the base revision, in the 90 MHz base's place
include = "signoff/sdl_100.limits.toml"
name = "sdl-100"
# the base's design file with the grade's timing targets (10.0 and 12.5 ns)
# and the base's bench periods, made by g100.mk
design = "build/g100/design.json"

[files]
synth = "build/g100/synth/sdl_top.v"
def = "build/g100/route/6_final.def"
gds = "build/g100/route/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func_100.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_100.sdc"]

# SRAMs, with their LEF given antenna gate areas at run time
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/synth/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/synth/macros/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[timing.macro_pin]]
name = ["u_*.u_macro/addr0*", "u_*.u_macro/addr1*", "u_*.u_macro/wmask0*"]
reason = "the SRAM Liberty limits these pins to 0.04 ns, which no sky130_fd_sc_hd cell meets at ss; its tables are flat in slew, and the SDC holds them to its design limit of 0.75 ns"

# Scan ports in functional mode: scan_en is held low there, so they carry
# nothing; the scan flops still check SCD, so the ports take half a period
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Clock crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_in_fifo.wr_gray_q", "u_in_fifo.rd_gray_q"]
reason = "Gray-coded FIFO pointers, one bit changes per step"

[[crossing]]
scheme = "qualified"
from = ["u_in_fifo.storage_q"]
reason = "FIFO words are read only below the synchronized write pointer, so they are stable when sampled"

[[crossing]]
scheme = "synchroniser"
from = ["det_rst_n"]
to = ["u_det_clear_sync.stage1_q"]
reason = "the detector reset port also enters the core domain through a two-stage synchronizer, whose output clears the core side of the input FIFO and the decoder synchronously"
modes = ["func"]

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "det_rst_n"]
reason = "asynchronous reset inputs, asserted at once and released through a reset synchronizer in each domain that they clear (the core reset also in the detector domain, where it holds det_tready low)"
modes = ["func"]

# Scan ports and enables come with scan insertion in layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement; scan_out is tied low until then"

# The grade drops into the 90 MHz base's place in the chip: its pins (shape,
# layer and order along each edge), outline and supply straps on met5 are the
# base's routed layout's
[frozen]
start = "build/route/6_final.def"
keep = ["pins", "pin_order", "outline"]
layers = ["met5"]
reason = "speed grade built as a drop-in for the 90 MHz base: same footprint, pins and power grid at the top"

# Power at the grade's core clock: the workload run with core_clk at 10.0 ns.
# The locked bench drives det_clk at 13.888 ns in every run, so the detector
# side toggles at 72 MHz here rather than 80 MHz.
[power]
workload = "case=workload,gap=176 +period_ns=10.0"

# Base cases that the bench list, at its limit of twelve runs, leaves out;
# they count for coverage and mutants
[[extra_bench]]
top = "sdl_tb"
files = ["tb/sdl_tb.sv"]
plusargs = [
  "+case=edge_y",
  "+case=offsets",
]
