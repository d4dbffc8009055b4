Hold buffers in the final layouts
=================================

The layout flow's hold repair adds buffers whose instance names begin with ``hold`` (``hold7512``).
``scripts/hold_cells`` reads a final DEF and sorts these buffers by the pins that each one's output
net drives, so that a later layout can be compared with release 1.0 class by class. ``make
hold-cells`` runs it on the engine's and the top's final DEF of the build folder and writes
``build/hold_cells.tsv``, one row a level with the DEF's sha256.

Counting rules
--------------

The script takes each cell's class and pin directions from the kit's cell LEFs, the SRAM's LEF and,
for the top, the engine's abstract (``--lef``). It takes the registers from the kit's sequential
Liberty files: a register is a cell with a flip-flop or latch group.

- A placed cell is a component that is PLACED or FIXED and whose LEF class is CORE, tie cells
  included. Taps, fillers, decaps and macros (the SRAMs in the engine, the engines in the top) are
  not counted.
- A hold cell is a component whose name begins with ``hold``. Its output is its one pin of
  direction OUTPUT.
- Each pin that the output net drives is of one of five kinds: the SI pin of a register, an input of
  another hold cell, the D pin of a register, an input of ``fakeram_256x128``, or other (a logic
  input, a register's SE pin, an output port, an engine pin). A D pin is counted only on a register,
  because AND4 and NAND4 have a pin called D as well.
- A hold cell falls in a class only when every pin on its net is of that one kind. A net that
  drives pins of two or more kinds counts as other.

The last rule is the one that the release's figures need. In 1.0 every mixed net joins one named
kind with other logic: 10 in the engine (2 to an SI pin and an AO32 input, 8 to a hold cell and a
logic input) and 42 in the top (33 to a hold cell and an inverter, 5 to a hold cell and an AO32, 4 to
an SI pin and an inverter). Ranking the named kinds above other would move these out of other, for
example to 1,474 SI in the engine. No net in either layout mixes two named kinds, so these layouts
do not decide an order between them, and the script counts such a net as other too. The SRAM column
reads ``-`` for a layout without an SRAM.

The script stops with ``hold_cells: FAIL`` and exit code 1 when a line of the COMPONENTS, PINS or
NETS section cannot be parsed, when a section is missing, ends early or holds another number of
entries than its header gives, when a component's cell has no LEF macro, when a hold cell's output
net is missing or drives nothing, and when a pin's class cannot be decided (a pin without a
direction, a second driver or an input port on the net).

Release 1.0
-----------

The count ran at commit d3707f7 on the final DEFs of the release's clean-checkout run
(``runs/clean_signoff.rst``, run 4), with ``$R`` that run's build folder and the build folder of the
call itself set to a scratch folder, so that nothing was written beside either layout::

  make hold-cells BUILD_DIR=SCRATCH ENGINE_RESULTS=$R/tf_engine/flow/results/asap7/tf_engine/base \
    TOP_RESULTS=$R/top_flow/results/asap7/tf_top/base

The engine's DEF has sha256 ``aeb3aad99fc76e13...`` and the top's ``ca226f7041a4d64f...``, the
release's. Both levels were read in 8 s::

  hold_cells: tf_engine: 83,030 components, 34,361 placed cells, 2,380 hold cells, 37,648 nets
  hold_cells: tf_top: 130,601 components, 25,746 placed cells, 2,905 hold cells, 26,956 nets

=========  ============  ==========  =========  ===============  ========  ===========  =====
level      placed cells  hold cells  to an SI   to another hold  to a D    SRAM inputs  other
                                     pin        cell             pin
=========  ============  ==========  =========  ===============  ========  ===========  =====
tf_engine  34,361        2,380       1,472      433              285       46           144
tf_top     25,746        2,905       1,143      1,043            510       ``-``        209
=========  ============  ==========  =========  ===============  ========  ===========  =====

Of the top's other class, 150 hold cells drive only BUFx2 or BUFx4 inputs, and of the engine's, 71
drive only HB1 delay cells. Note that the build folder beside this working tree
held an earlier top layout at the time (sha256 ``f3e6a1906b64ccdd...``, 3,449 hold cells), so
``make hold-cells`` counts whatever layouts the build folder holds, and its TSV names them by
sha256.

