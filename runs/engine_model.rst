Engine model from the sign-off extraction
=========================================

Release 1.0 handed over an engine Liberty model written from the layout flow's own extraction of the
engine (63.6 pF of wire capacitance), while flat timing reads the sign-off command's extraction
(59.0 pF). The comparison of runs/handoff.rst found that model optimistic in hold on 806 of the
1,320 top-to-engine pins, by up to 5.0 ps (4.6 ps on the clean run's layouts), and on the 32 scan
inputs that come from top ports by 9.4 to 15.8 ps in setup. This record covers the model as it is
now written, the comparison as it now runs, and the run that shows the comparison failing on the
release 1.0 model.

Runs
----

Every run was made from a clone of the repository at commit d275947, with NUM_CORES=4 and a build
folder B whose engine, ECO engine, top and sign-off folders link to release 1.0's build (the layouts
and sign-off results of the clean run, runs/clean_signoff.rst). E is the ECO engine's results folder
in B, and V and O are output folders. The ECO views were made with ``-o`` on the ECO engine's final
database and DEF, so that make would not redo the ECO in the linked folder::

  make BUILD_DIR=$B NUM_CORES=4 ENGINE_VIEWS_DIR=$V/frozen $V/frozen/tf_engine_slow.lib
  make BUILD_DIR=$B NUM_CORES=4 ECO_CORES=4 ECO_VIEWS_DIR=$V/eco -o $E/6_final.odb -o $E/6_final.def \
    $V/eco/tf_engine_slow.lib
  make BUILD_DIR=$B NUM_CORES=4 handoff-boundary ENGINE_VIEWS=$V/frozen BOUNDARY_OUT=$O/frozen
  make BUILD_DIR=$B NUM_CORES=4 handoff-boundary-eco ECO_VIEWS_DIR=$V/eco HANDOFF_WORK=$O
  make BUILD_DIR=$B NUM_CORES=4 handoff-boundary BOUNDARY_MODEL_DIR=$R BOUNDARY_MODEL_NAME=tf_engine_frozen \
    BOUNDARY_OUT=$O/released
  make BUILD_DIR=$B NUM_CORES=4 handoff-boundary-fault BOUNDARY_FAULT=$O/boundary_fault

R is release 1.0's hand-off folder (``make handoff`` at b216d49). A further pair of runs wrote the
views with ``ENGINE_MODEL_HOLD_MARGINS="slow 0 typical 0 fast 0"`` and compared them with
BOUNDARY_DETAIL set to the worst pins. Each set of views took about 22 s, and each comparison, 24
timing sessions of 2,320 pins, about 135 s. The view sessions report the sign-off extraction read
and checked, and the margin added::

  write_views: parasitics from .../signoff/tf_engine/parasitics/SS.spef, 152 drivers without them, none loaded
  write_views: .../frozen/tf_engine_slow.lib, hold margin 12 ps on 338 hold tables and 238 early output tables
  write_views: .../frozen/tf_engine_fast.lib, hold margin 7 ps on 338 hold tables and 238 early output tables

Comparison
----------

The comparison now reads setup and hold at the slow, typical and fast corner in both modes, and the
flat view reads the top's constraints as the model view wrote them after reading them. Before, each
view read the constraints afresh, and the port budgets then counted from a register inside an engine
in the flat view and from one in the south band in the model view. That is where the scan pins'
differences of up to 15.8 ps came from: with the constraints held equal, the release 1.0 model reads
the scan inputs -4.2 to +2.3 ps against flat timing in setup. The top's sign-off times the engines as
models, so the model view's constraints are those that the top was signed off with.

Pins are classed by function and by what the flat view's worst path reaches across the boundary,
and a class is printed for each mode, corner and check. scan_en and test_mode (16 pins) have no path
in either view in either mode, and rst_n has none in shift mode. The table counts each pin once over
all 12 runs of a build. "1.0" is the release's model, "no margin" the model from the sign-off
extraction without a margin, and "now" the model that the views rule writes. All three are of the
frozen build.

