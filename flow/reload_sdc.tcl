# The SDC that ORFS writes back holds the port budgets as numbers. Read the
# project's SDC again so that they count from this layout's clock arrivals.
set ::clock_tree_built 1
set ::ifs_input_hold_margin [expr {[info exists ::env(IFS_INPUT_HOLD_MARGIN)] ? $::env(IFS_INPUT_HOLD_MARGIN) : 0}]
source $::env(IFS_SDC)
set_propagated_clock [all_clocks]
