Release 1.3: release run
========================

Release 1.3 is the wide outline (specification, Wide outline (release 1.3)): release 1.1's design
at 1.125 GHz with the released ECO engine reused unchanged, its top laid out again in a slot of at
most 600 x 330 um. Its design freeze is commit 6113292, which adds the README's freeze statement
and the wide top's rows in ``runs/signoff.csv``, written by a whole sign-off of the frozen layout in
the working build (``make OUTLINE=wide SIGNOFF_WIDE_ARGS=--record signoff-top``: SIGNOFF PASS
tf_top_wide, 29 passed, the record written). The release run ran at that commit.

Run
---

``make release-1-3 NUM_CORES=4 CI_CORES=6`` in a fresh clone of the repository at commit 6113292,
its build folder empty, the locked files beside it, in one call, started at 10:03:24 UTC on a
15-core host. The target builds release 1.2's grade engine and top for release 1.2's identity in
their own folder beside everything else; builds, signs off and changes release 1.1's engine and
signs off the released ECO engine with its views (``make released-engine``); then lays out, signs
off and checks the wide top (``make signoff-wide``, the sign-off with ``--release``) beside release
1.1's identity. It ended with status 0 after 3,502 s.

Each step's wall time, as the targets print it:

::

    stream released_engine                              1,465 s
      engine-gds                   65 s  done
      signoff-engine              695 s  done
      engine-views                  9 s  done
      top-synth                    11 s  done
      eco-engine                   18 s  done
      signoff-engine-eco          653 s  done
      eco-engine-views              6 s  done
      released-engine-views-check   3 s  done
      released-engine-views-fault   5 s  done
    stream wide (after released_engine)                 2,036 s
      top-gds                      74 s  done
      signoff-top               1,810 s  done
      top-flat                     65 s  done
      scan-flush-final              5 s  done
      eco-reset-x                   0 s  done
      slvt-design                   4 s  done
      top-check                     0 s  done
      top-check-fault               0 s  done
      hold-cells                    3 s  done
      handoff-boundary             44 s  done
      scan-chains                   5 s  done
      scan-chains-check             3 s  done
      handoff                      23 s  done
      handoff-faults-wide           0 s  done
    stream release_1_1_identity (beside wide)              98 s
    stream release_1_2_identity (from the start)        1,076 s
    release-1-3, whole                                  3,502 s

Stream times are read from the status files' times; release 1.1's identity reuses the engine, its
views and the ECO engine that the released engine's stream built in the same folder, so it built
the frozen top only.

Verdict lines
-------------

::

    SIGNOFF PASS tf_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tf_engine_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tf_top_wide: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS tf_engine_1250mhz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

tf_top_wide ran as a release: its lock check passed (3 of 3), levels held tf_engine_eco's run of
the same call, goals passed 6 of 6 (die area against 198,000 um2, 571.4 combinations per 1,000
cycles, 30 and 35 cycles against the configuration's 31 and 36) and record compared 20 of 20
figures with the rows of the freeze. The engines' runs compared their lock and record (19 of 19
each). The check lines are in ``runs/release_1_3/tf_top_wide.txt``.

The project's checks in the same call::

    view_digests: PASS, 12 files in .../eco_flow/results/asap7/tf_engine/eco match runs/release_1_1_eco_views.sha256
    released-engine-views-fault: PASS, a wrong digest and a changed GDS each failed the comparison
    flat_timing: PASS (func, slow), (func, fast), (shift, slow), (shift, fast)
    scan_flush: PASS, 4 chains of tf_engine shift intact
    scan_flush: PASS, 40 chains of tf_top shift intact
    reset_x: PASS, no control output of tf_top unknown from clk cycle 8 and reg_clk cycle 4 after reset
    slvt_share: PASS, 8478 of 281273 cells are SLVT (3.0%, limit 28.0%)
    check_floorplan: PASS, tf_top
    top-check-fault: PASS, the check failed on a die outside the slot and on a register in spine W, as it must
    hold_cells: PASS, tf_top at most 920
    model_vs_flat: PASS, no pin reads more than 1 ps better with the model than flat
    scan-chains: PASS, tf_top_wide described in build/wide/scan_chains
    scan-chains-check: PASS, tf_top_wide match their netlists
    handoff_folder: tf_top_wide[._]*[!t] (13 files, 36 inputs): 561156e9fde8 (clean)
    handoff_folder: tf_engine_eco[._]*[!t] (13 files, 20 inputs): 561156e9fde8 (clean)
    handoff-faults-wide: PASS, every faulty input stopped the hand-off

The floorplan check's lines: die 589.788 x 329.130 um inside the slot, 194,117 um2, eight engines
in four columns of two rows facing their spines, south band 34.560 um and north band 10.260 um,
spines 10.000 um, middle channel 9.800 um and row channel 9.450 um wide, no register or logic cell
between the engines, and the 278 south pins at release 1.1's places moved east by 147.456 um. The
hand-off manifest names commit 561156e for both groups, the last commit that changed one of their
committed inputs.

Identities
----------

The DEFs of the release run's clone at commit 6113292 (sha256, first 16 digits)::

    b79d9fcbbf2e54de  wide/top_flow/results/asap7/tf_top/base/6_final.def        (wide top, as frozen)
    f0b8e4d2a1168fbb  tf_engine/flow/results/asap7/tf_engine/base/6_final.def    (release 1.1 engine)
    43e68809d2bde48f  top_flow/results/asap7/tf_top/base/6_final.def            (release 1.1 top)
    dd295487f8998af7  eco_flow/results/asap7/tf_engine/eco/6_final.def          (release 1.1 ECO engine)
    4c646f623afd7df9  1250mhz/tf_engine/flow/results/asap7/tf_engine/base/6_final.def  (release 1.2 engine)
    3665b6f0b1d38db7  1250mhz/top_flow/results/asap7/tf_top/base/6_final.def          (release 1.2 top)

