Run 43: release 1.5.1's release run
===================================

On a fresh clone of the release commit 5d070e1, with ``build/`` linked to an
empty folder, the whole flow and both sign-off configurations ran under the
release bars, one after the other, with every project check on the same
build::

    make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=8

Both passed every check, the lock and the record among them, and the make
call ended with ``signoff: every sign-off run and every own check passed``::

    SIGNOFF PASS cpt_fast: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS cpt: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every figure of both reports equals run 42's, the simulation times aside.
``make compare-build COMPARE_REFERENCE=/work/main/build/cpt`` then compared
this build with run 42's::

    compare builds: 25 files, 0 differ or are missing
    compare builds: passed

So the synthesized netlist, the final database, DEF and netlist and the
hand-off views of both grades are the same byte for byte, and the GDS files
equal by layout comparison. The figures are run 42's (run 42, figures).
