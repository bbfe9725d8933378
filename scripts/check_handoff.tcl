# ----------------------------------------------------------------------------
# check_handoff.tcl    Completeness and consistency of the hand-off views
# ----------------------------------------------------------------------------

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

set views  $::env(TNR_HANDOFF_DIR)
set mode   $::env(TNR_CHECK_MODE)
set corner $::env(TNR_CHECK_CORNER)
puts "hand-off views in $views, $mode mode at the $corner corner"

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

set present {}
foreach view {tnr.gds tnr.lef tnr.v tnr_pg.v tnr_slow.lib tnr_typical.lib tnr_fast.lib
              tnr_slow.spef tnr_typical.spef tnr_fast.spef tnr_func.sdc tnr_shift.sdc README.txt} {
  if {![file exists $views/$view]} {
    fail "$view is missing"
  } elseif {[file size $views/$view] == 0} {
    fail "$view is empty"
  } else {
    lappend present $view
  }
}

# ----------------------------------------------------------------------------
# Netlist ports
# ----------------------------------------------------------------------------

foreach lib $::env(TNR_LIBS) {
  read_liberty $lib
}

set ports {}
if {"tnr.v" in $present} {
  read_verilog $views/tnr.v
  if {[catch {link_design tnr} message]} {
    fail "tnr.v does not link: $message"
  } else {
    set pins [[sta::top_instance] pin_iterator]
    while {[$pins has_next]} {
      lappend ports [get_full_name [$pins next]]
    }
    $pins finish
  }
}
set ports [lsort $ports]
puts "tnr.v: [llength $ports] ports"
if {![llength $ports]} {
  fail "no ports read from tnr.v"
}

proc compare_pins {view names expected} {
  set names [lsort -unique $names]
  foreach name $expected {
    if {$name ni $names} {
      fail "$view: no pin $name"
    }
  }
  foreach name $names {
    if {$name ni $expected} {
      fail "$view: pin $name is no port of tnr.v"
    }
  }
}

# ----------------------------------------------------------------------------
# Liberty models
# ----------------------------------------------------------------------------

# Table values of every clock-to-output arc, keyed by pin, related pin,
# timing type and table
proc liberty_arcs {path} {
  set pins {}
  set arcs {}
  set pin ""
  set table ""
  foreach line [split [read_text $path] "\n"] {
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
      lappend pins $pin
      set related ""
      set type ""
      set table ""
    } elseif {[regexp {^\s*timing\s*\(\s*\)} $line]} {
      set related ""
      set type ""
      set table ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> related]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*"?([^";]+)"?\s*;} $line -> type]} {
    } elseif {[regexp {^\s*(\w+)\s*\([^)]*\)\s*\{} $line -> group]} {
      set table [expr {$group in {cell_rise cell_fall} ? $group : ""}]
    } elseif {$table ne "" && [regexp {^\s*values\s*\(\s*"([^"]+)"} $line -> values]} {
      if {$type in {rising_edge falling_edge}} {
        dict set arcs [list $pin $related $type $table] [split [string map {" " ""} $values] ,]
      }
      set table ""
    }
  }
  return [list $pins $arcs]
}

# Nominal voltage and temperature of each corner's libraries
set conditions {slow {0.63 100} typical {0.7 25} fast {0.77 0}}

set arcs {}
dict for {model nominal} $conditions {
  if {"tnr_$model.lib" ni $present} {
    continue
  }
  set text [read_text $views/tnr_$model.lib]
  set found {}
  foreach item {voltage temperature} {
    if {[regexp [format {nom_%s\s*:\s*([-0-9.]+)\s*;} $item] $text -> value] && [string is double -strict $value]} {
      lappend found [format %g $value]
    } else {
      lappend found none
    }
  }
  if {$found ne [lmap value $nominal {format %g $value}]} {
    fail "tnr_$model.lib: nominal [lindex $found 0] V and [lindex $found 1] C, not the $model corner's [lindex $nominal 0] V and [lindex $nominal 1] C"
  }

  lassign [liberty_arcs $views/tnr_$model.lib] pins model_arcs
  dict set arcs $model $model_arcs
  puts "tnr_$model.lib: [llength [lsort -unique $pins]] pins, [dict size $model_arcs] clock-to-output tables"
  compare_pins tnr_$model.lib $pins [concat $ports VDD VSS]
}

