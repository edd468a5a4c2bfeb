Run 01: first synthesis and the lane count
==========================================

The first synthesis of the complete RTL ran at ``LANES`` = 40 with the
slow-corner libraries (LVT, RVT and SLVT mixed) and the functional
constraints, on the RTL of commit 60b239b.

=====================  ===========
Figure                 Value
=====================  ===========
cells                  44,787
of which SRAM macros   6
registers              10,129
cell area              6,976 um2
macro area             2,133 um2
SLVT share             10.3%
=====================  ===========

By unit, from a synthesis that kept the hierarchy (45,779 cells in all), the
correlator takes 22,470 cells and 4,631 registers, about 560 cells a lane, and
the CORDIC 6,616. The synthesis estimate met 890 ps with 1 ps to spare. Its
plain report, before any repair and with ideal clocks, showed −224 ps on a
CORDIC stage where one inverter drove 23 loads, which placement repair buffers.

A lane count outside the allowed set stops elaboration, as the plan review
asked. With ``LANES`` = 38 the synthesis tool's elaboration ends with::

    ERROR: [SV-001] rtl/cpt.sv:53: LANES = 38 misses the result latency bound (cpt.lanes_refused)

The trial layout at 40 lanes (run 02) placed 49,279 cells at detailed
placement. Each lane adds about 620 placed cells, so 41 lanes bring the count
at that stage nearest 50,000 (about 49,900), and ``LANES`` was set to 41.
