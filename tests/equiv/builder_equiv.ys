read_slang cells.sv clock_gate.sv builder_old.sv builder_new.sv --top builder_old --top builder_new
proc
memory
opt_clean
equiv_make builder_old builder_new equiv
hierarchy -top equiv
flatten
async2sync
equiv_simple -seq 2
equiv_induct
equiv_status -assert
