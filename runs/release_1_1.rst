Release 1.1: the release run
============================

Release 1.1 redoes the layouts of both levels so that the scan chains follow the clock tree, with
the RTL, the constraints and the late change of release 1.0 (README, What release 1.1 changes). Its
design freeze is commit c7f5ba9. This is the record of its release run.

The run
-------

``make signoff NUM_CORES=4 CI_CORES=11`` in a fresh clone of the repository at commit 65b9997 (the
freeze's design files with the records of its figures and the README's freeze), its build folder
an empty folder of its own, in one call, started at 10:40:27 UTC on a 15-core host. Nothing else
ran in that clone or build folder. The clone stood outside the workspace that holds the locked
files, so the sign-off command's lock check was not applicable in the engine's run; a link to them
was made beside the clone before the top's run, and the three later runs compared the lock and
passed it. ``signoff lock`` run in the clone at 65b9997 with the link in place passed as well.

Each step's wall time, as the signoff target prints it:

======================  ========
step                        time
======================  ========
engine-gds                 257 s
signoff-engine           1,742 s
engine-views                43 s
top-gds                    554 s
signoff-top              3,913 s
top-flat                   251 s
scan-flush-final            17 s
top-reset-x                  1 s
slvt-design                 10 s
engine-check                11 s
top-check                    0 s
hold-cells                   9 s
handoff-boundary           154 s
eco-engine                  51 s
signoff-engine-eco       1,213 s
eco-engine-views            23 s
eco-top                     77 s
signoff-top-eco          3,834 s
top-flat-eco               236 s
eco-scan-flush              68 s
eco-reset-x                  1 s
eco-slvt-design             10 s
handoff-boundary-eco       165 s
all steps               12,640 s
======================  ========

The layouts are those of the stage-by-stage build of the same commits, byte for byte: engine DEF
sha256 ``f0b8e4d2a1168fbb...``, top ``43e68809d2bde48f...`` (``runs/hold_cells.rst``).

Verdict lines
-------------

::

    SIGNOFF PASS tf_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS tf_engine_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tf_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The two ECO configurations ran as releases (``--release``). The top's runs passed levels (each
holding its engine's run), goals and record; the ECO engine's passed frozen (no cell added, moved,
removed or resized, 78 nets rerouted against the goal of 78) and goals; every run's drc, lvs,
electrical, clocks, slack and ir passed. The project's scripts in the same call, on both builds::

    flat_timing: PASS (func, slow), (func, fast), (shift, slow), (shift, fast), each build
    scan_flush: PASS, 4 chains of tf_engine shift intact; 40 chains of tf_top shift intact, each build
    reset_x: PASS, no control output of tf_top unknown from clk cycle 8 and reg_clk cycle 4 after reset, each build
    slvt_share: PASS, 7108 of 278992 cells are SLVT (2.5%, limit 28.0%), each build
    check_floorplan: PASS, tf_engine; PASS, tf_top
    hold_cells: | tf_engine | 31,950 | 439 | 116 | 20 | 187 | 51 | 65 |
    hold_cells: | tf_top | 23,392 | 735 | 17 | 88 | 575 | - | 55 |
    model_vs_flat: PASS, no pin reads more than 1 ps better with the model than flat, each build

The full lists of checks are in ``runs/release_1_1/``, one excerpt for each configuration, with the
flat timing tables of both builds.

Against release 1.0
-------------------

