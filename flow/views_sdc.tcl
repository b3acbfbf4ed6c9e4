lassign $argv source target
set file [open $source]
set text [read $file]
close $file

# The clock port's driving cell would be counted into every arc of the model (about 25 ps), and the top gives its
# own driver.
# write_timing_model writes arcs only for clocks that enter at a port, so clk_axil, made by a clock gate inside the
# block, is left out. Its registers are then timed on clk_core through the gate, with the gate's delay in their
# arcs, and the AXI4-Lite port delays refer to clk_core.
set edits {
  {^set_driving_cell [^\n]*\n} {}
  {^create_generated_clock -name clk_axil [^\n]*\n} {}
  {at_mean_arrival clk_axil} {at_mean_arrival clk_core}
}
foreach {pattern replacement} $edits {
  if {![regsub -all -line $pattern $text $replacement text]} {
    puts stderr "views_sdc: no match for '$pattern' in $source"
    exit 1
  }
}
if {[regexp {set_driving_cell|clk_axil} $text]} {
  puts stderr "views_sdc: $source still sets a driving cell or names clk_axil"
  exit 1
}

set file [open $target w]
puts -nonewline $file $text
close $file
