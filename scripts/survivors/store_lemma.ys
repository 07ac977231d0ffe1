# Ring interface against the register file state

read_rtlil @DESIGN@
expose w:u_ring_if.store_response w:u_reg_file.state

read_verilog -sv @HERE@/store_lemma.sv
chparam -set STATE @STATE@ store_lemma
hierarchy -top store_lemma
proc
flatten

# Cut the frame parser to free inputs
expose -input @CUTS@

# Map to an AIG with both clocks free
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
