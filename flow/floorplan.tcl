# outline, 4:3 at 48% utilization
# Synthesized cells 374,040 um2 at LANES = 6, macros 1,997,891 um2 (three
# 683.1 x 416.54, six 479.78 x 397.5) and 47,662 um2 of taps (38,093 cells)
# over 0.48 give a core of 5.04 mm2. The core is 5641 sites by 713 rows
# (2594.86 by 1939.36 um, 48.08%), and the die adds 10.12 um (22 sites) at the
# sides and 10.88 um (4 rows) at the top and bottom, for 2615.10 by 1961.12 um
# (4:3 within 0.01%).
set site_width 0.46
set row_height 2.72
set core_sites 5641
set core_rows 713
set margin_x [expr {22 * $site_width}]
set margin_y [expr {4 * $row_height}]

set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y \
    [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
