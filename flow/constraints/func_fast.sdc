# Functional mode of dcmp, 1.15 GHz grade (core_clk 869 ps in functional mode; ps, fF)
set mode func
set grade_period 869
source flow/constraints/dcmp.sdc
