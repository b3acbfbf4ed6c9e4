# Every clock-to-output arc of the fast model must be at most 70% of the slow model's. A fast model written with the
# slow libraries also loaded carries the slow clock arrival, which hides hold misses at the top. On R9 such a model
# read 99.7% to 100% of the slow one (859.6 against 861.0 ps on fwd_out_tvalid), below it by 0.1 to 2.4 ps, so a
# plain comparison passed it. Models of sessions of their own read 58% to 66% (fast) and 73% to 78% (typical).
set limit 0.7

# CLOCK-TO-OUTPUT BY PIN
# The first entry of cell_rise and of cell_fall, at the smallest load, of every rising_edge arc.
proc clock_to_output {file_name} {
  if {![file readable $file_name]} {
    puts "FAIL timing model $file_name cannot be read"
    exit 1
  }
  set file [open $file_name]
  set delays {}
  set pin ""
  set type ""
  set table ""
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set type ""
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set type ""
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
    } elseif {[regexp {^\s*(cell_rise|cell_fall)\(} $line -> table]} {
    } elseif {$type eq "rising_edge" && $table ne "" && [regexp {^\s*values\("\s*([-0-9.eE+]+)} $line -> value]} {
      dict lappend delays $pin $table $value
      set table ""
    }
  }
  close $file
  if {![dict size $delays]} {
    puts "FAIL no clock-to-output arc in $file_name"
    exit 1
  }
  return $delays
}

lassign $argv fast_file slow_file
set fast [clock_to_output $fast_file]
set slow [clock_to_output $slow_file]

# COMPARISON
set failures 0
set margin ""
dict for {pin slow_arcs} $slow {
  if {![dict exists $fast $pin]} {
    puts "FAIL $pin has a clock-to-output arc in the slow model only"
    incr failures
    continue
  }
  foreach {table slow_value} $slow_arcs {
    set fast_value [dict get [dict get $fast $pin] $table]
    set ratio [expr {$fast_value / $slow_value}]
    if {$ratio > $limit} {
      if {$failures < 20} {
        puts [format "FAIL %s %s: fast %.1f ps is %.1f%% of slow %.1f ps, over %.0f%%" $pin $table $fast_value \
          [expr {100 * $ratio}] $slow_value [expr {100 * $limit}]]
      }
      incr failures
    } elseif {$margin eq "" || $ratio > [lindex $margin 0]} {
      set margin [list $ratio $pin $table $fast_value $slow_value]
    }
  }
}
dict for {pin fast_arcs} $fast {
  if {![dict exists $slow $pin]} {
    puts "FAIL $pin has a clock-to-output arc in the fast model only"
    incr failures
  }
}

if {$failures} {
  puts "FAIL clock-to-output of the fast model against the slow one: $failures faults"
  exit 1
}
lassign $margin ratio pin table fast_value slow_value
puts [format "PASS fast clock-to-output at most %.0f%% of the slow model's on all %d outputs, highest %s %s: %.1f of %.1f ps (%.1f%%)" \
  [expr {100 * $limit}] [dict size $slow] $pin $table $fast_value $slow_value [expr {100 * $ratio}]]