=================================  =====  =====  ==============  =====  ==============  =====  ==============  =====
class                              check  pins   1.0 range       >1 ps  no margin       >1 ps  now             >1 ps
=================================  =====  =====  ==============  =====  ==============  =====  ==============  =====
top to engine, registers           setup  1,296  -10.8 to +11.4  204    -15.9 to +0.8   0      -15.9 to +0.8   0
top to engine, clock gate enables  setup  16     -2.3 to +1.3    8      -3.4 to -1.0    0      -3.4 to -1.0    0
reset, registers                   setup  8      -2.6 to -1.2    0      +0.5 to +0.6    0      +0.5 to +0.6    0
scan in, top ports                 setup  32     -4.2 to +2.3    16     +0.6 to +0.8    0      +0.6 to +0.8    0
engine to top, registers           setup  917    -8.3 to -0.4    0      -2.5 to -1.0    0      -2.5 to -1.0    0
engine to top, clock gate enables  setup  3      -4.1 to -1.9    0      -1.5 to -1.2    0      -1.5 to -1.2    0
scan out, top ports                setup  32     -5.6 to -0.2    0      -1.6 to -1.1    0      -1.6 to -1.1    0
top to engine, registers           hold   1,312  -9.8 to +8.0    938    -5.1 to +11.8   1,008  -17.1 to -0.2   0
reset, registers                   hold   8      +0.7 to +1.5    8      -0.9 to -0.8    0      -12.9 to -7.8   0
scan in, top ports                 hold   32     -2.7 to +1.9    8      -1.0 to -0.9    0      -13.0 to -7.9   0
engine to top, registers           hold   919    -0.2 to +6.9    919    +0.5 to +1.7    8      -10.9 to -5.0   0
engine to top, clock gate enables  hold   1      +1.4 to +2.7    1      +0.5 to +0.8    0      -10.9 to -6.0   0
scan out, top ports                hold   32     -0.3 to +4.4    25     +0.2 to +1.0    1      -11.1 to -5.8   0
=================================  =====  =====  ==============  =====  ==============  =====  ==============  =====

A range is the model's slack less the flat slack on a pin, in ps, over both modes and all corners,
and >1 ps counts the pins more than 1 ps optimistic in any run (1,899 pins in hold and 228 in setup
for the release 1.0 model, 1,017 in hold for the one without a margin, whose one scan output reads
+1.02 ps). The worst slack of each class, at SS for setup and FF for hold in functional mode, in ps:

=================================  =====  ======  =========  =========
class                              check  flat    1.0 model  now
=================================  =====  ======  =========  =========
top to engine, registers           setup  86.5    87.9       79.7
top to engine, clock gate enables  setup  27.6    25.4       25.0
engine to top, registers           setup  127.8   123.8      126.3
top to engine, registers           hold   95.0    95.6       87.5
scan in, top ports                 hold   40.1    41.1       32.2
engine to top, registers           hold   105.6   106.7      99.6
=================================  =====  ======  =========  =========

``make handoff-boundary`` passes on the model that the views rule now writes, and so does
``make handoff-boundary-eco`` on the ECO engine's, whose ranges differ from the frozen build's by at
most 0.1 ps and whose worst slacks by at most 0.7 ps::

  model_vs_flat: PASS, no pin reads more than 1 ps better with the model than flat

Cause of the residual difference
--------------------------------

With the sign-off extraction alone, the model still read hold up to 11.8 ps better than flat timing
(u_engine_4/cmb_data[56] at SS). The full paths of both views for that pin, from the run with
BOUNDARY_DETAIL, differ at the spine's last driver in front of the engine pin::

  model  23.5   59.0   86.4  693.8 v spine_drop_111_41367/Y (BUFx4f_ASAP7_75t_L)
         16.2    0.9  301.5 ^ u_engine_4/clk (tf_engine)
                      298.7   slack (MET)
  flat   23.5   66.4   70.9  678.3 v spine_drop_111_41367/Y (BUFx4f_ASAP7_75t_L)
          1.6   20.7   90.4  768.7 v u_engine_4/input155/Y (BUFx2_ASAP7_75t_R)
                      286.9   slack (MET)

Both drive 23.5 fF, but in the flat view 23 fF of it lies behind 1.9 kΩ of wire inside the engine,
from the pin at y = 26.0 um to the port buffer input155 at y = 119.6 um, next to the item queue's
register. The model holds that wire as a lumped pin capacitance, so the driver takes 15.5 ps longer
into it. The model's own arc from the pin covers the wire's delay to the register, so the arrival
counts late, which is optimistic in hold and pessimistic in setup. The engine's clock pin adds about
1 ps the same way (20.5 ps against 19.4 ps through the last engine clock buffer). Sorted by the
wire resistance behind each input pin in the sign-off extraction, the hold differences without a
margin are:

