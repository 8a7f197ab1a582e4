# The flow leaves scan_en and scan_mode free, so that repair gives them buffer trees and the scan
# shift paths get hold repair. The sign-off modes hold them by case analysis.
set ::test_controls_free 1
source constraints/func.sdc

# The test controls are static in functional use and change only between shift and capture at the
# tester's rate, so the flow checks hold on them and leaves setup to the slow shift clock
set_false_path -setup -from [get_ports {scan_en scan_mode}]

# FANOUT
# The flow's repair splits any net of more than 16 loads. The nets that missed the slew limit at
# extraction in run r29 had drivers of drive 2 to 6 with 8 to 52 loads, spread far enough that the
# estimate of their wire read low. Sign-off sets no fanout limit.
set_max_fanout 16 [current_design]
