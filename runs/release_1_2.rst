Release 1.2: the release run of the 1.25 GHz grade
===================================================

Release 1.2 is the 1.25 GHz speed grade of the track-fit core (specification, Speed grade at
1.25 GHz). Its design freeze is commit b2347a4; the release run's commit is 0d65315, which adds only
the README's freeze statement and a record to the freeze. This is the record of its release run. A
first release run, at commit 13c0541 (freeze d1cc387), missed two of the project's targets; it is
summed up at the end.

The run
-------

``make release-1-2 NUM_CORES=4 CI_CORES=8 SIGNOFF_ARGS_tf_top_1250mhz=--record`` in a fresh clone of
the repository at commit 0d65315, its build folder empty, the locked files beside it, in one call,
started at 00:54:34 UTC on a 15-core host. The target builds and signs off the grade with every step
run even where an earlier one fails (``make signoff-1250mhz SIGNOFF_KEEP_GOING=1``), then checks
release 1.1's identity in the same clone (``make release-1-1-identity``). The grade top's sign-off
ran with ``--record``, because no whole sign-off of its new layout had run before; its record check
therefore compared nothing, while the engine's compared its figures with those recorded on the
stage-by-stage build (19 of 19 passed). The engine's layout is the stage-by-stage build's byte for
byte (DEF sha256 ``4c646f623afd7df9...``); the top's DEF has sha256 ``3665b6f0b1d38db7...``, the
same as the working build's at the freeze.

Each step's wall time, as the targets print it:

======================  ========  =======
step                        time  result
======================  ========  =======
engine-gds                 254 s  done
signoff-engine           1,382 s  done
engine-views                27 s  done
top-gds                    353 s  done
signoff-top              4,060 s  done
top-flat                   211 s  done
scan-flush-final            16 s  done
top-reset-x                  1 s  done
slvt-design                 10 s  done
engine-check                 9 s  done
top-check                    0 s  done
hold-cells                   8 s  done
handoff-boundary           140 s  done
scan-chains                 18 s  done
scan-chains-check           15 s  done
handoff                     98 s  done
grade, all steps         6,602 s
release-1-1-identity     1,880 s  done
release-1-2, whole       8,482 s  done
======================  ========  =======

Verdict lines
-------------

::

    SIGNOFF PASS tf_engine_1250mhz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tf_top_1250mhz: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's run passed levels (holding the grade engine's run), goals (571.4 combinations per 1,000
cycles, 31 and 36 cycles against the locked 40 and 60, die area) and its drc, lvs, electrical,
clocks, slack and ir. The project's scripts in the same call::

    flat_timing: PASS (func, slow), (func, fast), (shift, slow), (shift, fast)
    scan_flush: PASS, 4 chains of tf_engine shift intact; 40 chains of tf_top shift intact
    reset_x: PASS, no control output of tf_top unknown from clk cycle 8 and reg_clk cycle 4 after reset
    slvt_share: PASS, 27870 of 293220 cells are SLVT (9.5%, limit 28.0%)
    check_floorplan: PASS, tf_engine; PASS, tf_top
    hold_cells: | tf_engine | 33,342 | 380 | 102 | 33 | 92 | 98 | 55 |
    hold_cells: | tf_top | 26,484 | 818 | 29 | 142 | 384 | - | 263 |
    hold_cells: PASS, tf_engine at most 550, tf_top at most 920
    model_vs_flat: PASS, no pin reads more than 1 ps better with the model than flat
    scan_chains: PASS, 4 chains of tf_engine match build/1250mhz/scan_chains/tf_engine.txt
    scan_chains: PASS, 40 chains of tf_top match build/1250mhz/scan_chains/tf_top.txt
    handoff_folder: 32 files in build/1250mhz/handoff, checkout at 0d653157860b (dirty, 1 tracked files changed)

Every project check of the grade passed. The hand-off folder's checkout was marked dirty by the
run's own ``--record`` of ``runs/signoff.csv``; the grade's pin orders equal the committed ones and
its scan chains matched their netlists. The engine model's comparison with flat timing
(``runs/release_1_2/model_vs_flat.tsv``) reads the top-to-engine setup class at -12.1 to +0.2 ps
(model less flat) at the slow corner, -11.9 to -2.8 ps at the typical and -10.2 to -2.9 ps at the
fast corner, where the model's setup margin of 3 ps now stands; every hold class is pessimistic.

The check lines of both sign-off runs are in ``runs/release_1_2/``, with the flat timing tables.

Release 1.1 as released
-----------------------

