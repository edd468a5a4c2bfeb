Run 03: first full flow and sign-off at 41 lanes
================================================

The flow ran from synthesis to GDS through ``make gds`` at ``LANES`` = 41 on
commit 55a170c, then the whole sign-off run (``signoff run signoff/cpt.toml``).

Clock tree stage stopped
------------------------

The first attempt stopped at the end of the clock tree stage, where the
router's own check found a path end without timing::

    "reasons": [{"code": "timed", "detail": "1 end(s) of paths are not timed",
                 "objects": ["ahb_htrans[0]"]}]

The slave treats SEQ and NONSEQ alike, so synthesis leaves ``ahb_htrans[0]``
unread. The port buffer that placement had put on it had no load, and repair
after the tree removed it. Detailed placement now buffers an unread input and
keeps every input's port buffer, which the sign-off command also asks for at
each port that switches.

Sign-off result
---------------

The run ended ``SIGNOFF FAIL`` with 27 checks passed and two failed::

    FAIL  drc          3 of 4 items passed, 807 s
            fail rule/M4.S.2: 14 of 'Min. horizontal spacing between M4 : 40nm' at (26.67, 25.98) in cpt, ...
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for cpt: run once with --record, and commit it

All 14 markers lie on the east edge of the mirrored symbol RAMs, between each
pin (x = 26.696 to 26.720 um) and an M4 shape that ends at x = 26.672 um. That
shape is the SRAM abstract's own obstruction, which the GDS merge drew as M4
metal because the kit has no layout for the macro. The fault is inside the
abstract and not in the routing, so the merge now leaves the abstracts'
obstructions out and keeps their pins. The record check needs a run with
``--record``.

=====================  ==========  =============================================
Figure                 Value       Note
=====================  ==========  =============================================
setup slack            +20.95 ps   func, SS
hold slack             +9.66 ps    func, FF
clock skew             22.6 ps
placed cells           52,527      standard cells, no macros, taps or fill
synthesized cells      45,062
utilization            62.5%       after the tree, repair and hold buffers
IR drop                0.56%       3.9 mV, limit 2%
power                  49.0 mW     workload run, TT
result latency         2,150       worst run (workload 2,134); at 40 lanes: 2,204
stream latency         6           spread 0
mutants                96.7%       control 100%
router violations      0
DRC markers            14          rule M4.S.2, 39 of 192 windows checked
=====================  ==========  =============================================

The placed count of 52,527 at 41 lanes is 2,527 over 50,000. A second layout at
35 lanes, the next allowed value below 40, placed 50,518 standard cells and the
six macros (counted from its final DEF), so ``LANES`` moved to 35 for the next run.
