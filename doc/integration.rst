Seedsnipe-TF integration notes
==============================

``tf_top`` is a hard macro of 294.894 x 614.25 um in ASAP7. It holds eight placements of the fit
engine ``tf_engine`` (137.43 um square, four SRAMs each), the shared logic in a band along the south
edge and the register port's reg_clk side in a band along the north edge. Every signal pin is on the
die edge, and the supplies are fed from the package's bumps through the core's own grid up to M9.
These notes tell you how to place, supply, clock and test the core, and how far its timing views
can be trusted. The ports and registers are in the interface document (interface.rst), the
derivation of the sizes and budgets in the specification (specification.rst).


Hand-off files
--------------

``make handoff`` writes one folder, ``build/handoff/``, for both levels and both builds. ``frozen``
is the signed-off design and ``eco`` the same layout with the late change in every engine
(specification, Late change).

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - file (LEVEL is tf_engine or tf_top, BUILD frozen or eco)
     - content
   * - ``LEVEL_BUILD.gds``
     - layout; the top's GDS contains the engines of its build
   * - ``LEVEL_BUILD.lef``
     - abstract: outline, pins, supply pins and blockages
   * - ``LEVEL_BUILD_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - Liberty timing model of the whole level, one per corner, functional mode; the engine's with a
       hold margin
   * - ``LEVEL_BUILD.v``
     - netlist, without fill, tap and decap cells
   * - ``LEVEL_BUILD_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - parasitics of the level's own wires; the engine's are its sign-off extraction
   * - ``LEVEL_BUILD.func.sdc``, ``LEVEL_BUILD.shift.sdc``
     - constraints of each mode, as read against the routed clock tree
   * - ``LEVEL_BUILD.odb``, ``LEVEL_BUILD.def``
     - layout database and its DEF
   * - ``LEVEL.pin_order.txt``
     - pins as placed, with edge, layer and place along the edge
   * - ``LEVEL.port_budgets.txt``
     - port budgets of each mode, held against the constraints when written
   * - ``LEVEL.scan_chains.txt``
     - every scan chain as laid out, flop by flop in shift order, with its polarity; written from
       the ECO build's final layout and checked against its netlist when written
   * - ``MANIFEST.tsv``
     - every file with its size, sha256, the commit of the checkout that wrote the folder, and its
       source

The ECO build keeps the outline, every pin and the limits, and the target checks this as it writes
the folder: the engine's outline and pin order, the top's pin order, both levels' budgets and their
scan chains must be the same in both builds, or it fails. It fails too when any input is missing or empty. The SRAM
(``fakeram_256x128``) is the kit's macro, and its views are not copied.


Outline and blockages
---------------------

The abstract blocks M1 to M9 and the threshold-voltage layers over the whole outline, so you can
route nothing over the core and place nothing inside it. The core's pins sit on its edge, so you
reach them from outside the outline.

.. list-table::
   :header-rows: 1
   :widths: 20 25 25 30

   * - level
     - outline
     - blocked
     - pins
   * - tf_top
     - 294.894 x 614.25 um
     - M1 to M9
     - signals on M4 (west, east) and M5 (south, north); supplies on M1, M2 and M8
   * - tf_engine
     - 137.43 x 137.43 um
     - M1 to M6
     - every signal on M4 on the east edge; supplies on M6 straps

Only the top is placed at the chip level. The engine's views are handed over for analysis and for
a rebuild of the top.


Pins
----

The south edge belongs to the links, in the link block's lane order. The north edge holds the
register port and the test controls, and the west and east edges hold the scan pins, each chain's
pins beside its ends. ``tf_top.pin_order.txt`` gives every pin's place, generated from the routed
DEF by ``scripts/top_pin_order.tcl``.

.. list-table::
   :header-rows: 1
   :widths: 10 36 8 46

   * - edge
     - pins, in order
     - layer
     - place along the edge (um from the west or south corner)
   * - south
     - hit_valid, hit_ready, hit_data[0] to [159]
     - M5
     - 3.516 to 142.860
   * - south
     - clk, rst_n
     - M5
     - 146.508, 148.284
   * - south
     - trk_valid, trk_ready, trk_data[0] to [111]
     - M5
     - 151.452 to 291.852
   * - north
     - reg_clk, reg_rst_n, reg_req, reg_write, reg_addr[0:15], reg_wdata[0:31], reg_ack,
       reg_rdata[0:31]
     - M5
     - 3.516 to 141.420
   * - north
     - scan_in[39], scan_out[39], scan_en, test_mode
     - M5
     - 143.916, 144.444, 151.452, 152.412
   * - west
     - scan_in and scan_out of chains 32 to 35
     - M4
     - 1.644 to 24.300
   * - west
     - chains 0 to 15, four in and four out for each engine row
     - M4
     - about 164.4, 311.2, 458.1 and 605.0, each group 4.7 um long
   * - east
     - scan_in and scan_out of chains 36 to 38
     - M4
     - 2.172 to 23.772
   * - east
     - chains 16 to 31, as on the west edge
     - M4
     - as on the west edge

