The 1.25 GHz grade: levers and layouts
======================================

The grade was implemented again from RTL at 0.8 ns with the levers in the specification's order
(Speed grade at 1.25 GHz). This record keeps the runs that decided something, with the report lines
that called for each change. Flow figures are the layout flow's own timing at SS with its own
extraction (``make GRADE=1250mhz engine-timing`` and ``top-timing`` at ``6_final``); sign-off figures
name their run.

First layout: SLVT in repair
----------------------------

The first grade engine (RTL of commit 8f146e5 with the late change, SLVT allowed in layout repair,
everything else as released) routed clean at 0.8 ns in 5 minutes on four threads. Its flow timing
read -0.5 ps at SS, and its sign-off slack (``signoff run signoff/tf_engine_1250mhz.toml --only
parasitics,slack,clocks``) read +4.4 ps setup at SS and +14.2 ps hold at FF, with 10.6% of its 33,718
cells SLVT. The worst paths were the accumulators' carry into ``rows[10].value[31]`` and the chi²
sum (``chi2_full``), the class that the plan expected 56.6 ps short.

The scan order stopped this run once: repair had rebuffered chain 0's scan output with a pair of SLVT
inverters, which the trace did not pass (``scan_order: chain 0 ends at _05026_, which does not reach
scan_out[0]``). The trace now passes inverters and removes those that the new order leaves idle; the
released build has no inverter on a chain, and its engine DEF came out unchanged (sha256
``f0b8e4d2...``, a fresh build folder at commit a0a0092).

Levers one and two alone at the top
-----------------------------------

