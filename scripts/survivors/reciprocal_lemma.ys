# Rate tracker against its mutant, with the reciprocal's bit 0 let go before a reload

read_rtlil @DESIGN@
expose @STATE@
copy survivor_rate gate
rename survivor_rate gold
@MUTATE@

read_verilog -sv @HERE@/reciprocal_lemma.sv
hierarchy -top reciprocal_lemma
proc
flatten

# Map to an AIG, modelling every clock edge
clk2fflogic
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
stat
write_aiger -zinit -map model.map model.aig
