# Bad timing model of the figures test: a row of the mc_data[0] hold table that does not read
s/^ values("87.06,85.34",\\$/ values("87.06 85.34",\\/
