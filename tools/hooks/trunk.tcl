# OpenROAD has no per-net layer range, so the trunk is held to M6 by the router's own command.
set_net_routing -layers M6 [get_nets clk_core_trunk_*]
