# Channel partition, routing and final stages, on top of the clock tree settings

include $(dir $(lastword $(MAKEFILE_LIST)))dwp_channel_cts.mk

# global route
export POST_GLOBAL_ROUTE_TCL = $(flow_dir)/channel_grt_post.tcl