To see which paths the RTL still had to change, the top was laid out with the grade's flow and SLVT
but without the grade's define (``make GRADE=1250mhz GRADE_DEFINES= BUILD_DIR=build/1250mhz_levers
top-gds``, against the first grade engine's views). The top flow derived its link-port offset as
33.5 ps (whole design 466.1 ps over 47,313 clk registers, the top's own 432.6 ps over 4,009), close to
the 35 ps measured on release 1.1. Its timing at SS, in the top's own view with the engine model:

::

    report_timing: 6_final func slow setup -3.5 ps (total -3.5), hold 19.5 ps (total 0.0)
    report_timing: 6_final func fast setup 203.7 ps (total 0.0), hold 4.9 ps (total 0.0)
    probe: res_valid to merge                 39.5 ps  u_engine_7/res_valid -> u_spine_merge.g_input[7].u_input_gate.u_cell/ENA
    probe: merge ready to engine             119.0 ps  u_spine_merge.ready[7]$_SDFF_PP0_/QN -> u_engine_7/res_ready
    probe: dispatcher to cmb_valid            68.9 ps  u_dispatcher.valid[3]$_SDFF_PP0_/QN -> u_engine_3/cmb_valid
    probe: hit_valid                          98.7 ps  hit_valid -> u_hit_input.u_main_gate.u_cell/ENA
    probe: hit_data                           26.5 ps  hit_data[134] -> u_hit_input.main_reject$_DFF_P_/D
    probe: trk_ready                          70.3 ps  trk_ready -> u_track_output.main_data[26]$_DFFE_PP_/D
    probe: worst                              -3.5 ps  u_duplicate_filter.stage_below[11]$_DFF_P_/QN -> u_duplicate_filter.pending_shift[13]$_SDFF_PP0_/D

Flat timing counts the link ports about 33.5 ps later than this view, so hit_data into main_reject
stood near -7 ps flat. Its path spends 142.2 ps in the HB4xp67 port delay cell (``input6099/Y``)
before the layer-mask decode; the grade's top flow therefore gives the eight mask bits an HB1xp67
delay cell. The other spine and link paths closed with SLVT and the flow. The RTL changes under
``TF_GRADE_1250MHZ`` were made as the design review requires (DR-G1, DR-G4 to DR-G6: no spine or link
path ends at a clock gate's enable, ready reaches only select and valid registers, the merge's ready
is decided without the same cycle's res_valid), not to recover slack that this layout lacked. The
three clock-gate enables above (res_valid, cmb_valid, hit_valid) are the paths that they remove.

The grade's RTL
---------------

With the define unset both levels synthesize to the released netlists byte for byte (a fresh build
folder at commit a0a0092, the synthesized engine and top compared in full). With it, the grade's
benches at 0.8 ns (``signoff run signoff/tf_top_1250mhz.toml --only design,bench`` and the same for
the engine) pass every run: 571.4 combinations per 1,000 cycles, 30 and 35 cycles top to top, 24 and
29 cycles at the engine's pins, unchanged from release 1.1.

The engine with the grade's RTL
-------------------------------

The second grade engine, with the grade's RTL and a setup margin of 10 ps in repair, read -8.5 ps in
the flow: repair stopped on scan_en (``The worst path runs from scan_en to
lanes[6].u_lane.u_product_gate.u_cell/SE, with slack -23.354``, ``RSZ-0062 Unable to repair all
setup violations``). The flow runs without a mode and times scan_en at the functional period, while
func holds it low and shift times it at 10 ns; the grade's engine constraints leave its setup out of
the layout flow, and hold repair still sees it. The third engine then read:

=====================  ===============  ===============  ===============
flow, SS               first engine     second engine    third engine
=====================  ===============  ===============  ===============
setup                  -0.5 ps          -8.5 ps          +20.2 ps
hold                   +14.7 ps         +14.6 ps         +14.4 ps
placed cells           33,718           34,224           33,431
SLVT share             10.6%            10.2%            8.6%
=====================  ===============  ===============  ===============

The engine's sign-off
---------------------

The third engine stopped sign-off once on slew (``fail slew/func/SS: 1 pins over; worst hold8440/Y
0.3239 ns (at most 0.32)``): a BUFx2 hold buffer drives one write-data bit to all four SRAMs across
the SRAM block, which the flow left at the limit and sign-off's extraction put 3.9 ps over. The
grade's engine repairs slew 10% inside the limit (``SLEW_MARGIN``). The fourth engine (commit
a33c372) then signed off whole: ``SIGNOFF PASS tf_engine_1250mhz: 28 passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record`` (the record written by that run with ``--record``), with
+42.8 ps setup at SS, +14.6 ps hold at FF, 44.79 mW and 33,342 placed cells.

The top and the merge
---------------------

The first layouts of the grade top with the grade's RTL showed the merge to be the class that the
structure made harder. Each row is the layout flow's own timing at SS at ``6_final``, against the
engine model of its run.

=======  ==========================================  ============  =================================
run      merge of the grade                          setup at SS   worst path
=======  ==========================================  ============  =================================
t1 grt   two entries behind read and write selects   -236.0 ps     entries through the select
                                                                   multiplexer into
                                                                   ``u_spine_merge.reply[15]``
t1       head entry from the tail or res_data        -41.4 ps      ``g_input[1].head_kind`` into
                                                                   ``track[79]``, launched 66 ps
                                                                   after the track register
t2       the same, head and tail gates clocked a     -63.7 ps      the filter into
         tree stage earlier                                        ``u_track_output.skid_valid``;
                                                                   repair stopped on rst_n to
                                                                   hit_ready (-431.9 ps)
t3       the same, without the flow's second reset   +16.8 ps      the filter into
         bound                                                     ``pending_shift[15]``
g5       the same as t3 on the final engine's views  -400.6 ps     ``full[0]`` through the grant
                                                                   into ``track_held``
=======  ==========================================  ============  =================================

In t2 the flow had been given a second bound on rst_n to hit_ready, period plus budget less the whole
design's mean arrival. The flow's input delay already starts rst_n at the top's own mean arrival and
its output budget already carries the offset, so the mean was counted twice; repair chased the
impossible path and left the filter. The bound was dropped (DR-G8).

Runs t3 and g5 differ only in the engine views (those of the third and the fourth engine), yet g5's
global routing detoured the merge's grant cone: its cells lay along 190 um of the band (``full[0]``
at x = 70 um, the grant at x = 218 to 255 um, the select gate at 84 um, ``track_held`` at 183 um), a
chain of ten slew buffers, and repair at global route added 20 buffers and stopped at -496 ps. The
head-or-tail entry gave every res_data bit two loads (the tail register and the head's multiplexer
gate), so the result buses landed on 904 more gates in the band. The merge now has an input entry,
which alone takes res_data, and a head entry, which takes only the input entry: one register for
every res_data bit and no multiplexer, at the cost of one cycle in the merge (31 and 36 cycles top to
top, within the grade's goals of 35 and 40).

With the input and head entries (g6, commit 8d46f48) the grade top routed clean and read -0.6 ps in
the flow at SS (``u_spine_merge.reply_held``), +10.2 ps hold at FF. Sign-off's slack check passed it
(``signoff run signoff/tf_top_1250mhz.toml --only parasitics,slack,electrical,clocks``: ``PASS slack
39 of 39 items``), and flat timing on those extractions passed every class in both modes at SS and
FF:

::

    inside the engines   setup        17.2  u_engine_2/u_chi2_unit.squares[55]$_DFF_P_/QN -> u_engine_2/u_chi2_unit.chi2_full[16]$_DFF_P_/D
    engine to top        setup        50.4  u_engine_2/u_result_queue.entry_0_data[26]$_DFF_P_/QN -> u_spine_merge.g_input[2].input_data[26]$_DFF_P_/D
    top to engine        setup        42.5  u_dispatcher.data[57]$_DFF_P_/QN -> u_engine_3/u_item_queue.entry1[57]$_DFF_P_/D
    inside the top       setup         1.2  u_spine_merge.g_input[0].head_kind$_DFF_P_/QN -> u_spine_merge.reply_held$_SDFF_PP0_/D
    rst_n      hit_ready     205.1    734.5    800.0   1155.0     65.5  met      u_link_reset.sync_stage2$_DFF_PN0_/RESETN

Its electrical check failed on one item, ``fail port_buffers: 1 ports meet logic with no buffer or
pad between: rst_n``: repair had moved the link reset synchronizer and its bypass onto the pin's own
net (``rst_n ( PIN rst_n ) ( rebuffer6492 A ) ( u_link_reset.u_bypass.u_select A2 ) (
u_link_reset.sync_stage2$_DFF_PN0_ RESETN )``), which is also why rst_n reached hit_ready in 205 ps
against 289 ps in release 1.1. The grade top keeps repair off that net (``DONT_TOUCH_PORT_NETS``);
the whole design's mean clock arrival stands at 529.4 ps at SS in flat timing, 27.5 ps later than
release 1.1's, so the reset path has 270.6 ps for itself.

Keeping repair off rst_n's port net (g7, commit ed98d77) left rst_n behind its port buffer, and the
same placement then read -42.1 ps in the flow on the filter and the track output's ready. Repair
before routing had aimed at the spine's cmb_data nets, which the global-route estimate reads late
(``The worst path runs from u_dispatcher.data[137] ... to u_engine_3/cmb_data[137], with slack
-59.976``) and which extraction then found positive, and it stopped there
(``RSZ-0062 Unable to repair all setup violations``). The last late paths of the routed top are
now mended by swapping their logic cells to SLVT on the extracted wires
(``flow/tf_top/post_detail_route.tcl``): a swap keeps the footprint and the pins, so no wire moves.
Registers and clock gates keep their flavour, since a swap of the launching flops took the hold slack
to +1.7 ps in a first trial. On the rebuilt top (g9, ten rounds):

::

    post_detail_route: worst setup slack -41.2 ps before the swaps
    post_detail_route: round 1, 32 paths under 10 ps, 77 cells swapped, worst setup slack -33.3 ps
    post_detail_route: round 9, 4 paths under 10 ps, 11 cells swapped, worst setup slack 0.2 ps
    post_detail_route: round 10, 4 paths under 10 ps, 15 cells swapped, worst setup slack 2.6 ps
    post_detail_route: 200 cells swapped to SLVT, worst setup slack 2.6 ps, worst hold slack 10.8 ps

Twenty rounds (commit d1cc387) go on until no logic cell of a late path is left to swap; on the same
routed top that stopped at +5.1 ps after 66 more swaps.

Hold cells of the top
---------------------

The release run's top (commit 13c0541) had 934 hold cells against the grade's limit of 920: 469 drove
a D pin, 284 another hold cell, most of them on the hit input's bits and the filter's records, whose
port minimum delay of 0 meets a tree of about 270 ps at FF. Hold repair had only BUFx2 and BUFx4
(``Inserted 266 hold buffers`` after the tree, ``Inserted 668 hold buffers`` at global route), about
13 to 19 ps each at FF, so it strung them into chains of two to eight. The platform's list of barred
cells also bars its delay cells (``*xp*``), which give HB3xp67 26 to 38 ps and HB4xp67 34 to 48 ps
at FF for 1.1 and 1.4 times a BUFx2's area. Each trial below starts from the same placement
(``3_place.odb`` equal to the release run's) and differs only in the cells that hold repair may use
(``HOLD_DELAY_CELLS``, after the tree and at global route). Setup and hold are the flow's own at
the end of detailed routing, after the SLVT swaps.

=========  ==========================  ===========  ===============  ============  ======================
trial      hold repair may also use    hold cells   setup at SS      hold at FF    worst path
=========  ==========================  ===========  ===============  ============  ======================
C          nothing (release run)       934          +5.1 ps          +10.8 ps      equal to the release
                                                                                   run's routed top
h1         HB1xp67 to HB4xp67          894          -15.9 ps         +11.4 ps      ``head_kind`` into the
                                                                                   track gate's enable
B          HB4xp67                     948          -2.0 ps          +8.3 ps       (hold cells: the
                                                                                   inserted count)
A          HB3xp67 and HB4xp67         818          +14.2 ps         +4.4 ps       hold: ``trk_ready``
                                                                                   into the track output
A'         as A; hold cells kept out   818          +11.0 ps         +13.1 ps
           of the SLVT swaps
=========  ==========================  ===========  ===============  ============  ======================

Repair picks the cell with the most delay for its area: given all four it took HB1xp67 for 577 of
894 cells and kept the chains (155 of two); given HB4xp67 alone it overshot and added more. With
HB3xp67 and HB4xp67 the chains shrank (142 cells drive another hold cell, against 284), and BUFx2
still serves the ends that need little. In trial A the post-route swaps had taken the HB3xp67 hold
cell on ``trk_ready`` to SLVT, which cut the hold slack at FF to 4.4 ps (``report_timing: 5_2_route
func fast setup 207.8 ps (total 0.0), hold 4.4 ps``); hold cells now keep their flavour like
registers and clock gates. A' is commit b9cacbb; rebuilt from the floorplan in the working build it
gave the same DEF (sha256 3665b6f0...), with 818 hold cells (29 to an SI pin, 142 to another hold
cell, 384 to a D pin, 263 other), and the sign-off command's timing checks on it

::

    signoff run signoff/tf_top_1250mhz.toml --only parasitics,slack,electrical,clocks
    PASS  electrical   13 of 13 items passed, 139 s
    PASS  parasitics   3 of 3 items passed, 139 s
    PASS  slack        39 of 39 items passed, 139 s
    PASS  clocks       16 of 16 items passed, 357 s
    figures: period_ns=0.8 setup_slack_ns=0.012092 hold_slack_ns=0.008997

read +12.1 ps setup and +9.0 ps hold, against +11.0 and +4.7 ps in the release run of 13c0541.

In that layout the delay cells serve hold repair alone: 184 HB3xp67 and 16 HB4xp67, all named
``hold*``, besides the 152 HB4xp67 and 8 HB1xp67 port buffers of hit_data; no other cell uses them.
The hook that keeps them free at global route (``flow/tf_top/pre_global_route.tcl``) writes the
flow's list of barred cells out by name and stops where the list matches no cell. Sourced in a
session with one Liberty file and the list ``NOSUCHCELL*`` it stopped as it must (``pre_global_route:
no cell matches the flow's list of barred cells``); with the flow's list it barred the four other
``*xp*`` cells of that file and left HB3xp67 and HB4xp67 free.

The engine model's setup margins (``ENGINE_MODEL_SETUP_MARGINS``, 3 ps at the typical and fast
corners) leave the slow view, which the top's synthesis and flow read, byte for byte as it was, and
release 1.1's views too (all three Liberty files, both constraint files and the LEF compared after
``make engine-views``). On the layout above the comparison with flat timing (``make GRADE=1250mhz
handoff-boundary`` on that top's sign-off extraction) passed: ``model_vs_flat: PASS, no pin reads
more than 1 ps better with the model than flat``; the top-to-engine setup class now reads -11.9 to
-2.8 ps at the typical corner and -10.2 to -2.9 ps at the fast corner (model less flat), and -12.1 to
+0.2 ps at the slow corner as before. The view script's own stop for a model with a setup margin and
no setup table has not been seen to fire: every view of the engine has 338 setup tables.

That stop was later seen to fire, at commit 572c352 on release 1.1's build.
``make handoff-setup-margin-fault`` writes the typical corner's model of release 1.1's engine with
``tests/cases/model_no_setup.sdc``, which cuts setup from every data input, and with the grade's
margin of 3 ps, into a folder of its own (SETUP_MARGIN_FAULT), and passes only when the script stops
on the missing setup tables. The same session with the engine's own constraints wrote the model with
the margin on 338 setup tables. The fault run took 6 s::

  write_views: FAIL, .../setup_margin_fault/model/tf_engine_typical.lib has 338 hold tables, 238 early output tables and 0 setup tables
  handoff-setup-margin-fault: PASS, the view script stopped on a setup margin with no setup table to take it, as it must
