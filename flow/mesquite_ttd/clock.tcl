# TREE
# The partitions' clock pins are sinks of a macro tree of their own. Balancing it against the spine's
# register tree by the insertion delay in their timing views overshot by about 500 ps at the slow corner
# (the row stations were clocked after the partitions' registers), so the builder leaves that delay out.
# The partitions' timing arcs include their own tree, so the top's timing and flat timing see the skew.
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_$::env(PRIMARY_VT) \
  -buf_list [list BUFx4_ASAP7_75t_$::env(PRIMARY_VT) BUFx8_ASAP7_75t_$::env(PRIMARY_VT) BUFx12_ASAP7_75t_$::env(PRIMARY_VT)] \
  -sink_clustering_enable \
  -no_insertion_delay \
  -dont_use_dummy_load