The engine's pins, all on its east edge, are listed in ``tf_engine.pin_order.txt``. The east column
places the engine mirrored, so all eight placements share that list.


Routing layers
--------------

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - layers
     - use inside the core
     - free to you
   * - M1, M2
     - cell rails and followpins, short signal wires
     - outside the outline only
   * - M3 to M7
     - signals, up to M6 in the engines and M7 in the top, with the result buses on M7 over the
       engine columns, and supply strap pairs on M7 every 5.4 um
     - outside the outline only
   * - M8
     - supply strap pairs every 10 um, 1.6 um wide, east to west
     - outside the outline only
   * - M9
     - supply straps, two 1.6 um straps under every bump pad column of a rail, south to north
     - outside the outline only
   * - Pad and above
     - not used
     - the bump pads over the core

The core leaves no metal layer free over its area. Your package connects to it only through bump
pads on the M9 straps.


Power and bumps
---------------

The core has one supply pair, VDD and VSS, at 0.7 V. The abstract shows them as the ends of the M8
straps and the M1 and M2 rails at the die edges, but the grid is meant to be fed from above. The
package is assumed to place 16 um bump pads on a 50 um grid for each rail, the rails offset by half
a step in both directions, and the core's M9 straps run under every pad column of their rail.

.. list-table::
   :header-rows: 1
   :widths: 12 28 28 12 20

   * - rail
     - pad centres in x (um)
     - pad centres in y (um)
     - pads
     - feed points
   * - VDD
     - 9.9 + 50 i, i = 0 to 5
     - 19.6 + 50 j, j = 0 to 11
     - 72
     - 8 a pad, 576
   * - VSS
     - 34.9 + 50 i, i = 0 to 5
     - 44.6 + 50 j, j = 0 to 11
     - 72
     - 8 a pad, 576

``signoff/tf_top.power.toml`` lists the feed points on M9, across each pad, and is generated from
the outline by ``make top-bumps``. If your package's pads differ, the drop below no longer holds.

The specification allows a static drop of 3% of the supply on each rail, shared as 0.5% inside
the engine, from its M6 supply pins, and 2.5% in the top's grid, from the feed points to the
engines' pins. It gives the whole 3% to the core, so none of it is budgeted for the package or the
chip above the bumps, and the drop there must come out of your own budget. The signed-off layouts
use less than their shares. The figures come from the release run of release 1.1 at commit 65b9997
(``make signoff NUM_CORES=4 CI_CORES=11`` in a fresh clone, runs/release_1_1.rst), each the worse
rail of its level's report.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - part
     - share
     - measured
     - run
   * - engine, inside
     - 0.5%
     - 0.30% (2.1 mV)
     - engine sign-off, release run
   * - top grid, feed points to the engines' pins
     - 2.5%
     - 1.81% (12.7 mV)
     - top sign-off, release run
   * - together
     - 3.0%
     - 2.11%
     -

The 0.89% between the measured 2.11% and the 3% (about 6.2 mV) is margin of the core, not an
allowance. If you need part of it for the package, the sign-off command's drop check must be run
again with your pads as feed points. Each SRAM is counted at the specification's 2.5 mW, because
the SRAM has a typical view only, so the drop figures are estimates.


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 20 20 48

   * - clock
     - func
     - shift
     - pin
   * - clk
     - 0.8889 ns (1.125 GHz)
     - 10 ns
     - south edge, centre; trunk up the spine
   * - reg_clk
     - 20 ns (50 MHz), asynchronous to clk
     - 10 ns
     - north edge, west end

The constraints take 27 ps of setup and 8 ps of hold uncertainty on both clocks. clk runs up the
spine as a trunk, with its buffers in the channel, and the top's tree is balanced against the
engines' own insertion delay. Each engine's clock pin is then driven through three more tree
buffers beside it, so the engines take the clock about 50 ps later than the top's registers at SS
(49.7 ps through the three buffers of u_engine_5, timed with the top's sign-off extraction of
release 1.1), and the 16 registers that launch the spine's control paths into the engines (the
dispatcher's valid and the merge's ready) take theirs one tree stage earlier than the rest. This
gives the spine's paths into the farthest engines (cmb_valid and res_ready) their setup margin, and
is paid for by the paths out of the engines, which keep about 55 ps.

