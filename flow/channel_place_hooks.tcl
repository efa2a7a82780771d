# After global placement: port ties, then spare cells
source $::env(CHANNEL_FLOW_DIR)/port_ties.tcl
source $::env(CHANNEL_FLOW_DIR)/spare_cells.tcl
