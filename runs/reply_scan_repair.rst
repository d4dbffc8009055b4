Reply matching and scan-enable timing: every configuration laid out and signed off again
=========================================================================================

Two faults of the released design were mended together. The ordered-access slot matched a reply by
its 4-bit tag alone, so a reply of an item abandoned by a register-port reset could complete a later
access once sixteen accesses had brought the tag round (design review DR-R1 and DR-R2). Shift mode
held scan_en at 1, so no mode timed the scan-enable net (DR-R3). The slot now counts the replies that
each engine owes, shift mode leaves scan_en free at both levels, and the engine's timing model is
written with scan_en free. The top's RTL changed, so each top was laid out again from RTL: release
1.1's frozen top, which the ECO build and the memory derivative reuse, the 1.25 GHz grade's top and
the wide outline's top. The engines' RTL and layout-mode constraints did not change.

Build
-----

The stage-by-stage build ran in a fresh clone of the repository with an empty build folder and the
locked files beside it, at NUM_CORES=4 for every layout step and with one sign-off run at a time
(``-j 12`` for the engines, ``-j 15`` for the tops). Its layouts and engine sign-off runs are of
commit 672d99d. The tops' sign-off runs, the flat timing and the project checks used the shift
constraints, testbench and run lists of commit 108a7d3 and the flat timing script of commit 8a0d41f,
which the clone took file by file. Commits after 672d99d change no input of any layout: the RTL
differs in one comment, and the top's synthesized netlist from the later RTL is byte for byte the
same (sha256 ``8f1243dd...``). The make calls were those that ``make signoff-all`` makes, in the
order below; the tops' sign-off runs took ``SIGNOFF_ARGS=--record`` and no release arguments, since
their figures moved.

::

    06:29:59  engine-gds (three builds side by side)       303 to 351 s
    06:35:02  eco-engine                                    100 s
    06:35:04  signoff-engine tf_engine                    1,716 s   SIGNOFF PASS, 28 passed
    07:03:40  signoff-engine-eco --release --record          3 s   SIGNOFF ERROR, a release
                                                                    cannot record
    07:03:43  signoff-engine tf_engine_1250mhz            1,558 s   SIGNOFF PASS, 28 passed
    07:04:23  engine-views, top-gds (tf_top)                 42, 414 s
    07:29:41  signoff-engine-eco tf_engine_eco --release  1,622 s   SIGNOFF FAIL, record
    07:30:21  engine-views, top-gds (grade)                  35, 622 s
    08:00:00  signoff-engine-eco tf_engine_eco --record   1,613 s   SIGNOFF PASS, 29 passed
    08:26:57  eco-engine-views, eco-top, wide top-gds    29, 129, 534 s
    08:26:53  signoff-engine tf_engine_sram256 --record   1,645 s   SIGNOFF PASS, 28 passed
    08:54:18  signoff-top tf_top_1250mhz                  stopped   shift setup -3.2 ns, 14 bench runs
    08:54:23  engine-views, top-gds (derivative)             32, 73 s
    09:33:10  signoff-top-eco tf_top_eco                  2,495 s   SIGNOFF FAIL
    10:14:45  signoff-top tf_top_1250mhz                  2,484 s   SIGNOFF FAIL
    10:56:09  signoff-top tf_top_sram256                  2,226 s   SIGNOFF FAIL
    11:33:15  signoff-top tf_top_wide                     2,658 s   SIGNOFF FAIL
    12:17:33  signoff-top tf_top                          stopped unfinished

Engines
-------

Every engine's DEF is its release's byte for byte: release 1.1's frozen engine ``f0b8e4d2...``, its
ECO engine ``dd295487...``, the grade's engine ``4c646f62...`` and the derivative's engine
``3cc36d36...``. Of the ECO engine's twelve views, the DEF, GDS, LEF, netlist, functional constraints
and the three corners' parasitics match release 1.1's digests (``runs/release_1_1_eco_views.sha256``);
the shift constraints and the three Liberty models differ, since they now carry scan_en. The
derivative's abstract is still release 1.1's ECO LEF byte for byte.

Shift mode now times scan_en to 5,479 more endpoints (28,527 against 23,048 in the engine), and drops
one exception (the case analysis on scan_en). The ECO engine's first run as a release compared those
two figures with the record and failed on them alone (``timed_endpoints: 28527, recorded as 23048``,
``exceptions: 3, recorded as 4``; 29 checks passed), so the ECO and derivative engines were run again
with ``--record``. Every other figure of each engine equals its earlier run.