Release 1.0's figures come from its clean-checkout runs (``runs/clean_signoff.rst``,
``runs/signoff/``, ``runs/hold_cells.rst``), except its power by component and its drop per rail,
which the report of those runs does not keep. For those, release 1.0 was built again in a fresh
clone at commit 75c23e6 with ``make frozen NUM_CORES=4`` (engine DEF sha256 ``aeb3aad99fc76e13...``,
top ``ca226f7041a4d64f...``, the release's), and the sign-off command ran on it: the engine's full
run (SIGNOFF PASS tf_engine: 29 passed, its record check equal to release 1.0's 19 figures),
``signoff run signoff/tf_top.toml --only parasitics,power,slack`` for the top's own power, and
``--only ir`` for the top's drop with the engine's run in place. The whole design's power is the
top's own cells and eight engines, as the sign-off command counts it (13.405 + 8 x 39.869 =
332.357 mW, release 1.0's 332.36).

Hold cells and placed cells (``make hold-cells``):

=========  =======  ============  ==========  =========  ===============  ========  ===========  =====
level      release  placed cells  hold cells  to an SI   to another hold  to a D    SRAM inputs  other
                                              pin        cell             pin
=========  =======  ============  ==========  =========  ===============  ========  ===========  =====
tf_engine  1.0      34,361        2,380       1,472      433              285       46           144
tf_engine  1.1      31,950        439         116        20               187       51           65
tf_top     1.0      25,746        2,905       1,143      1,043            510       ``-``        209
tf_top     1.1      23,392        735         17         88               575       ``-``        55
whole      1.0      300,634       21,945
whole      1.1      278,992       4,247
=========  =======  ============  ==========  =========  ===============  ========  ===========  =====

Power at the workload, in mW:

=============================  ==========  ==========  ========  ==============  ==============  ========
component                      engine 1.0  engine 1.1  change    whole 1.0       whole 1.1       change
=============================  ==========  ==========  ========  ==============  ==============  ========
internal                       21.164      20.918      -0.246    176.451         174.218         -2.233
switching                      8.163       7.932       -0.231    71.526          69.562          -1.964
leakage                        0.543       0.539       -0.004    4.388           4.351           -0.037
of all cells, clock network    2.857       2.830       -0.027    25.507          25.412          -0.095
of all cells, registers        6.267       6.272       +0.005    54.063          54.141          +0.078
of all cells, logic            7.955       7.506       -0.449    70.468          66.329          -4.139
total                          39.869      39.390      -0.479    332.357         328.140         -4.217
=============================  ==========  ==========  ========  ==============  ==============  ========

The top's own cells draw 13.405 mW in release 1.0 and 13.019 mW in release 1.1 (internal 7.139 and
6.874, switching 6.222 and 6.106, leakage 0.044 and 0.039, clock network 2.651 and 2.772). Internal,
switching and leakage leave out the SRAMs' fixed 10 mW in each engine, which the total and the
groups (clock network, registers, logic and macros, the last 22.791 and 22.783 mW an engine) hold.
The ECO build draws 39.393 mW an engine and 328.163 mW in all.

Timing, slack in ps (setup at SS and hold at FF, as the sign-off command reports them):

=============================  ===============  ===============  ===============  ===============
level                          1.0 frozen       1.0 ECO          1.1 frozen       1.1 ECO
=============================  ===============  ===============  ===============  ===============
tf_engine setup / hold         +24.2 / +11.7    +24.2 / +11.2    +29.3 / +13.8    +29.2 / +13.8
tf_top setup / hold            +25.3 / +8.4     +25.0 / +8.4     +55.7 / +12.5    +55.3 / +12.5
=============================  ===============  ===============  ===============  ===============

Flat timing by class (``make top-flat`` and ``make top-flat-eco``), setup at SS and hold at FF in
func mode, where every class has its worst; shift mode is no worse in any class:

=====================  =====  ==========  ==========  ==========
class                  check  1.0 frozen  1.1 frozen  1.1 ECO
=====================  =====  ==========  ==========  ==========
inside the engines     setup  +24.0       +32.3       +32.1
inside the engines     hold   +12.3       +13.8       +13.8
engine to top          setup  +105.1      +57.0       +56.6
engine to top          hold   +93.5       +101.2      +101.3
top to engine          setup  +27.6       +60.3       +60.2
top to engine          hold   +47.6       +41.0       +41.0
inside the top         setup  +24.3       +52.5       +53.1
inside the top         hold   +8.5        +12.5       +12.5
=====================  =====  ==========  ==========  ==========

The targets were no worse than release 1.0's worst figure by more than 2 ps: +22.0 ps setup and
+6.5 ps hold in flat timing, +22.2 and +9.2 ps at the engine, +23.0 and +6.4 ps at the top. Every
level and every class meets them. Two classes fall against their own 1.0 figure and stay above the
target: the engine-to-top setup paths (+105.1 to +57.0 ps), which pay for the engines' later clock,
and the top-to-engine hold paths (+47.6 to +41.0 ps), whose worst runs from the top's scan input
scan_in[30] into the first flop of an engine's chain.

Static drop per rail (the sign-off command's ir check, share of the supply):

=========  ======  =======  =======
level      rail    1.0      1.1
=========  ======  =======  =======
tf_engine  VDD     0.33%     0.30%
tf_engine  VSS     0.32%     0.27%
tf_top     VDD     1.83%     1.81%
tf_top     VSS     1.80%     1.77%
=========  ======  =======  =======

Record
------

``runs/signoff.csv`` holds the figures that the stage-by-stage build recorded with ``--record``
(commits 7f4be39, f5bb617 and ae672ec). Every figure of the release run's four reports equals its
row there, within the file's rounding (17 figures of tf_engine and of tf_engine_eco, 18 of tf_top
and 18 of tf_top_eco), and each run's record check passed on them, so the file stands renewed by
this run without a change. A release cannot write the file, and CI never does.
