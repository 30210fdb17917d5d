# Mutant: bit 7 of the next u_tracker.ch1_entries stuck at 0

# Read the tracker as the mutants check does, with flip-flops reduced to plain ones
read_slang rtl/mtp_pkg.sv rtl/mtp_first_set.sv rtl/mtp_tracker.sv --top mtp_tracker
hierarchy -top mtp_tracker
proc
flatten
opt_expr -mux_undef -mux_bool
dffunmap
opt_clean
rename mtp_tracker original

# Mutate a copy
copy original mutant
select -set target mutant/w:ch1_entries %ci1 %ci1:+[D] %ci1 mutant/t:$mux %i
tcl formal/mutants/mutate_cell.tcl target const0 B 7

# Share the state of both copies and compare one step
opt_clean -purge
expose -dff -evert-dff original mutant
miter -equiv -flatten -make_outputs original mutant miter
read_verilog -sv -formal formal/mutants/tracker_ch1_entries_step.v
hierarchy -check -top tracker_ch1_entries_step
proc
chformal -lower
flatten
opt
sat -prove-asserts -set-assumes -verify
