# The router takes OpenROAD's commands and Tcl and runs a stage script in batch
PNR ?= laypnr
PNR_THREADS ?= 4
PNR_OPTIONS := -exit -no_splash -threads $(PNR_THREADS)

# Pictures come from OpenROAD's GUI, which reads the router's layouts as DEF
LAYOUT_VIEWER ?= QT_QPA_PLATFORM=offscreen openroad -no_init -exit
