Engine: clock tree, routing, GDS and hand-off views
====================================================

The engine was taken from its placement to a routed, filled GDS and its hand-off views with ``make
gds-engine`` and ``make engine-views``, and its layout was judged by the sign-off command on the
final DEF and GDS (``signoff run CONFIG --only slack,electrical,clocks,sdc,constrained,exceptions,
placement,macros,grid,routing,antenna``, then ``--only drc,lvs`` and ``--only power,ir``, each
alone). The configuration was the engine's, with the layout files of this build. Three layouts
decided something:

* route-1: the netlist of 27,946 cells synthesized from the RTL on its way to commit b1838bc,
  flow of commit 219ef7f (core 135.54 um);
* route-2: the same netlist, flow of commit d33e035;
* route-3: the netlist of commit 50044d7 (27,754 cells, 5,413 flops), flow of commit 905c90e (M5
  straps every 2.7 um, core 135.27 um).

Every stage ran on four cores (route-1's detailed routing on eight); each layout took two to four
minutes from the floorplan to the GDS.

Clock tree
----------

The tree is built with BUFx12f from the clock port to 5,413 flops and 66 clock gates, with clock
wires estimated on M5 (``set_wire_rc -clock -layer M5``). The SRAM clock pins are taken off the clock
net before the tree is built, so that the builder gives them no tree of their own, and hung on the
register tree after it.

In the first layout each SRAM clock pin was put on the nearest buffer that drove flops. Two faults
showed. The nearest leaf can lie behind a clock gate (three of the four SRAMs were on gated leaves
in an earlier build), so an SRAM's clock would stop with that gate's enable. And two SRAM clock pins
on one flop leaf raised it to 72 fF, so that 32 flop clock pins exceeded the 60 ps slew limit at the
typical corner (``make engine-clocks`` at global route)::

  report_clocks: corner typical, 5428 clock pins timed, worst clock pin slew 65.1 ps at u_fit_sequencer.fetch_lane_select[44]$_DFF_P_/CLK
  report_clocks: SRAM u_constant_store.memory[0].u_sram.u_memory/clk: latency 188.0 ps, +29.4 ps from the flops' mean

Now the search walks from the SRAMs' own clock net through buffers only, and each SRAM gets a
buffer of its own beside its clock pin, driven from the net above the nearest ungated leaf.

==============================  ================  ===============
at global route (route-1)       SRAMs on leaves   own buffers
==============================  ================  ===============
clock pin slew, typical         65.1 ps           40.2 ps
SRAMs against the flops' mean   +16 to +33 ps     +7 to +15 ps
port registers from the mean    14.6 ps           15.7 ps
==============================  ================  ===============

Routing
-------

Global routing of route-3 ends with no overflow beyond the layers' capacity; 128 gcell edges use
130 tracks of the 25% that the router holds in reserve, most of them in the band south of the SRAM
block where the SRAM outputs turn east. Detailed routing went from 6,175 violations in its first
pass to none. ASAP7 has no antenna rules, and the router's antenna check found nothing. Filler
cells fill every row; the channels' density caps kept the filler placer out of the channels in
route-1 (``post_fill: 312 of 502 rows are not full``), so the caps are removed before filling.

.. image:: tf_engine_route_congestion.png

The picture is the global route of route-3 (``scripts/congestion_map.py``; M5 left, M6 right, north
up, SRAMs outlined, blue empty to red full). The read data of the three western SRAMs cross the
SRAMs east of them on M6, most over the easternmost one, and the band south of the block is the
busiest part of the die on both layers.

Sign-off of the layout
----------------------

Route-1 failed hold in both modes and at every corner on one path, the head of scan chain 2::

  fail hold/func/TT: -0.009626 ns (at least 0), scan_in[2] to lanes[4].u_lane.partial_sum[23]$_DFF_P_/SI

The flow's own timing of the same path had 31.6 ps to spare. The scan ports' buffers and their
nets had been named like ``scan_in[2]_buffered``; the parasitics file reads the brackets as a bus
index, so sign-off's timer found no such net (STA-1650) and timed 95 um of wire as a pin's load. The
names now carry the index without brackets, and the typical corner, where this hold was the worst,
joined the flow's repair corners. Route-2 passed all ten checks.

Route-2 on the 5.4 um grid then failed the drop limit with the top's workload activity::

  fail drop/VDD: 0.53557 % (at most 0.5), 3.75 mV at sram_clock_buffer_0 (19.494, 110.97)
  fail drop/VSS: 0.51471 % (at most 0.5), 3.6 mV at sram_clock_buffer_0 (19.494, 111.24)

at 40.3 mW (22.8 mW of it the SRAMs, each with its 2.5 mW). The drop gathers in the rows beside the
SRAM block and at the clock buffers, where the M1 and M2 rails carry a cell's current up to 2.7 um to
the nearest M5 strap. With the M5 straps every 2.7 um the flow's own estimate (``report_ir.tcl``,
every net at 0.2 toggles a cycle, SRAMs at 2.5 mW) fell from 0.61% and 0.76% to 0.27% and 0.31%,
while detailed routing stayed clean.

