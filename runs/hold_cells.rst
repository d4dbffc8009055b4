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

The figures after the re-layout of both levels are added here by the revision's runs.