The timing models carry the insertion delay from the clock pin to the registers as clock tree arcs,
early and late with the constraints' 5% derates. The table gives the rising arcs at a clock pin slew
of 0 from ``tf_top_frozen_slow.lib`` and ``tf_top_frozen_fast.lib`` of release 1.1's hand-off folder,
which ``make handoff`` wrote from the layouts of its stage-by-stage build (checkout fdb7889, design
freeze c7f5ba9). The ECO build's
``tf_top_eco`` files carry the same arcs. At a slew of 160 ps the arcs are about 20 ps longer at SS,
so take them at your own slew from the files.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - clock
     - corner
     - early (ps)
     - late (ps)
   * - clk
     - SS
     - 366
     - 478
   * - clk
     - FF
     - 234
     - 307
   * - reg_clk
     - SS
     - 77
     - 86
   * - reg_clk
     - FF
     - 51
     - 57

Balance your clock to the core against the arcs. The port budgets below already count from the mean
arrival at the core's port registers, so the insertion delay is not part of them.


Resets
------

rst_n resets the core on clk, and reg_rst_n the register port on reg_clk. Both are active low,
independent and asynchronous at the pin. Each enters a two-stage synchronizer in every clock domain
that it resets, which clears at once and releases after two edges of that clock, so you need no
timing between the reset pins and the clocks. Hold each reset low for at least as long as the
interface asks (doc/interface.rst, Resets). hit_ready, trk_valid and reg_ack fall as soon as their
reset pin falls. The specification (Resets) gives what each reset clears and keeps.

The constraints bound the path from each reset pin to its synchronizers to one clk period and check
no hold on it. The paths that must act at once, through the synchronizers' asynchronous clears to
the gates of the three outputs, are bounded to the output's budget plus one clk period and timed by
the project's flat timing (``make top-flat``, a step of the release run):

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - from
     - to
     - bound (ns)
     - slack at SS (ps)
     - slack at FF (ps)
   * - rst_n
     - hit_ready
     - 1.2439
     - 97.7
     - 418.1
   * - rst_n
     - trk_valid
     - 1.2889
     - 105.6
     - 423.8
   * - reg_rst_n
     - reg_ack
     - 10.8889
     - 397.0
     - 620.7

The gate that closes reg_ack stands in the north band with the reg_clk flops, so this path stays
near the north edge. In shift mode test_mode bypasses every synchronizer, and the tester must hold
both resets high while it shifts.


Scan and test pins
------------------

The core has full scan with 40 chains, each on one clock, with no lockup latches. In shift mode
scan_en and test_mode are high and every clock runs at 10 ns. scan_en also opens every clock gate,
and test_mode selects the reset bypass. Both must be low in functional mode. scan_en is timed at the
shift period with 3 ns outside the core, so the tester can switch it between shift and capture at
that budget. Every scan flop drives the chain from its inverting output, so a chain inverts once for
each flop and inverter on it. The chain lengths are those that the scan stitch step of each level's
layout flow reported in the release run of release 1.1, the same as in release 1.0: the chains are
stitched again along the clock tree after it is built, with their lengths kept, so the synthesized
netlist's order is stale.

Take each chain's order and polarity from ``tf_engine.scan_chains.txt`` and
``tf_top.scan_chains.txt``. ``scripts/scan_chains`` writes them from the final layouts and checks them
against the hand-off netlists. Each file is tab-separated. Lines that begin with ``#`` give the
level, each layout that was read with its sha256 (the top's first, then the engine's) and each
chain's length and polarity. A header row follows, then one row for each element of each chain.
Some engine chains pass through pairs of inverters, which cancel.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - column
     - content
   * - chain
     - chain number, the index of its scan_in and scan_out bit
   * - position
     - 0 for the scan input, 1 to N for the flops in shift order from the scan input, N + 1 for the
       scan output
   * - kind
     - scan_in, flop or scan_out
   * - name
     - the port, or the flop's instance name as the netlist gives it, an engine's flops with the
       placement's name in front (``u_engine_3/lanes[0].u_lane.digit_one[0]$_DFF_P_``)
   * - to_scan_in
     - ``same`` or ``inverted``: the bit that the flop captures at SI (or the bit at scan_out)
       against the bit applied at scan_in; ``-`` on the scan_in row
   * - to_previous
     - the same against the bit held by the element before it

.. list-table::
   :header-rows: 1
   :widths: 16 12 44 28

   * - chains
     - clock
     - contents
     - flops each
   * - 0 to 31
     - clk
     - chain 4e + c is chain c of engine e, passed straight through
     - 1,353 or 1,354
   * - 32 to 38
     - clk
     - the top's clk flops in the south band
     - 571 or 572
   * - 39
     - reg_clk
     - the top's reg_clk flops in the north band
     - 85


