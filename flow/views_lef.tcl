# Read-back of the chip's abstract

read_lef $::env(VIEW_TECH_LEF)
read_lef $::env(VIEW_LEF)

# Report the macro, its pins and their ports
set master [[ord::get_db] findMaster pwmc_chip]
if {$master eq "NULL"} {
  error "Views: no macro pwmc_chip in $::env(VIEW_LEF)"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts "views: macro [$master getName] [$master getType] [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]"
foreach mterm [$master getMTerms] {
  set layers [lsort -unique [lmap mpin [$mterm getMPins] {
    lmap box [$mpin getGeometry] { [$box getTechLayer] getName }
  }]]
  puts "views: pin [$mterm getName] [$mterm getSigType] [llength [$mterm getMPins]] [join [concat {*}$layers] ,]"
}
