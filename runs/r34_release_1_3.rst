Run 34: release 1.3 rebuilt by export
=====================================

While run 33's DRC draws ran, ``make release-1.3 SIGNOFF_JOBS=3`` in the working
tree of commit 19689d6 exported release 1.3's commit (f3a2f34) and ran its
own ``make signoff`` there, to show that the release stays buildable from
main after the grade's changes to the Makefile. It took 37 minutes and gave
the same verdict as run 30::

    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS cpt_eco2: 30 passed; not applicable: lock, antenna, rebuilt, levels
    signoff: the sign-off run and every own check passed
