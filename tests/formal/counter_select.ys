# Counter read select against release 1.0's

# The select was restructured by slice. Registers are matched by name, so
# the proof covers the select logic between them.
read_verilog counter_select_gold.v
rename iq_counters gold
read_verilog iq_counters.v
rename iq_counters gate
read_verilog iq_clock_gate.v icg_model.v
proc
flatten
opt_clean
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct
equiv_status -assert
