# Functional mode of dcmp (ps, fF)

# periods
set mode func
set core_period 943
set apb_period 10000

# port budgets
set mc_budget 380
set lc_budget 425
set pt_budget 470
set apb_budget 4000
set core_scan_budget 377
set apb_scan_budget 4000

source flow/constraints/dcmp.sdc
