include = "signoff/sdl.limits.toml"
name = "sdl-eco"
design = "build/eco/design.json"

[files]
synth = "build/eco/synth/sdl_top.v"
def = "build/eco/route/6_final.def"
gds = "build/eco/route/6_final.gds"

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

# The same bench with the ECO's checks bound into the arbiter, writer,
# decoder, FIFO and coordinate generator, on the ECO cases and the base
# cases that the bench list leaves out
[[extra_bench]]
top = "sdl_tb"
files = ["build/eco/src/tb/sdl_tb.sv", "build/eco/src/tb/eco_checks.sv"]
plusargs = [
  "+case=eco_defer +backpressure=1 +seed=11 +case_dir=build/eco/src/tests/cases",
  "+case=eco_det_reset +backpressure=1 +seed=4 +det_reset_whole +case_dir=build/eco/src/tests/cases",
  "+case=eco_peak +gap=176 +ready_held +min_rate=1 +case_dir=build/eco/src/tests/cases",
  "+case=eco_short_row +gap=176 +ready_held +case_dir=build/eco/src/tests/cases",
  "+case=eco_clear_wait +case_dir=build/eco/src/tests/cases",
  "+case=reset_overlap +case_dir=build/eco/src/tests/cases",
  "+case=config +case_dir=build/eco/src/tests/cases",
  "+case=edge_x +case_dir=build/eco/src/tests/cases",
  "+case=edge_y +case_dir=build/eco/src/tests/cases",
  "+case=spread +case_dir=build/eco/src/tests/cases",
  "+case=offsets +case_dir=build/eco/src/tests/cases",
  "+case=yscale_frames +case_dir=build/eco/src/tests/cases",
]

# The ECO revision in the placement form on the routed base: every base cell
# stays in its place but the ones that the patch replaces, the patch's cells
# and their repair are placed beside it, and met5 does not change.
[frozen]
start = "build/route/6_final.def"
keep = ["pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["met5"]
except = ["u_lb_arbiter.wait_count_q*", "_42406_", "_42405_", "_42404_", "_24179_", "_31890_", "_42403_", "_23623_", "_23622_", "_22801_"]
reason = "functional ECO after netlist freeze, in the placement form: the patch's cells are placed beside the routed base, the arbiter's two wait-count flops join existing clock leaves and scan chains, and the nine base gates whose function the patch replaces are removed (the patch report of the ECO stage); the specification allows at most 150 cells added or moved"

# Rate after the ECO, from the workload run
[[goal]]
figure = "bench_pixels_per_cycle"
min = 0.85

# Cells added plus cells moved against the base layout
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 150