``make hold-cells-fault`` runs the script on two faulty layouts in ``tests/cases/`` and passes only
when each fails with its expected message: a DEF cut off inside its nets, and a hold cell whose net
also reaches a register's output::

  hold_cells: FAIL, tests/cases/hold_cells_truncated.def ends inside its NETS section at line 18 (no END NETS)
  hold_cells: FAIL, hold_cells_undecided: net hold1_y of hold cell hold1 also reaches launch/QN of direction OUTPUT, so its class is undecided
  hold-cells-fault: PASS, both faulty layouts failed the count

With the second driver taken out of the second case, the count passes and the target fails
(``did not fail with 'so its class is undecided'``).

Release 1.1
-----------

The count ran on the re-laid-out levels of release 1.1, built from an empty folder with ``make
engine-gds``, ``make signoff-engine``, ``make engine-views`` (commit 23cca04) and ``make top-gds``
(commit 0aa05cf), all with NUM_CORES=4, then ``make hold-cells``. The engine's DEF has sha256
``f0b8e4d2a1168fbb...`` and the top's ``43e68809d2bde48f...``. The release run in a fresh clone
(``runs/release_1_1.rst``) built both again byte for byte, and its hold-cells step gave the same
table::

  hold_cells: tf_engine: 79,106 components, 31,950 placed cells, 439 hold cells, 35,234 nets
  hold_cells: tf_top: 127,659 components, 23,392 placed cells, 735 hold cells, 24,602 nets

=========  =======  ============  ==========  =========  ===============  ========  ===========  =====
level      release  placed cells  hold cells  to an SI   to another hold  to a D    SRAM inputs  other
                                              pin        cell             pin
=========  =======  ============  ==========  =========  ===============  ========  ===========  =====
tf_engine  1.0      34,361        2,380       1,472      433              285       46           144
tf_engine  1.1      31,950        439         116        20               187       51           65
tf_top     1.0      25,746        2,905       1,143      1,043            510       ``-``        209
tf_top     1.1      23,392        735         17         88               575       ``-``        55
=========  =======  ============  ==========  =========  ===============  ========  ===========  =====

Over the whole design (the top and eight engines) the hold cells fall from 21,945 to 4,247 and the
placed cells from 300,634 to 278,992. The targets were at most 900 hold cells in the engine and
1,200 in the top.

What changed, and the cause of what remains:

- SI pins. The chains are stitched again after the clock tree, in the order of a walk of the tree
  from its root (``flow/common/scan_order.tcl``, described in the specification under Clocks, modes
  and scan), so that a flop captures its scan input no later than the flop that launches it. The
  engine's 116 and the top's 16 that remain are hops where the walk must leave a branch for one
  whose arrival is later by more than the tolerance of 3 ps, mostly between the accumulator bank's
  rows and the lanes behind different clock gates, and at the top the hops into the engines' scan
  inputs. A first order by a sliding window over the arrivals left 702 tree-stage hold buffers in the
  engine at the clock tree stage; the tree walk was kept.
- D pins, sorted by the register that each one feeds (a one-off reading of the same DEFs' nets, not
  one of the project's scripts). In the engine: the fit sequencer's issue_place (59), fit_coordinates (29) and issue_valid (3), the
  item queue's two entries (46), the accumulator rows (26), the chi-square unit's squares (16) and
  the result queue (6), all short register-to-register paths whose capturing register lies on a
  later branch. At the top: the duplicate filter's storage shift (214), the hit input's skid (160)
  and main (69) registers, the spine merge's track registers (60) and the track output (55). The hit
  input's port minimum delay of 0 counts from a register at the mean arrival, and with 5% derates
  on the top's tree of about 270 ps at FF the early and late arrivals part by more than the port
  delay cell covers. A trial that clocked the engine's port registers one tree stage earlier raised
  the engine's hold cells from 556 to 983 (D from 224 to 468) on an intermediate layout, and was
  dropped.
- Another hold cell. Strings of delay cells where one is not enough, most of the top's on the hit
  input.
- SRAM inputs. The SRAM's 50 ps hold time at every corner: 51, against 46 in release 1.0.
- Other. Logic inputs, scan enables, engine pins and nets that drive more than one kind.

The data inputs with a zero minimum delay (the engine's cmb_data and cmb_kind, the top's hit_data)
have an HB4xp67 delay cell as their port buffer (``flow/common/port_delay.tcl``), which serves every
register that the bit reaches, in place of one hold buffer per register.
