signoff-4: recorded sign-off of rebuild-1
=========================================

``signoff run signoff/majuro_adt.toml --record`` ran in the working tree of
commit f1ddb81, whose design, flow and constraints are those of bd68009,
with ``build/`` pointing at rebuild-1's results. Beside the copy of the
locked limits, ``lock`` compared them and passed; the other checks gave the
figures of signoff-3, and the run wrote its 18 figures to
``runs/signoff.csv``.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 685 s
   PASS  ir           2 of 2 items passed, 1072 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS majuro_adt: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Against signoff-2's record, ``hold_slack_ns`` moved from 0.000894 to
0.003479 (the ECO stage's swaps) and ``power_mw`` from 72.5191 to 72.5178;
every other figure is unchanged.
