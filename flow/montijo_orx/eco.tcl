# The top takes the common sizing ECO on its routed database. The partitions
# are fixed blocks here, so only the top's own cells change.
source flow/lib/eco.tcl
