# Elaborate one unit as sign-off reads the RTL

read_verilog -lib @LIBRARY@

# Fail on an input port left open, which would be read as x and then proved only at 0
read_slang -Werror=unconnected-input-port --top @TOP@ -j 1 --single-unit --compat vcs --timescale 1ns/1ps --ignore-timing --ignore-assertions --unroll-limit 100000 -I@INCLUDE@ @SOURCES@

setattr -unset keep_hierarchy -unset keep
setattr -mod -unset keep_hierarchy -unset keep
proc
flatten
@EXPOSE@
chformal -remove
delete t:$print t:$scopeinfo
tribuf
opt_expr -mux_undef -mux_bool
opt_clean
opt_reduce -fine
wreduce
opt_expr -mux_undef -mux_bool
opt_clean
wreduce
opt_clean

write_rtlil design.il
write_json design.json
