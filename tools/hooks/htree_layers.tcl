# ---------------------------------------------------------------------
# htree_layers.tcl: H-tree nets held to M6 and M7, equal lengths
# ---------------------------------------------------------------------
# The router's own per-net settings. Horizontal runs take M6 and
# vertical ones M7, the layers' preferred directions. Nets of one level
# are routed to equal lengths: left free, the west branch detoured
# 22 um around the stream logic and its taps came 27 ps after the east
# ones.
set_net_routing -layers M6-M7 [get_nets {htree_trunk htree_arm_west htree_arm_east
                                         htree_branch_0 htree_branch_1 htree_branch_2
                                         htree_branch_3 htree_leaf_0 htree_leaf_1
                                         htree_leaf_2 htree_leaf_3 htree_axil_trunk}]
set_net_routing -match_length 2 [get_nets {htree_arm_west htree_arm_east}]
set_net_routing -match_length 2 [get_nets {htree_branch_0 htree_branch_1 htree_branch_2
                                           htree_branch_3}]
set_net_routing -match_length 2 [get_nets {htree_leaf_0 htree_leaf_1 htree_leaf_2 htree_leaf_3}]
