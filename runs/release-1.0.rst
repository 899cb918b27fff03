release-1.0: the release run of 9c80e4a
=======================================

``make signoff SIGNOFF_FLAGS=--release`` ran on a fresh clone of commit 9c80e4a, release 1.0, with an
empty environment but ``PATH`` and ``HOME``. Its build folder was a copy of signoff-4's. The sign-off's inputs at
9c80e4a equal those at a32de9d, but for runs/signoff.csv that signoff-4 renewed, so no layout stage was rebuilt. The
equivalence check, the project's own checks, the whole sign-off of each revision with the release bars and the
hand-off check ran again on the layouts of signoff-4 (base-10 and reduced-10). Nothing was pending,
and signoff/pending does not exist.

With ``--release`` the record check compares the figures with the renewed runs/signoff.csv, and the faults and goals
checks run as in every whole run::

    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       11 of 11 items passed, 154 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... die_area_um2=5.7437e+06 ... setup_slack_ns=0.96785 hold_slack_ns=0.068462 ...
    SIGNOFF PASS hoopoe_cm-base: 32 passed; not applicable: rebuilt, levels
    PASS  faults       11 of 11 items passed, 148 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... die_area_um2=5.3776e+06 ... setup_slack_ns=1.0283 hold_slack_ns=0.051361 ...
    SIGNOFF PASS hoopoe_cm-reduced: 32 passed; not applicable: rebuilt, levels
    handoff timing: 6 modes and corners within 0.010 ns of the sign-off in build/handoff/base, at most 0.04 ps apart
    handoff timing: 6 modes and corners within 0.010 ns of the sign-off in build/handoff/reduced, at most 0.04 ps apart
    HANDOFF CHECK PASS: base reduced
    15 passed, 0 failed

The figures are those of signoff-4 to the last digit (runs/signoff-4.rst, doc/release.rst). The run took 68
minutes.

The kit's extra DRC rules, which the sign-off leaves out of a release over 10,000 cells, ran apart on the same
layouts with ``--only drc`` and a copy of the configuration that sets ``[decks] extra_rules = true``. Both passed::

    PASS  drc          3 of 3 items passed, 4708 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked
    PASS  drc          3 of 3 items passed, 4228 s

Metal density was not checked, and the release ships no fill.
