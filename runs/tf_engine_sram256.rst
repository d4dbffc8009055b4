Memory derivative engine: layout
================================

The memory derivative's engine (specification, Memory derivative (release 1.4)) was laid out from its
synthesized netlist (28,143 cells, 5,519 flops, two ``fakeram7_256x256``) in release 1.1's outline
with ``make MEMORY=sram256 NUM_CORES=4 engine-grt`` and then ``engine-gds``, each run restarting from
the first stage whose scripts changed. Flow figures are the layout flow's own; sign-off figures come
from ``signoff run signoff/tf_engine_sram256.toml --only slack,electrical --out
build/sram256/so_slack -j 4`` on the routed DEF (sha256 ``c948c97dcf7f8fd3...``). A whole run took
about two minutes to global route and one more to the GDS.

Floorplan
---------

The two SRAMs stand against the west edge, each mirrored (MY) so that its pins face east, with a
channel of 7.992 um (8 um rounded to sites) in front of each pin edge. The block is 82.49 x 84.00 um,
from (1.08, 26.50) um, centred on the west edge; each SRAM was moved the least distance that puts its
pins on the M4 tracks. The synthesized cells and SRAMs fill 54.1% of the core, and placement 57.4%
(``make MEMORY=sram256 engine-check``, whose floorplan check passed with the SRAM block, the
keep-outs, clear channels, 291 pins in order and four scan chains of 1,379 and 1,380 flops).

Global route and the SRAM crossing
----------------------------------

The router's verdict at the routed run: no gcell edge short of tracks, 42 edges over the 25% reserve
by 43 tracks, usage 29.9%, tightest area (85.5, 57.0) to (87.8, 59.3) um at 114% of what detailed
routing can fill, just east of the eastern channel in the lane logic::

  [INFO GRT-9010] 42 gcell edges exceed the adjusted capacity by 43 tracks; all have free tracks.
  [INFO GRT-9011] Tightest area (85.5, 57.0) (87.8, 59.3) um: 114% of what detailed routing can fill; 4.9% of the die is above 100%.

.. image:: tf_engine_sram256_grt_congestion.png

The picture (``scripts/congestion_map.py`` on the route guides, ``--lef`` the SRAM's LEF, ``--pitch
M2=0.039 --followpins``; M4, M5 and M6 from left to right, north up, SRAMs outlined) and the script's
regions give:

==========================================  ===================================================
region                                      global route
==========================================  ===================================================
western channel (34.5 to 42.0 um)           M3 15%, M5 12%, M6 16% mean; 12 wires cross its
                                            middle
eastern channel (75.8 to 83.5 um)           M3 77%, M5 66%, M6 33% mean; 194 wires cross its
                                            middle, 569 M3 gcells over the script's estimate
eastern SRAM, M6 across its middle          24, 117 and 142 wires in its south, middle and
                                            north thirds against 299, 284 and 286 tracks
==========================================  ===================================================

The western SRAM's write data, address and enables (266 signals) cross the eastern SRAM on M6 over
its northern two thirds, with 283 wires across its middle against 869 tracks. Its read data do not cross: they leave the western channel
south on M3 and M5 to their registers south of the block, where the band along the block's south
edge is the busiest part of the die on M4, as in release 1.1. The eastern channel is busy with its own
SRAM's pins and registers, but the router finds every edge there inside its tracks, so no channel
was widened. Detailed routing went from 5,873 violations in its first pass to none.

Hold at the SRAM inputs
-----------------------

The first run hung the SRAM clock pins on the register tree at the flops' latency, as release 1.1
does. Hold repair then inserted 884 buffers after the tree and 120 at global route, above the limit
of 550. ``scripts/hold_cells`` and a trace of every SRAM input put most of them on the write data:
379 of 512 ``wd_in`` pins had one to three hold buffers. Each ``write_word`` register of the
derivative drives two SRAM pins through one inverter, where release 1.1's 128-bit word fanned out to
four SRAMs through BUFx4 buffers; at the fast corner, behind the word's clock gate, the register is
clocked 25 ps before the SRAM::

  101.0 ^ u_constant_store.write_word[160]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
  149.5 ^ u_constant_store.write_word[160]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
  157.3 v _31546_/Y (INVx2_ASAP7_75t_R)
  115.5 ^ u_constant_store.memory[0].u_sram.u_memory/clk (fakeram7_256x256)
   50.0 library hold time

Every SRAM input comes from a register, so the SRAMs can be clocked earlier: the derivative's SRAM
clock buffers are driven from two tree levels above release 1.1's tap (``post_cts.tcl``). The SRAM
inputs kept at least 370.8 ps of setup slack at the slow corner after routing, and the read data
reach their registers with 606 ps to spare.

=====================================  ==============  ================  ================
hold cells (``scripts/hold_cells``)    run 1 (leaf)    run 2 (+1 level)  run 3 (+2 levels)
=====================================  ==============  ================  ================
after the tree                         884             492               137
at global route                        120             127               158
total, routed                          (not routed)    (not routed)      295
SRAMs against the flops' mean (FF)     +5.8, +8.5 ps   (not measured)    -23.2, -25.6 ps
=====================================  ==============  ================  ================

