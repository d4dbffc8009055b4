The wide outline: layouts
=========================

The wide outline's top (specification, Wide outline (release 1.3)) was laid out with release 1.1's
synthesized top and the released ECO engine's views, four threads a run, each run from the first
stage whose inputs changed (``make OUTLINE=wide top-gds``). This record keeps the runs that decided
something. Flow figures are the layout flow's own at SS and FF with its own extraction (``make
OUTLINE=wide top-timing`` at ``6_final``); global-route figures are the router's (5_1_grt.log:
GRT-9014 counts gcell edges with more wires than free tracks, GRT-9010 those over the 25% reserve
that still have free tracks); sign-off figures name their run. A whole flow took about four minutes
(detailed routing about one).

Runs
----

======  ================================================  ==============================  ====================  =========  ===========
run     change against the run before                     global route                    flow after routing    route      hold cells
======  ================================================  ==============================  ====================  =========  ===========
1       first wide layout: density 0.60, fan-out foot     2 edges short (spine feet at    (not routed)          -          -
        repeaters spread 22 um about each spine, as in    the band's top, band centre);
        release 1.1                                       +25.0 / +13.6 ps
2       foot repeaters in rows of eight within the        2 edges short (band centre);    (not routed)          -          -
        spine's width                                     +24.3 / +11.0 ps
3       density 0.50                                      none short (11 edges over the   +30.9 / FF +5.3 ps    2 M5       (not counted)
                                                          reserve); +33.0 / +11.0 ps                            spacing
4       north pins clear of both rails' via stacks        3 edges short (spine W and row  (not timed)           clean      -
                                                          channel junction)
5       the fan-out's row-channel repeaters within the    2 edges short (column 0's port  +41.0 / FF +15.2 ps   clean      -
        spine's width                                     edge at row 0 and 1, band)
6       spine W's columns 0.2 um east (middle channel     first pass 3 short, after       +37.2 / FF +11.7 ps   clean      984
        9.8 um)                                           repair none                                                      (303 chained)
7       delay cells HB3xp67 and HB4xp67 for hold repair   none short at any pass (94      +60.5 / FF +12.1 ps   clean      841
        after the tree and at global route                edges over the reserve)
======  ================================================  ==============================  ====================  =========  ===========

Global-route figures are setup / hold at SS in the flow's estimate after global routing (the
spine report's design worst). Runs 3 and 4 differ in the north pins alone, and their global routes
differ by three short edges: the layout's congestion moves with small changes of its inputs, so each
fix went into the next run only where the report named its cause. Density 0.45 and 0.40 were tried
on run 5's scripts in scratch folders and gave 2 and 4 short edges and less setup (+23.0 and +5.4 ps
at global route), so 0.50 stays.

- Run 1 to 2: the congestion report named the nets of the foot repeaters (``spine_repeater_*_0``)
  crossing the result strips at the band's top beside each spine, where the strip registers take the
  horizontal tracks.
- Run 3 to 4: detailed routing of run 3 left two M5 spacing violations, ``reg_rdata[15]`` and
  ``scan_in[23]`` against VDD at the north edge (5_route_drc.rpt); the north edge's row has a VDD
  rail, and the pins kept clear of VSS stacks only.
- Run 4 to 5: the router's tightest area was the junction of spine W and the row channel, (142.5,
  169.9) to (144.8, 172.1), where the fan-out's row-channel repeaters, spread 22 um about the spine,
  ran their legs along the channel beside the results turning into it.
- Run 5 to 6: the short edges were the gcells at column 0's port edge beside the engine's middle pins
  (cmb_data[159], clk, rst_n, res_valid, res_ready within 0.96 um), x 141.93 to 142.50 at y 103.2 and
  249.7, capacity 3 against 4 wires; the edge at 142.452 fell 0.048 um short of the 0.57 um gcell
  boundary, where the other port edges fall 0.12 to 0.46 um in.
- Run 6 to 7: ``scripts/hold_cells`` counted 984 hold cells in the top, 303 of them behind another
  hold cell, above the limit of 920; the 1.25 GHz grade's delay cells for hold repair took it to 841.

The released layout
-------------------

Run 7 is the released layout: top DEF sha256 ``b79d9fcbbf2e54de...`` (``make OUTLINE=wide top-gds
NUM_CORES=4`` from a clean wide build folder gives it again). Its flow figures:

::

    report_timing: 6_final func slow setup 60.5 ps (total 0.0), hold 35.8 ps (total 0.0)
    report_timing: 6_final func fast setup 263.3 ps (total 0.0), hold 12.1 ps (total 0.0)
    post_cts: link port offset 51.9 ps: whole design's mean 460.2 ps over 47313 clk registers, the top's own 408.3 ps over 4009

Reset table at global route (reset_table_global_route.txt, flow constraints with the offset, SS):

::

    rst_n      hit_ready          42.3
    rst_n      trk_valid          36.3
    rst_n      registers         322.5
    reg_rst_n  reg_ack           254.4
    reg_rst_n  registers         244.9

Spine paths at global route (spine_timing_global_route.txt): the worst top-to-engine path is
``u_dispatcher.data[79]`` to ``u_engine_5/cmb_data[79]``, +2.2 ps, and the worst engine-to-top path
``u_engine_6/res_valid`` to ``u_spine_merge.ready[6]``, +87.3 ps; the merge's track and reply
registers read +12.0 and +20.3 ps. The three engine clock buffers stay (specification, Clock).

Global-route usage by region (``scripts/congestion_map.py`` on the route guides of run 7 with
``--lef`` the engine's abstract, ``--pitch M2=0.039 --followpins``; the busiest line across the
region against its tracks at the router's 25% reserve):

==========================================  ========================  ===========================
region                                      busiest line              middle line
==========================================  ========================  ===========================
spine W beside row 0                        436 of 475 (92%),         179 (38%)
                                            at y 171.9, the channel
spine W beside row 1                        376 of 475 (79%)          199 (42%)
spine E beside row 0                        445 of 468 (95%)          186 (40%)
spine E beside row 1                        375 of 471 (80%)          205 (44%)
row channel west of spine W (M2, M4, M6)    306 of 394 (78%)          125 (32%)
row channel, spine W to the middle          252 of 394 (64%)          116 (29%)
row channel, middle to spine E              294 of 394 (75%)          117 (30%)
row channel east of spine E                 288 of 394 (73%)          124 (31%)
south band, 59 um slices west to east       111, 216, 562, 1,012,     of 1,473 tracks (M2, M4,
                                            1,192, 1,273, 1,146,      M6); centre slices 81% and
                                            542, 206, 109             86%
==========================================  ========================  ===========================

The picture is ``runs/tf_top_wide_grt_congestion.png`` (M4 top left, M5 top right, M6 bottom left,
M7 bottom right, north up, engines grey). The script counts demand per gcell, which reads harsher
than the router's edges; the router's own verdict is no edge short of tracks, tightest area 98% ((150.5, 168.7) to (152.8, 171.0), spine W at the row channel).
