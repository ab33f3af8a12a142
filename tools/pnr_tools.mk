# Place-and-route tool for the flow

# The stock flow runs this in place of OpenROAD; it takes OpenROAD's commands and Tcl.
PNR_OPENROAD_EXE ?= /usr/local/bin/laypnr