The routed run's 295 hold cells, by class: 81 to a scan input, 6 behind another hold cell, 119 to a
D pin, 86 to SRAM inputs and 3 other (release 1.1: 439, of them 116, 20, 187, 51 and 65).

Timing
------

====================================  =========  ===============
stage (flow, worst of its corners)    setup      hold
====================================  =========  ===============
placement                             +19.3 ps   (ideal clock)
clock tree                            +21.4 ps   +15.0 ps
global route                          +4.2 ps    +9.1 ps
routed (flow extraction)              +22.7 ps   +15.2 ps
sign-off, SS and FF                   +27.5 ps   +14.5 ps
====================================  =========  ===============

The sign-off run passed slack (36 items) and electrical (13 items)::

  figures: period_ns=0.8889 setup_slack_ns=0.027538 hold_slack_ns=0.014458

The worst setup path is ``u_fit_sequencer.fit_skip_start[1]`` to
``u_fit_sequencer.present_candidate_uses[0]`` at SS, and the worst hold a scan shift into
``u_fit_sequencer.fit_missing_constraint_length[5]`` at FF (in both modes). The worst slew is 239.7 ps
against 320 ps. SLVT is 1.8% of the routed cells, since repair
uses none. The flow's drop estimate (activity 0.2, 5.0 mW an SRAM) reads 0.28% on VDD and 0.34% on
VSS.

Abstract and clock insertion
----------------------------

An abstract written from the routed database as ``write_views.tcl`` writes it
(``write_abstract_lef -bloat_occupied_layers``, in a scratch folder) has the digest of release 1.1's
ECO engine's LEF, ``66c63bc33ce29f4b...``; no line differs. The pins, the M6 supply straps and the
occupied layers (M1 to M6 and the six threshold layers) are release 1.1's.

``make MEMORY=sram256 engine-clocks-released`` prints the mean insertion to the port registers of
both routed engines (extracted wires):

============================  =================  ==================  ===========
corner                        release 1.1 ECO    memory derivative   difference
============================  =================  ==================  ===========
slow                          195.6 ps           190.7 ps            -4.9 ps
fast                          114.4 ps           110.1 ps            -4.3 ps
============================  =================  ==================  ===========

Both are within the 10 ps of the specification. The derivative's port registers spread more about
the flops' mean: the farthest is +20.1 ps at SS (``lanes[7].u_lane.digit_one[0]``, the head of a scan
chain) against release 1.1's -8.4 ps, inside sign-off's bound but not judged here, since the clocks
check was not run.

Checks and what was not run
---------------------------

``make MEMORY=sram256 engine-layout-checks`` passed in both modes, and ``engine-check-fault`` showed
the floorplan check failing on the placed engine with its western SRAM turned to face west::

  check_floorplan: macros       FAIL  2 SRAMs fakeram7_256x256, MY, pins east, ... u_constant_store.memory\[0\].u_sram.u_memory is R0; u_constant_store.memory\[0\].u_sram.u_memory has 523 signal pins off its east edge

With TF_MEMORY unset, the changed layout scripts rebuilt release 1.1's engine from its netlist in a
scratch folder with a final DEF equal to release 1.1's (``f0b8e4d2a1168fbb...``), and the floorplan
check passed on release 1.1's placement.

Not run here: the whole sign-off of the derivative engine (clocks, DRC, LVS, power, drop and the
rest), its views (``make MEMORY=sram256 engine-views`` needs that run's extraction), flat timing with
release 1.1's top, and the engine model's comparison. Every figure that touches the SRAMs rests on
their typical-only Liberty view, derated by 10%, so it is an estimate.

Final layout
------------

The layout above was then made again from a new netlist, after the read-modify-write's quarter
replace was rewritten at constant indexes (the sign-off command's mutation check read the earlier
text wrongly, see ``runs/release_1_4.rst``). With the same scripts the final engine DEF has sha256
``3cc36d36220bae1f...`` (28,149 synthesized cells, 32,653 placed). Its whole sign-off run (``make
MEMORY=sram256 SIGNOFF_MEMORY_ARGS=--record CI_CORES=12 signoff-engine``) gave SIGNOFF PASS
tf_engine_sram256, 28 passed:

==================================  ================  ================
figure                              release 1.1 ECO   final derivative
==================================  ================  ================
setup at SS                         +29.2 ps          +31.0 ps
hold at FF                          +13.8 ps          +13.9 ps
hold cells                          439               298
clock insertion to port registers   195.6 / 114.4 ps  192.8 / 109.9 ps
(SS / FF)
drop VDD / VSS                      0.30%             0.21% / 0.22%
==================================  ================  ================

The hold cells by class are 85 to a scan input, 7 behind another hold cell, 191 to a D pin, 13 to
SRAM inputs and 2 other (``make MEMORY=sram256 hold-cells``). The pictures above are of this layout:
``tf_engine_sram256_layout.png`` (``make MEMORY=sram256 pictures``) and the congestion map, drawn
again from its route guides with the same options.
