# clock wires
# Clock nets are routed on Metal4 and Metal5 and estimated as Metal4. On Metal2
# and Metal3 a leaf net that spans half a millimetre slows the edge at its far
# registers past the clock slew limit, and the tree would be balanced against
# wire delays that the routed clock does not have.
set clock_layers Metal4-Metal5
set clock_wire_layer Metal4

# tree builder
# Liberty's fanout limit of 8 binds the leaves as well. A leaf of eight
# registers within clock_cluster_diameter loads its buffer with about 45 fF,
# which buf_4 drives with an edge of about 65 ps at the slow corner. The
# builder's own choice, buf_16, takes several times its power.
set clock_root_buffer sg13g2_buf_16
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_leaf_buffer sg13g2_buf_4
set clock_cluster_size 8
set clock_split_buffer sg13g2_buf_8
set clock_cluster_diameter 60
set clock_buffer_distance 300

# leaf reach
# Sinks within clock_group_distance of each other form a group, and a group
# whose centre lies over clock_leaf_reach from its buffer is driven from beside it.
set clock_group_distance 100
set clock_leaf_reach 300

# nets across macros
set clock_level_tolerance 0.08

# registers on branch nodes
set clock_rehang_reach 250

# balancing
# Early branches get chains of small buffers at the input of the highest node
# that serves only early registers, until every register is within a pad of
# the latest. Registers are never padded one by one. The first pad ahead of a
# tree buffer adds more, because that buffer then sees a slower edge. A node is
# padded when it lacks a pad less clock_pad_overshoot, so it may end that much
# after the latest register.
set pad_buffer sg13g2_buf_2
set pad_delay 0.11
set pad_delay_buffer 0.16
set clock_pad_overshoot 0.05
set balance_passes 3

# On the routed tree no register may stay more than clock_trim_tolerance after
# the target, and a pad may take a branch clock_trim_overshoot past it. Without
# the overshoot, a branch that lacks a little less than a pad in front of a tree
# buffer is padded register by register.
set clock_trim_tolerance 0.1
set clock_trim_overshoot 0.05

# SRAM clock pins
set sram_clock_lead 0.4
set sram_clock_buffer sg13g2_buf_8
set sram_clock_tolerance 0.06
set sram_tap_reach 400