==================  =========  ============  ===========  ==================  ==============
engine              verdict    setup SS      hold FF      shift setup SS      shift hold FF
==================  =========  ============  ===========  ==================  ==============
tf_engine           PASS (28)  +29.3 ps      +13.8 ps     +6,596.8 ps         +13.8 ps
tf_engine_eco       PASS (29)  +29.2 ps      +13.8 ps     +6,596.1 ps         +13.8 ps
tf_engine_1250mhz   PASS (28)  +42.8 ps      +14.6 ps     +5,198.0 ps         +14.6 ps
tf_engine_sram256   PASS (28)  +31.0 ps      +13.9 ps     +6,603.5 ps         +13.9 ps
==================  =========  ============  ===========  ==================  ==============

The shift setup figure is scan_en's at every engine: ``scan_en to
u_fit_sequencer.issue_offset_read[1]$_DFF_P_/SE`` in tf_engine. The grade's engine leaves scan_en's
setup out of its layout flow and still has 5.2 ns to spare at 10 ns. Shift hold is a scan path's, as
before.

First top run
-------------

The grade top's first sign-off run was stopped after two checks had failed:

::

    FAIL  design       13 of 14 items passed, 72 s
            fail bench/runs: 14 runs (at most 12)
    FAIL  slack        36 of 39 items passed, 196 s
            fail setup/shift/SS: -3.2093 ns (at least 0), scan_en to u_register_port.held_wdata[0]$_DFFE_PP_/SE;
                 85 of 16526 endpoints miss, by 262.8 ns in all

The command allows twelve bench runs a configuration, and the late change's builds had twelve
already, so the two stale-reply cases now end the readback and reg_reset runs (commit 616c713). In
shift mode scan_en's input delay on clk reached the reg_clk flops of the register port and chain 39,
where the handshake's crossing bound of one core period applied. scan_en now has its 3,000 ps input
delay against reg_clk too, and each clock's flops are timed against that clock's delay alone (commit
108a7d3). Flat timing of the grade's routed layouts in shift mode then passed every class, with
scan_en at +4,455.9 ps setup (SS) and +27.1 ps hold (FF).

Tops
----

The tops' sign-off runs (shift constraints of 108a7d3, ``--record``) all ended SIGNOFF FAIL, so none
of the repaired tops is signed off. Their rows stand in ``signoff/pending``.

==================  ============================================================  =========  ========
top                 failed checks                                                 setup SS   hold FF
==================  ============================================================  =========  ========
tf_top_eco          equiv, rtl, constrained (27 passed)                           +31.2 ps   +12.7 ps
tf_top_1250mhz      constrained (28 passed)                                       +13.4 ps   +10.7 ps
tf_top_sram256      equiv, rtl, constrained (27 passed)                           +27.9 ps   +12.7 ps
tf_top_wide         gatesim, equiv, rtl, crossings, power, ir, electrical,        +37.9 ps   +10.3 ps
                    constrained (21 passed)
tf_top              not finished (stopped at the end of the session)              -          -
==================  ============================================================  =========  ========

- constrained, every top: ``crossings/shift: clk to reg_clk: no bound on the paths to
  u_register_port.acknowledge$_DFFE_PP_/SE ... and 83 more; reg_clk to clk: no bound on ...
  engine_reset_register[0]$_DFF_P_/SE and 4072 more``. The two false paths through scan_en that
  108a7d3 added override the crossing bound; the next attempt bounds them with set_max_delay
  instead.
- equiv and rtl, release 1.1's top netlist (ECO build and derivative): ``2 of 4128 registers' next
  states differ from the synthesised netlist: u_control_registers.g_owed[4].count[2], ...count[3]``
  and 46 registers whose next states differ from the RTL (chi2_cut and the counts). The grade's top
  passed both checks. The cause is not found yet, and the equivalence checker has not been run on
  this netlist.
- tf_top_wide failed eight checks, not yet diagnosed; one is a slew of 0.3203 ns against 0.32.
- The ECO top's bench (16 of 16), mutants (90% all, 95% control), coverage (99.87% lines, 99.35%
  branches), frozen (6 of 6), levels and goals (7 of 7) passed.

Flat timing of the ECO build (``make top-flat-eco``) and of the grade (``make GRADE=1250mhz
top-flat``) passed every class in both modes at SS and FF. The class from scan_en:

==================  ==================  ==================
build               setup SS            hold FF
==================  ==================  ==================
ECO build           +4,762.9 ps         +136.2 ps
1.25 GHz grade      +4,455.9 ps         +27.1 ps
==================  ==================  ==================

