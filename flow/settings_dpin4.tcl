# CLOCK ROOT
# The ls tree's insertion follows where its mux and scan mux stand. In dpin
# the placer left them 90 um east of the ls ports, which cost 35 ps at SS
# (run 018). Here about 10,800 ls sinks fill the west arm, centroid near
# (57, 49) um, with ls ports at x = 10 um on the south edge. The root goes
# between the two, which took the ls arrival at SS from 424 to 384 ps in the
# tree stage's own estimate (run 019).
set clock_root_cells {u_ls_mux.* u_ls_scan_mux.*}
set clock_root_ports {ls_clk_uhbr20 ls_clk_uhbr10}

# CLOCK TREE
# Each domain's trunk is rebuilt from its scan mux after the first call:
# core (7,500 sinks over the south arm and the read side of the columns)
# and hclk (1,300 sinks packed round the register block) each gain about
# 12 ps, ls and tp (860 sinks at the notch corner) keep their arrival.
# Cluster size and diameter stay at 24 and 40 um for every domain: 16 or 32
# sinks, a BUFx24 root or M6 estimates gave later or wider ls arrivals.
set clock_trunks {u_ls_scan_mux u_core_scan_mux u_tp_scan_mux u_hclk_scan_mux}
