# Global route settings

source $::env(FLOW_DIR)/hold_repair.tcl

# Leave room on the lower layers, where the SRAM pins and the cell pins crowd the tracks
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10

# Keep tie cells clear of their neighbours through the repair legalisations
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
