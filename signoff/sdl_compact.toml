# Compact derivative of the base revision: the base's netlist, constraints
# and scan plan in an outline of 75% of the base's area
include = "signoff/sdl_compact.limits.toml"
name = "sdl-compact"
design = "design.json"

[files]
synth = "build/synth/sdl_top.v"
def = "build/compact/route/6_final.def"
gds = "build/compact/route/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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

# Base cases that the bench list, at its limit of twelve runs, leaves out;
# they count for coverage and mutants
[[extra_bench]]
top = "sdl_tb"
files = ["tb/sdl_tb.sv"]
plusargs = [
  "+case=edge_y",
  "+case=offsets",
]
