Run 02: trial layout at 40 lanes
================================

The stage scripts were first run on the netlist of run 01, from floorplan to
GDS, in a scratch folder with the scripts and constraints as they stood before
commit 985ab5c.

Flow-mode constraints
---------------------

The first pass through the clock tree showed 9,234 endpoints missing setup, all
of them scan-enable pins of scan flops, by up to 136 ps. The flow's own mode
leaves ``scan_en`` and ``test_mode`` free so that shift paths get hold repair,
with their paths bounded by ``set_max_delay`` of one period. Their input delay
came from the mean clock arrival, so after the tree it grew by the mean
latency (238 ps) while the bound stayed, and repair resized 30,000 cells
chasing them, which left real paths 67 ps short. The scan controls' input
delay now counts from the clock edge in that mode. The same run showed the
lockup latch of chain 7 timed as a clk to hclk crossing (−124 ps), which is a
shift-only path; it carries an exception with its reason.

Figures after the fix
---------------------

========================  =========
Figure                    Value
========================  =========
core                      149.2 × 113.7 um
utilization at start      54.0%
placed cells              49,279 (detailed placement, no taps or fill)
setup, placement          +22.4 ps
setup, clock tree         +15.5 ps, hold +10.0 ps
global route overflow     0
setup, routed             +27.9 ps, hold +9.8 ps
router violations         0
SLVT share                15.5%
========================  =========

The slacks are the router's, at the slow corner with OCV and uncertainty, not
the sign-off command's. No sign-off run was made on this layout.
