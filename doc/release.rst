Release 1.0
===========

Release 1.0 of ``bootes_acs`` is signed off: the release run, r14, ended
SIGNOFF PASS in func and shift at SS, TT and FF, every own check passed,
and the hand-off views were built and passed their check.
``signoff/pending`` is empty. The design files of the release are those
of commit 167f739 (the RTL of 2902db1); the commits after it add records
and documents only.

The release run
---------------

Run r14 (*Runs*, r14) is ``make signoff SIGNOFF_ARGS=--record`` in a clean
clone of the repository, with an empty build folder, an empty home and
only the machine's tools (``env -i`` with ``PATH``, ``FLOW_HOME``,
``PDK_ROOT`` and ``PYTHON_EXE``). It is one build folder, made by three
calls of the target, because two stages failed or were stopped and were
fixed on the way; each call reran only the stages whose inputs' content
had changed:

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - started (UTC)
     - commit
     - what ran
   * - 17:03
     - 031a9b6, moved to 6b139bc at 17:38
     - synthesis to global routing. The hand-off model change of 6b139bc
       was taken in during the tree stage; it changes only files that
       the hand-off step reads. The hold repair after global routing then
       stopped with one M2 overflow (GRT-0116)
   * - 18:11
     - 2ca1913
     - the hold repairs again (the tree stage's hold repair gave the same
       database byte for byte, so global routing did not run again), and
       detailed routing, stopped after about 5 minutes once the tree stage's
       spread report was read: 84.9 ps of sample spread against the 80 ps
       limit of ``scan_clk`` skew
   * - 18:23
     - 167f739
     - the tree stage and everything after it, to GDS; the sign-off run,
       the own checks and the hand-off views

The last call ran 2 hours 47 minutes and ``make signoff`` exited 0. Its
record, with the two failures and their fixes, is *Runs*, r14.

Verdict
-------

The sign-off run of ``make signoff`` (``signoff run
signoff/bootes_acs.toml -j 8 --record``), its last line::

  SIGNOFF PASS bootes_acs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +51.3 ps (func, SS) and hold +4.6 ps (FF, func and shift) as
its worst items, IR drop 1.89% on ``VDD`` and 1.64% on ``VSS``, and 45.6 mW
at TT on the workload run. Run again on the same build with the
release bars (``signoff run signoff/bootes_acs.toml --release -j 6 --out
build/signoff_release``), the command gave ``SIGNOFF PASS bootes_acs: 29
passed``, its ``record`` check holding the run's 18 figures to
``runs/signoff.csv``.

The own checks (``scripts/own_checks.sh``): all thirteen pass, among them
the clock insertion and skew in both modes at SS and FF, the scan shift
through all eight chains of the routed netlist, the four-state run, the
latency, the SLVT share and the utilization, and the bad-input test of
each. The hand-off views' check: 0 failures, every model within 14.8 ps of
flat timing on its named port paths. The figures are in the README's
target table and in *Runs*, r14.

Hand-off views
--------------

``make handoff`` (part of ``make signoff``) writes every view into
``build/bootes_acs/handoff/``; none is committed, and make rebuilds them
from the routed database:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - file
     - view
   * - ``bootes_acs.gds``
     - the routed and filled layout
   * - ``bootes_acs.lef``
     - LEF abstract: bounding box, pins, supply pins on M8 and M9,
       obstructions over M1 to M7 and over the notch
   * - ``bootes_acs_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - Liberty timing models, one corner to a session, with the sign-off
       derates
   * - ``bootes_acs_ss_early.lib``, ``_tt_early.lib``, ``_ff_early.lib``
     - the early models beside them (``read_liberty -min``)
   * - ``bootes_acs.v``, ``bootes_acs.pg.v``
     - the routed netlist without and with supply connections
   * - ``bootes_acs_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - the routed parasitics (one extraction rule set)
   * - ``bootes_acs_func.sdc``, ``bootes_acs_shift.sdc``
     - the integration constraints of each mode, with their exceptions'
       written reasons
   * - ``crossing_skew.rpt``
     - the skew between ``clk_smp`` and each divided clock at their
       crossing flops, in both modes at SS and FF
   * - ``check/views.rpt``
     - the views check

Every figure that rests on the SRAMs' typical-only Liberty is an
estimate (*Integration*, section Hand-off views).

Pending
-------

None: ``signoff/pending`` is empty, and no own check is open.

Known limits
------------

- The release run is one build folder made by three calls of ``make
  signoff`` at three commits, not one uninterrupted call.
- The smallest margins: hold +4.6 ps at FF, ``scan_clk`` skew 77.2 ps at SS
  against 80, ``m_axis_aclk`` 393.6 ps at its pin against 420.
- The SRAMs have typical Liberty only: every figure through them, the IR
  drop and the power are estimates.
