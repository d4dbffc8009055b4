Hand-off views and folder
=========================

This record covers the first run of the top's views, the hand-off folder, its faulty-input runs and
the comparison of the engine's Liberty model with flat timing. The integration notes
(doc/integration.rst) give the results to the integrator.

Top views
---------

``make top-views`` wrote the routed top's abstract, netlist, two mode constraints, and three
parasitics and Liberty files into its results folder, with flow/tf_top/write_views.tcl as committed
in ec04973. The five sessions took 30 s together. Each model session read a copy of the functional
constraints with its one set_driving_cell line left out, and each warned that the model leaves out
exceptions given with -through or -to, which are the clk to reg_clk bounds::

  write_views: model constraints .../tf_top.func.no_driver.sdc, set_driving_cell lines left out: 1
  [WARNING LPN-0006] write_timing_model leaves out path exceptions with -through or -to: the model may be too tight.

All twelve Liberty files and both abstracts of the folder read without error in OpenROAD.

Hand-off folder
---------------

The ECO top has no folder yet, so ``make handoff`` ran with the ECO variables set to the frozen
paths, at commit ea14cf0 with other files of the tree changed (the manifest says ``+dirty`` and
lists them). The paths were given through the build link's target (R below),
because the content copies of the engine's view script and constraints are newer than the engine's
views, and make would otherwise have written the engine's views again first::

  make handoff FROZEN_ENGINE_RESULTS=$R/tf_engine/flow/results/asap7/tf_engine/base \
    FROZEN_TOP_RESULTS=$R/top_flow/results/asap7/tf_top/base \
    ECO_ENGINE_RESULTS=$R/tf_engine/flow/results/asap7/tf_engine/base \
    ECO_TOP_RESULTS=$R/top_flow/results/asap7/tf_top/base

It wrote 56 files and the manifest (1.8 GB) in 48 s. The ``eco`` files of this folder are copies of
the frozen ones.

A second run took the ECO engine's real results (build/eco_flow/results/asap7/tf_engine/eco) and
wrote the ECO top's views from the frozen top's database into build/handoff_work/trial_eco_top, at
commit d75e1ba. The ECO engine's abstract has the same sha256 as the frozen one, its 291 pins stand
in the planned order, and both levels' budgets agree in both builds. The ECO top's views differ from
the frozen top's only in the three Liberty files. That run's ``tf_top_eco.gds`` is still the frozen
top's, so its folder (build/handoff_work/trial_handoff) is no hand-off.

``make handoff-faults`` showed each check failing on its faulty input::

  handoff: FAIL, inputs of the ECO build are missing
  handoff_folder: FAIL, nothing copied; inputs missing or wrong: 1
  port_budgets: func cmb_valid: constraints 0.0..0.4 ns, budget 0..0.45 ns
  top_pin_order: FAIL, pins off the die edges: 1, such as trk_valid

Commit of each file
-------------------

The manifest's commit column first named the checkout that wrote the folder, so the release's
hand-off, written at b216d49, gave b216d49 for every file, although the frozen databases were built
at e0ff769. Since commit beebd4f each file gets the last commit that changed one of the committed
inputs of its content, with ``+dirty`` where the checkout differs from that commit in them
(untracked files included). The lists are kept in ``tools/handoff.mk`` by file name. The frozen
engine's files take the engine's RTL and constraints, ``flow/tf_engine``, ``flow/common``, the
synthesis script, the DEF writer and the shared and engine make includes. The ECO engine's add
``eco``, ``flow/tf_engine_eco`` and its make include. The top's take the top's RTL, constraints,
``flow/tf_top`` and make include with all of the engine's, and the ECO top's add the ECO engine's
and ``tools/top_eco.mk``. The pin orders and budgets take their level's list with their script and
sign-off configuration. The folder script fails when a listed path does not exist (the new case of
``make handoff-faults``), and when a file matches no list or more than one.

``make handoff-commits`` prints the column without building or copying. Run at beebd4f with
``HANDOFF_REPOSITORY`` set to the release clone (at a9906b0, clean), it gave:

=========================================================  ========
files                                                      commit
=========================================================  ========
``tf_engine_frozen.*``, engine pin order and budgets       0ead604
``tf_engine_eco.*``                                        87e0cd1
``tf_top_frozen.*``, top pin order and budgets             e0ff769
``tf_top_eco.*``                                           86353bc
=========================================================  ========

A make include counts as a whole, so a change to any of its rules moves the commit, even one that
leaves the file alone. The column can then name a commit later than the one that built the file:
86353bc changed only the ECO build's scan-flush rules in ``tools/top_eco.mk``, after the ECO top's
files had been written. In this working tree at beebd4f every file read ``e1218ac...+dirty``,
because e1218ac renamed targets in the engine's make includes, and the flow scripts of both levels,
``flow/common`` and the engine's and top's make includes held changes not yet committed.

