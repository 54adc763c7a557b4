Release run of 1.0 and 1.1 from 00eac46
=======================================

Run r24 is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of
commit 00eac46, with an empty build folder and an empty home, under ``env
-i`` with only ``PATH``, ``HOME``, ``FLOW_HOME``, ``PDK_ROOT`` and
``PYTHON_EXE``: one uninterrupted call, started at 07:47:40 UTC on 24
December, about one minute into its session and as its first run, and
ended at 11:35:28 UTC (3 hours 48 minutes) with make's exit status 0,
which the launching command kept this time.

Why the run was made: commit 00eac46 copies the locked files again, after
the comments of two locked stage scripts were corrected (the global-route
stage keeps a 15% margin on slew and 10% on capacitance; the hold stage's
margin is the stage's own, 5 ps as at the tree stage, from
``flow/config.mk``). No command changed, so the layout was expected to
stay the same; the run shows that ``make signoff`` still rebuilds and
signs off both releases from the new lock. Since commit 6ce525a (run r23)
the other commits change ``make sat-timing``, records and documents; none
changes RTL, a constraint, a patch or a stage of ``make signoff``.

Verdicts
--------

From the make log (the last lines of both sign-off runs)::

   SIGNOFF PASS bootes_acs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN bootes_acs_sat (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
           fail nets_rerouted: 1909 (at most 400) [open: ...]
   own checks (1.0): every check passed or is listed as open
   own checks (sat): every check passed or is listed as open
   views check: 0 failures

- ``bootes_acs`` (1.0): SIGNOFF PASS, 28 checks.
- ``bootes_acs_sat`` (1.1): SIGNOFF OPEN, with ``goals:nets_rerouted``
  (1,909 against 400), listed in ``signoff/pending`` before the run, as
  its only open item; ``slack`` 36 of 36, ``frozen`` 7 of 7. Cells added
  207, none removed, moved or resized (sign-off's ``report.json``).
- Own checks: 15 of 15 of 1.0 and 13 of 13 of 1.1 passed.
- Hand-off views of 1.1: 0 failures, the largest difference 14.8 ps
  (``m_axis_tready`` setup at SS, flat 233.4 ps, model 218.6 ps).

Against run r23
---------------

``--record`` wrote the 32 figures of both sign-off runs to
``runs/signoff.csv``, and the file came out byte for byte equal to the
one that run r23 wrote (``git status`` clean in the run's clone): setup
+51.3 ps (1.0) and +50.8 ps (1.1), hold +4.6 ps and +3.5 ps, cell area
11,253 and 11,281 um2, wire length, power, cell counts and timed
endpoints all equal. The stale scope's route of 1.1 gave r23's passes
exactly (6,515, 1,162, 918, 60, 5, 5, 0 violations). The GDS files of the
two runs were not compared (r23's build folder is gone), and no layout
picture was made; ``runs/r23_layout.png`` stands for both.

Stage times (make's ``done in`` lines, seconds; r23 in brackets): 1.0
synthesis 122 (115), global placement 434 (454), clock tree 549 (606),
global routing 474 (576), detailed routing 1,802 (1,998), the ECO stage
of 1.0's repair and route 1,928 (2,017); 1.1 cones 426, stale route
1,854.
