# The top's timing model against the routed top timed without derates or uncertainty, at one corner: one row for
# each port group and arc class
lassign $argv routed_file model_file corner

set periods {clk 840.0 ring_clk 10000.0 jtag_tck 40000.0}

# Tolerance, in ps either way
# The model is written from this layout under the conditions timed here, so it should match to the Liberty's
# rounding and the interpolation of a clock-to-output table between its load points, both well under 1 ps.
# 2 ps is a quarter of the hold uncertainty that the chip carries (8 ps), so an error that could hide a chip-level
# hold miss fails.
set tolerance 2.0

proc fail {message} {
  puts "check_views $::corner: FAIL, $message"
  exit 1
}

proc load {file} {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
  set handle [open $file]
  set lines [split [string trim [read $handle]] \n]
  close $handle
  if {![llength $lines]} {
    fail "$file is empty"
  }
  return $lines
}

# Figures of one side: {class clock group port} -> value, where a port's slack becomes its requirement or delay
proc figures {file} {
  set found {}
  foreach line [load $file] {
    switch -- [lindex $line 0] {
      port {
        lassign $line - clock direction group port setup hold
        set period [dict get $::periods $clock]
        foreach {class value} [list max $setup min $hold] {
          if {abs($value) > 1e20} {
            set figure none
          } elseif {$direction eq "input"} {
            set figure [expr {$class eq "max" ? $period - $value : -$value}]
          } else {
            set figure [expr {$class eq "max" ? $period - $value : $value}]
          }
          set name [expr {$direction eq "input" ? ($class eq "max" ? "setup" : "hold") : "clock_to_output_$class"}]
          dict set found [list $name $clock $group $port] $figure
        }
      }
      insertion {
        lassign $line - clock transition early late
        dict set found [list insertion_early $clock $transition -] $early
        dict set found [list insertion_late $clock $transition -] $late
      }
      default {
        fail "unparsed line in $file: $line"
      }
    }
  }
  return $found
}

set routed [figures $routed_file]
set model [figures $model_file]

# sta reports no inverted latency (rise to fall, fall to rise) through a model's negative-unate clock tree paths,
# so the routed top's inverted latencies of jtag_tck have nothing to be compared with.
set rows {}
set failed 0
dict for {key routed_value} $routed {
  lassign $key class clock group port
  set row [list $class $clock $group]
  if {![dict exists $model $key]} {
    if {[string match insertion* $class] && $group in {rise-fall fall-rise}} continue
    fail "the model has no figure for [join $key { }]"
  }
  set model_value [dict get $model $key]
  if {($routed_value eq "none") != ($model_value eq "none")} {
    fail "$class of $port on $clock: routed $routed_value, model $model_value"
  }
  if {$routed_value eq "none"} continue
  set difference [expr {$model_value - $routed_value}]
  if {![dict exists $rows $row]} {
    dict set rows $row [list 0 $model_value $routed_value $difference $port]
  }
  lassign [dict get $rows $row] count model_worst routed_worst worst_difference worst_port
  if {$class in {clock_to_output_min insertion_early}} {
    set model_worst [expr {min($model_worst, $model_value)}]
    set routed_worst [expr {min($routed_worst, $routed_value)}]
  } else {
    set model_worst [expr {max($model_worst, $model_value)}]
    set routed_worst [expr {max($routed_worst, $routed_value)}]
  }
  if {abs($difference) > abs($worst_difference)} {
    set worst_difference $difference
    set worst_port $port
  }
  dict set rows $row [list [incr count] $model_worst $routed_worst $worst_difference $worst_port]
}
dict for {key -} $model {
  if {![dict exists $routed $key]} {
    fail "the routed top has no figure for [join $key { }]"
  }
}

# Table: the worst figure of each side, and the largest difference (model less routed) at any one port
# Clock-to-output counts from the rising edge, so a falling-edge launch includes half a period.
puts [format "%-20s %-9s %-10s %5s %10s %10s %9s  %s" class clock group ports liberty routed "max diff" "at"]
foreach row [lsort -index 0 [lsort -index 1 [dict keys $rows]]] {
  lassign $row class clock group
  lassign [dict get $rows $row] count model_worst routed_worst worst_difference worst_port
  set verdict ""
  if {abs($worst_difference) > $tolerance} {
    set verdict " FAIL"
    set failed 1
  }
  if {$worst_port eq "-"} {
    set worst_port ""
  }
  puts [format "%-20s %-9s %-10s %5d %10.1f %10.1f %9.2f  %s%s" $class $clock $group $count \
    $model_worst $routed_worst $worst_difference $worst_port $verdict]
}

if {$failed} {
  puts "check_views $corner: FAIL, the model is more than $tolerance ps from the routed top without OCV"
  exit 1
}
puts "check_views $corner: pass, within $tolerance ps of the routed top without OCV (no derate or uncertainty)"
