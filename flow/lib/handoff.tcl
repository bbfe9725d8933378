# ----------------------------------------------------------------------------
# handoff.tcl    Hand-off views of the routed block
# ----------------------------------------------------------------------------

# TNR_HANDOFF_STEP picks one session: slow, typical or fast (Liberty and
# SPEF of one corner), func or shift (resolved SDC of one mode) or layout
# (LEF, netlists)
set step        $::env(TNR_HANDOFF_STEP)
set out         $::env(TNR_HANDOFF_DIR)
set constraints [file normalize [file dirname [info script]]/../../constraints]
set corners     {slow typical fast}

if {$step ni {slow typical fast func shift layout}} {
  error "unknown hand-off step $step"
}

# ----------------------------------------------------------------------------
# Libraries and database
# ----------------------------------------------------------------------------

# A timing model is written with its own corner's libraries alone. With
# several loaded, the fast model takes the slow clock-to-output delays.
if {$step in $corners} {
  foreach lib $::env(TNR_[string toupper $step]_LIBS) {
    read_liberty $lib
  }
} elseif {$step ne "layout"} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::env(TNR_[string toupper $corner]_LIBS) {
      read_liberty -corner $corner $lib
    }
  }
}

read_db $::env(TNR_HANDOFF_DB)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Parasitics of one corner
# ----------------------------------------------------------------------------

if {$step in $corners} {
  set spef $out/tnr_$step.spef
  if {$::env(TNR_HANDOFF_PARASITICS) eq "extract"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(TNR_RCX_RULES)
    write_spef $spef
  } else {
    source [file dirname [info script]]/setup.tcl
    estimate_parasitics -$::env(TNR_HANDOFF_PARASITICS) -spef_file $spef
  }

  # write_spef only reports an empty extraction (RCX-0134) and goes on
  if {![file exists $spef] || [file size $spef] == 0} {
    error "no parasitics in $spef"
  }
  read_spef $spef
  report_parasitic_annotation
}

# ----------------------------------------------------------------------------
# Timing model of one corner
# ----------------------------------------------------------------------------

# The model is written without the ports' driving cells, because
# write_timing_model counts a clock driver into every arc and a data driver
# into the setup and hold arcs, which the top then counts again
if {$step in $corners} {
  set mode_sdc [open $constraints/tnr_func.sdc]
  set text     [read $mode_sdc]
  close $mode_sdc
  if {[regsub -all -line {^set_driving_cell .*$} $text "" text] == 0} {
    error "tnr_func.sdc has no set_driving_cell to leave out"
  }
  set model_sdc $out/logs/tnr_func_$step.sdc
  set file [open $model_sdc w]
  puts -nonewline $file $text
  close $file

  set ::clock_tree_built 1
  source $model_sdc
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_checks -path_delay max -to [get_ports {pix_out_data[0]}] -format full_clock_expanded -digits 1

  write_timing_model -library_name tnr_$step -cell_name tnr $out/tnr_$step.lib
}

# ----------------------------------------------------------------------------
# Constraints of one mode
# ----------------------------------------------------------------------------