=============================  ==============  ==============
figure (sign-off)              route-2         route-3
=============================  ==============  ==============
setup slack, slow corner       +21.2 ps        +24.2 ps
hold slack, worst corner       +8.7 ps (FF)    +11.7 ps (FF)
clock pin slew, typical        32.2 ps         32.0 ps
port registers from the mean   10.3 ps         9.5 ps
clock skew                     22.6 ps         25.8 ps
placed cells (no fill, taps)   33,604          34,361
cell area                      5,142.7 um2     5,160.5 um2
utilization                    59.1%           59.5%
wire length                    331,790 um      328,418 um
router violations              0               0
DRC markers beyond stock       0               0
LVS                            pass            pass
power (workload, typical)      40.3 mW         39.9 mW
static drop, worst net         0.54% (VDD)     0.33%
=============================  ==============  ==============

Route-3 passes every check that was run: placement, macros, grid, routing, electrical, slack,
constrained, clocks, exceptions and sdc in one run, drc and lvs in a second, power and ir in a third.
The deck ran on 40 of the die's 196 windows and left out 28,659 markers in the rules that stock
blocks break too. The flow's own drop estimate of route-3 reads 0.42% and 0.39%, above the
sign-off figure, since it sets every net to 0.2 toggles a cycle.

Views
-----

``make engine-views`` writes, beside the final database: the abstract (``tf_engine.lef``, pins on M4
at the east edge, the M6 straps as the supply pins), the netlist (``tf_engine.v``), each mode's
constraints (``tf_engine.func.sdc``, ``tf_engine.shift.sdc``), and for the slow, typical and fast
corners the parasitics (``tf_engine_CORNER.spef``, one rule set) and a Liberty model
(``tf_engine_CORNER.lib``), each corner in a session of its own from the constraints without port
drivers. In the models of route-3, clock to res_valid (rising, lightest load) reads 324, 234 and 184 ps. The pin order
of the east edge (``doc/tf_engine_pin_order.txt``) is read from the routed pins and checked against
the planned order. The final database and DEF stay in the build, with the 104 spare cells over the
chi-square and result logic placed and kept from repair.

Layout
------

.. image:: tf_engine_layout.png

The routed engine of route-3, drawn from its final DEF by ``scripts/layout_picture.tcl`` (supply
straps left out; M6 in blue crosses the SRAM block, pins on the east edge).

Not run or open
---------------

The GDS has its pins on datatype 251, which the ASAP7 checks read as metal, so no copy of them was
needed. The SRAM timing is typical only, so paths at the SRAMs are estimates. The Liberty models
were not yet compared with flat timing at the top.
