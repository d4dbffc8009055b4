Top: placement to a routed GDS, sign-off of the layout and flat timing
======================================================================

The top was taken from its netlist to a routed, filled GDS with ``make gds-top
ENGINE_VIEWS=FOLDER``, its stages timed with ``make top-timing TOP_REPORT_STAGE=STAGE
TOP_REPORT_MODE="func shift"``, its layout judged by the sign-off command (``signoff run CONFIG
--only slack,electrical,clocks,sdc,constrained,exceptions,placement,macros,grid,routing``, with the
top's limits, the bump feed points of ``signoff/tf_top.power.toml``, both modes, the engine as a
hardened macro with its LEF, GDS and Liberty per corner, and the SRAM model), and both levels timed
flat with ``make top-flat``. Every stage ran on four cores; a layout took three to four minutes from
the floorplan to the GDS, and the sign-off groups about five.

Three sets of engine views were used, each copied aside so that a new engine build could not change
them under a run:

* the provisional abstract (134.244 x 134.19 um, registered ports, 150 ps of clock insertion);
* the routed engine of its route-2 (137.7 um square), written at 16:44;
* the routed engine of its route-3 (137.43 um square, RTL of commit 50044d7), whose layout passes
  its own sign-off. Every result from "Engine views of route-3" on rests on these.

The top's RTL was that of commit 29c8aca until the route-3 views, then that of commit 86d2d62
(reset synchronizers cleared at the pin, links gated by a reset), exported from git so that work
in progress in the checkout did not reach the netlist.

Scan pins
---------

The scan pins moved from the north edge to the chain ends; this is recorded as a specification
decision in ``runs/tf_top_scan_pins.rst``.

Spine with the routed engine
----------------------------

With the route-2 views the top missed by 421.5 ps after global routing, where the provisional
abstract had left it within 31 ps. Three causes showed in the spine report
(``spine_timing_global_route.txt``) and the worst paths:

