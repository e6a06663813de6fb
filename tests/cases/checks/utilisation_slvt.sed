# Bad input of the utilisation check: every RVT cell of the layout turned into its SLVT twin
s/^\( *- [^ ]* [A-Za-z0-9_]*_ASAP7_75t\)_R +/\1_SL +/
