Engine: floorplan, placement and global route at nine lanes
============================================================

The engine RTL at commit e190761 (LANES 9) was taken through global routing with ``make
grt-engine`` and the flow settings of commit bb765d8, then held to its checks with ``make
ci-engine``. Timing is from ``make engine-timing`` in each mode at the slow and fast corners, with
5% derates and 27/8 ps of uncertainty; placement parasitics up to the clock tree, global-route
parasitics after it.

Outline
-------

Synthesis gave 23,989 cells (4,074 flops, 59 clock gates) and, by the LEF sizes, 3,564 um2 of cells
and 5,618 um2 for the four SRAMs (16.72 x 84 um each). At 54% starting utilization the core needs
9,182 / 0.54 = 17,004 um2, a square of 130.40 um. On the site grid (0.054 x 0.27 um) the core is
130.41 um square (2,415 sites, 483 rows), 54.0% full, inside a 1.08 um margin: a die of
132.57 um square.

The SRAM block (4 x (16.72 + 8) = 98.9 um wide, 84 um tall) stands against the west edge with its
pins facing east; ``place_macro`` puts it 24.048 um above the core's south edge so that every SRAM
pin lies on an M4 track, 0.24 um off the exact centre. That leaves 22.3 um of logic rows south of
the block, 23.3 um north of it and a 31.5 um strip east of it.

Placement and timing
--------------------

=====================  ==========  ==========  ========  =====  =====
stage                  setup WNS   hold WNS    cells     flops  SLVT
=====================  ==========  ==========  ========  =====  =====
placement              +21.1 ps    +0.8 ps     26,343    4,074  10.2%
clock tree             +17.8 ps    +9.9 ps     28,691    4,074  4.6%
global route           +10.1 ps    +11.5 ps    29,309    4,074  3.8%
=====================  ==========  ==========  ========  =====  =====

Figures are the functional mode's; shift mode has over 6.6 ns of setup slack and the same hold.
TNS is 0 in every row. Placement times clocks as ideal; the later rows propagate them. Cells count
taps, buffers and the 96 spare gates, not fill.

Before the setup repair that now follows detailed placement, the placed design missed by 139 ps
(eight lanes), 206 ps and, in another draw of the placer, 973 ps (nine lanes). The paths behind
these misses:

* The gather into the lane multiplicands: each lane's 5-bit place select (``gather_lane_select``,
  tf_fit_sequencer) picks 16 of the 512 unregistered SRAM output bits (``read_data[16*place +: 16]``,
  tf_constant_store), so every select bit fans out to about 256 mux inputs through a five-stage
  buffer tree, then a 32-to-1 mux: about 16 cell levels after the register.
* The lane's second stage, ``product <= partial_sum + partial_carry`` (tf_lane, 32 bits), built by
  synthesis as a ripple of 22 full adders; when the placer spreads a lane, the ripple's slews pass
  600 ps before repair.
* The accumulator rows (tf_accumulator_bank): a lane product reaches the row select behind two
  buffers (fan-out 11), then a 40-bit sum.
* ``control_busy`` (tf_fit_sequencer) drives 33 loads in front of the result mux.

Port registers lie within 8.5 ps (slow) and 6.5 ps (fast) of the mean clock arrival after the
clock tree (454 registers; mean latency 202 ps slow, 118 ps fast; all 4,078 sinks within 42 ps).

Global route and the SRAM crossing
----------------------------------

The global route completed with 63 tracks of overflow left over the die (M6: 16, M5: 18, M4: 19),
usage 29.5%, and its tightest place (74.1, 18.2) um, south of the SRAM block, at 115% of what
detailed routing can fill; 4.1% of the die is above 100%.

.. image:: tf_engine_grt_congestion.png

The picture (``scripts/congestion_map.py`` on the route guides of this run; M5 left, M6 right,
north up, SRAMs outlined, blue empty to red over capacity) shows the three western SRAMs' nets
crossing east on M6. Demand rises from SRAM to SRAM and is highest over the easternmost one, at
80 to 100% of the estimated M6 capacity with single gcells above it; over the whole block M6
averages 30% and 309 of 23,520 gcells are above 100% by that estimate. The router itself leaves 16
tracks of M6 overflow on the die, so the crossing is clear at global route, with little room to
spare over the fourth SRAM. Detailed routing was not run. The busiest logic is the band south of
the block, where the SRAM outputs turn towards the lanes.

Checks
------

``make ci-engine`` (1 min 40 s): constraints in both modes with every endpoint constrained and no
name that matches nothing, four legal SRAMs with their pins on tracks, legal placement, every supply
pin on its net and both supplies connected; the placed netlist after scan proved equal to the RTL
by the equivalence checker (scan_en held at 0, scan outputs left out); SLVT 10.2% of the placed
cells; floorplan check: outline, layers, utilization (placed 56.8%, start 54.0%), square core, SRAM block,
keep-outs, 291 pins in order on the east edge, four scan chains of 1,018 and 1,019 flops.

``signoff run --early`` on the placed DEF, with a scratch configuration that adds the two modes, the
port budgets, the scan ports as inserted, the SRAM model and test_mode as an unread input: lock,
placement (taps), constrained, exceptions and sdc passed on 17,602 timed endpoints (SIGNOFF
PARTIAL).

Not run: clock tree and global route inside the CI target (the flow stops after placement there),
detailed routing, the whole sign-off, IR drop.