* The engine's inputs are heavy: cmb_data pins load 0.7 to 23.4 fF (12.5 fF on average), cmb_valid
  9.7 fF and res_ready 12.1 fF, against 0.8 fF in the abstract. Each fixed trunk repeater drove two
  engines' pins as well as the wire to the next row, so a stage took about 273 ps and the fan-out to row 3
  901 ps (the spine report's ``wire`` column).
* cmb_valid, res_ready, rst_n, cmb_ready and res_valid had no planned repeaters, and repair strung
  up to twenty small buffers up the spine on each (-263 ps at an engine's rst_n).
* Without a skew bound the tree clocked the row 1 engines' pins at 146 ps against 460 ps at the top's
  registers, so that, with the engine's own insertion of about 210 ps, the engines ran 100 ps and
  more ahead of the top.

Fixes, each in ``flow/tf_top``:

* a drop buffer (BUFx4f) in the spine beside every engine's fan-out pin, and a first repeater
  (BUFx6f) beside every result pin, so the trunk and the result wires no longer carry the engine;
* planned BUFx12f repeaters on each engine's five control nets: beside the pin, in every channel
  below its row and at the spine's foot;
* a turn repeater where the results of rows 0 to 2 leave the spine for their channel (a row 0
  result had reached its first channel repeater, 130 um out, with 325 ps of slew against 320);
* the clock tree's skew bounded at 40 ps, the engines' insertion delay counted;
* the floorplan's timing repair skipped, so that each fan-out bit is still one net when its
  repeaters are placed, and the nets from the engines' outputs to their first repeaters kept as
  placed (repair had put a buffer on one of them away from the pin, and detailed routing left 64
  violations around it).

==========================================  ===========  ==========  ============  ==========
global route, slow corner, func             setup (ps)   TNS (ns)    fan-out to    engines'
(route-2 views)                                                      row 3 (ps)    pins (ps)
==========================================  ===========  ==========  ============  ==========
trunk repeaters as planned                  -421.5       -8.70       901           192 to 368
plus drops and result pickups               -170.0       -2.83       428           163 to 344
plus control repeaters and skew bound       -17.6        -0.02       not kept      260 to 308
==========================================  ===========  ==========  ============  ==========

The last column is each engine's clock pin at the slow corner; the top's registers' mean arrival was
498 ps in the last row, and the engine's insertion about 210 ps.

Routing and the GDS
-------------------

The first detailed route left 7 spacing violations on M5: south and north edge pins beside the VSS
via stacks where an M7 strap crosses the edge row's rail. The straps' places now come from one
procedure that both the grid and the pin placement read, and the edge pins keep 0.5 um clear of each
VSS strap. Since then every layout but one routed to no violation; the one (first route-3 layout)
left 64, as above.

The GDS is the flow's merge of the top with the engine's GDS (``6_final.gds`` of the engine build)
and the standard cells; the SRAM stays an empty cell, as in the engine. The flow writes pin shapes
on datatype 2 with labels on 251, on M5 for the south and north edges and M4 for the west and east
edges; no pin shape is on datatype 16. The grid reaches each engine's M6 supply pins through 1,275
to 1,301 V6 arrays per engine, and every VDD and VSS shape is connected. A spacing check of V5 to V8
in the top's GDS against the flow's deck values (33, 45, 45 and 57 nm) found no pair too close.

Engine views of route-3 and the top RTL of commit 86d2d62
---------------------------------------------------------

The new RTL gave four faults, each fixed in the flow or the constraints:

* the scan swap stopped at the reset synchronizers' flops (DFFASRHQN, with no scan twin); the top has
  its own swap now, which keeps those eight flops plain;
* synthesis read reg_clk as missed by 9.1 ns, because the one-period bound from each reset pin also
  reached reg_ack through the port's 10 ns output budget; the three gated ports have a bound of one
  core period inside the die on top of their own budget;
* the inverter on reg_rst_n feeds the register port (north band) and the core side's copy of its
  reset (south band), so it was placed south and reg_rst_n ran down the spine and back; sign-off
  then missed 49 endpoints by up to 154 ps (``fail setup/func/SS: -0.15395 ns ... reg_rst_n to
  u_register_port.read_data[3]``) and reg_ack by 131 ps; a gate whose inputs all come from the north
  band or north pins now stays north;
* the test-mode select in front of the engines' resets is built with a consensus term, so the
  timer saw a path from rst_n to each engine's rst_n in the functional mode that test_mode low
  blocks in the logic (-213 ps); the functional constraints drop it, with that reason.

Result
------

Last layout, from ``make gds-top ENGINE_VIEWS=build/top_flow/engine_views`` (route-3 views, RTL of
commit 86d2d62, flow of commit 3fa1f1c):

=====================================  ============  ============  ============  ============
stage (flow's own timing)              func SS       func FF       shift SS      shift FF
=====================================  ============  ============  ============  ============
global route, setup / hold (ps)        -41.3 / 32.8  228.0 / 10.5  145.4 / 32.8  363.0 / 10.5
final, extracted, setup / hold (ps)    18.2 / 26.3   237.3 / 9.7   193.8 / 26.3  428.6 / 9.7
=====================================  ============  ============  ============  ============

Global routing left one gcell edge with more wires than free tracks, beside the north-east corner of
u_engine_0 where its results leave the spine (tightest area 111% of what detailed routing can fill,
0.1% of the die above 100%); detailed routing ended with no violation. The die is 294.894 x 614.250
um (181,139 um2), the spine 10.0 um and the row channels 9.45 um; 25,509 cells (12,190 without
buffers and ties, 4,096 flops, 6,040 planned repeaters), 3,920 um2 of cells, 85.8% utilization
with the engines. 1,093 cells are SLVT (4.3%); with the eight engines, 3.1% (``scripts/slvt_share``).

Sign-off of the layout (``build/top_back/tf_top.layout.toml``, a scratch configuration):

=========================  ======  ============================================================
group                      result  figures
=========================  ======  ============================================================
placement                  PASS    4 of 4 items
grid                       PASS    7 of 7 items
electrical                 PASS    13 of 13 items
slack                      PASS    setup +23.4 ps (func SS), hold +9.9 ps (FF, both modes)
macros                     PASS    7 of 7 items
routing                    PASS    6 of 6 items, 797,493 um of signal wire
clocks                     PASS    skew 24.0 ps, latency 423 ps, port skew 12.4 ps
constrained                PASS    19 of 19 items
exceptions                 PASS    3 of 3 items
sdc                        PASS    21 of 21 items
=========================  ======  ============================================================

Per mode and corner, setup / hold in ps: func SS +23.4 / +26.8, func TT +167.1 / +18.7, func FF
+237.8 / +9.9; shift SS +131.8 / +26.8, shift TT +294.3 / +18.7, shift FF +390.2 / +9.9. The
engine is timed there by its Liberty views. The three sign-off runs before this one failed as
follows: route-2 views with the first GDS, setup -1.2 ps (u_spine_merge.ready[3] to
u_engine_3/res_ready) and one slew of 325 ps; route-2 views with the turn repeaters, none (setup
+13.3 ps, hold +9.1 ps); route-3 views before the reset fixes, the 49 endpoints above.

The scan shift simulation of the routed top (``make top-scan-flush SCAN_STAGE=6_final``), with
the routed engine's netlist in each placement, passed on all 40 chains.

Flat timing
-----------

``make top-flat FLAT_TOP=build/top_back/so FLAT_ENGINE=DIR`` read the top's final netlist and
parasitics from its sign-off run and the engine's final netlist and parasitics from the engine's
own sign-off run of route-3, the engine's SPEF once for each of the eight placements
(``read_spef -path``). Worst slack in ps by path class:

===================  ==============  ==============  ==============  ==============
class                func SS         func FF         shift SS        shift FF
                     setup / hold    setup / hold    setup / hold    setup / hold
===================  ==============  ==============  ==============  ==============
inside the engines   24.0 / 29.0     405.2 / 12.3    9135.1 / 29.0   9516.4 / 12.3
engine to top        105.0 / 158.1   307.0 / 83.0    6482.8 / 158.1  6684.8 / 83.0
top to engine        46.5 / 113.0    325.2 / 45.3    6548.5 / 113.0  6740.8 / 45.3
inside the top       30.3 / 26.7     239.1 / 9.9     131.8 / 26.7    390.1 / 9.9
===================  ==============  ==============  ==============  ==============

Of the paths between the levels, the tightest setup runs from ``engine_reset_register[3]`` to a
register inside u_engine_3 (+46.5 ps), and the tightest hold from scan_in[13] into u_engine_3
(+45.3 ps at FF).

Weak points
-----------

* The duplicate filter's decision (stage registers behind the filter's clock gate to
  ``pending_shift``) is the top's tightest logic path, and its margin moves with the placement
  draw: in one route-3 layout the flow's final timing read -64.6 ps there and sign-off -37 ps,
  because the gated branch reached the stage registers 87 ps after the ungated pending_shift leaf;
  the next draw passed by +23.4 ps. The skew bound holds the tree's own skew, not the timer's
  spread between gated and ungated branches (104 ps in the last tree).
* Fast-corner hold inside the top is +9.9 ps at sign-off, on scan paths.
* One gcell edge beside u_engine_0's results is over its tracks at global routing.
* The engine's input pins are heavy (up to 23 fF), which the top now buffers away; a lighter engine
  input would let the drop buffers go.
* The eight reset synchronizer flops are on no chain.

Not run here: drc, lvs, antenna, power and ir of the sign-off command, the function, logic and
project groups, and the levels check. Setup and hold at the top were also timed by the flow at the
slow and fast corners; the typical corner only by sign-off.
