# global route
# The layer derates are set again just before global routing, so that placement keeps the stock ones.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
