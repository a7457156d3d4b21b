# Pin sides: snoop south, cluster side north, command processor west, scan east

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set macro_height 84.0

# East and west pins stay on the band between the macro rows, where M4 is free
set band_bottom [expr {[$core yMin] / double($dbu) + $macro_height + 2.0}]
set band_top [expr {[$core yMax] / double($dbu) - $macro_height - 2.0}]
set middle [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]

set_io_pin_constraint -region bottom:* -pin_names {snp0_* snp1_*}
set_io_pin_constraint -region top:* -pin_names {fill_* inv_*}
set_io_pin_constraint -region left:$band_bottom-$band_top -pin_names {cp_*}

# core_clk and core_rst_n sit in the middle of the east edge, with the scan
# and test pins on either side of them.
set_io_pin_constraint -region right:[expr {$middle - 1.5}]-[expr {$middle + 1.5}] \
  -pin_names {core_clk core_rst_n}
set_io_pin_constraint -region right:$band_bottom-$band_top \
  -pin_names {scan_clk scan_en test_mode scan_in* scan_out*}
