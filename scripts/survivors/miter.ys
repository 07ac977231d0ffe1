# Miter of a unit and its mutant

read_rtlil @DESIGN@
copy @TOP@ gate
rename @TOP@ gold
@MUTATE@

miter -equiv -flatten -make_outputs gold gate miter
hierarchy -top miter

# Keep a copy for simulation
bwmuxmap
write_verilog -noattr miter.v
delete -port miter/o:gold_* miter/o:gate_*

# Map to an AIG
@CLOCKS@
opt -fast
memory_map
techmap
opt -fast
dffunmap
aigmap
setundef -zero
opt_clean -purge

# Check that no macro or cell stub is left
select -assert-none t:RM_* t:sg13g2_*
@ASSERT@
stat
write_aiger -zinit -map model.map model.aig
