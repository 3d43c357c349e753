# Placement padding

# Keep tie cells one site from their neighbours, which otherwise break npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
