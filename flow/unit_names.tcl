read_db $::env(SYNTH_DB)
set block [ord::get_db_block]

# ESCAPED NAMES
# The flat netlist keeps the unit path in escaped names (u_egress\/x\[3\]), which
# OpenROAD stores with the escapes. They are renamed to the plain form that the
# linker gives a hierarchical netlist, which the flow scripts, the SDC and
# sign-off match against.
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string first "\\" $name] >= 0} {
    $inst rename [string map {"\\" ""} $name]
    incr renamed
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[string first "\\" $name] >= 0} {
    $net rename [string map {"\\" ""} $name]
  }
}

# UNITS OF THE MAPPED LOGIC
# The mapper names its cells without a unit. Each takes the unit of the nearest
# named cell in its fanout, found by walking back from the registers, clock
# gates and macros one level at a time. Cells that reach only ports stay at top.
array set unit {}
set frontier {}
foreach inst [$block getInsts] {
  set path [split [$inst getName] /]
  if {[llength $path] > 1} {
    set unit($inst) [lindex $path 0]
    lappend frontier $inst
  }
}

while {[llength $frontier] > 0} {
  set next {}
  foreach inst $frontier {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set source [$driver getInst]
        if {![info exists unit($source)]} {
          set unit($source) $unit($inst)
          lappend next $source
        }
      }
    }
  }
  set frontier $next
}

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string first / $name] < 0 && [info exists unit($inst)]} {
    $inst rename "$unit($inst)/$name"
    incr moved
  }
}
puts "unit names: $renamed escaped names made plain, $moved mapped cells given a unit"

write_db $::env(SYNTH_DB)