``release-1-1-identity: PASS`` and ``release-1-2-identity: PASS`` compared them with
``runs/release_1_1.sha256`` and ``runs/release_1_2.sha256``. The released ECO engine's GDS, LEF,
netlist, mode constraints, Liberty and parasitics at three corners matched the content digests of a
build of release 1.1's own commit 65b9997 (``runs/release_1_1_eco_views.sha256``; GDS header and
SPEF time stamps zeroed, every other byte compared). The layout picture
``runs/tf_top_wide_layout.png`` and the congestion picture ``runs/tf_top_wide_grt_congestion.png``
were drawn from the same top DEF, ``b79d9fcbbf2e54de...``, in the working build.

Against release 1.1
-------------------

Release 1.1's figures are those of its release run (``runs/release_1_1.rst``), the ECO build.

Flat timing by class (``runs/release_1_3/flat_timing.txt``), setup at SS and hold at FF in func
mode, where every class has its worst; shift mode is no worse in any class:

=====================  =====  ==========  ==========
class                  check  1.1 ECO     1.3 wide
=====================  =====  ==========  ==========
inside the engines     setup  +32.1       +32.0
inside the engines     hold   +13.8       +13.8
engine to top          setup  +56.6       +88.8
engine to top          hold   +101.3      +69.4
top to engine          setup  +60.2       +81.2
top to engine          hold   +41.0       +43.2
inside the top         setup  +53.1       +43.9
inside the top         hold   +12.5       +10.9
=====================  =====  ==========  ==========

Reset pins through the synchronizers' clears to the outputs, flat at SS against the bound less the
output delay:

============  ==========  ==========
path          1.1 ECO     1.3 wide
============  ==========  ==========
rst_n to      +98.2       +135.7
hit_ready
rst_n to      +106.2      +126.8
trk_valid
reg_rst_n to  +397.0      +302.8
reg_ack
============  ==========  ==========

Release 1.1's rows are from ``runs/release_1_1/flat_timing_eco.txt``. reg_rst_n to reg_ack reads 94.2
ps less than in release 1.1 (its port-to-port delay is 407.3 against 365.5 ps) and stays 302.8 ps
inside its bound; its path was not analysed further. At global route, before the engines' clock delay was
fixed, the flow's reset table read rst_n to hit_ready +42.3 and to trk_valid +36.3 ps.

Sign-off slack of the top (the command's own timing with the engine model): setup at SS +63.2 ps
(1.1: +55.3), hold at FF +10.9 ps (1.1: +12.5). The link-port offset that the top flow derived from
the whole design's mean clock arrival is 51.9 ps (whole design 460.2 ps over 47,313 clk registers,
the top's own 408.3 ps over 4,009; release 1.1 keeps a fixed 35 ps).

Cells (``make OUTLINE=wide hold-cells``):

=========  =======  ============  ==========  ======  ============  =====  ======  =====
level      release  placed cells  hold cells  to SI   to hold cell  to D   SRAM    other
=========  =======  ============  ==========  ======  ============  =====  ======  =====
tf_engine  1.1/1.3  31,950        439         116     20            187    51      65
tf_top     1.1      23,392        735         17      88            575    ``-``   55
tf_top     1.3      25,673        841         16      114           565    ``-``   146
=========  =======  ============  ==========  ======  ============  =====  ======  =====

SLVT: 8,478 of the whole design's 281,273 cells (3.0%; release 1.1: 2.5% of 278,992).

Power at the workload, in mW (the sign-off command's power check at TT; the whole design is the
top's own cells and eight engines, each engine 39.393 mW as in release 1.1's ECO build):

=============================  ==============  ==============  ==========  ==========
component                      whole 1.1       whole 1.3       top 1.1     top 1.3
=============================  ==============  ==============  ==========  ==========
internal                       174.218         174.525         6.874       7.176
switching                      69.562          69.843          6.106       6.361
leakage                        4.351           4.368           0.039       0.055
of all cells, clock network    25.412          25.497          2.772       2.855
of all cells, registers        54.141          54.131          ``-``       3.952
of all cells, logic            66.329          66.847          ``-``       6.785
total                          328.140         328.736         13.019      13.592
=============================  ==============  ==============  ==========  ==========

Release 1.1's whole-design components are those of its frozen build (its ECO build draws 328.163 mW
in all); its top's registers and logic were not recorded. The top's own wire length is 749,892 um
(release 1.1: 798,894 um).

Static drop per rail (the sign-off command's ir check, share of the 0.7 V supply):

=========  ======  =======  =======
level      rail    1.1      1.3
=========  ======  =======  =======
tf_engine  VDD     0.30%    0.30%
tf_engine  VSS     0.27%    0.27%
tf_top     VDD     1.81%    1.46%
tf_top     VSS     1.77%    2.08%
=========  ======  =======  =======

The top's worst VSS point lies in u_engine_4 at (368.6, 101.0) um, the middle of the lower row.

Engine model against flat timing in the wide top (``runs/release_1_3/model_vs_flat.tsv``, every
boundary pin, func and shift, three corners): at worst the model reads +0.9 ps better than flat
(setup at the fast corner on u_engine_2/scan_in[2], scan inputs from top ports), within the 1 ps
limit with 0.1 ps to spare; every hold class is pessimistic by 0.4 ps or more.

Latency and rate from the benches: 30 and 35 cycles from hit to track, 571.4 combinations per 1,000
cycles, as release 1.1; the merge did not take the register that the outline option allows.

Die: 589.788 x 329.130 um, 194,117 um2 (release 1.1: 181,139 um2).
