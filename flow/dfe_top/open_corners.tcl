# The top reads the RVT library as well, for the delay cells of cells.tcl.
# The kit's RVT SIMPLE views at SS and FF differ in a few arcs of cells that
# the top bars, which each two-corner session would report.
suppress_message STA 1111
source flow/common/open_corners.tcl