The writer itself ran on six small files of the release clone's build (both engines' abstracts, the
frozen top's abstract, the ECO top's func constraints, the engine's pin order and the top's
budgets), copied into a scratch folder, and its manifest gave each the commit above. ``make
handoff`` was not run with the new column, since it writes the top's views and the folder into the
build folder.

Engine model against flat timing
--------------------------------

``make handoff-boundary BOUNDARY_MODES="func shift"`` at commit 1e5f1aa timed every engine pin of
the eight placements through the top's sign-off netlist and parasitics, once with the engine's
Liberty model and once with its sign-off netlist and parasitics. The difference is the model's slack
less the flat slack on the same pin.

=====================  =====  =====  ===========  ==========  ==============  =============
class                  check  pins   worst model  worst flat  range on a pin  optimistic >1
=====================  =====  =====  ===========  ==========  ==============  =============
top to engine          setup  1,320  9.4          10.1        -11.0 to +8.7   79
engine to top          setup  920    111.2        115.0       -8.4 to -2.1    0
top to engine          hold   1,320  106.7        105.1       -9.0 to +5.0    806
engine to top          hold   920    83.2         82.0        -0.5 to +3.2    812
=====================  =====  =====  ===========  ==========  ==============  =============

The model's internal wires come from the layout flow's extraction (63.6 pF of wire capacitance in
tf_engine_slow.spef), while flat timing reads the sign-off extraction (59.0 pF), so the model is
mostly pessimistic in setup and optimistic in hold. The worst model path into the engines, res_ready
of u_engine_7 into the enable of its result queue's clock gate, is the top's signed-off +9.4 ps.

Two findings came with it. First, ``make top-flat`` (scripts/flat_timing.tcl) takes only register
data pins as ends, so its top-to-engine setup of +72.7 ps leaves out that clock gate's enable, which
has 10.1 ps flat. Second, on the 32 engine scan pins that reach top scan ports, the views differ by
up to 25.7 ps because the top's port budgets count from the mean arrival over the registers, and
flat timing counts the engines' registers into it. In the full paths the reference register arrives
19.6 ps earlier at SS and 7.7 ps earlier at FF in the flat view. Neither finding changes a verdict:
both views pass every class.

Engine model against flat timing on the clean run
-------------------------------------------------

The comparison was repeated on the layouts of the clean sign-off run at commit e0ff769
(runs/clean_signoff.rst, run 4), whose top has the register port's output gates in the north band,
the reset clears traced by the layout's timer and two tree buffers in front of each engine's clock
pin. The engine's final DEF and its views there have the same sha256 as before, so every change
below comes from the top. Once that run's top sign-off had passed (SIGNOFF PASS tf_top, 30 passed),
the target ran in its clone on the sign-off results and the frozen engine's views::

  make handoff-boundary BOUNDARY_MODES="func shift" NUM_CORES=4 \
    BOUNDARY_OUT=build/handoff_work/boundary_frozen

The eight timing sessions took 2 minutes. Each timed 2,304 engine pins in func and 2,296 in shift,
with 16 and 24 pins that have no path in either view, as before. From the log and comparison.txt
(mode, check, class, pins, worst model, worst flat, their difference)::

  boundary_timing: 2304 engine pins timed, 16 without a path, written to build/handoff_work/boundary_frozen/func.setup.flat.tsv
  func  setup  top to engine, registers  1320  25.4 (u_engine_7/cmb_valid)  27.6 (u_engine_7/cmb_valid)  -2.2
  func  hold  engine to top, registers  920  106.7 (u_engine_0/res_data[83])  105.6 (u_engine_0/res_data[83])  +1.1

The table puts the first comparison (1e5f1aa) beside the clean run's frozen build and its ECO build,
which follows below.

=============  =====  =======  ===========  ==========  ==============  =============
class          check  run      worst model  worst flat  range on a pin  optimistic >1
=============  =====  =======  ===========  ==========  ==============  =============
top to engine  setup  1e5f1aa  9.4          10.1        -11.0 to +8.7   79
top to engine  setup  frozen   25.4         27.6        -10.8 to +8.9   82
top to engine  setup  ECO      25.1         27.3        -10.8 to +8.9   82
engine to top  setup  1e5f1aa  111.2        115.0       -8.4 to -2.1    0
engine to top  setup  frozen   101.0        105.1       -8.3 to -2.3    0
engine to top  setup  ECO      100.3        104.4       -8.3 to -2.3    0
top to engine  hold   1e5f1aa  106.7        105.1       -9.0 to +5.0    806
top to engine  hold   frozen   95.6         95.0        -8.9 to +4.6    774
top to engine  hold   ECO      95.6         95.0        -8.9 to +4.6    774
engine to top  hold   1e5f1aa  83.2         82.0        -0.5 to +3.2    812
engine to top  hold   frozen   106.7        105.6       -0.2 to +3.2    888
engine to top  hold   ECO      106.7        105.6       -0.2 to +3.2    895
=============  =====  =======  ===========  ==========  ==============  =============

