# The flow leaves scan_en and scan_mode free, so that repair gives them buffer trees and the scan
# shift paths get hold repair. The sign-off modes hold them by case analysis.
set ::test_controls_free 1
source constraints/func.sdc

# The test controls are static in functional use and change only between shift and capture at the
# tester's rate, so the flow checks hold on them and leaves setup to the slow shift clock
set_false_path -setup -from [get_ports {scan_en scan_mode}]
