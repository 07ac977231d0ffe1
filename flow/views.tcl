# Hand-off views of the layout

read_db $::env(VIEW_ODB)
set block [ord::get_db_block]
set view_dir $::env(VIEW_DIR)

# Write the abstract
write_abstract_lef $view_dir/pwmc_chip.lef

# Write the netlists with and without fill and pad ring fillers
write_verilog $view_dir/pwmc_chip_fill.v
set spacers [lsort -unique [lmap inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE_SPACER CORE_WELLTAP PAD_SPACER}} continue
  $master getName
}]]
puts "Views: netlist without [join $spacers {, }]"
write_verilog -remove_cells $spacers $view_dir/pwmc_chip.v

# Set the cut resistances of the technology LEF
# A database written by another tool need not carry them, and the extraction
# reads each via's resistance from its cut layer.
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Extract once for all corners
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(VIEW_RCX_RULES)
set extracted $view_dir/work/extracted.spef
write_spef $extracted

# Scale the capacitance unit for each corner
# Max RC at the slow corner and min RC at the fast one are taken as 12% above
# and below the nominal extraction.
set source [open $extracted]
set text [read $source]
close $source
foreach {corner scale} {slow_1p08V_125C 1.12 typ_1p20V_25C 1 fast_1p32V_m40C 0.88} {
  if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} {
    error "Views: $extracted has no capacitance unit of 1 PF"
  }
  set spef [open $view_dir/pwmc_chip_$corner.spef w]
  puts -nonewline $spef $scaled
  close $spef
  puts "Views: pwmc_chip_$corner.spef with capacitance unit $scale PF"
}
file delete $extracted
