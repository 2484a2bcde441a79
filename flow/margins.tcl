# Setup margins of the flow's stages
#
# Each stage repairs setup at ss to its margin and reports its WNS less
# the margin, so that the figure that it gives is no more optimistic than
# the final extracted WNS. The values are derived in the specification,
# section "Stage margins", from the gaps measured on the first two full
# passes.
set setup_margin_placement 0.0
set setup_margin_clock_tree 0.10
set setup_margin_global_route 0.05