After the grade, the same clone ran ``make release-1-1-identity`` (the target's second step): it
rebuilt release 1.1's frozen engine and signed it off, wrote its views, rebuilt the frozen top and
the late change on the frozen engine, and compared the three DEFs with ``runs/release_1_1.sha256``::

    SIGNOFF PASS tf_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    tf_engine/flow/results/asap7/tf_engine/base/6_final.def: OK
    top_flow/results/asap7/tf_top/base/6_final.def: OK
    eco_flow/results/asap7/tf_engine/eco/6_final.def: OK
    release-1-1-identity: PASS, the frozen engine, frozen top and ECO engine DEFs are release 1.1's
    release-1-2: done in 8482 s, status 0

The engine's run compared the lock (3 of 3) and its record (19 of 19). At commit 0d65315 the
engine, top and ECO engine DEFs of release 1.1 therefore have sha256 ``f0b8e4d2a1168fbb...``,
``43e68809d2bde48f...`` and ``dd295487f8998af7...``, as released.

Against release 1.1
-------------------

Release 1.1's figures are those of its release run (``runs/release_1_1.rst``), the ECO build where
the two builds differ.

Timing, slack in ps (setup at SS and hold at FF, as the sign-off command reports them):

==========================  ===============  ===============
level                       1.1 ECO          1.2
==========================  ===============  ===============
tf_engine setup / hold      +29.2 / +13.8    +42.8 / +14.6
tf_top setup / hold         +55.3 / +12.5    +12.1 / +9.0
==========================  ===============  ===============

Flat timing by class (``make GRADE=1250mhz top-flat``), setup at SS and hold at FF in func mode,
where every class has its worst; shift mode is no worse in any class:

=====================  =====  ==========  ==========
class                  check  1.1 ECO     1.2
=====================  =====  ==========  ==========
inside the engines     setup  +32.1       +17.2
inside the engines     hold   +13.8       +14.6
engine to top          setup  +56.6       +39.2
engine to top          hold   +101.3      +99.1
top to engine          setup  +60.2       +31.4
top to engine          hold   +41.0       +37.0
inside the top         setup  +53.1       +12.3
inside the top         hold   +12.5       +12.8
rst_n to hit_ready     setup  +98.2       +45.5
=====================  =====  ==========  ==========

Every class of the grade meets zero slack with extracted parasitics at the 0.8 ns clock. The
reset pins' table gives rst_n to hit_ready 227.4 ps from pin to pin and an arrival of 754.5 ps
against 800.0 ps, and rst_n to trk_valid +80.5 ps.

Cells (``make GRADE=1250mhz hold-cells`` and the sign-off reports):

=========  =======  ============  ============  ==========  ======  ============  =====  ======  =====
level      release  synthesized   placed cells  hold cells  to SI   to hold cell  to D   SRAM    other
=========  =======  ============  ============  ==========  ======  ============  =====  ======  =====
tf_engine  1.1      27,799        31,950        439         116     20            187    51      65
tf_engine  1.2      28,929        33,342        380         102     33            92     98      55
tf_top     1.1      12,105        23,392        735         17      88            575    ``-``   55
tf_top     1.2      14,441        26,484        818         29      142           384    ``-``   263
=========  =======  ============  ============  ==========  ======  ============  =====  ======  =====

The grade's SLVT share is 9.5% of the whole design's 293,220 cells (release 1.1: 2.5% of 278,992).
The top's hold repair may use the delay cells HB3xp67 and HB4xp67 (184 and 16 of its 818 hold
cells); the rest are BUFx2 and BUFx4. Its hold cells still outnumber release 1.1's: most stand in
front of the hit input's registers (212 of their ends), its port buffers (110), the filter's records
and stages and the dispatcher, whose port minimum delays of 0 meet a clock tree of about 270 ps at
FF.

Power at the workload, in mW:

=============================  ==========  ==========  ==============  ==============
component                      engine 1.1  engine 1.2  whole 1.1       whole 1.2
=============================  ==========  ==========  ==============  ==============
internal                       20.918      23.878      174.218         200.595
switching                      7.932       9.232       69.562          80.849
leakage                        0.539       0.561       4.351           4.550
of all cells, clock network    2.830       3.837       25.412          34.557
of all cells, registers        6.272       7.166       54.141          63.121
of all cells, logic            7.506       8.535       66.329          75.257
total                          39.390      44.791      328.140         374.954
=============================  ==========  ==========  ==============  ==============

The whole design is the top's own cells and eight engines, as the sign-off command counts it
(top's own internal 9.571, switching 6.994, leakage 0.061 and clock network 3.861 mW in 1.2). The
SRAMs count at 2.78 mW each against 2.5 mW. The plan expected about 365 mW; the grade draws 375.0 mW,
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
(unchanged); the merge's input entry adds the one cycle. The top flow's derived link-port offset is
36.0 ps (whole design 476.8 ps over 48,243 clk registers, the top's own 440.8 ps over 4,923).

Record
------

``runs/signoff.csv`` holds the grade engine's figures recorded on the stage-by-stage build (commits
82cf35d and 13c0541) and the grade top's written by this run. The release run's engine figures equal
their rows (its record check passed, 19 of 19).

After the release run, a second whole sign-off of the grade top ran in the working build at commit
6760161 (``make GRADE=1250mhz NUM_CORES=4 CI_CORES=8 signoff-top``), on the same top DEF
(``3665b6f0b1d38db7...``), and compared its figures with the rows that the release run wrote:
``PASS  record       20 of 20 items passed`` (setup 0.012092 and hold 0.008997 ns, 374.95 mW,
wire 824,194 um, each equal to its row). That run is no sign-off: its levels check failed, ``fail
tf_engine: build/signoff/tf_engine_1250mhz/report.json says PASS, but changed since:
build/1250mhz/src/rtl/tf_spine_merge.v``, because the working build's engine sign-off predates the
last change of the merge's RTL (commit 8d46f48); its other 29 checks passed. The release run's
levels check, on an engine run of the same clone, passed.

The first release run
---------------------

The first release run, ``make signoff-1250mhz NUM_CORES=4 CI_CORES=8 SIGNOFF_KEEP_GOING=1
SIGNOFF_ARGS_tf_top_1250mhz=--record`` in a fresh clone at commit 13c0541 (freeze d1cc387, 6,839 s),
gave SIGNOFF PASS at both levels with the same engine layout, and failed two of the project's
checks: the top had 934 hold cells against its limit of 920 (284 of them driving another hold cell),
and the engine model read 6 setup checks up to 1.8 ps better than flat timing at the typical and
fast corners, on ``u_engine_3/cmb_data[158]``, against a limit of 1 ps. Its top signed off at
+11.0 ps setup and +4.7 ps hold, flat timing inside the top at +11.1 ps setup and +10.2 ps hold, and
rst_n to hit_ready at +19.0 ps. Release 1.1's identity was then checked in a second fresh clone.
The freeze b2347a4 answers both misses (``runs/grade_1250mhz.rst``, Hold cells of the top).
