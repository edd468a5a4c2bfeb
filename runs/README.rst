Runs
====

Each run that decided something has a record in this folder. Slack is the
sign-off command's where the run reached it (``sign-off``), else the router's
at the slow corner with OCV and uncertainty. Area is the standard-cell area
without fill. DRC counts the markers of the sign-off deck beyond a stock
block's, else the router's own violations.

=====  =====  ===========  ==========  =====  ==========  ========  =======  ==========
Run    Lanes  Reached      WNS (ps)    TNS    Hold (ps)   Overflow  DRC      Area (um2)
=====  =====  ===========  ==========  =====  ==========  ========  =======  ==========
01     40     synthesis    0 (est.)    0      n/a         n/a       n/a      6,976
02     40     GDS          +27.9       0      +9.8        0         0        n/a
03     41     sign-off     +21.0       0      +9.7        0         14       8,411
04     35     sign-off     +33.3       0      +9.2        0         48       8,112
05     35     sign-off     +33.3       0      +9.2        0         0        8,112
06     35     GDS          +16.9       0      +9.7        0         1        n/a
07     35     sign-off     +18.0       0      +9.1        0         0        8,114
08     35     sign-off     +16.7       0      +9.5        0         0        7,840
09     35     sign-off     +16.7       0      +9.5        0         0        7,840
10     35     sign-off     +25.6       0      +9.6        0         0        8,011
11     35     release      +25.6       0      +9.6        0         0        8,011
12     35     sign-off     +25.6       0      +9.6        0         0        8,011
13     35     ECO 1        +25.6       0      +9.6        0         0        8,013
14     35     release      +25.6       0      +9.6        0         0        8,013
15     35     ECO 1        +25.6       0      +9.6        0         0        8,013
16     35     sign-off     +25.6       0      +9.6        0         0        8,011
17     35     power table  n/a         n/a    n/a         n/a       n/a      n/a
18     35     sign-off     +25.6       0      +9.6        0         0        8,013
19     35     sign-off     +17.8       0      +10.3       0         0        7,943
20     35     sign-off     +17.2       0      +10.1       0         0        7,954
21     35     release      +17.2       0      +10.1       0         0        7,954
22     35     sign-off     +17.2       0      +10.1       0         0        7,954
23     35     ECO 2        +17.2       0      +10.1       0         0        7,954
24     35     release      +17.2       0      +10.1       0         0        7,954
25     35     ECO 2        +17.2       0      +10.1       0         0        7,954
26     35     sign-off     +17.2       0      +10.1       0         0        7,954
27     35     ECO 2        +17.2       0      +10.1       0         0        7,954
28     35     sign-off     +17.2       0      +10.1       0         0        7,954
29     35     sign-off     +17.2       0      +10.1       0         0        7,954
30     35     ECO 2        +17.2       0      +10.1       0         0        7,954
31     35     sign-off     +11.7       0      +9.7        0         0        7,961
32     35     sign-off     +11.7       0      +9.7        0         0        7,961
33     35     sign-off     +11.7       0      +9.7        0         0        7,961
34     35     ECO 2        +17.2       0      +10.1       0         0        7,954
35     35     release      +11.7       0      +9.7        0         0        7,961
36     35     release      +11.7       0      +9.7        0         0        7,961
37     35     sign-off     +11.7       0      +9.7        0         0        7,961
38     35     release      +11.7       0      +9.7        0         0        7,961
39     35     release      n/a         n/a    n/a         n/a       n/a      n/a
40     35     ECO 2        +17.2       0      +10.1       0         0        7,954
41     35     release      +11.7       0      +9.7        0         0        7,961
42     35     sign-off     +10.3       0      +10.6       0         0        7,972
43     35     release      +10.3       0      +10.6       0         0        7,972
=====  =====  ===========  ==========  =====  ==========  ========  =======  ==========

From run 31 on, the layouts of release 1.4 are closed at 801 ps and the
slack in the table is the 1.248 GHz grade's; at 890 ps the same layouts have
+100.7 ps. Run 34 rebuilt release 1.3. Run 37 signed off release 1.4's
layout again, unchanged, with each grade's power from a one-grade run.
Run 39's figures went with the machine that ran it; only its verdicts were
read (see runs 39 and 41).

