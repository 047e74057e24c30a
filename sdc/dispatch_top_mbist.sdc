# The BIST engines run under the functional clocks, budgets and case analysis.
source sdc/dispatch_top_func.sdc
