# Synthesis, from the project root: tools/synth.tcl out=DIR sdc=FILE macros=DIR phases=N threads=N [estimate=F] [effort=E]
foreach word $argv {
  regexp {^([a-z]+)=(.*)$} $word -> key value
  set option($key) $value
}

set channel [open design.json]
set design [read $channel]
close $channel
regexp {"top":\s*"([^"]+)"} $design -> top
regexp {"files":\s*\[([^\]]*)\]} $design -> list
set files [regexp -all -inline {[^",\s]+} $list]

set_thread_count $option(threads)

# Libraries, standard cells first for the units
set kit $::env(PDK_ROOT)/sky130A/libs.ref
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty [lsort [glob $option(macros)/*.lib]]
read_lef -tech $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
read_lef [lsort [glob $option(macros)/*.lef]]

# Cells kept out
# Enable flops are barred because their scan twin (sedfxtp) costs twice the
# delay of a plain scan flop with a mux in front.
set_dont_use {*__probe* *__lpflow* *__edfxtp* *__edfxbp*}

# Registers stay by name, so that layout and RTL can be compared flop by flop
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_reset_inputs {core_rst_n det_rst_n}

# Array bits are named as the sign-off reader names them
read_rtl -top $top -parameter COEF_PHASES=$option(phases) -arrays bits {*}$files

# Clock gates stay as instantiated, also where an enable is constant
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ sky130_fd_sc_hd__sdlclkp*} *]

# Constraints of the functional mode
read_sdc -read_dir /opt/signoff $option(sdc)

# Build each path 5% longer than the constraints' derate, so that layout
# keeps some room for wires and repair; estimate=F sets another share
set estimate 0.05
if {[info exists option(estimate)]} {
  set estimate $option(estimate)
}
set_layout_estimate -figures [list derate $estimate]

# effort=E builds at another effort (low, medium, high, max)
set effort medium
if {[info exists option(effort)]} {
  set effort $option(effort)
}
synthesize -effort $effort -stages $option(out)/stages

report_results > $option(out)/results.txt
report_cell_usage > $option(out)/cells.txt
report_estimate > $option(out)/estimate.txt
report_checks -path_count 4 > $option(out)/paths.txt
write_register_record $option(out)/registers.tsv
write_netlist $option(out)/$top.v
write_reference -findings $option(out)/reference.findings $option(out)/reference.v