``make flat-scan-en-fault`` on the ECO build failed the flat timing with no path from scan_en, as it
must. The other project checks of the tops (scan flush, reset check, SLVT, hold cells, model
comparison, hand-off) did not run, since they follow a passing top sign-off.

Second build
------------

The first build's top failures had two causes, both found in the layout flow's own files.

- **constrained.** The two false paths through scan_en removed the crossing bound. Commit e7c117a
  bounds each of scan_en's paths across the clocks by ``set_max_delay -ignore_clock_latency`` of one
  shift period (10 ns) from the launching clock's edge; hold stays with the checks inside each clock
  and the handshake's hold false paths. An early run of the grade's synthesized top with the
  engine's slow view passed constrained (19 of 19). Without the view, as in continuous integration,
  the early runs of tf_top, tf_top_1250mhz, tf_top_wide and tf_top_sram256 passed (SIGNOFF PARTIAL).
- **equiv, rtl and the wide top's eight checks.** The scan reorder after the clock tree
  (``flow/common/scan_order.tcl``) restitched each chain's tail by moving the input of the buffer in
  front of the scan output port onto the new last flop. Placement repair had put one buffer both in
  front of chain 34's port and in front of three functional loads of
  ``u_control_registers.g_owed[4].count[2]`` (``load_slew7986`` in release 1.1's top). After the
  tree those loads read ``u_duplicate_filter.below_bin[57]``, which the stage databases show:
  ``_02311_`` is driven through ``load_slew7986`` from ``count[2]`` in ``3_5_place_dp`` and from
  ``below_bin[57]`` in ``4_1_cts``. In the wide top, chain 39's port buffer (``load_slew8100``) also
  fed the inverter after ``u_register_port.request_level``. The register port then never
  acknowledged: gatesim, the power and drop runs failed ("register access to 0000 hung without
  reg_ack"), and the crossings check no longer found request_level's synchronizer. The grade's top
  had no shared tail buffer and passed. Commit e4e0a01 returns a buffer only where it drives the
  port alone and otherwise moves the port; a path that would lose an inversion so stops the flow.
  A register-by-register comparison of each register's input cone, between the synthesized and
  the routed netlist, found the two count bits' cones in the first build's top and none in the
  second build's tops (base, grade, wide).
- **Flat timing.** The reset-bound reader stopped on the new ``-through`` bound; commit 6e8ff6e
  reads it as a crossing's bound.

The same clone (r15) was brought to commit e4e0a01, with ``scripts/flat_timing.tcl`` of the commit
after it, and every layout ran again from the changed stage at NUM_CORES=4 (steps in
``runs/reply_scan_repair/second/steps.txt``). Each engine restarted at its clock tree and came out
byte for byte as before (DEF ``f0b8e4d2...``, ``4c646f62...``, ``3cc36d36...``); the tops were
synthesized again from the RTL of HEAD, whose netlist equals the first build's, and laid out again.
The grade's top DEF is the first build's (``a013d71b...``); the base top's is ``e8e8630d...`` and
the wide top's ``7612688f...``.

The first whole run of the ECO top on the new layout passed every design check but failed levels:
the engines' passing runs had read the RTL of commit 672d99d, whose comment in
tf_control_registers.v differs from HEAD's, so each engine is signed off again before its top
(``runs/reply_scan_repair/second/so_tf_top_eco_stale_rows.txt``; that run also failed equiv, rtl and
constrained only on the pending rows that nothing failed under any more).

Sign-off runs of the second build, one whole run at a time, ``-j 15``, with ``--record`` and no
release arguments (excerpts in ``runs/reply_scan_repair/second/``):

==================  ==========================  =========  ========  ============
configuration       verdict                     setup SS   hold FF   shift setup
==================  ==========================  =========  ========  ============
tf_engine_eco       SIGNOFF PASS, 29 passed     +29.2 ps   +13.8 ps  +6,596.1 ps
tf_top_eco          SIGNOFF PASS, 30 passed     +43.0 ps   +13.6 ps  +166.9 ps
tf_engine_1250mhz   SIGNOFF PASS, 28 passed     +42.8 ps   +14.6 ps  +5,198.0 ps
tf_top_1250mhz      SIGNOFF PASS, 29 passed     +13.4 ps   +10.7 ps  +123.4 ps
tf_top_wide         SIGNOFF PASS, 29 passed     +74.4 ps   +9.8 ps   +289.5 ps
tf_engine           SIGNOFF PASS, 28 passed     +29.3 ps   +13.8 ps  +6,596.8 ps
==================  ==========================  =========  ========  ============

The tops' shift setup figure is the register port's handshake crossing, bounded by one core period;
scan_en's own paths have several nanoseconds to spare (flat timing below). tf_top_eco kept 0 cells
added, 0 moved and 0 nets rerouted against the frozen top. The first grade top run of this build
(16:38) was stopped once the ECO top's levels failure showed that every engine needed a new run.
tf_top's run was stopped unfinished at the end of the session, and tf_engine_sram256 and
tf_top_sram256 were not run.

Flat timing, class from scan_en (``flat_eco.txt``, ``flat_1250mhz.txt``, ``flat_wide.txt``); every
class of both modes passed at SS and FF in each:

==================  ==================  ==================
build               setup SS            hold FF
==================  ==================  ==================
ECO build           +4,761.2 ps         +127.9 ps
1.25 GHz grade      +4,455.9 ps         +27.1 ps
wide outline        +4,875.7 ps         +106.0 ps
==================  ==================  ==================

Project checks (verdict lines in ``project_steps.txt``): scan flush through 40 chains, the reset
check and the SLVT share passed in all three builds, and the floorplan checks, scan chain
descriptions and hand-off in the grade and the wide outline; ``make flat-scan-en-fault`` failed the
flat timing with scan_en held, as it must. Two targets were missed:

- Hold cells: 1,084 in the grade's top and 1,090 in the wide top, above the limit of 920; the base
  top, which the ECO build and the derivative use, holds 1,013 (``make hold-cells`` run by hand on
  the same layouts). None of them is driven from the scan_en port; the cause is not found.
- The wide top's model comparison: the ECO engine's model reads scan_en's shift setup 54.5 to 93.2
  ps better than flat timing at all eight engines, at each corner, and one scan input's setup up to
  1.4 ps better (``model_vs_flat_wide_misses.tsv``). The grade's comparison passed.

The hand-off folders were written from a working tree with the sign-off record, the pending rows,
the two pictures and the flat timing script changed against e4e0a01, as their manifests say.

Third build
-----------

The build folder of the second build was lost with its machine, so every level was built again at
commit dd87138 in a checkout with an empty build folder and the locked files beside it, NUM_CORES=4
for the layouts and one whole sign-off run at a time (``-j 11`` for the engines, ``-j 13`` for the
tops); the steps and their times are in ``runs/reply_scan_repair/third/steps.txt``. Every layout came
out byte for byte as in the second build: engine ``f0b8e4d2...``, derivative engine ``3cc36d36...``,
base top ``e8e8630d...``. The wide top, rebuilt for the model comparison only (below), is
``7612688f...`` again once its flow takes the ECO engine's clock arrival (196.14 ps at SS) from a
partial run of that engine; with the frozen engine's (196.10 ps) it came out as another layout
(``bce24ed8...``), which nothing below uses.

Whole sign-off runs of this build (excerpts ``so_*.txt`` in ``runs/reply_scan_repair/third/``):

==================  ==========================  =========  ========  ============
configuration       verdict                     setup SS   hold FF   shift setup
==================  ==========================  =========  ========  ============
tf_engine           SIGNOFF PASS, 29 passed     +29.3 ps   +13.8 ps  +6,596.8 ps
tf_engine_sram256   SIGNOFF PASS, 28 passed     +31.0 ps   +13.9 ps  +6,603.5 ps
tf_top              SIGNOFF PASS, 29 passed     +43.4 ps   +13.6 ps  +166.9 ps
tf_top_sram256      SIGNOFF PASS, 30 passed     +12.1 ps   +8.9 ps   +166.9 ps
==================  ==========================  =========  ========  ============

tf_engine ran without arguments and compared the record (19 of 19); the other three took
``--record`` and wrote their rows in ``runs/signoff.csv``. tf_top_sram256 passed frozen against the
base top after detailed routing and goals 9 of 9 (0 cells added, 0 moved, 0 nets rerouted; latency
30 and 35 cycles; 571.4 combinations per 1,000 cycles). With the second build's six runs, every
configuration now has a passing whole run on the design, flow and sign-off files of commit dd87138.

Project checks (verdict lines in ``third/project_steps.txt``): flat timing of the base build and the
derivative passed both modes at SS and FF; scan flush through the 4 engine and 40 top chains, the
reset check and the SLVT share (2.6% and 1.8%) passed in both; the floorplan checks of the engine and
the top, the derivative's scan chain descriptions and its hand-off folder (32 files, written from a
working tree with ``runs/signoff.csv`` and ``tools/README.rst`` changed, as its manifest says)
passed. Flat timing of the base build (``third/flat_base.txt``), worst slack by class:

====================  ===========  =========
class                 setup SS     hold FF
====================  ===========  =========
inside the engines    +32.3 ps     +13.8 ps
engine to top         +75.9 ps     +106.8 ps
top to engine         +45.8 ps     +38.9 ps
inside the top        +50.1 ps     +14.4 ps
from scan_en (shift)  +4,762.7 ps  +128.5 ps
====================  ===========  =========

Two targets are missed, each now with its cause:

- Hold cells. ``make hold-cells``: the base top holds 1,013 (26 to SI pins, 211 to another hold
  cell, 578 to D pins, 198 other), so the derivative's count fails its limit of 735, as the grade's
  1,084 and the wide top's 1,090 fail 920 (second build).
- Model comparison. ``make handoff-boundary`` fails on the base build (``third/model_vs_flat_base.tsv``)
  and the derivative (``third/model_vs_flat_sram256.tsv``), and the ECO build's comparison, run from
  partial extraction runs of the ECO engine and the ECO top (``third/model_vs_flat_eco.tsv``), fails
  the same way: 24 pin checks, all at scan_en in shift setup, the model 12.4 to 60.2 ps (derivative
  6.5 to 50.6 ps) better than flat timing. Every other class of pins passes. The wide top's
  comparison, from partial extraction runs of its layout ``7612688f...``, gave the second build's
  28 misses again (``third/model_vs_flat_wide.tsv``): scan_en 54.5 to 93.2 ps, and
  u_engine_2/scan_in[2] 1.2 to 1.4 ps in setup at the typical and fast corners, not diagnosed.

Hold cells of the new tops
~~~~~~~~~~~~~~~~~~~~~~~~~~

The base top's hold cells by stage and root (``third/hold_roots.tcl``, which traces each hold cell
upstream through buffers, inverters and other hold cells; ``third/hold_roots_*.txt``): 341 after
the clock tree, 1,013 after global route, none added later. After global route 483 stand behind
hit_data ports and 314 behind top registers' outputs; by the worst fast-corner hold path through
each, 566 sit on hit_data to D paths and 371 on register to D paths, mostly inside the duplicate
filter (235) and the track output (74). The scan_en constraint change is not the cause: a build of
commit 4e6f9b5 (the RTL change alone, with the old constraints and views) held 943 at global route,
and one of HEAD with scan_en false-pathed in the flow as before held 1,112; the count scatters with
small changes of the netlist.

