Test command time
=================

The test command (``make ci``, which ``.ci/run`` calls) ran its steps one after the other: the
function checks of the engine, then of the top, then the engine's flow through placement with its
checks and equivalence, the early constraint runs of both levels, and the reset and scan
simulations. In a fresh clone on four cores it took 30 minutes, against an aim of about 20.

Cause
-----

The function checks are most of the work, and the top's mutants are the longest single step. The
flow steps, the early runs and the simulations use about one core each, so while they ran one after
the other three of the four cores were mostly idle. None of these steps needs another's results
except along the engine's own chain (synthesis, placement, then the checks on the placed design).

Fix
---

``make ci`` now starts four streams side by side and waits for each of them:

* the top's function check, with a job for every core;
* the engine's function check, with half as many jobs;
* the engine's synthesis and placement, then its constraint checks, equivalence, floorplan check
  and scan flush one after the other, with the early run on the placed DEF alongside them;
* the top's synthesis with the engine as a box, its early run and the reset check.

Flow and synthesis steps run on one core (``NUM_CORES=1``), so that their results do not depend on
the machine. Each step writes its output to a log of its own in ``build/ci/logs/`` and prints one
line when it starts and one with its wall time when it ends. After the last stream ends, the command
prints the total, then the log of every step that failed, and fails if any step or stream failed.
Streams never share a build folder, because each make call refreshes its folder's content copy.
The old groups stay as ``make ci-function``, ``ci-early`` and ``ci-verif``, which run their steps
one after the other.

Result
------

Both runs were made in a fresh clone with its own build folder and the locked limits beside it,
restricted to cores 0 to 3 with ``taskset -c 0-3``:

* before: ``taskset -c 0-3 make ci`` at commit 88b198d, with the limits files of b679765, which the
  lock check needs;
* after: ``taskset -c 0-3 bash .ci/run`` with an empty HOME at commit 2de6da8 (4 jobs for the top's
  function check, 2 for the engine's).

The machine was busy with other builds during both runs (load average 22 to 34 on 15 cores before,
12 to 23 after), so the figures vary by some minutes from run to run. Step times are wall times.
The before column is read from the timestamps of the serial log.

=====================================  ==========  ==========
step                                   before (s)  after (s)
=====================================  ==========  ==========
function checks, tf_engine             297         1,260
function checks, tf_top                1,129       1,571
engine synthesis                       32          66
engine placement and DEF               93          200
engine constraint checks               9           23
engine equivalence                     18          48
engine floorplan and SLVT check        9           35
early run, tf_engine                   142         372
top synthesis, engine as a box         9           14
early run, tf_top                      69          166
reset check                            1           1
scan flush                             5           21
total                                  1,817       1,572
=====================================  ==========  ==========

The after run used 5,536 s of user and 236 s of system time, 3.7 cores on average over its
1,576 s. The test command therefore needs about 5,800 core-seconds, which is at least 24 minutes on
four cores whatever the order of its steps. The aim of 20 minutes needs five cores or more. The job
counts follow ``nproc``, so on a machine with more cores the function checks get more jobs, and the
flow steps keep their one core.

What changed besides time
-------------------------

Every check passed in both runs, with the same four surviving mutants at each level. In the
parallel run 14 mutants (11 in the engine's check, 3 in the top's) that had made a run fail before
made it run past its time limit instead (``caught`` became ``hung`` in ``mutants.csv``). Both count
as caught, but it shows that the benches' time limits are within reach when the machine carries
about twice as many jobs as cores, which it does while all four streams run.

With the 1.25 GHz grade
-----------------------

The test command also runs the grade's benches at both levels with the late change and the grade's
define (``signoff run signoff/tf_engine_1250mhz.toml --only lock,design,bench``, the same for the
top) and the grade's early constraint checks on each level's synthesized netlist, the top's with the
engine as a box, in two more streams. ``taskset -c 10-13 env -u HOME bash .ci/run`` in a fresh clone
at commit be9cf1b passed every check in 1,857 s (4 jobs for the top's function check, 2 for the
engine's), while the grade's release run and a sign-off run held ten other cores of the same
machine:

=====================================  ==========
step                                   time (s)
=====================================  ==========
function checks, tf_top                1,857
function checks, tf_engine             1,599
engine synthesis and placement         602
early run, tf_engine                   361
early run, tf_top                      348
grade's synthesis, tf_engine           134
grade's early run, tf_engine           354
grade's benches, tf_engine             347
grade's benches, tf_top                221
grade's synthesis, tf_top              68
grade's early run, tf_top              222
total                                  1,857
=====================================  ==========

The top's function check is still the longest stream and sets the total; the grade's four steps
run beside it in two streams of their own, 568 s and 778 s long. The run took 6,680 s of user time, 3.6 cores on
average, against about 5,800 core-seconds before the grade, so 20 minutes would need six cores.

With the wide outline
---------------------

The test command also runs the wide outline's early constraint checks on the top's CI netlist, in
the top's stream after its own early run (``make ci-early-top-wide``, which first writes the late
change's patched source copy that the wide configuration's design files name). ``taskset -c 11-14
env -u HOME bash .ci/run`` in a fresh clone at commit 6113292 passed every check in 1,057 s (4 jobs
for the top's function check, 2 for the engine's), while release 1.3's release run held other cores
of the same machine for its first part:

=====================================  ==========
step                                   time (s)
=====================================  ==========
function checks, tf_top                1,056
function checks, tf_engine             602
engine synthesis and placement         174
early run, tf_engine                   126
early run, tf_top                      77
early run, tf_top_wide                 81
grade's synthesis, tf_engine           25
grade's early run, tf_engine           105
grade's benches, tf_engine             95
grade's benches, tf_top                66
grade's synthesis, tf_top              16
grade's early run, tf_top              82
total                                  1,056
=====================================  ==========

Release 1.2's figure was 1,857 s on a slower host; the steps are the same but for the wide early
run, so the difference is the host's, not the command's. Two faults of the command were found on
the way and mended: the grade's two streams copied the sources into one folder at once, so that
rsync's ``--delete`` removed the other copy's temporary files (the copy now runs under a lock; four
copies started together failed in 4 of 8 rounds before and 0 of 8 after), and a first form of the
wide step split at its ``&&``, so that its early run ran outside the step's log and time.

With the memory derivative
--------------------------

The test command also runs the memory derivative's benches at both levels (``lock,design,bench``
with the define), its targeted mutants (``make MEMORY=sram256 sram256-mutants``), its engine's
synthesis and early run in a stream of their own, and its top's early run on the top's CI netlist
after the wide one. ``taskset -c 11-14 env -u HOME bash .ci/run`` in a fresh clone at commit
b04d9b0 passed every check in 1,571 s (4 jobs for the top's function check, 2 for the engine's),
while the derivative's engine and top sign-off runs held up to 12 more jobs on the same 15-core
host, so the figure is taken under load:

