# The router's timer reads OpenROAD's Tcl and runs the flat timing script in batch
FLAT_TIMER ?= laypnr
FLAT_TIMER_OPTIONS = -exit -no_splash -threads $(FLAT_THREADS)
