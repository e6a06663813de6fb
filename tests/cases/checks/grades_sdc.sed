# Bad input of the grades check: the 1.15 GHz functional entry file takes 20 ps of setup uncertainty, not dcmp.sdc's 28 ps
s|^source flow/constraints/dcmp.sdc$|&\nset_clock_uncertainty -setup 20 [all_clocks]|