The global route's hold repair is where the count grows. On the base top it found 258 endpoints
under its 10 ps margin, the worst at -2.5 ps (TNS -4.5 ps), and inserted 672 hold buffers, 422 of
them while its worst end stood at +7.9 ps; the paths through the hold cells then read 10 to 50 ps of
hold slack at the fast corner, 635 of them more than 30 ps. The router's hold repair pads ends that
already meet the margin by default. With a margin of 0 ps at global route only 2 endpoints were under
it; every end met it after 145 hold buffers, and the repair went on to 768 (``grt_hold_margin0.txt``).
A margin of 5 ps inserted 765 (``grt_hold_margin5.txt``); neither layout was finished. Repairing only the ends that miss the
margin (``tools/experiments/top_hold_repair/``) inserted 176 at global route and left 517 hold cells
in the routed base top (18 to SI pins, 179 to another hold cell, 244 to D pins, 76 other; 23,706
placed cells against 24,232). That layout, in a scratch clone of dd87138 with the patch applied,
passed a partial sign-off run of slack, electrical and clocks (setup +37.6 ps at SS, hold +9.5 ps
at FF, against +43.4 and +13.6 ps) and flat timing in both modes at SS and FF (hold inside the top
+9.4 ps, inside the engines +13.8 ps; ``third/flat_base_hold_missed_only.txt``), and then a whole
sign-off run: SIGNOFF PASS tf_top, 30 passed, the record against this build's tf_top rows among
them (``third/so_tf_top_hold_missed_only.txt``). The same patch on the other two tops, each built in
a scratch clone (the grade's engine ``4c646f62...`` again, its clock figures and the ECO engine's
from partial runs of clocks), left 473 hold cells in the grade's top (15 to SI pins, 55 to another
hold cell, 325 to D pins, 78 other) and 236 in the wide top (3, 1, 199, 33), against 1,084 and
1,090; partial runs of slack, electrical and clocks passed on both (grade: setup +15.4 ps, hold +3.5
ps; wide: setup +69.0 ps, hold +2.2 ps; ``third/so_partial_*``), and the wide top's flat timing
passed both modes at SS and FF (hold inside the top +5.9 ps at FF). The change is not in the flow:
it moves every top's layout, and each would then need its whole sign-off runs again.

