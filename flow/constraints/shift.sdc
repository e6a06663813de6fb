# Scan shift mode of dcmp (ps, fF)

# periods
set mode shift
set core_period 10000
set apb_period 10000

# port budgets at 40% of the shift period
set mc_budget 4000
set lc_budget 4000
set pt_budget 4000
set apb_budget 4000
set core_scan_budget 4000
set apb_scan_budget 4000

source flow/constraints/dcmp.sdc
