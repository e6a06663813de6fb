# Bad abstract of the hand-off check: d_in moved up 1 um, q_out on M5, and M8 blocked
s/^        RECT  0 3.996 0.084 4.02 ;/        RECT  0 4.996 0.084 5.02 ;/
/^  PIN q_out$/,/^  END q_out$/s/LAYER M4 ;/LAYER M5 ;/
s/^    LAYER M7 ;$/    LAYER M8 ;\n     RECT  0 0 10 10 ;\n    LAYER M7 ;/
