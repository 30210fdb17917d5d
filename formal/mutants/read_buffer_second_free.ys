# Mutant: u_ch0.u_read_buffer.u_second_free.node_found[87] stuck at 1 in the OR of node 43

# Read the channel as the mutants check does, with the macro stand-ins and plain flip-flops
read_slang rtl/mtp_pkg.sv rtl/mtp_first_set.sv rtl/mtp_sram_64x256.sv rtl/mtp_regfile_64x64.sv rtl/mtp_channel_queue.sv rtl/mtp_write_buffer.sv rtl/mtp_read_buffer.sv rtl/mtp_command_output.sv rtl/mtp_channel.sv formal/mutants/macro_stand_ins.sv --top mtp_channel
hierarchy -top mtp_channel
proc
flatten
opt_expr -mux_undef -mux_bool
dffunmap
opt_clean

# Make the read words inputs and the macro pins outputs
setundef -undriven -expose
expose w:*pin_probe
opt_clean
rename mtp_channel original

# Mutate a copy. Yosys numbers node_found from node 1, so node 43 drives bit 42.
copy original mutant
select -set target mutant/w:u_read_buffer.u_second_free.node_found %ci1 mutant/t:$or %i
tcl formal/mutants/mutate_cell.tcl target const1 B 0 "\Y \u_read_buffer.u_second_free.node_found [42]"

# Share every register but the free-slot and pick registers, which may differ, and compare one step
opt_clean -purge
select -set apart */$driver$u_read_buffer.slot_any */$driver$u_read_buffer.slot_next %u */$driver$u_queue.pick_write %u */$driver$u_queue.pick_activate %u */$driver$u_queue.pick_bank %u */$driver$u_queue.pick_row %u */$driver$u_queue.pick_column %u */$driver$u_queue.pick_slot %u */$driver$u_queue.pick_tid %u %co1
expose -dff -evert-dff original mutant %u @apart %d
miter -equiv -flatten -make_outputs original mutant miter
expose -dff -evert-dff miter/t:*
read_verilog -sv -formal formal/mutants/read_buffer_second_free_step.v
hierarchy -check -top read_buffer_second_free_step
proc
chformal -lower
flatten
opt
sat -prove-asserts -set-assumes -verify
