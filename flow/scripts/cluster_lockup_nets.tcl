# Cluster lockup latch net names

# Superseded by flow/scripts/net_names.tcl, which renames every net that shares an instance's name (the
# lockup latches' output nets of run cluster-route-1 among them). make cluster-lockup-nets keeps its
# interface: CLUSTER_ODB is read and written in place.
set ::env(NET_NAMES_ODB) $::env(CLUSTER_ODB)
source [file join [file dirname [info script]] net_names.tcl]