``signoff.csv`` holds the main figures of the last recorded sign-off run of
each configuration, which the sign-off command compares with each new run. The
sign-off command writes it (``--record``); its ``cpt`` and ``cpt_fast`` rows
come from run 42, the layout with the train parity at 890 ps and at 801 ps, and its ``cpt_eco1`` and ``cpt_eco2`` rows from the layouts
of releases 1.1 and 1.3 (runs 13 and 23). ``power_r13.rst`` and ``power_r20.rst`` are the power tables
of release 1.1 and release 1.2 (``make power-table``), ``liberty_r20.txt`` the
change of each port arc of release 1.2 against release 1.1's views and
``liberty_r23.txt`` that of release 1.3 against release 1.2's and 1.1's,
``liberty_r33.txt`` that of release 1.4's views of both grades against
release 1.3's and 1.1's, ``liberty_r42.txt`` that of release 1.5.1's views
against release 1.5's and 1.1's (``make liberty-diff``), ``clone_record.csv`` run 42's
clone record, ``spare_cells_r32.csv`` and ``spare_cells_r42.csv`` the spare
cells that the spares stage placed in runs 32 and 42 (written by that stage), and ``spare_cells.csv`` those of
release 1.2's layout, with the function that ECO 2 gave each one it took,
written by ``flow/spare_record.py`` in ``make eco2``, a target of release
1.3's commit. Run 17 measured release 1.1's power,
run 18 rebuilt release 1.1 from its commit, runs 19 and 20 are the layouts of
release 1.2, run 21 its release run and run 22 its rebuild from a fresh clone,
and run 23 is ECO 2, the layout of release 1.3. Run 24 is release 1.3's
release run and run 25 its rebuild from a fresh clone of the release commit;
runs 26 and 28 signed off release 1.2 alone from main, and run 27 rebuilt
release 1.3 on main and drew its DRC windows with 47 seeds. Once main's RTL
took release 1.3's function, runs 29 and 30 rebuilt and signed off releases
1.2 and 1.3 from a fresh clone of main by exporting their commits. Run 31
is the first layout at 801 ps, run 32 built it again on a new machine and
recorded it at 890 ps, and run 33 recorded it at 801 ps with the fast grade's
own input in the power window and drew its DRC windows in 48 draws. Run 34
rebuilt release 1.3 by export from main, run 35 is release 1.4's release run
at both grades and run 36 its rebuild from a fresh clone of the release
commit. Run 37 signed off the same layout at both grades with the power of
each from a testbench run at that grade alone, which release 1.5 takes.
Run 38 is release 1.5's release run at both grades, and run 39 its rebuild
from a fresh clone of the release commit, whose build was lost with the
machine before its layout was compared; run 41 repeated it on a new machine
and found the layout and views equal to release 1.4's. Run 40 rebuilt
release 1.3 by export from release 1.5's commit. Run 42 is the new layout
with the train parity of the status snapshots, signed off at both grades.
Run 43 is release 1.5.1's release run at both grades, from a fresh clone of the
release commit, whose build equals run 42's.

Pictures
--------

``layout.png`` is run 42's final layout (149.7 × 115.6 um) with every wire,
and ``units.png`` its placed cells coloured by unit, with the spare cells
ringed in black and the SRAM and register clock gates in red, under a legend
sized to its titles. Both were drawn by ``make picture``, which draws
the two pictures of any final DEF (``PICTURE_DEF``), ringing the cells whose
names match ``PICTURE_MARK`` and ``PICTURE_MARK2``, by default the spare cells
and release 1.2's new clock gates.

Samples enter on the west edge, ``rx_i`` and ``rx_q`` near the north-west
corner, where the derotator sits. The four symbol RAMs stand in a 2 × 2
cluster in the west half with the symbol accumulator in the channel between
their columns, and each SRAM clock gate stands beside its SRAM's clock pin.
The rest of the arrangement is described in the Odiham-CPT specification,
floorplan.

DRC draws
---------

A sign-off run's DRC checks 36 of the die's 180 windows. ``make drc-draws``
runs seeded draws of the final layout, ``signoff run
--only drc --seed N`` each in its own folder (``DRC_SEEDS``, 1 to 47 by
default, each on ``DRC_JOBS`` cores; run several with ``make -j``), and
``make drc-coverage`` maps the windows that the default and the seeded draws
checked and lists the windows with changed wires or standard-cell rows that
stay undrawn. Run 27 made these 48 draws on release 1.3's layout, run 33
on release 1.4's and run 42 on release 1.5.1's (``DRC_CONFIG``,
``signoff/cpt_fast.toml`` by default).