- The block has 80,609 cells routed against about 50,000 planned.
- Five mutants of the sign-off draw survive with the bars met.
- The RTL comparison holds 115 of 26,341 compare points by random
  simulation, and compares the functional mode only.
- *Integration*, section Known limits, gives the parent's side.

Release 1.1
===========

Release 1.1 adds the saturation count of the correction (*Bootes-ACS
specification*, section Normalization and correction, and *Interface*,
section Release 1.1 against 1.0) as a functional ECO on the final database
of release 1.0 (*Saturation count ECO*). The design files of 1.0 are not
edited, and ``make signoff`` builds and signs off both releases.

Release 1.1's release run is r24 (*Runs*, r24): ``make signoff
SIGNOFF_ARGS=--record`` in a clean clone of commit 00eac46, with an empty
build folder and home and only the machine's tools, one uninterrupted call
started at 07:47 UTC on 24 December as the first run of its session, ended
after 3 hours 48 minutes with exit status 0. Its sign-off verdicts::

   SIGNOFF PASS bootes_acs: 28 passed
   SIGNOFF OPEN bootes_acs_sat (not signed off): 28 passed; open: goals

The open item of 1.1 is the goal ``nets_rerouted``: 1,909 nets against
400, listed in ``signoff/pending`` before the run. The router stops with
DRT-1231 on wires of 1.0 that it had cut on their own pins, so those nets
are routed again beside the changed ones; a route with every other wire
held fixed would still route 402 nets or more with this edit (*Saturation
count ECO*, section Routing). Every other check of 1.1 passed in func and
shift at SS, TT and FF: frozen (207 cells added, 0 removed, 0 moved, 0
resized), equiv, rtl, gatesim, coverage, mutants, DRC, LVS, slack (setup
+50.8 ps, hold +3.5 ps at FF), electrical and IR (1.89%). Every own check
of 1.0 (15) and of 1.1 (13) passed, and the views check of 1.1's hand-off
views passed (0 failures in 40 comparisons, the largest 14.8 ps). 1.1's
worst hold, +3.5 ps, is on a new path, 1.1 ps under 1.0's worst of +4.6
ps; it is met, and listed as a weakness of the hold margin. While the goal
stays open, 1.1 is not SIGNOFF PASS.

Run r24 was made after the locked files were copied again (comments of
two stage scripts, no command); its 32 recorded figures equal run r23's
(*Runs*, r23, from commit 6ce525a), and so do the verdicts and the route.
Run r23 was made because the ECO's route stage changed after run r21
(*Runs*, r21, from commit e176057, which gave the same verdicts with 1,899
nets and a hold of +4.0 ps): the held scope was added beside the others,
and the stage's timing read at global route, which gave wires only to the
nets it routed, was taken out. The release's scope stays ``stale``; with
the timing read gone its route set is the same and its wires are not.

Run r20 (*Runs*, r20, from commit eba2e4f) built the same layout with the
same figures, but failed on the own check ``fourstate_faults`` of 1.0: a
planted copy hit the four-state runs' 300 s wall-clock limit while both
sign-off runs ran beside it. Commit a1aeee7 raised the limit to 1,200 s,
and in r21 the check passed beside both sign-off runs.

The run before it, r18 (*Runs*, r18, from commit b63b7e1), had passed
every check and own check but the same goal (1,890 nets), with a hold of
+1.6 ps at FF on a new path; the hold repair's margin for the new paths
has since gone from 10 to 15 ps.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - state
   * - specification, interface, design review of the change (DR-21 to
       DR-25)
     - in ``doc/``
   * - model, RTL and testbench changes
     - patches in ``eco/``: model (58 unit tests), RTL, bench (twelve runs,
       lines and branches 100%, mutants 27 of 30 and 19 of 20 on the
       patched copy)
   * - ECO stages
     - ``make sat-gds``, after the ``final`` stage of 1.0
   * - sign-off configuration
     - ``signoff/bootes_acs_sat.toml``: the locked limits, a ``[frozen]``
       table on the final database of 1.0, and the ECO's goals
   * - release run
     - run r24 (r18, r20, r21 and r23 before it): SIGNOFF OPEN with only
       ``nets_rerouted`` open and listed; every own check and the views
       check passed (r20 had failed on an own check's time-out, fixed
       since)

Runs r20 and r21 are the release runs with the route's scopes (release
setting ``stale``; *Saturation count ECO*, section Routing), the hold
margin of the new paths at 15 ps (section Hold margin of the new paths),
and a hold repair that stops on a path end it cannot read; r21 adds the
four-state runs' time limit of 1,200 s (a1aeee7) and report tools that
read finished runs only. r23 adds the held scope (not the release's) and takes
the route stage's timing read at global route out.