=========================  =====  =============  =============  =============
wire behind the input pin  pins   SS             typical        FF
=========================  =====  =============  =============  =============
below 500 Ω                288    -1.0 to -0.9   -1.0 to -0.9   -1.0 to -0.8
500 to 1,000 Ω             24     -0.1 to +2.2   -0.2 to +2.0   -0.2 to +1.6
above 1 kΩ                 1,000  +1.5 to +11.8  +0.9 to +9.2   +0.5 to +6.1
=========================  =====  =============  =============  =============

The pins are those of the eight placements in functional mode, scan and reset pins aside. 125 of the
engine's 171 inputs other than clk have more than 1 kΩ behind the pin, and the first cell behind an
input stands a median of about 65 um and up to 106 um from its pin in the released DEF. Behind an
output it stands a median of about 3 um away. No Liberty arc can hold the wire's resistance, so the
views rule gives the model a hold margin by corner, slow 12, typical 10 and fast 7 ps
(``ENGINE_MODEL_HOLD_MARGINS`` in tools/engine.mk), each the worst difference above rounded up to
the next whole ps. Every hold check at an input grows by it and every early clock-to-output arc
shrinks by it, which also covers the outputs' worst of +1.7 ps. The same wires make the model up to
15.9 ps pessimistic in setup.

The cause lies in the engine's layout, which places each port buffer beside the registers that it
feeds and not at its pin. A layout with the buffers at the pins would leave the model only the clock
pin's difference of about 1 ps, and the margin could then go.

Release 1.0 model
-----------------

The release 1.0 model also differs from flat timing because it holds other wires. Its setup check at
cmb_data[56] at FF, for one, is 17.5 ps smaller than that of the model from the sign-off extraction
(-36.6 against -19.1 ps at zero slews), and it reads that pin of u_engine_3 11.4 ps optimistic in
setup.

Failing run
-----------

``make handoff-boundary-fault`` writes the model as release 1.0 did, from the engine's own
6_final.spef of the layout flow (63.6 pF) and without a margin, compares it and requires the
comparison to fail. It reproduced the release 1.0 model's table, and the target passed because the
comparison failed::

  model_vs_flat: FAIL, 11622 pin checks read more than 1 ps better with the model than flat, 0 have a path in the flat view only
  func    slow    setup   top to engine, registers        -10.8 to +8.9 (u_engine_3/cmb_data[56])  82
  func    slow    hold    top to engine, registers        -8.6 to +8.0 (u_engine_7/cmb_data[39])   843
  func    fast    hold    engine to top, registers        -0.2 to +3.2 (u_engine_4/res_data[85])   887
  handoff-boundary-fault: the comparison failed on the flow extraction's model, as it must

The views rules' own checks were seen to fail on three probes, made with the same rules and
ENGINE_SIGNOFF or ECO_SIGNOFF set on make's command line: with the sign-off extraction missing, with
the ECO engine's sign-off folder given for the frozen layout (its report lists the frozen DEF too, so
the digest passes, but 26 loaded nets have no wires in its extraction), and with the frozen sign-off
folder given for the ECO layout::

  engine-views: FAIL, .../probe_empty/parasitics/SS.spef is missing; run the engine's sign-off (make signoff-engine) before its views
  write_views: FAIL, 26 loaded drivers have no parasitics in .../signoff/tf_engine_eco/parasitics/SS.spef, such as u_fit_sequencer.context_entry1\[21\]$_DFF_P_/QN
  engine-views: FAIL, the sign-off in .../signoff/tf_engine did not read .../eco/6_final.def; run the engine's sign-off on this layout first

What was not run
----------------

The top's sign-off was not run with the new engine models, and no hand-off folder or top views were
written from them. The models' worst setup slack into the engines is 0.4 ps lower than release 1.0's
(25.0 against 25.4 ps at the clock gate of u_engine_7), so the top's sign-off must run again before
its figures stand for the new models. The top's own views are still written from the layout flow's
extraction, and no flat reference exists to compare them with. Hold at the typical corner is compared
although sign-off does not judge it. The engine layout was not changed, so the margin stays, and
the comparison has not yet run on the layouts of the next revision.

Release 1.1
-----------