The later engine clock moved the worst top-to-engine setup from res_ready of u_engine_7 at 9.4 ps to
cmb_valid of u_engine_7 at 25.4 ps, the path that the top's sign-off reports as its worst (+25.3 ps
there), and it took 10 ps of setup from the worst path out of the engines. In hold at FF the paths
into the engines lost about 10 ps and the paths out of them gained about 24 ps. The differences
between the two views moved by at most 0.4 ps at either end of a range, because the engine and its
model are the same, so the advice of the integration notes (10 ps of setup and 5 ps of hold margin
with the model) stands.

On the 32 engine scan pins that reach top scan ports the difference changed sign. A second run with
``BOUNDARY_MODES=func`` and BOUNDARY_DETAIL into build/handoff_work/boundary_frozen_detail gave the
same table and the full paths through nine pins, among them cmb_valid of u_engine_7 and scan_in[1]
of u_engine_5. In them the register that the port budgets count from arrives 13.5 ps later at SS and
7.5 ps later at FF in the flat view, where before it arrived 19.6 and 7.7 ps earlier, because the
engines' registers, which the flat view counts into the mean arrival, now take the clock about 35 ps
later. The model now reads the scan inputs 9.4 to 15.8 ps optimistic in setup and the scan outputs
9.1 to 32.7 ps pessimistic. Both views pass every class, and the worst scan pin has 47.6 ps of hold
and 119.0 ps of setup slack flat.

The ECO build was compared in the same clone at commit 8e3220f, which changes no file of the design
or of the comparison, once the changed engine's release sign-off had passed (SIGNOFF PASS
tf_engine_eco). Its top is the frozen top's database, so the top's sign-off results stay those of
the frozen top::

  make handoff-boundary BOUNDARY_MODES="func shift" NUM_CORES=4 \
    FLAT_TOP=build/signoff/tf_top FLAT_ENGINE=build/signoff/tf_engine_eco \
    ENGINE_VIEWS=build/eco_flow/results/asap7/tf_engine/eco BOUNDARY_OUT=build/handoff_work/boundary_eco

It timed the same pins (rows ECO in the table above). The worst slack of each class moved by at most
0.7 ps against the frozen build, the model's slack on any pin by at most 1.1 ps (res_data[95] of
u_engine_1 in setup), and every range by at most 0.1 ps, so the late change leaves the model's
accuracy at the boundary as it was. The flat slack of the scan pins that reach top ports moved by
up to 25 ps with unchanged paths. A detail run into build/handoff_work/boundary_eco_detail showed
why: the register that stands for the mean arrival in the flat view is now row_sum[24] of
u_engine_5's accumulator bank, where it was row_sum[19] of u_engine_1's, with the same arrival in
both paths, and the timer's credit for the clock path shared with the launching register of
scan_out[2] of u_engine_1 fell from 46.7 to 30.7 ps::

  boundary_frozen_detail/func.setup.flat.paths.txt
                  46.7 1334.6   clock reconvergence pessimism
                        181.9   slack (MET)
  boundary_eco_detail/func.setup.flat.paths.txt
                  30.7 1318.6   clock reconvergence pessimism
                        165.9   slack (MET)

A partner outside the core shares none of that clock path, so the port figures of both views carry
such a credit (25.3 ps in the model view's path of the same pin) and are only as good as the choice
of that register. Both views pass every scan pin in both builds, with at least 41.0 ps of hold.

What was not run
----------------

At the first runs the ECO top's database, DEF and merged GDS did not exist, so no hand-off of the
ECO build was written. The rebuild of the engine's views that make would start in this tree was not
run. The views were read back by OpenROAD only, not by another tool.

In the clean run's clone only the comparisons were run. ``make handoff`` was not, so no views of the
top were written from its layout, and the clock arcs and the model's area in the integration notes
are still those of the views at ec04973. The ECO comparison takes the frozen top's sign-off
results, whose database the ECO top copies byte for byte. The ECO top's own sign-off (tf_top_eco)
had not run when it was made, and passed later in the same clone.