Port budgets
------------

Each budget is the delay outside the core, counted from the mean clock arrival at the core's port
registers. Your side must deliver an input within its maximum delay after that arrival, and must
take an output at its maximum delay before the next one. Every minimum is 0, so no hold padding is
needed at the hit inputs. The budgets assume the driver and load given, each port driven by
``BUFx4_ASAP7_75t_L``. ``tf_top.port_budgets.txt`` gives every port, with a bus on one line where
its bits agree. It is generated by ``scripts/port_budgets`` from signoff/tf_top.toml and held
against the constraints.

.. list-table::
   :header-rows: 1
   :widths: 30 14 16 16 24

   * - ports
     - clock
     - func maximum
     - shift maximum
     - load (func)
   * - hit_valid, hit_data, hit_ready
     - clk
     - 0.355 ns
     - 3 ns
     - 5 fF
   * - trk_valid, trk_data, trk_ready
     - clk
     - 0.4 ns
     - 3 ns
     - 10 fF
   * - reg_req, reg_write, reg_addr, reg_wdata, reg_ack, reg_rdata
     - reg_clk
     - 10 ns
     - 3 ns
     - 5 fF
   * - scan_in[0:38], scan_out[0:38]
     - clk
     - 0.2667 ns
     - 3 ns
     - 5 fF
   * - scan_in[39], scan_out[39]
     - reg_clk
     - 6 ns
     - 3 ns
     - 5 fF
   * - scan_en
     - clk
     - held low
     - 3 ns
     - 5 fF
   * - test_mode
     - clk
     - held low
     - held high
     -
   * - rst_n, reg_rst_n
     - clk, reg_clk
     - asynchronous
     - held high
     -

The engine's own budgets (``tf_engine.port_budgets.txt``) are 0.45 ns outside on every port in
func and 3 ns in shift. They matter only if you rebuild the top.


What the models leave out
-------------------------

* The Liberty models hold functional mode only. Time scan shift with the netlist, parasitics and
  shift constraints.