Model comparison at scan_en
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The shift constraints bound scan_en's paths across the clocks by ``set_max_delay
-ignore_clock_latency 10000``. Flat timing of such a path into an engine takes no credit for the
engine's own clock tree, while the model's setup check at the scan_en pin is written against the
engine's clock pin and has that tree's latency folded in. For u_engine_0 at SS in the base build
(``third/shift.slow.setup.*.paths.txt``): through the reg_clk-launched bound the model reads 6,024.3
ps (setup check 170.5 ps at the pin) and flat timing 5,865.0 ps (281.4 ps from the pin to
``u_fit_sequencer.gather_row[7]`` SE, setup 48.5 ps), 159 ps apart, about the engine's clock
insertion behind its pin; through the clk-launched path the two read 5,902.2 and 5,902.0 ps. The
comparison takes each view's worst path for the pin, so it reads the model 37.2 ps better there. In
the wide top the same pin reads 6,089.8 against 5,930.1 ps through the bound (159.7 ps apart) and
6,023.3 against 6,023.0 ps through the clk-launched path, so the comparison reads 93.2 ps.
One setup arc at the pin cannot hold both a latency-credited check and a latency-ignoring bound.
``third/model_scan_en_margin.patch`` makes scan_en's setup checks in the model longer by the engine's
largest clock insertion at each corner (188.9, 141.5 and 117.6 ps); with views so written from the
same extraction, the base build's comparison passed (``third/model_vs_flat_base_scan_en_margin.tsv``),
the model now 74.8 to 161.1 ps pessimistic at scan_en and every other pin as before. The patch is
not in the flow: the views are inputs of every top's layout and sign-off run. Slack is 5.1 ns and
more either way. The grade's comparison passed in the second build; it was not rerun.

