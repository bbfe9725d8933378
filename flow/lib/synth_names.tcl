# ----------------------------------------------------------------------------
# synth_names.tcl    Keep RTL registers apart through synthesis
# ----------------------------------------------------------------------------

# Equal registers
#
# opt_merge folds registers with the same inputs into one (a pipeline copy
# in two units, or the sign bits of one word), and the RTL name of the
# other is lost. The keep attribute stops that, so that the sign-off rtl
# check finds every register under its own name. Registers that no logic
# reads are kept too, which costs a few hundred cells.
setattr -set keep 1 {t:$dff}

# Array names
#
# The flow reads the RTL with --no-implicit-memories (flow/config.mk), so
# that an unpacked array becomes one flat vector: 'logic [127:0] window
# [2]' is the 256-bit wire window, with element 0 in its upper half, as a
# bit-stream cast packs an unpacked array (leftmost element first). Its
# flops come out as window[0] to window[255]. A reading of the same RTL
# with implicit memories, which is how the sign-off rtl check reads it,
# makes each array that is indexed by a variable a memory, whose words map
# to registers named window[0][0] to window[1][127], or entry_slot[0] to
# entry_slot[3] for one-bit words. In run 23 the rtl check paired the
# one-bit arrays by name in reverse order (entry_slot[0] against
# entry_slot[3]: 12 differing next states) and found no partner for the
# fine unpacker's window (140 registers unpaired behind it).
#
# So the RTL is read a second time here with implicit memories, and each
# memory's wire in the flow's reading is split into its bits and each bit
# renamed to the register name of that reading: address OFFSET + i is the
# i-th element from the left, bits [(SIZE-1-i)*WIDTH +: WIDTH] of the flat
# wire. Every unpacked array of the RTL is declared ascending ([N] or
# [1:N]), which that order assumes. A memory whose wire is missing or has
# another width stops synthesis.
proc tnr_array_names {} {
  # The memories of a reading with implicit memories
  set flow_args $::env(SYNTH_SLANG_ARGS)
  set ::env(SYNTH_SLANG_ARGS) [lsearch -all -inline -not -exact $flow_args --no-implicit-memories]
  yosys design -push
  read_design_sources
  yosys hierarchy -check -top $::env(DESIGN_NAME)
  yosys proc
  yosys memory_collect
  set memories {}
  set paths [yosys tee -q -s result.string select -list t:\$mem_v2]
  foreach path [split [string trim $paths] "\n"] {
    if { $path eq "" } { continue }
    set index [string first "/" $path]
    set module [string range $path 0 [expr { $index - 1 }]]
    set instance [string range $path [expr { $index + 1 }] end]
    # ROMs that proc makes of case statements have no RTL name
    set memid [rtlil::get_param -string $module $instance MEMID]
    if { [string index $memid 0] ne "\\" } { continue }
    lappend memories [list $module [string range $memid 1 end] \
      [rtlil::get_param -uint $module $instance SIZE] \
      [rtlil::get_param -uint $module $instance WIDTH] \
      [rtlil::get_param -int $module $instance OFFSET]]
  }
  yosys design -pop
  set ::env(SYNTH_SLANG_ARGS) $flow_args

  set renamed 0
  foreach memory $memories {
    lassign $memory module name size width offset
    set found [string trim [yosys tee -q -s result.string select -list "$module/w:$name"]]
    if { $found ne "$module/$name" } {
      error "synth_names: memory $module/$name has no wire of that name in the flow's reading"
    }
    set bits [expr { $size * $width }]
    yosys cd $module
    # A wire of one bit keeps its name; a wider one is split into name[k]
    if { $bits > 1 } {
      yosys splitnets "w:$name"
    }
    # Two passes, since the new names can be the old names of other bits
    for { set k 0 } { $k < $bits } { incr k } {
      # rename takes exact names and stops on a missing one
      set old [expr { $bits > 1 ? "$name\[$k\]" : $name }]
      yosys rename "$old" "tnr_array_bit_$k"
    }
    for { set k 0 } { $k < $bits } { incr k } {
      set element [expr { $offset + $size - 1 - $k / $width }]
      set new [expr { $width > 1 ? "$name\[$element\]\[[expr { $k % $width }]\]" : "$name\[$element\]" }]
      yosys rename "tnr_array_bit_$k" "$new"
    }
    yosys cd ..
    incr renamed
    puts "synth_names: $module/$name, $size x $width from address $offset, renamed by element"
  }
  puts "synth_names: [llength $memories] memories of the RTL, $renamed renamed"
}
tnr_array_names