=====================================  ==========
step                                   time (s)
=====================================  ==========
function checks, tf_top                1,571
function checks, tf_engine             1,096
engine synthesis and placement         377
early run, tf_engine                   308
early run, tf_top                      215
early run, tf_top_wide                 159
derivative's engine synthesis          55
derivative's early run, tf_engine      225
derivative's benches, tf_engine        231
derivative's benches, tf_top           141
derivative's targeted mutants          210
derivative's early run, tf_top         212
grade's benches, tf_engine             229
grade's benches, tf_top                140
total                                  1,571
=====================================  ==========

The top's function check sets the total, as before; it took 1,056 s at commit 6113292 on the same
four cores with less load beside it, so most of the rise is the load's. The derivative's steps add
about 1,070 core-seconds in streams beside it.

A second run, ``taskset -c 11-14 env -u HOME bash .ci/run`` in a fresh clone at commit 2de00fc,
passed every check in 1,429 s while release 1.4's release run signed off the derivative's top beside
it with 5 jobs: the top's function check 1,429 s, the engine's 1,022 s, the derivative's benches 190
and 141 s, its targeted mutants 200 s and its early runs 205 and 188 s. Neither run had the host to
itself, so the aim of about 20 minutes (1,200 s) on four cores is not shown to be met with the
derivative's steps; the top's function check alone, the longest stream, took 1,056 s unloaded at
6113292 and has not changed since.

Unloaded, ``taskset -c 11-14 env -u HOME bash .ci/run`` in a fresh clone at commit e1f2d5b with
nothing else running on the host passed every check in 1,472 s: the top's function check 1,472 s,
the engine's 1,043 s, the derivative's benches 216 and about 140 s, its early runs 205 and 217 s.
The run took 5,213 s of user time, so four cores need at least 1,303 s however its steps are
ordered, and the aim of about 20 minutes (1,200 s) is missed with the derivative's steps; it needs
five cores.
