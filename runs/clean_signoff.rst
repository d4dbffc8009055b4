Clean-checkout sign-off
=======================

The design counts as signed off when one ``make signoff``, started in a fresh clone with an empty
build folder, gives SIGNOFF PASS at every level and the project's own scripts pass. Four such runs
were started. The first three stopped on a failure or on a fault of the run itself, and each cause
was fixed before the next; the fourth is the run of record.

Each run was made as follows, with the build folder a new, empty folder EMPTY outside the clone::

    git clone REPOSITORY clean && cd clean && ln -s EMPTY build
    make signoff NUM_CORES=4 CI_CORES=8

Run 1: commit 16925c0
---------------------

The flows repeated the stage-by-stage layouts exactly: the engine's final DEF had the same sha256 as
the signed-off one (``aeb3aad9...``), so the engine's flow is deterministic at a pinned thread count.
The engine's flow took 157 s, its views 29 s and the top's flow 236 s. The run was stopped during the
engine's sign-off (every check run by then had passed), because a finding from reading what had
landed added a new check to the flat timing: the reset pins' paths through the synchronizers'
asynchronous clears to hit_ready, trk_valid and reg_ack, which synthesis and layout bound but the
sign-off timer does not trace. On the signed-off layouts that check failed::

    reset      output        delay  arrival required    bound    slack  result
    reg_rst_n  reg_ack      1692.1   1814.5    888.9  10888.9   -925.6  MISS    (SS)
    reg_rst_n  reg_ack       967.6   1043.3    888.9  10888.9   -154.4  MISS    (FF)
    rst_n      hit_ready     354.2    806.5    888.9   1243.9    +82.4  met     (SS)

The AND gate that closes reg_ack with the register-side reset was not in the north band's region
(it is in no reg_clk register's input cone), so it was placed in the south band and the path crossed
the 614 um die twice. The floorplan now adds the logic in front of every reg_* output to the north
band. With only that change hit_ready then read -56.3 ps on the flow's extraction: no step of the
layout flow timed this path, since the layout's timer did not trace the clears either. The top's
constraints now enable the timer's clear and preset arcs for the layout flow only, with the three
port bounds kept and the assertion paths through the clears into the registers and engines left
untimed (the interface gives the minimum reset lengths that this needs). On a trial layout the three
paths then read +371.3, +126.3 and +183.9 ps at SS on the flow's extraction (commit c22741e).

The check is seen to fail on a bound that is too tight (``make flat-reset-fault``,
``tests/cases/flat_reset_tight.sdc``).

Run 2: commit c22741e
---------------------

Run with ``SIGNOFF_ARGS=--record``. It gave SIGNOFF PASS tf_engine (28 passed), but with --record the
record check writes the figures and compares nothing, while the run of record must show record among
the passed checks. The run was stopped at the start of the top's sign-off and started again without
--record.

Run 3: commit f692df3
---------------------

SIGNOFF PASS tf_engine (29 passed, record 19 of 19 within 2% of ``runs/signoff.csv``), in 1107 s.
The top failed slack, with every other check that ran before it was stopped passing (lock, design,
bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid,
routing, power, ir, lvs, corners, parasitics, clocks, electrical, sdc, constrained, exceptions)::

    FAIL  slack  38 of 39 items passed
      fail setup/func/SS: -0.020956 ns, u_spine_merge.ready[7]$_SDFF_PP0_/QN to u_engine_7/res_ready;
      2 of 9571 endpoints miss

The top's synthesis and placement had changed with the constraints and the north band. The worst
paths were all from the spine's registers into the farthest engines (res_ready and cmb_valid of
engines 7, 5 and 2): the launching register is clocked at 490 ps, the engine's clock pin at 249 ps,
and the path crosses the die through four repeaters (416 ps). The old layout had the same path at
+9.4 ps. Every path out of an engine has over 100 ps of setup slack, so each engine's clock pin now
takes two more tree buffers beside it (flow/tf_top/post_cts.tcl, commit e0ff769). One buffer gained
14 ps and left cmb_valid of engine 3 at -7.8 ps; two gave +25.3 ps setup and +8.4 ps hold on a trial
layout (``signoff run signoff/tf_top.toml --only slack,clocks,electrical``).

Run 4: commit e0ff769, the run of record
----------------------------------------

