# ---------------------------------------------------------------
# outline.tcl
# Outline figures shared by the top and partitions
# ---------------------------------------------------------------

# Top bounding box, width over height
set top_aspect         1.6

# Gaps around the partitions in the top
set top_channel        30.24
set top_strip          37.8
set top_edge_west      10.08
set top_edge_east      10.08
set top_edge_south     7.56

# Partition edge to its core rows
set partition_margin   4.8

# Partition core utilization at RTL freeze, cells and macros
set partition_utilization 0.52
