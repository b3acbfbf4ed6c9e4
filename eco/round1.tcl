# ECO round 1 at 877 ps, slow corner, sourced by flow/postroute_setup.tcl in place of its stock repair.

# SLEW AND CAPACITANCE
repair_design -slew_margin 10
postroute_timing $report "round 1 after repair_design"

# SETUP
# Threshold swaps first, since an LVT cell goes to SLVT in the same footprint and needs no new wiring, then sizing
# and buffers. Gate cloning and pin swaps are left out, so that every change is one the frozen logic check allows
# by cell (size, Vt, buffer).
repair_timing -setup -setup_margin $setup_margin_ps -sequence "vt_swap,sizeup,buffer" -skip_pin_swap \
  -skip_gate_cloning -max_passes $::env(POSTROUTE_SETUP_PASSES)

# SLVT SHARE
# The specification caps SLVT at 32% of standard cells; the round stops if it went past that.
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set share [expr {100.0 * $slvt / $cells}]
set file [open $report a]
puts $file [format "SLVT share after round 1: %.2f%% of %d standard cells" $share $cells]
close $file
if {$share > 32.0} {
  error [format "SLVT share %.2f%% is over the limit of 32%%" $share]
}