# The mode's port budgets count from the register nearest the mean clock
# arrival at every corner. The file is written with that register named,
# so that it reads against tnr.v without the sign-off procedures.
if {$step in {func shift}} {
  foreach corner $corners {
    read_spef -corner $corner $out/tnr_$corner.spef
  }

  set ::clock_tree_built 1
  set mode_file $constraints/tnr_$step.sdc
  source $mode_file

  set mode_sdc [open $mode_file]
  set lines [split [read $mode_sdc] "\n"]
  close $mode_sdc

  # Own banner in place of the source file's
  if {[string match "# ---*" [lindex $lines 0]] && [string match "# ---*" [lindex $lines 2]]} {
    set lines [lrange $lines 3 end]
  }

  set body     {}
  set arrivals {}
  foreach line $lines {
    if {[regexp {^source .*/sdc\.tcl$} $line]} {
      continue
    }
    if {[regexp {^set (\w+) +\[at_mean_arrival (\w+)\]$} $line -> name clock]} {
      set value [set ::$name]
      if {![dict exists $value -reference_pin]} {
        error "$name: $clock has no built tree, so at_mean_arrival names no register"
      }
      set pin [get_full_name [dict get $value -reference_pin]]
      set means {}
      foreach corner $corners {
        lappend means [format %.1f [mean_clock_arrival $clock $corner]]
      }
      lappend arrivals [format "#   %-8s %-9s %-9s %-9s %s" $clock {*}$means $pin]
      set line "set $name \[list -clock $clock -reference_pin \[get_pins [list $pin]\]\]"
    }
    lappend body $line
  }
  if {![llength $arrivals]} {
    error "$mode_file has no at_mean_arrival to resolve"
  }

  set body [join $body "\n"]
  set propagated {if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{\n  set_propagated_clock \[all_clocks\]\n\}}
  if {[regsub $propagated $body {set_propagated_clock [all_clocks]} body] != 1} {
    error "$mode_file: no clock_tree_built block around set_propagated_clock"
  }

  set title [dict get {func Function shift {Scan shift}} $step]
  set file [open $out/tnr_$step.sdc w]
  puts $file "# ----------------------------------------------------------------------------"
  puts $file "# tnr_$step.sdc    $title mode constraints of the routed block"
  puts $file "# ----------------------------------------------------------------------------"
  puts $file ""
  puts $file "# Generated by make handoff from the block's tnr_$step.sdc on the routed"
  puts $file "# database. Port budgets count from the clock pin of the register nearest"
  puts $file "# the mean clock arrival at every corner. Mean arrivals (ps):"
  puts $file "#"
  puts $file [format "#   %-8s %-9s %-9s %-9s %s" Clock {*}$corners "Reference pin"]
  puts $file [join $arrivals "\n"]
  puts -nonewline $file $body
  close $file
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# Fill, tap and decap cells have no signal pin and no timing view
if {$step eq "layout"} {
  set physical_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signal_pins 0
      foreach term [$master getMTerms] {
        if {[$term getSigType] ni {POWER GROUND}} {
          incr signal_pins
        }
      }
      if {$signal_pins == 0} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $out/tnr.v
  write_verilog -include_pwr_gnd -remove_cells $physical_only $out/tnr_pg.v
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# M1 to M7 are blocked over the whole outline. The M8 straps are given as
# drawn and M9 holds only the supply pins, so that the top can route
# between the straps on both layers.
if {$step eq "layout"} {
  set lef_file $out/logs/tnr_bloated.lef
  write_abstract_lef -bloat_occupied_layers $lef_file
  set file [open $lef_file]
  set lef [read $file]
  close $file

  set straps {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
          lappend straps [format "     RECT  %g %g %g %g ;" \
            [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
            [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
        }
      }
    }
  }
  if {![llength $straps]} {
    error "no M8 straps in the database"
  }

  set outline {\n     RECT  0 0 [0-9.]+ [0-9.]+ ;}
  if {[regsub "\n    LAYER M9 ;$outline" $lef "" lef] != 1} {
    error "abstract: no M9 obstruction over the outline"
  }
  if {[regsub "(\n    LAYER M8 ;)$outline" $lef "\\1\n[join $straps \n]" lef] != 1} {
    error "abstract: no M8 obstruction over the outline"
  }
  set file [open $out/tnr.lef w]
  puts -nonewline $file $lef
  close $file
  puts "abstract: [llength $straps] M8 straps, [llength [$block getBTerms]] pins"
}

# ----------------------------------------------------------------------------
# Index
# ----------------------------------------------------------------------------

if {$step eq "layout"} {
  set die    [$block getDieArea]
  set width  [ord::dbu_to_microns [$die dx]]
  set height [ord::dbu_to_microns [$die dy]]
  set design [dict get {frozen "the frozen design" eco "the soft coring ECO"} $::env(TNR_HANDOFF_DESIGN)]

  set file [open $out/README.txt w]
  puts $file "Hanksite-TNR hand-off views"
  puts $file ""
  puts $file "Generated by make handoff from the routed database of $design"
  puts $file "([file normalize $::env(TNR_HANDOFF_DB)])."
  puts $file "The block is $width um by $height um with [llength [$block getBTerms]] pins. Its cell is tnr."
  puts $file ""
  puts $file "  File              Contents"
  puts $file "  tnr.gds           layout (the flow's 6_final.gds)"
  puts $file "  tnr.lef           abstract"
  puts $file "  tnr.v             netlist without supplies, fill, tap and decap cells"
  puts $file "  tnr_pg.v          the same netlist with VDD and VSS"
  puts $file "  tnr_slow.lib      timing model at SS, 0.63 V, 100 C, function mode"
  puts $file "  tnr_typical.lib   timing model at TT, 0.70 V, 25 C, function mode"
  puts $file "  tnr_fast.lib      timing model at FF, 0.77 V, 0 C, function mode"
  puts $file "  tnr_slow.spef     parasitics for the slow corner"
  puts $file "  tnr_typical.spef  parasitics for the typical corner"
  puts $file "  tnr_fast.spef     parasitics for the fast corner"
  puts $file "  tnr_func.sdc      function mode constraints"
  puts $file "  tnr_shift.sdc     scan shift mode constraints"
  puts $file ""
  if {$::env(TNR_HANDOFF_PARASITICS) eq "extract"} {
    puts $file "The parasitics are extracted by OpenRCX with the platform's rules. ASAP7"
    puts $file "has one rule set, so the three SPEF files hold the same extraction."
  } else {
    puts $file "The parasitics are estimated from $::env(TNR_HANDOFF_PARASITICS), not extracted, so these"
    puts $file "views serve only as a trial."
  }
  puts $file ""
  puts $file "Each timing model was written in a session with its own corner's"
  puts $file "libraries alone, from the function mode SDC without set_driving_cell, so"
  puts $file "no port driver is counted in its arcs. The SDC's derates are not in the"
  puts $file "model either. The clock pins carry the tree's latency as min and max"
  puts $file "clock tree path arcs. Every other arc has one table, close to the late"
  puts $file "arrival, so a hold check at the top reads the outputs later than flat"
  puts $file "timing with tnr.v and the SPEF does. Hold across the block's ports is"
  puts $file "best checked flat. VDD and VSS appear as input pins without timing."
  puts $file ""
  puts $file "The SRAM macros have a typical view only, which every corner uses, so"
  puts $file "any path through an SRAM in the slow and fast models is an estimate."
  puts $file ""
  puts $file "The SDC files name the register that each port budget counts from, so"
  puts $file "they read against tnr.v and its SPEF without other scripts. Read flat"
  puts $file "in the top, the pin names take the instance's path."
  puts $file ""
  puts $file "The abstract blocks M1 to M7 over the whole outline. The top can route"
  puts $file "over the block on M8 between the block's straps, which the abstract"
  puts $file "gives as drawn, and on M9 between the supply pins."
  puts $file ""
  puts $file "logs/ holds the log of each session and the SDC that the models were"
  puts $file "written from."
  close $file
}
