# The partition takes the common sizing ECO on its routed database
source flow/lib/eco.tcl
