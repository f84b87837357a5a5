# The hand-off's parasitics and the top's timing views come from the router in
# batch, one corner a session

# handoff_session SCRIPT, LOG
handoff_session = $(PNR) $(PNR_OPTIONS) $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
