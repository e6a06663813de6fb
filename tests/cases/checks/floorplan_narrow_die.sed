# Bad input of the floorplan check on the derivative: a core of 2,553 sites, one more than the slot
# allows, so the die is 140.022 um wide. The die, the full rows and the east pins move out by one site
# (0.054 um); the rest stays, so that the die size and the slot alone fail.
s/^DIEAREA ( 0 0 ) ( 139968 111780 ) ;$/DIEAREA ( 0 0 ) ( 140022 111780 ) ;/
s/^\(ROW ROW_[0-9]* asap7sc7p5t 1080 [0-9]* [NFS]* DO \)2552\( BY 1 STEP 54 0 ;\)$/\12553\2/
s/^\( *+ FIXED ( \)139926\( [0-9]* ) N ;\)$/\1139980\2/