Fourth build
------------

Both repairs that the third build tested outside the flow are now in it. Every top's global-route
hold repair mends only the ends under its margin (``flow/tf_top/pre_global_route.tcl``, which
sources ``tools/grt_hold_repair.tcl``; commits 91f0e19 and f36c344), and the engine's view script
makes scan_en's setup checks longer by the engine's largest clock insertion at the corner
(``flow/tf_engine/model_margins.tcl``, f36c344). Laid out again, the wide top read its engine model
1.1 and 1.0 ps better than flat timing at u_engine_2/scan_in[2] (setup, typical and fast corner;
``fourth/model_vs_flat_wide_no_setup_margin.tsv``), where the model holds the engine's clock pin wire
as a lumped load and takes the clock late, so every engine model now carries the grade's setup margins
of 3 ps at the typical and fast corners as well (ef614f5). With the margins the wide top's comparison
passed, and no top layout moved: base top DEF ``25e94877...`` and wide top ``eb1c76bb...``, with and
without the setup margins. The base top is the hold-repair experiment's layout of the third build
byte for byte.

The build reused this checkout's build folder, whose engine layouts (engine ``f0b8e4d2...``, ECO
engine, derivative engine ``3cc36d36...``) and whose whole runs of tf_engine and tf_engine_sram256
are the third build's; no input of those runs changed since. The grade's build folder was gone, and
its engine was laid out again (``4c646f62...`` as before). Every layout step ran at NUM_CORES=4 from a
working tree whose content is that of commit ef614f5, one whole sign-off run at a time (``-j 11`` for
the engines, ``-j 12`` for the tops), the project checks beside them on two cores. The steps and
their times are in ``fourth/steps.txt``.

Whole sign-off runs of this build (verdict lines ``fourth/so_*.txt``):

