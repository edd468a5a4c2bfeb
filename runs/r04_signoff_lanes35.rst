Run 04: sign-off at 35 lanes
============================

The flow ran from synthesis to GDS at ``LANES`` = 35 with the GDS merge of run
03's fix, then the whole sign-off run with ``--record``, which wrote
``runs/signoff.csv``.

The run ended ``SIGNOFF FAIL`` with 27 checks passed and one failed::

    FAIL  drc          3 of 4 items passed, 658 s
            fail rule/M4.S.2: 48 of 'Min. horizontal spacing between M4 : 40nm' at (131.27, 53.05) in cpt, ...

The markers now lay on the west edge of the record RAM, and the GDS held no
obstruction there, because the kit's layer map already leaves obstructions
out. The shapes 24 nm apart were both pins of the macro's abstract: each
signal pin on M4 (0.024 um wide) and a supply pin of the same macro that runs
across it on M4. The fault is in the abstract, which the kit gives in place of
a layout. Stock blocks merge these SRAMs as empty cells and so never show it.
The GDS merge now does the same, keeping only each SRAM cell's outline. A
sign-off run of ``drc`` and ``lvs`` alone on such a GDS of this layout passed
both, with the note::

    note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeram_256x64, fakeregfile_128x64

=====================  ==========  =============================================
Figure                 Value       Note
=====================  ==========  =============================================
setup slack            +33.3 ps    func, SS
hold slack             +9.2 ps     func and shift, FF
shift setup slack      +1,645 ps   SS
clock skew             20.2 ps     latency 237 ps
placed cells           50,518      standard cells, no macros, taps or fill
synthesized cells      42,275
core                   16,179 um2  145.8 × 111.0 um; die 150.1 × 115.3 um
utilization            64.1%       after the tree, repair and hold buffers
IR drop                0.56%       3.9 mV, limit 2%
power                  49.5 mW     workload run, TT
result latency         2,641       worst run (workload 2,625); at 40 lanes: 2,311
coverage               100%        lines and branches
mutants                96.7%       control 100%
router violations      0
DRC markers            48          rule M4.S.2, 39 of 192 windows checked
=====================  ==========  =============================================
