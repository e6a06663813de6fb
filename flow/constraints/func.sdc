# Functional mode of dcmp, 1.06 GHz grade (core_clk 943 ps in functional mode; ps, fF)
set mode func
set grade_period 943
source flow/constraints/dcmp.sdc
