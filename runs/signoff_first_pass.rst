First whole sign-off of both levels
===================================

Each level was judged by a whole run of the sign-off command, one run at a time, on the layouts of
``runs/tf_engine_route.rst`` (route-3) and ``runs/tf_top_layout.rst``. The verdict lines of the
last run of each level are kept in ``runs/signoff/``.

Engine
------

The first whole run (``signoff run signoff/tf_engine.toml -j 8``, commit 2cea258) passed 27 checks
and failed one::

  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for tf_engine: run once with --record, and commit it

A run with ``--record`` at the same commit gave SIGNOFF PASS. The top's RTL then changed (the
kit-cell reset bypass, commit df793fa), and since the engine is tested where it stands in the top's
bench, the engine was run again with ``--record`` at commit 2e0bdb8: SIGNOFF PASS, 27 checks passed,
frozen, antenna, rebuilt, levels, goals and faults not applicable.

==========================  =================
figure                      engine, 2e0bdb8
==========================  =================
setup slack (func, SS)      +24.2 ps
hold slack (FF)             +11.7 ps
power (workload, TT)        39.9 mW
static drop                 0.33%
synthesized cells           27,754
placed cells                34,361
==========================  =================

Top
---

A first whole run of the top (commit 2e0bdb8) failed one check before it was stopped to save time::

  FAIL  exceptions   2 of 3 items passed, 408 s
          fail paths: 3 of 19 exceptions match no path in any mode: set_max_delay at
          constraints/tf_top.func.sdc:81, set_max_delay at constraints/tf_top.func.sdc:82,
          set_max_delay at constraints/tf_top.func.sdc:83

The three bounds run from each reset pin through a synchronizer's asynchronous clear to the port it
gates (hit_ready, trk_valid, reg_ack). Synthesis times that clear-to-output arc and needs the bounds,
while the sign-off timer traces no path through it. They now apply only where no sign-off mode is
set (commit 0244b5a). Every other check that had finished passed: slack, clocks, crossings (after
the kit-cell bypass), ir, power, gatesim, lvs, mutants and the rest. The run with ``--record``
follows in ``runs/signoff/tf_top.txt``.

The run with ``--record`` at commit 14905f8 (``signoff run signoff/tf_top.toml -j 10 --record``)
gave SIGNOFF PASS: 29 checks passed, levels among them (the engine's own run said PASS on the same
GDS and RTL), and frozen, antenna, rebuilt, faults and record not applicable. DRC ran on 372 windows
and took 45 minutes of the 47.

==========================  =================
figure                      top, 14905f8
==========================  =================
setup slack (SS)            +9.4 ps
hold slack (FF)             +8.7 ps
power (workload, TT)        332.3 mW
static drop, VDD / VSS      1.83% / 1.80%
synthesized cells           12,086
cell area                   3,959.8 um2
signal wire                 801,420 um
==========================  =================

The top's setup slack is its own registers and its ports, with each engine timed by its Liberty
view; flat timing below reads the same layouts through the engines' netlists.

Test command
------------

``bash .ci/run`` in a fresh clone with an empty HOME (commit c2b03b2) passed the function checks of
both levels, the engine's flow through placement with its checks and equivalence, and both early
runs, then failed the reset check: the simulator found no model of the kit cells that the new
test-mode selects use. The check now loads the kit's AO and INVBUF models and passes 36 of 36; the
remaining steps (reset and scan simulations) passed in the same clone.

Flat timing
-----------

``make top-flat`` read both levels' sign-off netlists and parasitics (the engine's SPEF once for each
of the eight instances with ``-path``) and timed both modes at the slow and fast corners. Every
class passes; the lines are in ``runs/signoff/flat_timing.txt``.

===================  ======================  ======================  ======================  ======================
class                func SS setup / hold    func FF setup / hold    shift SS setup / hold   shift FF setup / hold
===================  ======================  ======================  ======================  ======================
inside the engines   +24.0 / +29.0 ps        +405.2 / +12.3 ps       +9,135 / +29.0 ps       +9,516 / +12.3 ps
engine to top        +103.1 / +147.1 ps      +308.8 / +82.0 ps       +6,481 / +147.1 ps      +6,687 / +82.0 ps
top to engine        +72.7 / +117.1 ps       +347.8 / +44.8 ps       +6,563 / +117.1 ps      +6,749 / +44.8 ps
inside the top       +43.4 / +17.1 ps        +245.9 / +8.8 ps        +168.5 / +17.1 ps       +395.2 / +8.8 ps
===================  ======================  ======================  ======================  ======================

The engine's own run reads +24.2 ps setup and +11.7 ps hold; flat timing agrees on setup and reads
hold inside the engines 0.6 ps better at FF. The worst port path into the engines (top to engine,
func SS) is +72.7 ps from the top's per-engine reset register, within the engines' 0.45 ns input
budget.
