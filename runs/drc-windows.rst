DRC windows
===========

``signoff``'s DRC check runs the flow's KLayout deck on windows of the die:
the die is cut into 31 columns and 16 rows (496 windows of about 10 um), and
each run reads a draw of 100 of them, a fifth. ``--seed N`` draws another
set. Every sign-off run of releases 1.0 and 1.1 used the default draw, so
the deck has read the same 100 windows each time.

Tools
-----

- ``make drc-seeds`` runs ``signoff run --only drc --seed N`` for each seed
  of ``DRC_SEEDS`` (default 1 to 40), each with its own ``--out``
  (``build/signoff/drc_seed_N``), and fails if any run fails.
- ``make drc-windows`` (``scripts/drc_windows``) tells each run's windows
  from its clips (``drc/window*.gds``; a clip holds the shapes that touch
  its window, long straps whole, so the window is taken at the median centre
  of the clip's shapes under 2 um), lists each seed's windows, markers and
  new windows, and writes the union as a map,
  ``reports/drc_windows.txt``. ``make drc-windows-selftest`` shows it failing
  on a missing run folder and on a die of another size.

Probe
-----

One run with ``--seed 1`` on the spares stage's database and a GDS streamed
from it (cells, no wires), through a scratch configuration, on 2026-12-23:
0 markers on 100 windows, 54,717 markers in the 13 rules that stock blocks
break too, 13.5 minutes at 4 cores (49 core-minutes). ``scripts/drc_windows``
found 100 distinct windows in its clips.

Release 1.2
-----------

On the release 1.2 layout (runs/release.rst, Release 1.2), on 25 December:
``make drc-seeds DRC_SEEDS=1 DRC_JOBS=3`` (1,164 s) and ``make drc-seeds
DRC_SEEDS=2 DRC_JOBS=4`` (1,005 s), each ``signoff run --only drc`` in its own
folder, then ``scripts/drc_windows`` over those two folders and the whole
sign-off run's (default draw):

.. code-block:: text

   build/signoff/full: status pass, 0 markers, 100 windows, 100 new, union 100 of 496
   build/signoff/drc_seed_1: status pass, 0 markers, 100 windows, 58 new, union 158 of 496
   build/signoff/drc_seed_2: status pass, 0 markers, 100 windows, 47 new, union 205 of 496
   union: 205 of 496 windows (41.3%)

The deck has read 205 of the die's 496 windows of the routed layout, with no
marker in any. The other 291 windows have not been read. Seeds 3 to 40 have
not run; with a fifth of the windows a draw, k draws leave about
496 x 0.8^k windows unread, so some 28 draws are needed to read the whole
die, about 20 minutes each at 3 to 4 jobs on this layout.

Release 1.3
-----------

On the release 1.3 layout (runs/release.rst, Release 1.3), on 25 December:
``signoff run --only drc --seed N -j 4`` for seeds 1 and 2, each in its own
folder (880 s and 917 s of the check; seed 1 ran by hand after a first
``make drc-seeds DRC_SEEDS="1 2"`` left its folder locked when it was
stopped), then ``scripts/drc_windows`` over those two folders and the whole
sign-off run's (default draw):

.. code-block:: text

   build/signoff/full: status pass, 0 markers, 100 windows, 100 new, union 100 of 496
   build/signoff/drc_seed_1: status pass, 0 markers, 100 windows, 57 new, union 157 of 496
   build/signoff/drc_seed_2: status pass, 0 markers, 100 windows, 48 new, union 205 of 496
   union: 205 of 496 windows (41.3%)
   not read: 291 windows

The deck read 205 windows of this layout, as many as on release 1.2, with no
marker in any; whether they are the same windows was not compared. The
other 291 windows have not been read.


Release 1.5
-----------

On the release 1.5 layout (runs/release.rst, Release 1.5), on 27 December:
``make drc-seeds DRC_SEEDS="1 2 3" DRC_JOBS=4``, one seed after another,
each in its own folder (794 s, 843 s and 857 s of the check), beside a CI
rehearsal, then ``scripts/drc_windows`` over those three folders and the
whole sign-off run's (default draw):

.. code-block:: text

   build/signoff/full: status pass, 0 markers, 100 windows, 100 new, union 100 of 496
   build/signoff/drc_seed_1: status pass, 0 markers, 100 windows, 60 new, union 160 of 496
   build/signoff/drc_seed_2: status pass, 0 markers, 100 windows, 47 new, union 207 of 496
   build/signoff/drc_seed_3: status pass, 0 markers, 100 windows, 28 new, union 235 of 496
   union: 235 of 496 windows (47.4%)
   not read: 261 windows

The deck read 235 windows of this layout with no marker. The other 261
windows have not been read. ``make drc-seeds`` itself ran
``scripts/drc_windows`` over the three seed folders alone (205 windows).

Release 1.4
-----------

On the release 1.4 layout (runs/release.rst, Release 1.4), on 26 December:
``signoff run --only drc --seed N -j 3`` for seeds 1, 2 and 3 side by side,
each in its own folder (1,099 s, 1,149 s and 1,185 s of the check), then
``scripts/drc_windows`` over those three folders and the whole sign-off
run's (default draw):

.. code-block:: text

   build/signoff/full: status pass, 0 markers, 100 windows, 100 new, union 100 of 496
   build/signoff/drc_seed_1: status pass, 0 markers, 100 windows, 59 new, union 159 of 496
   build/signoff/drc_seed_2: status pass, 0 markers, 100 windows, 48 new, union 207 of 496
   build/signoff/drc_seed_3: status pass, 0 markers, 100 windows, 29 new, union 236 of 496
   union: 236 of 496 windows (47.6%)
   not read: 260 windows

The deck read 236 windows of this layout with no marker. The other 260
windows have not been read.
