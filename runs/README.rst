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
=====  =====  ===========  ==========  =====  ==========  ========  =======  ==========

``signoff.csv`` holds the main figures of the last recorded sign-off run, which
the sign-off command compares with each new run. The sign-off command writes it
(``--record``); its rows come from run 20, the layout of release 1.2, run 21 its release run and run 22 its rebuild from a fresh clone.
``layout.png`` is run 20's final layout with every wire, and ``units.png`` its
placed cells coloured by unit, with the spare cells ringed in black and the
21 clock gates new in release 1.2 in red, both drawn by ``make picture``.
``power_r13.rst`` and ``power_r20.rst`` are the power tables of release 1.1
and release 1.2 (``make power-table``), ``liberty_r20.txt`` the change of each
port arc against release 1.1's views (``make liberty-diff``),
``clone_record.csv`` run 20's clone record and ``spare_cells.csv`` its spare
cells, written by the spares stage. Run 17 measured release 1.1's power, run
18 rebuilt release 1.1 from its commit, runs 19 and 20 are the layouts of
release 1.2, run 21 its release run and run 22 its rebuild from a fresh
clone.
