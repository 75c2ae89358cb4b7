// placeholder: budgets.tcl only checks that this input exists
