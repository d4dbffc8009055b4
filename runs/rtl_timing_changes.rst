RTL changes from the first placements
=====================================

The first placements of both levels showed long paths whose causes lay in the RTL. This record
gives each change, the paths behind it and the figures before and after. Slack is at the slow
corner in the functional mode, with 5% derates and 27 ps of setup uncertainty.

Engine
------

The engine at nine lanes (RTL e190761) placed at -206 ps before the flow's setup repair after
detailed placement, and at +21.1 ps after it (``runs/tf_engine_placement.rst``). The paths were the
gather into the lane multiplicands (each select bit reaching about 256 mux inputs behind the
unregistered SRAM outputs), the lane's 32-bit carry-propagate add, the accumulator rows behind a
fan-out of 11, and ``control_busy`` in front of the result mux.

=========  ========================================================================================
commit     change
=========  ========================================================================================
b1838bc    SRAM read words registered beside the macros (512 flops), each lane's place select
           registered one-hot; the gather gained about 50 ps at global placement, the
           read-modify-write word about 60 ps
1b532c4    lane products kept in carry-save form and compressed per row a stage ahead of the
           accumulators; the lane-product endpoints (-108 to -291 ps before repair) are gone
50044d7    each reply registered in the sequencer; result data slack from +59 to +231 ps
=========  ========================================================================================

Placement of both RTL versions with the flow at 7869745 (``make place-engine``, then ``make
engine-timing``), three placer densities each:

==========================================  ====================  ====================
figure                                      before (f762b25)      after (50044d7)
==========================================  ====================  ====================
synthesized cells                           23,989                27,758
flops                                       4,074                 5,413
global placement WNS / TNS                  -37.6 / -604 ps       -73.6 / -1,534 ps
detailed placement, before setup repair     -80.2 / -1,135 ps     -606.5 / -18,987 ps
after the setup repair                      +22.9 / 0 ps          +29.5 / 0 ps
hold                                        +0.64 ps              -0.20 ps
placed cells                                26,607                31,832
wire length after legalization              241.5 mm              313.2 mm
==========================================  ====================  ====================

The latency grew from 23 to 24 cycles for an all-layer fit and stayed at 29 for a guessed fit; the
rate stayed at one fit every 14 cycles. The register stage of b1838bc and the registered reply of
50044d7 pay for themselves. The carry-save change of 1b532c4 cost about 2,300 cells and 22% more
wire, moved the worst paths to the accumulator rows and the estimate adder tree, and left the
repaired placement only 7 ps better. It is kept for now, since the flows downstream of it were
already running on it; it is the first candidate to take back if the engine's routing runs short
of tracks. Before repair the placer packs lane logic into the 8 um SRAM channels and legalization
moves it out by up to 28 um, which accounts for most of the -606 ps.

Top
---

The top placed with a provisional engine view missed by -152.6 ps after the clock tree and -41.0 ps
after global routing. All 41 failing endpoints were in the duplicate filter and the track output:
the filter's decision (compare with 16 entries, match, keep or drop, about 600 ps of logic) ended
at clock-gate enables, which need 64 ps of setup and whose clock arrives 130 to 170 ps before the
launching registers. Commit 29c8aca applies each decision to the buffer one cycle later from two
registers (``pending_shift``, ``pending_record``), while the next track is compared with the
pending record and the entries, so tracks are still resolved in order, one a cycle, with no added
latency. The bin test became an equality test against the track's bin and its far neighbour, with
no adder (an exhaustive comparison over all 16 bin widths and every pair of 16-bit values found no
difference). The track output's main entry now loads through a data enable.

======================  =====================  =====================
figure                  before                 after
======================  =====================  =====================
after the clock tree    -152.6 ps, 41 failing  +6.5 ps, 0 failing
after global route      -41.0 ps, 21 failing   -2.5 ps, 3 failing
filter worst            -104.7 / -13.8 ps      +21.6 / +31.2 ps
top cells               11,994                 12,175
======================  =====================  =====================

The remaining -2.5 ps lies in the spine merge's track register and is left to the top's flow.

Register port
-------------

Bench run ``reg_reset`` found ``reg_ack`` rising with read data 0 while ``reg_rst_n`` was low: the
synchronous copy of the port reset reached the core side, which cleared its reply, two cycles
before it reached the reg_clk side, which then finished the access. Commit 77e479b asserts each
reset synchronizer's output at the pin and releases it through two stages. Bench at ``tf_top``:
15 of 16 items before, 16 of 16 after (``signoff run signoff/tf_top.toml --only
lock,design,bench``).
