# Bad input of the grades check: the 1.15 GHz design file runs one bench run more than the 1.06 GHz one
s|"+test=loadpause"|"+test=loadpause",\n      "+test=random +seed=2"|
