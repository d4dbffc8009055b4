Release 1.2: the release run of the 1.25 GHz grade
===================================================

Release 1.2 is the 1.25 GHz speed grade of the track-fit core (specification, Speed grade at
1.25 GHz). Its design freeze is commit d1cc387; the release run's commit is 13c0541, which adds only
records to the freeze. This is the record of its release run.

The run
-------

``taskset -c 0-9 make signoff-1250mhz NUM_CORES=4 CI_CORES=8 SIGNOFF_KEEP_GOING=1
SIGNOFF_ARGS_tf_top_1250mhz=--record`` in a fresh clone of the repository at commit 13c0541, its
build folder empty, the locked files beside it, in one call, started at 21:51:41 UTC on a 15-core
host. Every step ran even where an earlier one failed. The grade top's sign-off ran with
``--record``, because no whole sign-off of its layout had run before; its record check therefore
compared nothing, while the engine's compared its figures with those recorded on the stage-by-stage
build (19 of 19 passed). The engine's layout is the stage-by-stage build's byte for byte (DEF
sha256 ``4c646f623afd7df9...``); the top's DEF has sha256 ``e1286ae185c445f3...``.

Each step's wall time, as the signoff target prints it:

======================  ========  =======
step                        time  result
======================  ========  =======
engine-gds                 284 s  done
signoff-engine           1,706 s  done
engine-views                29 s  done
top-gds                    401 s  done
signoff-top              3,921 s  done
top-flat                   203 s  done
scan-flush-final            15 s  done
top-reset-x                  1 s  done
slvt-design                 10 s  done
engine-check                 8 s  done
top-check                    1 s  done
hold-cells                   7 s  failed
handoff-boundary           129 s  failed
scan-chains                 17 s  done
scan-chains-check           15 s  done
handoff                     92 s  done
all steps                6,839 s
======================  ========  =======

Verdict lines
-------------

