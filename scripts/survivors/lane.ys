# Lane 0 against its mutant from reset release, the mutation switched on at a given cycle

read_rtlil @DESIGN@

# Put the clock gate model in place of the cell, after the mutation is made on the cell's pin
copy survivor_lane gate
rename survivor_lane gold
@MUTATE@
add -input mutation_on 1 gold
read_verilog @HERE@/cells.v
proc sg13g2_*

# Compare every register as well as the pins
expose -dff -shared gold gate
miter -equiv -flatten -make_outputs gold gate miter

read_verilog -formal @HERE@/lane_check.v
chparam -set SWITCH @SWITCH@ -set LAST @LAST@ -set FRAMES @FRAMES@ lane_check
hierarchy -top lane_check
proc
flatten

# Start every register at its reset value, zero, and check that the rest start known
select -assert-none t:$dffe t:$adff t:$adffe t:$aldffe t:$sdff t:$sdffe t:$sdffce t:$dffsr t:$dffsre t:$adlatch t:$dlatchsr t:$sr
select -assert-none t:$dff t:$ff %u %x:+[Q]:1 w:* %i a:init %d
setundef -init -zero t:$aldff %x:+[Q]:1 w:* %i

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
