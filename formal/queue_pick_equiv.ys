# Sequential equivalence of the channel queue before and after its pick was split by fill_busy
# Generated inputs: mk/equiv.mk writes gold.sv (the queue at the reference commit) and gate.sv
# (the queue under test) into the work folder, each with its module renamed, copies the two files
# they use beside them, and runs this script there.
read_slang mtp_pkg.sv mtp_first_set.sv gold.sv gate.sv --top queue_gold --top queue_gate
proc
memory -nomap
memory_map
opt_clean
flatten queue_gold queue_gate
async2sync
equiv_make queue_gold queue_gate equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert
