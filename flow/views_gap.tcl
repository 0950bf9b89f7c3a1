# How much kinder the top's timing models read than the routed top timed with its sign-off derates
# Arguments, once per corner: corner, model's figures, routed top's figures, derated routed top's figures, all
# written by flow/views_check.tcl.

set periods {clk 840.0 ring_clk 10000.0 jtag_tck 40000.0}

proc fail {message} {
  puts "views_ocv_gap: FAIL, $message"
  exit 1
}

proc number {value file line} {
  if {$value ne "none" && ![string is double -strict $value]} {
    fail "unparsed line in $file: $line"
  }
  return $value
}

# Figures of one side, grouped as in flow/views_compare.tcl: {class clock group port} -> value, where a port's
# slack becomes its requirement (inputs) or its delay (outputs). Every line must parse, and only the derated
# side may carry derates. Clock insertion is read but left out, since it is no check and sta gives the routed
# top inverted latencies of jtag_tck that the model has no arc for.
proc figures {file side} {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![string match *\n $text]} {
    fail "$file does not end in a whole line"
  }
  set found {}
  set derates {}
  foreach line [split [string trim $text] \n] {
    if {[catch {llength $line} count]} {
      fail "unparsed line in $file: $line"
    }
    switch -- [lindex $line 0] {
      port {
        if {$count != 7} {
          fail "unparsed line in $file: $line"
        }
        lassign $line - clock direction group port setup hold
        if {![dict exists $::periods $clock] || $direction ni {input output}} {
          fail "unparsed line in $file: $line"
        }
        set period [dict get $::periods $clock]
        foreach {class value} [list max [number $setup $file $line] min [number $hold $file $line]] {
          if {$value eq "none" || abs($value) > 1e20} {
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
        if {$count != 5} {
          fail "unparsed line in $file: $line"
        }
        lassign $line - clock transition early late
        number $early $file $line
        number $late $file $line
      }
      derate {
        if {$count != 2 || $side ne "derated"} {
          fail "unexpected derate in the $side figures $file: $line"
        }
        lappend derates [lindex $line 1]
      }
      default {
        fail "unparsed line in $file: $line"
      }
    }
  }
  if {$side eq "derated" && ![llength $derates]} {
    fail "$file carries no derate, so it is not the derated routed top"
  }
  if {![dict size $found]} {
    fail "$file holds no figure"
  }
  return [list $found $derates]
}

# Which way is kind: a setup or clock-to-output figure that the model gives lower, or an earliest output that it
# gives later, lets a chip-level check pass that the top as signed would not.
set kind_sign {setup 1 hold 1 clock_to_output_max 1 clock_to_output_min -1}
set check_of {setup setup clock_to_output_max setup hold hold clock_to_output_min hold}

set worst_overall {}
set corners {}
foreach {corner model_file routed_file derated_file} $argv {
  if {$derated_file eq ""} {
    fail "arguments come in fours: corner, model, routed, derated"
  }
  lappend corners $corner
  set model [lindex [figures $model_file model] 0]
  set routed [lindex [figures $routed_file routed] 0]
  lassign [figures $derated_file derated] derated derates

  # The three sides must hold the same figures.
  foreach {name side} [list model $model routed $routed derated $derated] {
    foreach {other_name other} [list model $model routed $routed derated $derated] {
      dict for {key -} $side {
        if {![dict exists $other $key]} {
          fail "$corner: the $other_name side has no figure for [join $key { }], which the $name side has"
        }
      }
    }
  }

  # Worst kindness of each port group, with the port's figures on each side
  set rows {}
  set counts {}
  set moved 0
  dict for {key derated_value} $derated {
    lassign $key class clock group port
    set model_value [dict get $model $key]
    set routed_value [dict get $routed $key]
    set nones [llength [lsearch -all [list $model_value $routed_value $derated_value] none]]
    if {$nones == 3} continue
    if {$nones} {
      fail "$corner: $class of $port on $clock is model $model_value, routed $routed_value, derated $derated_value"
    }
    if {abs($derated_value - $routed_value) > 0.005} {
      set moved 1
    }
    set kindness [expr {[dict get $kind_sign $class] * ($derated_value - $model_value)}]
    set row [list $class $clock $group]
    dict incr counts $row
    if {![dict exists $rows $row] || $kindness > [lindex [dict get $rows $row] 0]} {
      dict set rows $row [list $kindness $port $model_value $routed_value $derated_value]
    }
  }
  if {!$moved} {
    fail "$corner: the derates ([join $derates {, }]) moved no figure of the routed top"
  }
  if {![dict size $rows]} {
    fail "$corner: no port group was measured"
  }

  # Table, in ps. Figures are requirements for inputs and delays for outputs, as in the view check.
  puts "views_ocv_gap $corner: models against the routed top with [join $derates {, }]"
  puts [format "%-20s %-9s %-10s %5s %9s %9s %9s %8s  %s" class clock group ports model routed derated kinder at]
  set worst {}
  foreach row [lsort -index 0 [lsort -index 1 [dict keys $rows]]] {
    lassign $row class clock group
    lassign [dict get $rows $row] kindness port model_value routed_value derated_value
    set count [dict get $counts $row]
    puts [format "%-20s %-9s %-10s %5d %9.2f %9.2f %9.2f %8.2f  %s" $class $clock $group $count \
      $model_value $routed_value $derated_value $kindness $port]
    set check [dict get $check_of $class]
    if {![dict exists $worst $check] || $kindness > [lindex [dict get $worst $check] 0]} {
      dict set worst $check [list $kindness "$class $clock $group $port"]
    }
    if {![dict exists $worst_overall $check] || $kindness > [lindex [dict get $worst_overall $check] 0]} {
      dict set worst_overall $check [list $kindness "$corner, $class $clock $group $port"]
    }
  }
  foreach check {setup hold} {
    if {![dict exists $worst $check]} {
      fail "$corner: no $check figure was measured"
    }
  }
  puts [format "views_ocv_gap %s: worst kindness %.2f ps in setup (%s), %.2f ps in hold (%s), %d port groups" \
    $corner {*}[dict get $worst setup] {*}[dict get $worst hold] [dict size $rows]]
  puts ""
}
if {![llength $corners]} {
  fail "no corner given"
}

puts [format "views_ocv_gap: measured at %s; the top's models read up to %.2f ps kinder in setup (%s) and %.2f ps\
  kinder in hold (%s) than the routed top with its sign-off derates" [join $corners {, }] \
  {*}[dict get $worst_overall setup] {*}[dict get $worst_overall hold]]
