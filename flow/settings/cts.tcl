# Clock tree
# The tree's buffers are SLVT. On release 1.1's outline the same tree in
# LVT left its latest sink at 484 ps on placement estimates, at the
# insertion bound once routed, and in SLVT at 412 ps (run r14-release, tree
# study). The registers' gates and the leaf buffers that stitching adds
# stay LVT.
set clock_buffers {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
# Sink clusters of at most 30 registers within 30 um. The builder's own
# choice on release 1.1's outline (30 and 50 um) left the latest sink at
# 549 ps after trimming on placement estimates, against 483 ps with these
# (run r13-repairs, tree study).
set clock_cluster_size 30
set clock_cluster_diameter 30
# Gates of more flops are copied, one copy for each group of at most this
# many, so that every gate's tree is two buffer levels deep at most
set clock_gate_flops_max 120
# Registers on the clock net itself get a leaf buffer for each group
set clock_leaf_flops_max 20
set clock_leaf_buffer BUFx4_ASAP7_75t_L
# Sizing of the builder's buffers: the largest load in fF at SS that each
# cell serves, within about 10 ps of a BUFx16f's delay at that load
set clock_size_steps {8 BUFx4f_ASAP7_75t_SL 18 BUFx6f_ASAP7_75t_SL 40 BUFx12f_ASAP7_75t_SL}
# Skew trimming: the window below the latest sink that every sink must
# reach, and the delay cell with its delay at SS ahead of a clock buffer
set clock_skew_window 40.0
set clock_trim_cell BUFx3_ASAP7_75t_SL
set clock_trim_step 20.0