# A faster corner's model must be faster on every clock-to-output table.
# Equal tables are the sign of a model written with a slower corner's
# libraries.
proc compare_models {slower faster} {
  set compared 0
  set not_faster {}
  dict for {key slower_values} [dict get $::arcs $slower] {
    if {![dict exists $::arcs $faster $key]} {
      fail "tnr_$faster.lib: no [lindex $key 3] table for [lindex $key 0] from [lindex $key 1]"
      continue
    }
    incr compared
    foreach slower_value $slower_values faster_value [dict get $::arcs $faster $key] {
      if {$faster_value eq "" || $slower_value eq "" || $faster_value >= $slower_value} {
        lappend not_faster [lindex $key 0]
        break
      }
    }
  }
  if {$compared == 0} {
    fail "no clock-to-output table to compare between tnr_$slower.lib and tnr_$faster.lib"
  }
  if {[llength $not_faster]} {
    fail "tnr_$faster.lib: [llength $not_faster] of $compared clock-to-output tables are not below tnr_$slower.lib's (first [lindex $not_faster 0])"
  }
  puts "clock-to-output tables compared, $slower to $faster: $compared"
}

foreach {slower faster} {slow typical typical fast slow fast} {
  if {[dict exists $arcs $slower] && [dict exists $arcs $faster]} {
    compare_models $slower $faster
  }
}

set key {{pix_out_data[0]} clk rising_edge cell_rise}
set delays {}
foreach model [dict keys $conditions] {
  if {[dict exists $arcs $model $key]} {
    lappend delays [format "%s %.1f ps" $model [lindex [dict get $arcs $model $key] 0]]
  }
}
if {[llength $delays]} {
  puts "pix_out_data\[0\] rise from clk at the first load: [join $delays {, }]"
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

if {"tnr.lef" in $present} {
  set pins [regexp -all -inline -line {^\s*PIN\s+(\S+)\s*$} [read_text $views/tnr.lef]]
  set names {}
  foreach {line name} $pins {
    lappend names $name
  }
  puts "tnr.lef: [llength $names] pins"
  compare_pins tnr.lef $names [concat $ports VDD VSS]
}

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------

# The SDC must read against tnr.v alone: an error, or a warning such as a
# name that matches nothing, fails
set sdc tnr_$mode.sdc
if {[llength $ports] && "tnr_$corner.spef" in $present && $sdc in $present} {
  if {[catch {read_spef $views/tnr_$corner.spef} message]} {
    fail "tnr_$corner.spef: $message"
  }
  report_parasitic_annotation

  if {[regexp {at_mean_arrival|/sdc\.tcl} [read_text $views/$sdc]]} {
    fail "$sdc still calls the sign-off procedures"
  }
  sta::redirect_string_begin
  set error [catch {source $views/$sdc} message]
  set warnings [sta::redirect_string_end]
  if {$error} {
    fail "$sdc: $message"
  }
  foreach line [split $warnings "\n"] {
    if {[string match -nocase "*warning*" $line]} {
      fail "$sdc: $line"
    }
  }

  # Registers behind a clock gate whose SE is held at 1 get no clock in
  # OpenSTA, so shift mode has unconstrained endpoints with the source SDC
  # too. Those are left to sign-off.
  if {!$error} {
    sta::redirect_string_begin
    set clean [check_setup -verbose -no_clock -no_input_delay -multiple_clock -loops -generated_clocks]
    set report [sta::redirect_string_end]
    if {!$clean} {
      fail "$sdc: check_setup: [lindex [split [string trim $report] "\n"] 0]"
    }
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[llength $failures]} {
  puts "hand-off check $mode/$corner FAIL: [llength $failures] failures"
  exit 1
}
puts "hand-off check $mode/$corner PASS"
