# Placement log whose spare line disagrees with the layout: a bad input of the buffer census.
# The line "spares: N cells in K clusters" becomes one spare cell in one cluster, and a log
# without spares gets that line, so that the spare cells found (N, or none) never match it.
/^spares: [0-9]* cells in [0-9]* clusters$/d
$a\
spares: 1 cells in 1 clusters