* The models carry timing only, no power. Their area attribute is the cell area (89,256 um² for the
  top in the release's views), not the outline: take the outline from the LEF.
* The SRAM has a typical view only. Its delays are derated by 10% each way inside the engine's
  models, and its power is the specification's 2.5 mW, so every SRAM figure is an estimate.
* Path exceptions with -through or -to are left out of the models, so the core's clk to reg_clk
  bounds are missing from them. No such path reaches a port.
* The models have no arc from a reset pin through the synchronizers' clears to hit_ready, trk_valid
  or reg_ack, because the views are written in sign-off mode, in which the timer does not trace the
  clears and the constraints leave those bounds out. The bounds and their slack are given under
  Resets.
* ASAP7 has one set of extraction rules, so the three SPEF files of a level are the same extraction.
  No crosstalk is analysed.
* The engine's models and parasitics hold the engine's wires as its sign-off extraction gives them
  (59.0 pF of wire capacitance, 59.4 pF in the ECO build), the same files that flat timing reads.
  The top's models hold the top's wires as the layout flow extracted them.
* A model holds the wire between a pin and the first cell behind it as a lumped pin capacitance,
  which your driver sees without the wire's resistance. The engine's inputs have long such wires, so
  its models carry a hold margin (next section).


Engine model against flat timing
--------------------------------

The top was signed off with the engines as Liberty models, and you can time it the same way. The
engine's models are written from its routed database with the wires of its sign-off extraction, one
corner in each session, from the functional constraints without port drivers. Each model carries a
hold margin of 17 ps at the slow, 11 ps at the typical and 7 ps at the fast corner: every hold check
at an input is longer, and every early clock-to-output arc shorter, by the margin. The margin stands
for the wires between the engine's input pins and its port buffers. In release 1.0's layout most of
these buffers stood next to the registers that they feed, a median of 65 um and up to 106 um from
their pins, and 125 of the 171 inputs had more than 1 kΩ of wire behind the pin in its sign-off
extraction. The model shows such a wire to your driver as a lumped load of up to 23 fF, which the
driver takes longer to charge than the real, resistive wire. In release 1.1 the data inputs cmb_data
and cmb_kind have a delay cell as port buffer, whose delay follows the slew that the wire gives it,
so the difference is largest at the slow corner. Without the margin the model read hold up to 16.4 ps
better than flat timing at SS, 10.5 ps at the typical corner and 6.5 ps at FF on the layouts of
release 1.1 (11.8, 9.2 and 6.1 ps on release 1.0's).

Every setup check at an input is longer by 3 ps at the typical and the fast corner (none at the
slow corner, whose view the top's flow closes setup on). The model holds the wire of the engine's
clock pin as a lumped load too, so it takes the clock about 1 ps late and reads setup on inputs with
short wires slightly better than flat timing; in the wide top u_engine_2/scan_in[2] read 1.1 and 1.0
ps better at the typical and fast corner without the margin. scan_en's setup checks are longer again,
by the engine's largest clock insertion at the corner (188.9, 141.5 and 117.6 ps at the slow,
typical and fast corner in the base and ECO engine, 187.6, 140.4 and 114.3 ps in the memory
derivative's). The top's shift constraints bound scan_en's paths across the clocks by
``set_max_delay -ignore_clock_latency``, which in flat timing takes no credit for the engine's clock
tree, while a setup check at the pin has that tree's latency folded in: without the insertion the
model read scan_en 12.4 to 60.2 ps better than flat timing in the base build and up to 93.2 ps in
the wide top. With it the model is pessimistic at scan_en by about the spread of the engine's clock
arrivals, with more than 5 ns of slack in shift. The model's header comment states every margin.

``make handoff-boundary`` checks the models against flat timing on the signed-off layouts, and fails
when any engine pin reads more than 1 ps better with the model. Every engine pin of every placement is
timed twice through the top's sign-off netlist and parasitics: with the engine's model, and flat with
the engine's sign-off netlist and parasitics in each placement. Setup and hold are read at each of
the three corners in both modes. Both views read the top's constraints as the model view reads them,
because the port budgets count from a register that stands for the mean clock arrival over the
registers. Read with the engines flat, that mean takes in the engines' registers and picks a
register inside an engine, which is no property of the model. A pin's class follows its function and what its worst flat
path reaches across the boundary. test_mode has no path in either view, because both modes hold it
constant. scan_en has paths in shift mode only, and rst_n only in functional mode.

The table gives the ECO build's run on the layouts of release 1.1 (``make handoff-boundary-eco``
on the stage-by-stage build, design freeze c7f5ba9, runs/engine_model.rst). The worst slack is at
the corner that sign-off judges (setup at SS, hold at FF, functional mode), and the range is over all
three corners and both modes. The frozen build's run (``make handoff-boundary``) moves no worst slack
by more than 0.4 ps and no range at all.

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 13 13 18 10

   * - class
     - check
     - pins
     - worst model (ps)
     - worst flat (ps)
     - model less flat, range (ps)
     - over 1 ps
   * - top to engine, registers
     - setup
     - 1,296
     - 111.8
     - 122.6
     - -19.1 to +0.8
     - 0
   * - top to engine, clock gate enables
     - setup
     - 16
     - 58.1
     - 60.1
     - -2.4 to -0.9
     - 0
   * - reset, registers
     - setup
     - 8
     - 131.6
     - 131.1
     - +0.5 to +0.6
     - 0
   * - scan in, top ports
     - setup
     - 32
     - 159.6
     - 159.0
     - -1.8 to +0.8
     - 0
   * - engine to top, registers
     - setup
     - 917
     - 55.1
     - 56.6
     - -3.0 to -1.0
     - 0
   * - engine to top, clock gate enables
     - setup
     - 3
     - 69.0
     - 70.5
     - -1.5 to -1.2
     - 0
   * - scan out, top ports
     - setup
     - 32
     - 102.3
     - 103.8
     - -2.4 to -1.1
     - 0
   * - top to engine, registers
     - hold
     - 1,312
     - 79.6
     - 87.5
     - -23.8 to -0.5
     - 0
   * - reset, registers
     - hold
     - 8
     - 111.7
     - 119.5
     - -17.9 to -7.8
     - 0
   * - scan in, top ports
     - hold
     - 32
     - 12.9
     - 18.7
     - -18.1 to -5.8
     - 0
   * - engine to top, registers
     - hold
     - 919
     - 95.4
     - 101.3
     - -15.6 to -4.5
     - 0
   * - engine to top, clock gate enables
     - hold
     - 1
     - 233.8
     - 239.8
     - -15.5 to -6.0
     - 0
   * - scan out, top ports
     - hold
     - 32
     - 131.9
     - 137.8
     - -16.0 to -5.7
     - 0

The model reads no pin more than 0.8 ps better than flat timing. That residue is in setup on the pins
with short wires, and comes from the engine's clock pin, whose own wire the model also holds as a
lumped load, so the model takes the clock about 1 ps late. On inputs with long wires the model is
pessimistic in setup by up to 19.1 ps, for the same reason that it needs the hold margin, and the
margin makes it pessimistic in hold by up to 23.8 ps. Time with
the model as it is: you need no further margin on paths into and out of the engines.

The models of release 1.0 were written from the layout flow's own extraction (63.6 pF of wire
capacitance against the sign-off extraction's 59.0 pF) and had no margin. The same comparison reads
the frozen build's up to 11.4 ps optimistic in setup on 228 pins and up to 8.0 ps in hold on 1,899
of the 2,304 timed pins, and the ECO build's alike (runs/engine_model.rst). Replace any engine model
from release 1.0 with the current one.

The project's flat timing (``make top-flat``) ends paths at the clock gates' enables and the SRAMs'
inputs as well as at register data pins, and on release 1.1's layouts it reads the frozen build's
worst top-to-engine setup path at +60.3 ps, as the frozen build's comparison does.


ECO build
---------

The ECO build changes only the chi² verdict inside each engine, with spare cells, and keeps the
outline, every pin and the limits. Its top is the frozen top's layout with the ECO engine inside,
so its abstract, netlist, parasitics and constraints are the frozen top's, and its Liberty models
differ only where the engine's do. Use the ``eco`` files of one build together, and never mix an
``eco`` engine with a ``frozen`` top.

In the release run of release 1.1 the changed engine passed its own sign-off as a release, with
+29.2 ps of setup at SS and +13.8 ps of hold at FF (+29.3 and +13.8 ps in the frozen engine) and the
same drop of 0.30%. Its boundary timing in the top differs from the frozen engine's by at most
0.4 ps in the worst slack of each class (Engine model against flat timing). The ECO top then passed
its own release sign-off with +55.3 ps of setup at SS (+55.7 ps in the frozen top), +12.5 ps of hold
at FF and the same drop of 1.81% (12.7 mV) in the top's grid.


The 1.25 GHz grade
------------------

The 1.25 GHz grade is the same core clocked at 0.8 ns instead of 0.8889 ns, with the late change
built in (specification, Speed grade at 1.25 GHz). reg_clk and scan shift keep 20 ns and 10 ns, the
link and register-port budgets stay 0.355, 0.4 and 10 ns, and the clk scan pins get 30% of the
shorter period (0.24 ns in func). The outline, the pins and their order, the grid, the bumps and
the scan chain structure are release 1.1's at both levels, and the grade's hand-off fails unless
both pin orders equal the committed ones (``doc/tf_engine_pin_order.txt``,
``doc/tf_top_pin_order.txt``).

Build it from a clean checkout with ``make signoff-1250mhz`` and write its folder with ``make
handoff-1250mhz``. The folder is ``build/1250mhz/handoff`` and holds the same kinds of files as
release 1.1's frozen build, named ``tf_engine_1250mhz`` and ``tf_top_1250mhz`` (for example
``tf_top_1250mhz_slow.lib``, ``tf_top_1250mhz.func.sdc``, ``tf_engine_1250mhz.scan_chains.txt``), with
its own ``MANIFEST.tsv``. The grade has one build, so there are no ``frozen`` or ``eco`` names.

What differs for the integrator:

- Take the grade's timing models, clock arcs and figures from its own views and sign-off runs, not
  from the tables above, which are release 1.1's. Never mix grade files with release 1.1 files.
- trk_data and the engine's res_kind and res_data leave through a 2:1 multiplexer on a select
  register, and can change while their valid is low (doc/interface.rst, Valid/ready links).
- The grade's top flow derives its link-port offset from the whole design's mean clock arrival and
  writes it to ``link_port_offset.txt`` among the top flow's reports, where release 1.1 keeps a
  measured 35 ps. On the grade's release layout it is 36.0 ps (whole design 476.8 ps over 48,243
  clk registers, the top's own 440.8 ps over 4,923).
- The engine's port budgets are release 1.1's: 0.45 ns outside for every functional port, counted
  from the mean arrival at the port registers, and 30% of the 10 ns period in shift. At 0.8 ns that
  leaves 0.323 ns inside the engine. They were not derived again from the grade's placed top, so
  take the boundary paths' margins from flat timing, not from the budgets.
- The grade engine's Liberty model carries the margins of every engine model (Engine model against
  flat timing): hold margins of 17, 11 and 7 ps at the slow, typical and fast corner, setup margins
  of 3 ps at the typical and fast corners, and scan_en's clock insertion. The setup margins were set
  for the grade first: without them its model read setup up to 1.5 and 1.8 ps better than flat
  timing on cmb_data of the farthest engine. Its header comment states every margin. It is compared
  with flat timing on every boundary pin by ``make GRADE=1250mhz handoff-boundary``.