==================  ==========================  =========  ========  ============
configuration       verdict                     setup SS   hold FF   shift setup
==================  ==========================  =========  ========  ============
tf_engine_eco       SIGNOFF PASS, 30 passed     +29.2 ps   +13.8 ps  +6,596.1 ps
tf_engine_1250mhz   SIGNOFF PASS, 29 passed     +42.8 ps   +14.6 ps  +5,198.0 ps
tf_top              SIGNOFF PASS, 30 passed     +37.6 ps   +9.5 ps   +172.7 ps
tf_top_1250mhz      SIGNOFF PASS, 30 passed     +15.4 ps   +3.5 ps   +121.2 ps
tf_top_wide         SIGNOFF PASS, 30 passed     +69.0 ps   +2.2 ps   +275.9 ps
tf_top_eco          SIGNOFF PASS, 31 passed     +37.2 ps   +9.5 ps   +172.7 ps
tf_engine_sram256   SIGNOFF PASS, 29 passed     +31.0 ps   +13.9 ps  +6,603.5 ps
tf_top_sram256      SIGNOFF FAIL, record only   +39.3 ps   +9.4 ps   +172.7 ps
==================  ==========================  =========  ========  ============

tf_engine_eco ran as a release (``--release``, record 19 of 19 compared); tf_top and tf_top_1250mhz
compared the record and passed levels, tf_top against the third build's tf_engine run and the
grade's top against this build's tf_engine_1250mhz run. tf_top_wide ran as a release
(``--release``; record 20 of 20, levels against this build's tf_engine_eco run, goals 6 of 6).
tf_top_eco ran as a release too (31 passed: frozen against the base top, levels against this
build's tf_engine_eco run, goals and record among them). The ECO build's project checks passed:
flat timing in both modes at SS and FF (worst setup +32.1 ps inside the engines, worst hold +9.4 ps
inside the top), scan flush, the reset check, the SLVT share (2.6%) and the model comparison.
tf_engine_sram256, with the res_valid swap below, ran as a release (record compared).

Project checks (verdict lines in ``fourth/project_steps.txt``, flat timing in ``fourth/flat_*.txt``):
in the base build and the grade, flat timing passed both modes at SS and FF (worst setup at SS +32.3
and +17.2 ps, inside the engines; worst hold at FF +9.4 and +10.8 ps, inside the top), scan flush
through the 4 engine and 40 top chains, the reset check, the SLVT share (2.6% and 9.4%), both
floorplan checks, the hold-cell count (base 517; grade 473 against its 920) and the model comparison
(no pin more than 1 ps optimistic) passed; the grade's scan chain descriptions and hand-off folder
passed as well. In the wide build flat timing passed both modes at SS and FF (worst setup +32.0 ps
inside the engines, worst hold +5.9 ps inside the top), and scan flush, the reset check, the SLVT
share (2.9%), the floorplan check and its two faults, the hold-cell count (236 against 920), the
model comparison, the scan chain descriptions, the hand-off and its faults passed.

The memory derivative keeps the base top as it stands and merges only its engine's GDS, so the new
base top reached its sign-off with the derivative engine of the third build (``3cc36d36...``). That
run failed slack (``fourth/so_tf_top_sram256_engine_3cc36d36.txt``; stopped by hand during drc): setup
-5.4 ps at SS from u_engine_3/res_valid through the spine's repeaters to
u_spine_merge.g_input[3].u_input_gate, the one endpoint of 9,635 under zero; flat timing of the
derivative's two extraction runs read the same path at -4.4 ps (func, SS). The derivative engine
reaches res_valid 49 ps later than release 1.1's engine from its clock pin (265.0 against 215.8 ps
at SS in its sign-off extraction): its register is an RVT flop (105.7 ps clock to QN against 77.3 ps
for release 1.1's LVT flop), and an INVx1 drives the long wire to the port buffer (73.4 ps, 135 ps of
slew) where release 1.1's engine has an INVx2 (50.0 ps). The third build's top had that path with
more margin (the derivative's run read +12.1 ps there); the new hold repair changed the routing
around the merge. The derivative's engine flow now swaps, before fill, the cells on the path from
the register behind res_valid to its port buffer to faster twins of the same footprint: the
inverter to SLVT, the register to LVT (``flow/tf_engine/pre_fill.tcl``, commit 6c3428e). No cell
moves and no wire changes: the DEF (``0ba453ed...``; laid out at NUM_CORES=2, which rebuilt it from
the floorplan) differs from ``3cc36d36...`` in those two masters and in the flavour of two fillers
beside them. Partial runs (``fourth/so_partial_sram256_res_valid.txt``): the engine's slack and
electrical checks pass (setup +31.0 ps, hold +13.9 ps), and the derivative top, with views written
from that run, passes slack at setup +39.3 ps and hold +9.4 ps.

The derivative's whole runs with the swap: SIGNOFF PASS tf_engine_sram256 (29 passed as a release,
setup +31.0 ps, hold +13.9 ps; ``fourth/so_tf_engine_sram256.txt``), and tf_top_sram256 as a release
(``fourth/so_tf_top_sram256.txt``): 30 checks passed, slack among them (setup +39.3 ps at SS, hold
+9.4 ps at FF), frozen against the base top, levels against the new engine run and goals, and the
record failed on one figure: setup slack 39.3 ps against the recorded 12.1 ps, outside its 17.8 ps
window. The record then held the third build's derivative on the earlier top; the record run below
wrote this layout's figures, and the release run after it passed. The derivative's project checks
on the same layouts passed (``fourth/project_steps.txt``, ``fourth/flat_sram256.txt``): flat timing
in both modes at SS and FF (worst setup +29.2 ps inside the engines; the res_valid path from
u_engine_3 at +40.4 ps, against -4.4 ps before the swap; worst hold +9.4 ps), scan flush through 4
and 40 chains, the SLVT share (1.8%), the hold-cell count (517 against the derivative's 735) and the
model comparison.

Derivative top's record and release runs
----------------------------------------

The build folder was empty, and every layout was built again from committed files at NUM_CORES=4,
one whole sign-off run at a time (steps and times in ``fourth/record_steps.txt``). Every DEF came
out as in the fourth build byte for byte: engine ``f0b8e4d2...``, derivative engine ``0ba453ed...``,
base top ``25e94877...``. The engines' whole runs passed again with the same figures: SIGNOFF PASS
tf_engine (29 passed, record 19 of 19) and tf_engine_sram256 (29 passed as a release, record 19 of
19; setup +31.0 ps, hold +13.9 ps).

tf_top_sram256's whole run with ``--record`` (``make MEMORY=sram256 signoff-top
SIGNOFF_MEMORY_ARGS=--record``, 54 minutes, at commit 993df82 with signoff/pending emptied) passed 30
checks and wrote its 18 figures (``fourth/so_tf_top_sram256_record.txt``, SIGNOFF PASS with the
record not compared). Commit 3b35c3d holds them in ``runs/signoff.csv``:

=================  ==================  =============
figure             earlier top         this layout
=================  ==================  =============
setup_slack_ns     0.012106            0.039303
hold_slack_ns      0.008946            0.009424
cell_area_um2      3818.05             3768.77
power_mw           278.56              278.435
wire_length_um     803565              803444
=================  ==================  =============

The release call ``make NUM_CORES=4 CI_CORES=12 signoff-sram256-top`` at commit 3b35c3d then ran
the sign-off as a release and every project step of the derivative's top on the same databases
(``fourth/so_tf_top_sram256_release.txt``, ``fourth/project_steps_sram256.txt``):

- SIGNOFF PASS tf_top_sram256: 31 passed as a release, lock 3 of 3, frozen against the base top,
  levels against the tf_engine_sram256 run above, goals 9 of 9, record 20 of 20; setup +39.3 ps at
  SS, hold +9.4 ps at FF.
- Flat timing passed in both modes at SS and FF. Worst setup at SS is +29.2 ps inside the engines,
  and the res_valid path from u_engine_3 reads +40.4 ps. Worst hold at FF is +9.4 ps inside the top.
- The clock report of both engines: mean insertion to the port registers is 192.8 ps at SS and
  109.9 ps at FF, against release 1.1's ECO engine's 195.6 and 114.4 ps.
- These passed as well:
  - scan flush through 4 and 40 chains, and the reset check
  - the SLVT share (1.8%)
  - the hold-cell count: 298 in the engine and 517 in the top, against 550 and 735
  - the model comparison: +0.6 ps at worst, on a scan input at SS
  - the scan chain descriptions and their check against the sign-off netlists
  - the hand-off ``build/sram256/handoff``: 32 files, with the checkout clean at 3b35c3d

The release call wrote the derivative engine's views again, and merged the top's GDS again, before
its sign-off run. The cause is the view script: it copies each corner's parasitics with their
source's modification time in whole seconds, which falls before the source's own time. The views'
make rule therefore reads as out of date on every call that needs the views. The merged GDS carries
the time of its merge, so the record run and the release run read GDS files that differ in bytes. Of
the 37 inputs that both runs' reports list, only that GDS differs. A further merge of the same
inputs, compared with the release run's GDS record by record, differs in the dates of the library
and its structures alone. The DEF, the engine's GDS, its views and the netlists were the same byte
for byte. The hand-off holds the GDS that the release run read (``d4e5efe7...``).
