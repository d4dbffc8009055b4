Top placement and global routing: the spine
============================================

The top was placed, given its clock tree and globally routed with ``make grt-top`` and
``ENGINE_VIEWS`` set to a provisional engine abstract, because the engine's own views did not exist
yet. The abstract has the engine flow's outline (134.244 x 134.19 um) and its pin script's pin order
on M4, and a timing view with registered ports: 150 ps of clock insertion, 35 ps setup, 12 ps hold
and 205 ps clock to output at the slow corner. Every timing figure below rests on that view and on
estimated wires, so all of them are estimates. The netlist is the top's synthesis of the RTL at
commit 296d245: 11,994 cells, 3,985 of them registers.

Congestion in the spine
-----------------------

The first global route failed with the spine at 340% of its capacity beside rows 0 and 1. About 920
result wires and 170 fan-out wires shared the 10 um spine, whose vertical layers hold about 480 wires
at the router's settings, and the repairs had split each fan-out net into parallel branches, one for
each row. The result buses can leave the spine only through the row channels, since the engines take
M1 to M6 and M7 runs north to south only, so their route was made explicit:

* each engine's result register stands in a strip of its own at the top of the south band, under its
  engine column, row 3 next to the spine;
* each result bit gets a fixed repeater in the row channel above its engine (row 3: below) and in
  every channel on the way down, at its strip's x, so that it turns into the channel and comes down
  over the engine column on M7;
* the combination fan-out rises in the spine on one fixed repeater per bit and row, which drives that
  row's two engines and the next repeater;
* nets between the north and south bands get a fixed repeater at the spine's foot and in each
  channel, so that their local loads stay on a short net;
* the repeaters and the nets that they drive are kept from later repairs, which would otherwise
  buffer the nets over the engines and leave the buffers in the spine or the margins.

============================================  ===============  =====================
step                                          overflow (all)   global route
============================================  ===============  =====================
first route                                   72,009           fails, 340% in spine
result registers in strips only               173,606          fails
plus channel repeaters, left movable          75,116           fails (moved into margins)
plus repeaters fixed, fan-out trunk           47,025           fails
plus repeaters' nets kept, band crossings     11,674           passes
============================================  ===============  =====================

In the last run every crowded gcell edge still has free tracks, 0.6% of the die is above
100% of what detailed routing can fill, and the tightest place is the spine beside channel 2/3 at
122%. Detailed routing was not run.

Spine wire timing
-----------------

Slow corner, after global routing and its repairs, with global-route parasitics; times in ps. Wire is
the delay from the launching register's output, or the engine's pin, to the end, repeaters included.

===========  ====  =======  =======  =====
engine       way   slack    arrival  wire
===========  ====  =======  =======  =====
u_engine_0   cmb   467.8    943.1    184.7
u_engine_1   cmb   192.1    1109.4   370.6
u_engine_2   cmb    98.5    1149.3   409.4
u_engine_3   cmb    21.2    1266.1   547.6
u_engine_4   cmb   467.6    943.2    184.8
u_engine_5   cmb   202.8    1098.5   361.3
u_engine_6   cmb    98.1    1149.8   409.9
u_engine_7   cmb    21.0    1266.3   547.8
u_engine_0   res   321.6    1099.3   433.8
u_engine_1   res   142.4    1281.7   710.2
u_engine_2   res   454.0    967.8    460.4
u_engine_3   res   352.2    1015.1   462.8
u_engine_4   res   300.6    1133.0   459.3
u_engine_5   res   383.2    1020.9   460.4
u_engine_6   res   235.7    1181.0   664.3
u_engine_7   res   175.6    1237.2   678.4
===========  ====  =======  =======  =====

The worst result paths run from ``res_valid`` to the merge's state registers near the spine's foot;
the result data to the strips keep 300 ps or more. The fan-out to row 3 keeps 21 ps.

Design timing
-------------

==================================  ========  ========  =========  =======
stage                               WNS (ps)  TNS (ns)  endpoints  hold
==================================  ========  ========  =========  =======
clock tree, after repair            -133.4    -3.68     53         0.3 ps
global route, after repair          -105.8    -2.27     45         2.7 ps
==================================  ========  ========  =========  =======

Every failing path ends in the duplicate filter or the track output: the entry clock gates' enables
(16 endpoints), ``entry_valid``, and the track output's two clock gates. They start at the filter's
stage registers and run through the coarse-parameter comparison against all sixteen entries, the
match reduction and the decision, about 600 ps of logic, into an enable whose clock gate needs 64 ps
of setup and is clocked 130 to 170 ps before the registers that launch it. Synthesis already found
this path with no margin. The cause is in the RTL, not in the floorplan: the filter's logic lies in
one place in the south band, and its wires are short.

The floorplan check (``scripts/check_top_floorplan.tcl`` on the database) passes on this layout. On a
copy with ``u_engine_5`` moved 2 um east and a dispatcher register in the spine it reported seven
failures and exited with 1.

Not run: detailed routing, extraction, flat timing across both levels (no routed engine), the fast
corner, and sign-off.
