# Register file against its mutant, outside FETCH

read_rtlil @DESIGN@
expose w:u_reg_file.state
copy survivor_regs gate
rename survivor_regs gold
@MUTATE@

read_verilog -sv @HERE@/fetch_lemma.sv
chparam -set FETCH @FETCH@ fetch_lemma
hierarchy -top fetch_lemma
proc
flatten

# Map to an AIG on one clock
async2sync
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
