# Kit-cell wrappers, which the patch reuses and never copies
# A cone stops at their outputs. Names are matched without the register type
# suffix, and with any prefix, so that a copy is caught too.

clamp *g_lane_clamp[*].u_clamp.g_bit[*].u_and B
name *_sync.meta
name *_sync.q
name *_sync.first
name *_sync.second
name *u_select
name *u_select_inv
master ICG*
master DLL*
