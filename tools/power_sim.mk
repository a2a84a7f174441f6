# Simulator options for switching activity

# $(call sim_activity,FILE,SCOPE,FROM) writes the SAIF of the nets below SCOPE (dotted) from time FROM, in the
# simulation's ticks (1 ps here), to the end of the run. The cells' pins are left out, only the nets are written.
sim_activity = --activity $(1) --activity-scope $(2) --activity-from $(3)
SIM_THREADS = --threads $(THREADS)