- The grade adds one cycle in the merge: 31 and 36 cycles from hit to track without contention,
  against 30 and 35.


The wide outline
----------------

The wide outline (release 1.3) is release 1.1's design for a floorplan that leaves the core a slot
along the serial links of at most 600 um east to west and 330 um south to north, with the links on
the south edge (specification, Wide outline (release 1.3)). Function, clock, constraints, port
budgets, the synthesized top and the engine are release 1.1's: the engine is the released ECO
engine, whose GDS, LEF, Liberty, netlist and DEF are those of release 1.1's ECO build, and the wide
hand-off stops unless the engine's DEF has release 1.1's digest (``runs/release_1_1.sha256``).

Build it from a clean checkout with ``make released-engine`` and then ``make signoff-wide`` (or both
releases' identities as well with ``make release-1-3``); write its folder alone with ``make
OUTLINE=wide handoff``. The folder is ``build/wide/handoff``: the top's files are named
``tf_top_wide`` (``tf_top_wide.gds`` merged with the engine's layout, ``tf_top_wide.lef``,
``tf_top_wide.v``, ``tf_top_wide_slow.lib``, ``tf_top_wide_slow.spef``, ``tf_top_wide.func.sdc``,
``tf_top_wide.odb``, ``tf_top_wide.pin_order.txt``, ``tf_top_wide.port_budgets.txt``,
``tf_top_wide.scan_chains.txt``), the engine's are release 1.1's ECO views under their ECO names
(``tf_engine_eco.*``), and ``MANIFEST.tsv`` gives each file's commit and sha256.

What differs for the integrator:

- Outline: 589.788 x 329.130 um (194,117 um2). Engines stand in four columns of two rows:
  ``u_engine_0`` and ``u_engine_1`` at x 5.222 (R0), ``u_engine_2`` and ``u_engine_3`` at 152.652
  (MY), ``u_engine_4`` and ``u_engine_5`` at 299.882 (R0), ``u_engine_6`` and ``u_engine_7`` at
  447.312 (MY), rows at y 34.56 and 181.44. Spines W (142.652 to 152.652) and E (437.312 to
  447.312), the middle channel (290.082 to 299.882) and the row channel (171.99 to 181.44) are plain;
  the south band is 34.56 um and the north band 10.26 um. The same blockage rules as release 1.1
  apply: nothing of the chip routes over the core below M8.
- Pins: the south edge carries release 1.1's pins in release 1.1's order and pitch, each 147.456 um
  east of its release 1.1 place, so the link block's lanes meet them as before (hit_valid at x
  150.972, trk_data[111] at the east end of the group). The register port stays on the north edge
  west of spine W; the chains of the engines in columns 1 and 2 come out on the north edge beside
  their spine, chain 39 and the test pins beside the middle channel, and the engine chains of columns
  0 and 3 and the top's chains 32 to 38 on the west and east edges. ``doc/tf_top_wide_pin_order.txt``
  lists every pin as placed and is checked against the layout by the hand-off.
