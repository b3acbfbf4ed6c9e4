read_db $::env(REPORT_DB)
set block [ord::get_db_block]

# Two pins on the same layer trade places.
set first [$block findBTerm "fwd_in_tdata\[0\]"]
set second [$block findBTerm "fwd_in_tdata\[2\]"]
set first_boxes [lmap box [[lindex [$first getBPins] 0] getBoxes] {list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
set second_boxes [lmap box [[lindex [$second getBPins] 0] getBoxes] {list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
foreach {bterm boxes} [list $first $second_boxes $second $first_boxes] {
  foreach bpin [$bterm getBPins] {
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach box $boxes {
    odb::dbBox_create $bpin {*}$box
  }
  $bpin setPlacementStatus $status
}
puts "swapped [$first getName] and [$second getName]"
write_db $::env(BROKEN_DB)
