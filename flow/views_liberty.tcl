# Liberty view of one corner

# Load this corner alone
# With several corners in one session the fast view gets the slow corner's
# clock-to-output.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)

# Time the functional mode with the tree built
# The SDC has its driving cells taken out, or the clk pad's driver would be
# counted into every arc and again by the timer that reads the view.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
foreach clock [all_clocks] {
  set_propagated_clock $clock
}

# Write the model
set corner $::env(VIEW_CORNER)
write_timing_model -library_name pwmc_chip_$corner -cell_name pwmc_chip $::env(VIEW_DIR)/pwmc_chip_$corner.lib
puts "Views: pwmc_chip_$corner.lib"