- Bumps: the same 16 um pads on a 50 um grid per rail, the pattern centred on the die: 84 VDD and 66
  VSS pads, the first VDD pad at (19.9, 14.6) um and the first VSS pad at (44.9, 39.6) um; their feed
  points are ``signoff/tf_top_wide.power.toml``. The grid is release 1.1's (M7 pairs every 5.4 um,
  M8 pairs every 10 um, M9 straps under the pads).
- Clock: clk enters at the south centre and runs along the band to each spine's foot and up the
  spines. Each engine's clock pin is driven through three tree buffers beside it, as in release 1.1.
  The top flow derives its link-port offset from the whole design's mean clock arrival and writes it
  to ``link_port_offset.txt`` among the top flow's reports, where release 1.1 keeps a measured 35
  ps; on the wide layout it is 51.9 ps (whole design 460.2 ps over 47,313 clk registers, the top's own
  408.3 ps over 4,009, all at SS in the flow). Take insertion delays and clock arcs from the wide
  top's own views, not from release 1.1's tables above.
- Timing views: take the wide top's models, parasitics and figures from its own views and sign-off
  run. The engine's Liberty model is the ECO engine's model with the margins of every engine model
  (hold 17, 11 and 7 ps, setup 0, 3 and 3 ps, and scan_en's clock insertion), compared again with
  flat timing in this top on every boundary pin by ``make OUTLINE=wide handoff-boundary``.
- Latency and rate are release 1.1's (30 and 35 cycles, 571.4 combinations per 1,000 cycles): the
  merge did not take the register that the outline option allows.


The memory derivative
---------------------

The memory derivative (release 1.4) is release 1.1's design with the late change, at 1.125 GHz,
whose engines each hold two of the kit's 256 x 256 SRAMs (``fakeram7_256x256``) in place of four
256 x 128 SRAMs (specification, Memory derivative (release 1.4)). The chip then holds 16 SRAM
instances instead of 32, with the same bits. Function, ports and pin order, constraints, port budgets,
latency and rate are release 1.1's. The derivative engine keeps release 1.1's ECO engine's abstract
byte for byte, so the top is release 1.1's frozen top, its netlist and its routed database (top DEF
sha256 ``43e68809...``), with only the GDS merged again with the derivative engine.

