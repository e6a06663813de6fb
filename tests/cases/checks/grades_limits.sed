# Bad input of the grades check: the derivative's 1.15 GHz configuration includes the first outline's limits
s|"signoff/dcmp_narrow_fast.limits.toml"|"signoff/dcmp_fast.limits.toml"|