``make signoff NUM_CORES=4 CI_CORES=8`` in a fresh clone at commit e0ff769 with an empty build folder,
started at 23:07 UTC. Both levels of the frozen design passed, and so did every script on them:

====================  ========  ==============================================================
step                  time      result
====================  ========  ==============================================================
engine-gds            171 s     synthesis and the engine's flow (stages 110 s, detailed route
                                12 s)
engine-views          31 s      LEF, Liberty and SPEF per corner, netlist, SDC per mode
top-gds               253 s     the top's synthesis and flow (stages 194 s, detailed route 61 s)
signoff-engine        1,124 s   SIGNOFF PASS tf_engine: 29 passed; not applicable: frozen,
                                antenna, rebuilt, levels, faults
signoff-top           3,208 s   SIGNOFF PASS tf_top: 30 passed; not applicable: frozen, antenna,
                                rebuilt, faults (drc took most of it, on 372 windows)
top-flat              168 s     PASS in func and shift at SS and FF, reset paths included
scan-flush-final      17 s      4 engine chains and 40 top chains shift intact
top-reset-x           1 s       no control output unknown from clk cycle 8 and reg_clk cycle 4
slvt-design           13 s      10,057 of 300,634 cells SLVT (3.3%)
engine-check          10 s      floorplan, pins, chains and SLVT of the placed engine
top-check             1 s       spine and channels free of logic, pins, bands
====================  ========  ==============================================================

Goals, record and levels are among the passed checks: the engine's die of 18,887 um2 and the top's
of 181,139 um2 meet the outline goals, the bench gives 571.4 combinations per 1,000 cycles against
at least 560, every main figure lies within 2% of ``runs/signoff.csv``, and the top's levels check
holds the engine's run. The verdict lines are in ``runs/signoff/tf_engine.txt`` and
``runs/signoff/tf_top.txt``, and the flat timing tables in ``runs/signoff/flat_timing.txt``.

Against the stage-by-stage sign-off (engine at 2e0bdb8, top at 14905f8):

=====================================  ====================  ====================
figure                                 stage by stage        clean run e0ff769
=====================================  ====================  ====================
engine setup at SS / hold at FF        +24.2 / +11.7 ps      +24.2 / +11.7 ps
top setup at SS / hold at FF           +9.4 / +8.7 ps        +25.3 / +8.4 ps
flat, inside the engines (setup/hold)  +24.0 / +12.3 ps      +24.0 / +12.3 ps
flat, engine to top                    +103.1 / +82.0 ps     +105.1 / +93.5 ps
flat, top to engine                    +72.7 / +44.8 ps      +27.6 / +47.6 ps
flat, inside the top                   +43.4 / +8.8 ps       +24.3 / +8.5 ps
flat, reset pins to outputs (SS)       not timed             +35.9 ps (hit_ready)
drop, engine / top                     0.33% / 1.83%         0.33% / 1.83%
power, engine / top                    39.9 / 332.3 mW       39.9 / 332.4 mW
synthesized cells, engine / top        27,754 / 12,086       27,754 / 12,129
placed cells, engine / top             34,361 / 25,509       34,361 / 25,746
die area, engine / top                 18,887 / 181,139 um2  18,887 / 181,139 um2
=====================================  ====================  ====================

The engine's figures are the same to the last digit: its final DEF is byte-identical to the
stage-by-stage one. The top's moved for the three changes that the clean runs called for. Its
synthesis now reads the layout-only reset constraints as well (43 more cells), its placement and
repair differ with the north band and the engines' later clock, and the flat classes now end paths
at clock-gate enables and SRAM inputs as well as at register data pins (the top-to-engine setup
class, +27.6 ps, ends at a clock gate's enable inside engine 7, an endpoint that the earlier tables
left out). Flat setup is taken at SS and hold at FF, func mode. The top's figures of ``runs/signoff.csv`` were renewed from this run's layout
with ``signoff run signoff/tf_top.toml --only lock,design,bench,size,placement,routing,power,slack,sdc,constrained,exceptions --record``
on the same build folder; the engine's needed no renewal.

The ECO build followed in the same run; see below.

Restart by content
------------------

Synthesis and the flow take their dates from ``build/src``, a copy of the sources in which a file is
rewritten only when its content changes, with the settings that make passes on; a stage restarts
when one of its hooks there is newer than its database. This was shown on a fresh clone at commit
c22741e beside a copy of run 2's build folder (dates kept):

