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
