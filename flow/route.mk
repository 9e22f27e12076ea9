# global route
# The layer derates are set again just before global routing, so that placement keeps the stock ones.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/fastroute.tcl

# The per-net layers of the bus nets are set by the router's own command, kept with the tools.
export NET_LAYERS_TCL = $(abspath $(FLOW_DIR)/../tools/net_layers.tcl)
