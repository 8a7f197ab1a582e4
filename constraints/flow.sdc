# The flow leaves scan_en and scan_mode free, so that repair gives them buffer trees and the scan
# shift paths get hold repair. The sign-off modes hold them by case analysis.
set ::test_controls_free 1
source constraints/func.sdc
