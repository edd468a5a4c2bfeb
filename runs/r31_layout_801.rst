Run 31: the layout at 801 ps
============================

Run 31 is the first layout of release 1.3's function closed at 801 ps, the
1.248 GHz grade. ``make gds`` ran on the files of commit 072a9ca, which set
the SDC's core period to 801 ps for synthesis and every stage of the router
(``CORE_PERIOD_PS``). The RTL is main's, release 1.3's function, and the
floorplan and stage settings are release 1.2's: ``LANES`` 35, release 1.1's
outline of 149.688 × 115.560 um, its 216 pins and pin order. The paths did
not call for a floorplan change. Synthesis to GDS took about four
minutes at 4 threads. The same layout was then signed off with
``signoff/cpt_fast.toml`` (801 ps) and ``signoff/cpt.toml`` (890 ps).

Run 32 built it again from commit 3ef6e3f on a new machine, with the same
inputs to every stage, and its figures equal run 31's in every line below:
the same worst path after detailed placement, the same 2,356 hold buffers,
83 clone rows and SLVT shares, and the same sign-off slack. The tables below come from run 32's reports, which
are in its build folder, and its record runs are in ``signoff.csv``.

Placement
---------

The plan (Odiham-CPT specification, speed grades) was to judge the grade at
detailed placement, with scan flops, clock gates, 5% OCV and 27 ps of setup
uncertainty in and ideal clocks, and to change the RTL only where a class of
paths was more than about 5% of the period (40 ps) short. No class was short:
the worst path after detailed placement was +18.5 ps in the lanes. Since no
RTL change was needed, the function stays release 1.3's cycle for
cycle at both grades, and the three fallbacks of the plan (moving the
stream's negation, pipelining outside the stream path, floorplan and Vt)
were not tried.

``make path-classes`` gives the worst setup path of each class of endpoints
at a stage, at SS on the router's extraction (ps):

==========================  ==============  ============  =====  ===========
Class                       Detailed place  Global route  Final  Data, final
==========================  ==============  ============  =====  ===========
stream lookup to output     +23.7           +12.7         +15.2  636
NCO                         +46.2           +53.6         +12.3  636
symbol accumulator          +39.0           +40.9         +20.3  595
lag lanes                   +18.5           +10.7         +10.1  633
code sequencer              +40.2           +35.6         +13.5  611
CORDIC                      +26.1           +23.5         +12.4  648
first-path detector         +28.0           +31.0         +14.1  632
phase tracker               +26.8           +19.3         +10.1  637
fragment control            +40.5           +51.8         +18.3  613
result port                 +20.3           +14.0         +23.0  222
tap and record RAM inputs   +105.0          +125.6        +84.3  561
symbol RAM inputs           +111.1          +144.9        +98.9  241
correlator feed             +39.3           +127.1        +82.9  237
fabric side                 +51.1           +123.3        +83.4  239
==========================  ==============  ============  =====  ===========

The worst paths of the four tightest classes after detailed placement were::

    18.5  u_correlator.g_lane[10].u_lane.odd_negate -> u_correlator.g_lane[10].u_lane.accumulator_q[25]
    20.3  res_ready -> u_result_port.res_data[36]
    23.7  u_derotator.lookup_q[1] -> u_derotator.product_q_sin[17]
    26.1  u_cordic.z[10][2] -> u_cordic.z[11][15]

After routing and the Vt recovery, which spends setup slack down to 10 ps at
SS, the logic classes ended between +10.1 and +23.0 ps.

Congestion
----------

Global routing started with 2,860 tracks of overflow on 1,812 gcell edges
and ended with none, with 371 mm of wire. Since the overflow cleared and
placed timing met, no congestion map was drawn and congestion moved no
decision. Detailed routing ended with no violation on M1 to M7.

Clock tree and hold
-------------------

The tree and its SRAM clock gates were built as in release 1.2. Against run
20, release 1.2's layout at 890 ps, on the sign-off run's parasitics:

===========================  ================  ==================
Figure                       Release 1.2 (20)  801 ps layout (32)
===========================  ================  ==================
``clk`` insertion, SS        239 ps            237 ps
``clk`` insertion, TT        174 ps            172 ps
``clk`` insertion, FF        137 ps            135 ps
``hclk`` insertion, SS       173 ps            200 ps
clock skew                   19.5 ps           22.3 ps
worst clock slew, TT         27.3 ps           25.6 ps
hold buffers                 2,632             2,356
===========================  ================  ==================

The hold buffers are counted in the final netlist by name (1,962 BUFx2 and
394 BUFx4). The ECO stage added 179 of them on the routed database, where the
router padded 234 endpoints that met hold by too little for coupling and
variation, and resized two cells; it found no setup or hold violation.

Vt recovery
-----------

The recovery stage swapped SLVT cells to LVT on the routed database
(``flow/recover.tcl``), as in release 1.2::

                                           before        after
    SLVT share                                12.9%         5.6%
    leakage at TT, standard cells (uW)       122.50         76.78
    worst setup slack at SS (ps)              12.58         10.06
    worst hold slack at FF (ps)               10.01         10.00

It swapped 3,619 of 6,351 candidates and swapped 2,732 back after their
batch left a path under 10 ps of setup slack. Release 1.2's layout kept 4.6%
SLVT at 890 ps.

Sign-off
--------

Both configurations passed every check but power, IR and the power goals,
and run 32's record runs ended::

    cpt_fast  setup +11.7 ps at SS, hold +9.65 ps at FF, shift +1,600.7 ps
    cpt       setup +100.7 ps at SS, hold +9.65 ps at FF
    SIGNOFF OPEN cpt_fast (not signed off): 26 passed; open: power, ir, goals
    SIGNOFF OPEN cpt (not signed off): 26 passed; open: power, ir, goals

The power check failed its period item in both: it takes the core clock's
period over the whole workload run, which the locked testbench plays at both
grades, so the run's mean period (0.832 ns) matched neither 801 nor 890 ps,
though it counts activity only in the window of the first grade. With no
power figure the IR check and the two power goals could not run. The check
measured 20.17 mW at 801 ps and 19.39 mW at 890 ps in that window, and the
project's stand-ins (``make power-goals``, ``make ir-check``) judged those and
found 0.23% and 0.21% of static drop. Run 33 measures the fast grade's power
on its own input so that the sign-off's check can judge it.

In run 31 the record check failed for ``cpt_fast``, which had no rows yet,
and for ``cpt``, whose rows were release 1.2's. Run 32's record runs wrote
both configurations' rows.

Every project check passed on run 31's final database and again on run 32's
(``make check`` at ``final``, with no skip). The stream-path check on run
33's sign-off parasitics at 801 ps gives each hop's worst slack at SS, from
the sample registers and from every register of the stage (ps)::

    hop                              registers  sample (ps)   stage (ps)
    rx_i, rx_q inputs to stage 1           89        240.7         20.7
    stage 1 to stage 2                     41        577.8         23.4
    stage 2 to stage 3                     79         21.7         21.7
    stage 3 to stage 4                     40         41.8         22.2
    stage 4 to stage 5                     20        107.0        107.0
    stage 5 to stage 6                     20        191.0        191.0
    stage 6 to str_i, str_q outputs        20         97.7         97.7

The SRAM clock pins arrive +4.2 to +16.0 ps after the register mean in the
late analysis at SS and +1.4 to +9.7 ps after it in the early one at FF,
within the bound of 30 ps (release 1.2: +14.9 to +21.2 and +9.7 to +12.4 ps).

Clone record and spares
-----------------------

83 registers were cloned for the fanout limit (104 in release 1.2), and no
register of the feed, the sequencer or the fragment control drives more than
16 loads on the routed database. ``clone_record.csv`` is now this layout's.
The spares stage placed 484 spare cells in 44 groups, as in release 1.2
(``spare_cells_r32.csv``, written by the spares stage). Utilization is 63%.
