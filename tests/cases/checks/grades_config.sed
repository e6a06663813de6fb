# Bad input of the grades check: the 1.15 GHz configuration loads every output with 5 fF, not the 4 fF of the 1.06 GHz one
s|^load_ff = 4$|load_ff = 5|