::

    SIGNOFF PASS tf_engine_1250mhz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tf_top_1250mhz: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's run passed levels (holding the grade engine's run), goals (571.4 combinations per 1,000
cycles, 31 and 36 cycles against the locked 40 and 60 and the grade's 35 and 40, die area) and its
drc, lvs, electrical, clocks, slack and ir. The project's scripts in the same call::

    flat_timing: PASS (func, slow), (func, fast), (shift, slow), (shift, fast)
    scan_flush: PASS, 4 chains of tf_engine shift intact; 40 chains of tf_top shift intact
    reset_x: PASS, no control output of tf_top unknown from clk cycle 8 and reg_clk cycle 4 after reset
    slvt_share: PASS, 27496 of 293315 cells are SLVT (9.4%, limit 28.0%)
    check_floorplan: PASS, tf_engine; PASS, tf_top
    hold_cells: | tf_engine | 33,342 | 380 | 102 | 33 | 92 | 98 | 55 |
    hold_cells: | tf_top | 26,579 | 934 | 27 | 284 | 469 | - | 154 |
    hold_cells: FAIL, tf_top has 934 hold cells, above its limit of 920
    model_vs_flat: FAIL, 6 pin checks read more than 1 ps better with the model than flat, 0 have a path in the flat view only
    scan_chains: PASS, 4 chains of tf_engine match build/1250mhz/scan_chains/tf_engine.txt
    scan_chains: PASS, 40 chains of tf_top match build/1250mhz/scan_chains/tf_top.txt
    handoff_folder: 32 files in build/1250mhz/handoff, checkout at 13c054186dc0 (dirty, 1 tracked files changed)

Two of the project's checks failed, and both stand in ``signoff/pending``. The top's hold-cell count
is 934 against the grade's limit of 920 (below). The engine model's comparison with flat timing
(``runs/release_1_2/model_vs_flat.tsv``) found 6 pin checks up to 1.8 ps optimistic, against a limit
of 1 ps: setup at the typical and fast corners, in both modes, on the inputs of the farthest engine
(``u_engine_3/cmb_data[158]``, +1.5 ps at TT and +1.8 ps at FF). The model holds the long cmb_data
input wires as lumped loads and carries margins for hold only (17, 11 and 7 ps); at the slow corner,
where these pins' setup binds (+12.0 ps flat), it reads at most 0.2 ps better, and it is pessimistic
in every hold class. The hand-off folder's checkout was marked dirty by the run's own ``--record`` of
``runs/signoff.csv``; the grade's pin orders equal the committed ones and its scan chains matched
their netlists.

The check lines of both sign-off runs are in ``runs/release_1_2/``, with the flat timing tables.

Release 1.1 as released
-----------------------

Release 1.1's identity was checked in a second fresh clone, so that no two whole sign-off runs
overlapped with the grade's. ``make release-1-1-identity NUM_CORES=4 CI_CORES=6`` at commit 82cf35d
rebuilt the frozen engine, signed it off (``SIGNOFF PASS tf_engine: 29 passed; not applicable:
frozen, antenna, rebuilt, levels, faults``, the lock and the record compared), wrote its views,
rebuilt the frozen top and the late change, and found all three DEFs equal to
``runs/release_1_1.sha256`` (46 min). The same clone at commit be9cf1b, whose files that release
1.1's build reads are those of commit 13c0541, then ran the stages whose inputs had changed
(``make engine-gds engine-views top-gds eco-engine``, 6.5 min), and the three DEFs were again
release 1.1's::

    tf_engine/flow/results/asap7/tf_engine/base/6_final.def: OK
    top_flow/results/asap7/tf_top/base/6_final.def: OK
    eco_flow/results/asap7/tf_engine/eco/6_final.def: OK

Against release 1.1
-------------------

Release 1.1's figures are those of its release run (``runs/release_1_1.rst``), the ECO build where
the two builds differ.

Timing, slack in ps (setup at SS and hold at FF, as the sign-off command reports them):

==========================  ===============  ===============
level                       1.1 ECO          1.2
==========================  ===============  ===============
tf_engine setup / hold      +29.2 / +13.8    +42.8 / +14.6
tf_top setup / hold         +55.3 / +12.5    +11.0 / +4.7
==========================  ===============  ===============

Flat timing by class (``make GRADE=1250mhz top-flat``), setup at SS and hold at FF in func mode,
where every class has its worst; shift mode is no worse in any class:

=====================  =====  ==========  ==========
class                  check  1.1 ECO     1.2
=====================  =====  ==========  ==========
inside the engines     setup  +32.1       +17.2
inside the engines     hold   +13.8       +14.6
engine to top          setup  +56.6       +22.6
engine to top          hold   +101.3      +97.0
top to engine          setup  +60.2       +12.0
top to engine          hold   +41.0       +30.7
inside the top         setup  +53.1       +11.1
inside the top         hold   +12.5       +10.2
rst_n to hit_ready     setup  +98.2       +19.0
=====================  =====  ==========  ==========

Every class of the grade meets zero slack with extracted parasitics at the 0.8 ns clock. The
reset pins' table gives rst_n to hit_ready 257.3 ps from pin to pin and an arrival of 781.0 ps
against 800.0 ps, and rst_n to trk_valid +72.8 ps.

Cells (``make GRADE=1250mhz hold-cells`` and the sign-off reports):

=========  =======  ============  ============  ==========  ======  ============  =====  ======  =====
level      release  synthesized   placed cells  hold cells  to SI   to hold cell  to D   SRAM    other
=========  =======  ============  ============  ==========  ======  ============  =====  ======  =====
tf_engine  1.1      27,799        31,950        439         116     20            187    51      65
tf_engine  1.2      28,929        33,342        380         102     33            92     98      55
tf_top     1.1      12,105        23,392        735         17      88            575    ``-``   55
tf_top     1.2      14,441        26,579        934         27      284           469    ``-``   154
=========  =======  ============  ============  ==========  ======  ============  =====  ======  =====

The grade's SLVT share is 9.4% of the whole design's 293,315 cells (release 1.1: 2.5% of 278,992).
The top has 934 hold cells against the grade's limit of 920, which stands in ``signoff/pending``;
most are chains (284 drive another hold cell) in front of D pins of the hit input, the merge's input
entries and the filter, whose port minimum delays of 0 meet a clock tree of about 270 ps at FF.

Power at the workload, in mW:

=============================  ==========  ==========  ==============  ==============
component                      engine 1.1  engine 1.2  whole 1.1       whole 1.2
=============================  ==========  ==========  ==============  ==============
internal                       20.918      23.878      174.218         200.552
switching                      7.932       9.232       69.562          80.828
leakage                        0.539       0.561       4.351           4.540
of all cells, clock network    2.830       3.837       25.412          34.548
of all cells, registers        6.272       7.166       54.141          63.117
of all cells, logic            7.506       8.535       66.329          75.194
total                          39.390      44.791      328.140         374.879
=============================  ==========  ==========  ==============  ==============

The whole design is the top's own cells and eight engines, as the sign-off command counts it
(top's own internal 9.529, switching 6.973, leakage 0.050 and clock network 3.852 mW in 1.2). The
SRAMs count at 2.78 mW each against 2.5 mW. The plan expected about 365 mW; the grade draws 374.9 mW,
2.7% more, most of it in the clock network (the merge's second entries and the faster clock).

Static drop per rail (the sign-off command's ir check, share of the supply):

=========  ======  =======  =======
level      rail    1.1      1.2
=========  ======  =======  =======
tf_engine  VDD     0.30%    0.31%
tf_engine  VSS     0.27%    0.27%
tf_top     VDD     1.81%    2.06%
tf_top     VSS     1.77%    2.02%
=========  ======  =======  =======

Latency and rate: 31 and 36 cycles from hit to track (release 1.1: 30 and 35), 24 and 29 cycles at
the engine's pins (engine bench run timing, unchanged), 571.4 combinations per 1,000 cycles
(unchanged); the merge's input entry adds the one cycle.

Record
------

``runs/signoff.csv`` holds the grade engine's figures recorded on the stage-by-stage build (commits
82cf35d and 13c0541) and the grade top's written by this run. The release run's engine figures equal
their rows (its record check passed, 19 of 19).
