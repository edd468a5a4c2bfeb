Run 40: release 1.3 rebuilt by export
=====================================

While run 39 ran, ``make release-1.3 SIGNOFF_JOBS=6`` in the working tree of
the release 1.5 commit 1dd9330 exported release 1.3's commit (f3a2f34) and
ran its own ``make signoff`` there, to show that the release stays buildable
from main after release 1.5's changes to the Makefile. It took 29 minutes
and gave the same verdict as runs 30 and 34::

    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS cpt_eco2: 30 passed; not applicable: lock, antenna, rebuilt, levels
    signoff: the sign-off run and every own check passed

An export has no locked files beside it, so the lock check has nothing to
compare there.
