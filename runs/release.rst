Release 1.0 from a clean checkout
=================================

The release run: ``make signoff`` for both revisions from a clean clone of f8819ce, with ``build``
linked to an empty folder. Then ``signoff run --release`` on each configuration in the same build
folder, and the views of both revisions from its databases.

Run
---

``make signoff`` ran from 04:54 to 08:50 UTC (3 h 55 min) with the Makefile's pinned thread counts: 8
for the stages and 14 for routing and the repair after routing. Every stage ran from nothing: synthesis,
floorplan, placement, clock tree, global and detailed routing, the repair after routing, finish, the
base's ``signoff run``, the ECO rounds 0 to 3, ``eco-finish``, and ``make signoff-eco``. The project's
own checks ran on both final databases. The run ended::

    SIGNOFF PASS llucmajor_fec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS llucmajor_fec_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    signoff: 2 of 11 steps failed

The two failed steps are the density checks on the two final databases. Each found one window over
its 65% limit, 65.0% at x 421 to 431 um, y 56 to 66 um, which is a listed miss. The other nine
steps passed:

* both command runs;
* ``routed-check`` and ``routed-check-eco`` (utilization 46.6%, SLVT 5.27% and 5.34%, mean core
  insertion 490.4 ps at SS);
* scan shift through all 8 chains (15,359 flops) on each database;
* the four-state reset simulation on each database;
* ``eco-finish``.

The clock tree, global route and detailed route logs match those of the build folder in which the
stages had run in turn, line for line, in the lines compared: the clock tree's own lines, the repair
counts, and the router's last violation count, wire length and via count.

Comparison with the README
--------------------------

Every figure in the README's target table that comes from these runs was compared with the run's
reports. None differed:

* setup +40.1 ps (base, SS) and +5.8 ps (ECO, SS);
* hold +25.5 / +15.4 / +6.5 ps at SS / TT / FF in both modes and revisions;
* clock slew 57.1 ps at TT;
* IR drop 2.38% / 1.92% (base) and 2.42% / 1.95% (ECO);
* power 193.3 mW (base) and 196.9 mW (ECO);
* cell area 12,775 um2, die 43,371 um2;
* encode time 363,840 and output cycles 2.0;
* coverage 99.2% of lines and 98.4% of branches, mutants 93.3% and 90.0%;
* the ECO's frozen items unchanged, 0 cells added or moved, 62 resized;
* utilization, SLVT share, insertion and port skew from the routed checks;
* the density window.

The ECO rounds gave the same record as before: 62 swaps in round 1 and nothing in rounds 2 and 3.

``signoff run --release``
-------------------------

Each configuration ran with its own ``--out`` in the release build folder. The base ran from 08:12 to
08:27 UTC, beside the ECO rounds. The ECO ran from 08:50 to 09:04 UTC::

    SIGNOFF PASS llucmajor_fec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS llucmajor_fec_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Views
-----

After the runs, the clone was moved forward to cfaf3f0. The commits after f8819ce change no stage
input, so every stage stayed up to date. ``make views`` then built the views of both revisions from
the release databases, from 09:05 to 09:15 UTC. Since cfaf3f0 the views add a TT SPEF, a copy of the
SS one. Compared with the views that the working build folder had made at a3d2f41 (base) and d976d65
(ECO):

* the LEF abstracts, netlists, SS and FF Liberty models and functional SDCs are byte for byte equal;
* the SPEF files are equal but for their date line;
* the GDS files are equal once the date records of the library and of each structure are blanked,
  which a short comparison outside the repository did;
* the base's and the ECO's LEF abstracts are again identical.

What the release does not close
-------------------------------

* Density on the final databases, 65.0% in one window against the project's limit of 65%.
* Mean core clock insertion, 490.4 ps at SS against about 400 ps (``runs/clock_branches.rst``).
* The four surviving mutants (``runs/bench_mutants_coverage.rst``).