- ``make engine-gds engine-views top-gds`` reran no stage of either flow, but the flow's finish
  target streamed both GDS files again, and a GDS carries the time it was written. Streaming now
  runs only when the routed database is newer than the GDS (commit 3d2f152); the same call then took
  3.7 s and ran nothing.
- A comment line added to ``flow/tf_engine/post_cts.tcl`` made ``make engine-gds`` print
  ``flow: restart from 4_1_cts`` and redo 4_1_cts (29 s), 5_1_grt (23 s), 5_2_route (20 s),
  5_3_fillcell, 6_1_fill, the final report and the GDS, and the final DEF came out byte-identical to
  the one before.

``make signoff`` also reuses a configuration's passing run while every input that its report lists,
its configuration files and the benches keep their content (``scripts/signoff_current``, which asks
for a run again when a recorded input changed, as it did on a report with one checksum altered).

ECO build
---------

The ECO build was made in the same clone and build folder, on the frozen databases of run 4, with
the steps that ``make signoff`` now adds after the frozen ones: ``eco-engine`` (50 s: the patched
RTL's synthesis, the change script on a copy of the frozen engine's routed database, fill and GDS;
80 nets rerouted, no cell added or moved, 0 router violations), ``eco-engine-views`` (31 s) and
``eco-top`` (26 s: the frozen top's final files and the GDS merged again with the changed engine,
whose abstract is byte-identical to the frozen one).

The first ECO sign-off step stopped at once: the configurations were run as ``--release --record``,
and a release compares its figures with the record and cannot write it. The ECO figures were then
recorded from runs of the figure checks alone with ``--record`` on the same build folder (the top's
power once the changed engine's own run existed, since the top counts each engine with its run's
power), and ``make signoff`` runs the ECO configurations as ``--release`` only.

``signoff run signoff/tf_engine_eco.toml -j 8 --release`` (``make signoff-engine-eco``, commit
8e3220f, 20 minutes) gave SIGNOFF PASS tf_engine_eco: 30 checks passed, frozen (pins, pin order,
outline, placement, clock tree and base layers kept), goals (0 cells added, moved, removed or
resized; 80 nets rerouted) and record among them; setup +24.2 ps at SS, hold +11.2 ps at FF, drop
0.33%, 39.9 mW. Its verdict lines are in ``runs/signoff/tf_engine_eco.txt``.

The top's ECO configuration then ran as a release in the next call of ``make signoff`` (commit
b216d49), which reused every frozen step and the changed engine's run by content:
``signoff run signoff/tf_top_eco.toml -j 8 --release`` gave SIGNOFF PASS tf_top_eco in 3,065 s, 31
checks passed, with frozen (netlist, placement, pins, pin order, outline and clock tree kept
against the frozen top after detailed routing), goals (no cell added or moved, no net rerouted),
levels (the changed engine's release run) and record among them: setup +25.0 ps at SS, hold +8.4 ps
at FF, drop 1.83%, 332.4 mW, DRC clean on the GDS merged with the changed engine. Verdict lines:
``runs/signoff/tf_top_eco.txt``.

Flat timing on the ECO build, with the changed engine's netlist and parasitics in all eight
placements (``make top-flat-eco``), passes in both modes at SS and FF. In func mode, against the
frozen build of the same run:

============================  ===================  ===================
class (setup SS / hold FF)    frozen build         ECO build
============================  ===================  ===================
inside the engines            +24.0 / +12.3 ps     +24.1 / +12.3 ps
engine to top                 +105.1 / +93.5 ps    +104.4 / +95.9 ps
top to engine                 +27.6 / +47.6 ps     +27.3 / +47.1 ps
inside the top                +24.3 / +8.5 ps      +24.2 / +8.5 ps
reset pins (SS)               +35.9 ps             +35.8 ps
============================  ===================  ===================

The step that shifts the ECO build's chains stopped once on a make fault: its netlists were named
with a variable that is set only after its make include is read, so they were written outside the
build folder (fixed in the commit before a9906b0). The last call of ``make signoff`` at a9906b0 reused
every sign-off run and ran the scripts on both builds: flat timing passed again on both builds
(func and shift at SS and FF), the 4 chains of the changed engine and the 40 of the top with it
shift intact, the reset check on the patched RTL finds no control output unknown, and the ECO build
has 10,057 of 300,634 cells SLVT (3.3%). All steps done in 416 s (``signoff-step: all steps done``).