Release 1.1 lays both levels out again (``runs/hold_cells.rst``), and its engine's data inputs
cmb_data and cmb_kind take a delay cell as port buffer. The comparison ran on the stage-by-stage
build of release 1.1 in the working tree's build folder, with NUM_CORES=4: the engine's and the
top's layouts (engine DEF sha256 ``f0b8e4d2a1168fbb...``, top ``43e68809d2bde48f...``), their
sign-off extraction from ``make signoff-engine`` and the top's figure checks, and the ECO build's
alike::

  make handoff-boundary                    # views with 12, 10 and 7 ps, at commit f5bb617: FAIL
  make engine-views handoff-boundary       # views with 17, 11 and 7 ps, at commit c7f5ba9: PASS
  make eco-engine-views eco-top top-flat-eco handoff-boundary-eco   # at c7f5ba9: PASS

With the margins of the first model (12, 10 and 7 ps) the comparison failed on 34 cmb_data pins at
the slow corner in each mode, up to 4.4 ps optimistic in hold (u_engine_7/cmb_data[56], the farthest
engine)::

  model_vs_flat: FAIL, 68 pin checks read more than 1 ps better with the model than flat, 0 have a path in the flat view only

Without a margin these pins read 16.4 ps better than flat timing at SS, 10.5 ps at the typical
corner and 6.5 ps at FF: the delay cell's delay follows the slew that the long input wire gives it,
and the model shows that wire to the driver as a lumped load. The views rule now adds 17, 11 and 7 ps
(``ENGINE_MODEL_HOLD_MARGINS`` in ``tools/engine.mk``). The top's synthesized netlist and its layout
were rebuilt with the new views and came out byte for byte the same (top DEF sha256 unchanged), since
the margins change only hold checks and early arcs. Both builds then pass::

  model_vs_flat: PASS, no pin reads more than 1 ps better with the model than flat

Ranges of model less flat slack per pin, over both modes and all three corners, in ps, and the pins
more than 1 ps optimistic in any run:

=================================  =====  =====  ==============  =====  ==============  =====  ==============  =====
class                              check  pins   12, 10, 7 ps    >1 ps  frozen, now     >1 ps  ECO, now        >1 ps
=================================  =====  =====  ==============  =====  ==============  =====  ==============  =====
top to engine, registers           setup  1,296  -19.1 to +0.8   0      -19.1 to +0.8   0      -19.1 to +0.8   0
top to engine, clock gate enables  setup  16     -2.4 to -0.9    0      -2.4 to -0.9    0      -2.4 to -0.9    0
reset, registers                   setup  8      +0.5 to +0.6    0      +0.5 to +0.6    0      +0.5 to +0.6    0
scan in, top ports                 setup  32     -1.8 to +0.8    0      -1.8 to +0.8    0      -1.8 to +0.8    0
engine to top, registers           setup  917    -3.0 to -1.0    0      -3.0 to -1.0    0      -3.0 to -1.0    0
engine to top, clock gate enables  setup  3      -1.5 to -1.2    0      -1.5 to -1.2    0      -1.5 to -1.2    0
scan out, top ports                setup  32     -2.4 to -1.1    0      -2.4 to -1.1    0      -2.4 to -1.1    0
top to engine, registers           hold   1,312  -18.8 to +4.4   34     -23.8 to -0.5   0      -23.8 to -0.5   0
reset, registers                   hold   8      -12.9 to -7.8   0      -17.9 to -7.8   0      -17.9 to -7.8   0
scan in, top ports                 hold   32     -13.1 to -5.8   0      -18.1 to -5.8   0      -18.1 to -5.8   0
engine to top, registers           hold   919    -10.9 to -4.5   0      -15.6 to -4.5   0      -15.6 to -4.5   0
engine to top, clock gate enables  hold   1      -10.8 to -6.0   0      -15.5 to -6.0   0      -15.5 to -6.0   0
scan out, top ports                hold   32     -11.2 to -5.7   0      -16.0 to -5.7   0      -16.0 to -5.7   0
=================================  =====  =====  ==============  =====  ==============  =====  ==============  =====

The worst slack of each class, at SS for setup and FF for hold in functional mode, in the frozen
build (model, flat): top to engine registers setup 111.8, 122.7 ps; top to engine clock gate enables
setup 58.5, 60.3 ps; engine to top registers setup 55.5, 57.0 ps; top to engine registers hold 79.6,
87.5 ps; scan inputs from top ports hold 12.9, 18.7 ps; engine to top registers hold 95.3, 101.2 ps.
The ECO build's differ by at most 0.4 ps.