Build it from a clean checkout with ``make frozen`` (release 1.1's frozen levels, which the
derivative's top takes) and then ``make signoff-sram256``, or everything with the releases'
identities as well with ``make release-1-4``; write its folder alone with ``make MEMORY=sram256
handoff``. The folder is ``build/sram256/handoff`` and holds the same kinds of files as the grade's,
named ``tf_engine_sram256`` and ``tf_top_sram256`` (for example ``tf_engine_sram256_slow.lib``,
``tf_top_sram256.gds``, ``tf_engine_sram256.scan_chains.txt``), with its own ``MANIFEST.tsv`` giving
every file's commit and sha256.

What you change against release 1.1's ECO build is the engine's views only: take
``tf_engine_sram256.gds``, ``.v``, ``_slow.lib``, ``_typical.lib``, ``_fast.lib``, the parasitics and
the mode constraints in place of ``tf_engine_eco``'s, and the top's GDS and timing views of the
derivative's folder. The engine's LEF is the same file, and the top's LEF, DEF, pins and bumps are
unchanged.

- SRAMs: each engine holds ``u_constant_store.memory[0].u_sram.u_memory`` and
  ``u_constant_store.memory[1].u_sram.u_memory``, both ``fakeram7_256x256``, 33.25 x 84 um,
  mirrored against the engine's west edge. Take the SRAM's LEF and Liberty views from the kit; they
  are not copied into the folder.
- Memory test: the design has no built-in memory test, as in release 1.1; a test collar that you add
  wraps 16 instances instead of 32, each 256 words of 256 bits, and is clocked from the engine's clk.
- Power hookups: each SRAM's VDD and VSS pins are M4 bars across its width, joined by the engine's M5
  straps, as in release 1.1; nothing of the hookup is seen at the engine's pins.
- Clock: the derivative engine's mean clock insertion to its port registers is within 5 ps of
  release 1.1's ECO engine (SS 192.8 against 195.6 ps, FF 109.9 against 114.4 ps, ``make
  MEMORY=sram256 engine-clocks-released``), so the top's tree, balanced against release 1.1's
  engine, takes it unchanged. Its SRAM clock pins are driven two tree levels above the flops' leaf
  buffers, about 25 ps (FF) to 50 ps (SS) before the flops' mean, which saved most of the hold
  buffers in front of the SRAMs' inputs.
- Power and drop: the kit's model gives a 256 x 256 access the same energy as a 256 x 128 one, so the
  engine's power at the workload is lower than release 1.1's, mostly in the SRAMs (figures in
  ``runs/release_1_4.rst``). That is the model's figure, not a silicon one: a real 256-bit read costs
  more. For the engine's drop each 256 x 256 SRAM counts at 5.0 mW, so an engine counts 10 mW of SRAM,
  as release 1.1's engine does; the top counts each engine at the power of its own sign-off run
  (33.3 mW at the workload against release 1.1's ECO engine's 39.4 mW). The signed-off drops are
  0.21% (VDD) and 0.22% (VSS) inside the engine and 1.53% and 1.50% in the top's grid, against
  release 1.1's 0.30% and 1.81% on the worse rail, so the margin to 3% grows.
- Timing views: take the top's and the engine's models, parasitics and figures from the derivative's
  own views and sign-off runs. The derivative engine's boundary paths use more of the port budgets
  than release 1.1's engine. Its synthesis and placement put an RVT register and a weak inverter on
  a long wire behind res_valid, 49 ps slower from the clock pin to the port than in release 1.1's
  engine; with the base top laid out again for the hold repair, the merge's input gate behind
  u_engine_3 then missed setup by 5.4 ps. The derivative's engine flow gives that register its LVT
  twin and the inverter its SLVT twin, of the same footprints, before fill; the derivative top's
  sign-off run then reads +39.3 ps setup at SS and +9.4 ps hold at FF with its model, and flat timing
  reads that path at +40.4 ps (``runs/reply_scan_repair.rst``, Fourth build).
