# Net names apart from instance names, on the routed top in place
# The top's tree scripts created each buffer and its output net under one name in the routed top of record (cluster-route-3),
# which OpenSTA's SPEF reader cannot tell apart (flow/scripts/net_names.tcl), so the routed top's nets
# are renamed before any extraction: the sign-off parasitics of the timing ECO read the renamed
# database. The tree scripts now name each output net NAME_net, so a top built since renames nothing. Wires and
# connections stay as they are. This supersedes make cluster-lockup-nets, which renamed the lockup
# latches' nets alone. The stage stands in a file of its own, so that the top's flow fragment, which the
# top's synthesis hashes, stays as it is.
CLUSTER_NET_NAMES_RUN = NET_NAMES_ODB=$(CLUSTER_RESULTS)/6_final.odb openroad -no_init -no_splash -threads 4 -exit \
  flow/scripts/net_names.tcl | tee $(CLUSTER_WORK)/net_names.log && grep -q '^net_names: PASS$$' $(CLUSTER_WORK)/net_names.log
.PHONY: cluster-net-names
cluster-net-names: cluster-route
	@$(call run_stage,cluster-net-names,$(CLUSTER_STAMPS)/net-names,$(CLUSTER_STAMPS)/route flow/scripts/net_names.tcl,$(CLUSTER_NET_NAMES_RUN),$(CLUSTER_RESULTS)/6_final.odb)

# The ECO's parasitics come after the renaming
cluster-eco-parasitics: cluster-net-names
CLUSTER_ECO_PARASITICS_INPUTS += $(CLUSTER_STAMPS)/net-names
