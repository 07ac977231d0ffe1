# Edge path against its mutant from reset release

read_rtlil @DESIGN@

# Cut the solver, whose fan-in holds none of the requantizer
select -assert-none w:u_edge_path.edge_time %ci* a:src=*rtl/requant.sv* %i
expose -input w:u_edge_path.edge_time

copy survivor_edge gate
rename survivor_edge gold
@MUTATE@

# Compare every register as well as the pins
expose -dff -shared gold gate
miter -equiv -flatten -make_outputs gold gate miter

read_verilog -formal @HERE@/flush_check.v
chparam -set LAST @LAST@ -set FRAMES @FRAMES@ flush_check
hierarchy -top flush_check
proc
flatten

# Start every register that reset loads at zero, but the mutant's store, and check that the rest start known
select -assert-none t:$dffe t:$adff t:$adffe t:$aldffe t:$sdff t:$sdffe t:$sdffce t:$dffsr t:$dffsre t:$adlatch t:$dlatchsr t:$sr
select -assert-none t:$dff t:$ff %u %x:+[Q]:1 w:* %i a:init %d
setundef -init -zero t:$aldff %x:+[Q]:1 w:* %i w:u_miter.gate.@FREE@ %d

# Map to an AIG, the clock toggling every frame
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
