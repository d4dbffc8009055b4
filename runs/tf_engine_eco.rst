Late change on the frozen engine
================================

The late change makes a guessed fit pass only when chi2 is at most half the programmed cut
(``pass = chi2 <= (guessed ? cut >> 1 : cut)``). It was made on the frozen engine's routed database
with spare gates and new metal only: no cell was added or moved. The script is
``flow/tf_engine_eco/eco.tcl`` and the make targets are in ``tools/eco_layout.mk``.

The figures below come from one run from an empty ``build/eco_flow`` at commit 2de6da8 (the ECO
files as of fe95a8d)::

    make eco-engine eco-engine-views eco-engine-timing eco-engine-equivalence eco-engine-equivalence-frozen

Where the change goes
---------------------

The verdict register ``u_chi2_unit.pass`` was traced back to the registers that feed it. Its cone
holds 33 gates: a ripple comparator that reads the saturated chi2 from the ``chi2_full`` registers
and each cut bit from one OAI22 select, which picks ``context_entry0`` or ``context_entry1`` by the
read pointer. The selects take the entries' inverted outputs and feed nothing but the comparator.
The guessed flag has no net of its own in the routed netlist, because synthesis merged the head's
bit 0 into the result queue's data select.

The change is built in front of the selects, once for each entry. Entry e's effective cut bit k is
its cut bit k+1 when its guessed flag is set and bit k otherwise, and bit 9 is cut bit 9 of an
entry that is not guessed. Each mux works on the inverted entry outputs and gives the inverted
effective bit, and the select's entry pins (20 in all) move onto these. The read pointer, the
selects and the comparator keep their frozen wiring, and the head then carries
``guessed ? cut >> 1 : cut`` of the entry it selects. The registers keep their contents, so the
change leaves every register-by-register comparison as it was.

The script finds every object by tracing from the named registers and fails if the structure
differs from the one above (a cut bit without exactly one select, a select output that leaves the
cone, a spare kind that has run out).

Why not behind the selects
~~~~~~~~~~~~~~~~~~~~~~~~~~

The first version muxed the ten cut nets behind the selects with ``guessed`` rebuilt from the read
pointer and both entries, as 17 spare gates. It missed setup at SS by 22.5 ps on the verdict path:
the rebuilt flag and its inverter each drove ten loads across five clusters, all behind the read
pointer, which is the latest input of the comparator. Building the flag's complement beside it
left -11.6 ps, now with the selects' OAI22xp33 outputs driving wires of 20 um to the far clusters.
In front of the selects the muxes sit on the entry outputs, which had 367 to 560 ps of slack.
Taken straight from the entry flop, the guessed flag drove 13 loads and missed by 13.0 ps; each
flag is therefore driven by a spare inverter and a spare buffer, and the flop drives only those
two beyond its frozen loads.

Spare gates used
----------------

Among its gates each cluster holds one AO22, one AOI22, two inverters, a NAND2, a NAND3 and an
OAI21, so one cluster gives three muxes: an AO22, an AOI22 with an inverter, and a NAND2 with a
NAND3 and an OAI21, the last two used as two-input NANDs with two pins on one net. The script takes the nearest
cluster that has a whole mux, the smaller mux first at equal distance, and builds the low bits
first, since they run through the longest part of the comparator. Six of the eight clusters were
used, the farthest 38.3 um from the selects; 44 spare gates in all.

=======  ==========  ==============================================================================
cluster  distance    gates and function
=======  ==========  ==============================================================================
7        7.1 um      INV and BUFx2: entry 0 guessed flag and complement; AO22: entry 0 bit 0;
                     AOI22 and INV: entry 1 bit 0; NAND2, NAND3, OAI21: entry 0 bit 1
6        20.1 um     INV and BUFx2: entry 1 guessed flag and complement; AO22: entry 1 bit 1;
                     AOI22 and INV: entry 0 bit 2; NAND2, NAND3, OAI21: entry 1 bit 2
4        22.7 um     entry 0 bits 3 and 4, entry 1 bit 3; NOR2 and INV: entry 0 bit 9
5        30.7 um     entry 1 bits 4 and 5, entry 0 bit 5; NOR2 and INV: entry 1 bit 9
3        35.5 um     entry 0 bits 6 and 7, entry 1 bit 6
1        38.3 um     entry 1 bits 7 and 8, entry 0 bit 8
=======  ==========  ==============================================================================

The inputs of each used gate left its cluster's tie net, and dont_touch was lifted for the edit and
set again. Every gate with its pins is listed in ``reports/asap7/tf_engine/eco/eco_changes.txt``.

Nets and routing
----------------

72 nets were touched: 44 new ones (``eco_entry0_*`` and ``eco_entry1_*``), the inverted outputs of
both entries' bits 0 and 21 to 30 (22 nets, ``_00262_`` to ``_00293_`` and ``_00314_`` to
``_00323_``), and the tie nets of clusters 1, 3, 4, 5, 6 and 7. The 28 existing ones lost their
wires before an incremental global route, and the router routed them and the new nets. No filler
had to be removed, since no cell was added.

The script compares every net's wiring with the frozen database afterwards. 80 nets changed: the
72 touched ones and eight neighbours (``_06276_``, ``_18291_``, ``_18327_``, ``_21573_``,
``_23130_``, ``net2848``, ``net3381``, ``net3519``), which the router moved over a few segments to
make way for the new vias. A neighbour held dont_touch is moved all the same, and other router
seeds moved the same nets. All other wiring is the frozen one.

::

    eco: 80 nets rerouted (8 of them untouched), 0 cells added, 0 moved
    eco: 0 DRC violations, 0 wiring faults, 0 antenna violations

Timing
------

Each database was timed in its own session per corner and mode, with the frozen constraints and
extracted parasitics (``make eco-engine-timing``), and every endpoint's slack was compared.

=================================  ==========  ==========  ==========  ==========
slack (ps)                         SS before   SS after    FF before   FF after
=================================  ==========  ==========  ==========  ==========
func, worst setup                  19.3        19.4        214.0       213.6
func, worst hold                   22.5        22.3        10.5        10.2
func, verdict setup                201.6       106.2       537.5       490.8
func, verdict hold                 118.5       128.0       54.8        55.0
shift, worst setup                 6600.0      6599.6      6775.1      6774.7
shift, worst hold                  22.5        22.3        10.5        10.2
=================================  ==========  ==========  ==========  ==========

The verdict path now starts at ``context_entry1[0]`` and runs through its guessed flag, a NAND mux
and the select. Beside it, the scan inputs behind the entry flops lost up to 117 ps of their
580 ps and more, because the entry outputs now reach the far clusters. The worst setup and hold
endpoints are the frozen ones (an accumulator row, and the combination inputs), which moved by
less than half a picosecond with the extraction::

    compare_timing: slow_func  setup worst 19.4 ps at u_accumulator_bank.rows[6].value[15]$_DFF_P_/D; 925 endpoints moved by over 1 ps, largest loss -116.7 ps at u_fit_sequencer.context_entry0[24]$_DFF_P_/SI
    compare_timing: fast_func  hold  worst 10.2 ps at u_item_queue.entry1[88]$_DFF_P_/D; 177 endpoints moved by over 1 ps, largest loss -4.0 ps at scan_out[2]

The engine's abstract is unchanged, and its Liberty views differ from the frozen ones by under a
picosecond (minimum period 869.55 against 869.60 ps at SS).

Equivalence
-----------

The patched RTL from ``make eco-src`` was synthesized with the frozen engine's script and
constraints. The equivalence checker proved the changed layout's netlist equal to that netlist, and
then to the patched RTL itself with the synthesis stages as hints, in both cases with scan held off
and the scan outputs taken off both sides (``make eco-engine-equivalence``). The same check on the
frozen engine finds the difference at ``res_valid`` (``make eco-engine-equivalence-frozen``)::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free ...
    Verdict: NOT-EQUIVALENT (exit 1)

Register-by-register pairing was tried first. It stopped without an answer on a rule about pulses
on the core reset register's data, which the layout feeds through hold buffers, so the check uses
the same free-register mode as the frozen engine's check against the RTL.

Results and runtime
-------------------

The results are in ``build/eco_flow/results/asap7/tf_engine/eco/``: ``6_final.odb``, ``.def``,
``.gds``, ``.v``, ``.spef`` and ``.sdc``, and the views ``tf_engine.lef``, ``tf_engine.v``,
``tf_engine.func.sdc``, ``tf_engine.shift.sdc``, and ``tf_engine_{slow,typical,fast}.lib`` and
``.spef``. ``eco-engine`` runs the change again only when the frozen database, the change script or
the patched netlist changes in content.

=============================================  ========
step                                           wall
=============================================  ========
``eco-engine`` in all                          54 s
of it, the change with incremental routing     8 s
of it, fill, final database and GDS            21 s
``eco-engine-views``                           29 s
``eco-engine-timing``, both databases          48 s
``eco-engine-equivalence``, both proofs            35 s
=============================================  ========

The rest of ``eco-engine`` is the synthesis of the patched RTL. All steps ran with 8 threads.

The timing comparison is seen to fail on the first version of the change, which the repository
keeps at commit 41bed51 (``make eco-engine-timing-rejected``)::

    compare_timing: FAIL endpoints_rejected_slow_func max u_chi2_unit.pass$_DFF_P_/D at -22.53 ps

Sign-off of the changed layout
------------------------------

The sign-off command's checks on the changed layout, which this run left open, ran later in the
clean-checkout clone (``runs/clean_signoff.rst``, section ECO build). There ``make signoff`` built
the change again on the frozen databases of its run of record at e0ff769 (80 nets rerouted, no cell
added or moved, no router violation) and then ran these steps on it:

===========================================  =======  ========================================
step                                         commit   result
===========================================  =======  ========================================
``make signoff-engine-eco`` (``--release``)  8e3220f  SIGNOFF PASS tf_engine_eco, 30 passed
top with the changed engine (``--release``)  b216d49  SIGNOFF PASS tf_top_eco, 31 passed
flat timing, changed engine in all eight     a9906b0  pass, func and shift at SS and FF,
placements (``make top-flat-eco``)                    reset paths included
scan flush of the ECO build                  a9906b0  4 engine chains and 40 top chains intact
reset check on the patched RTL               a9906b0  no control output unknown
SLVT share of the ECO build                  a9906b0  10,057 of 300,634 cells (3.3%)
===========================================  =======  ========================================

The engine's release run passed the checks that were open here: frozen (pins, pin order, outline,
placement, clock tree and base layers kept), routing, drc and electrical. Its goals check counts 0
cells added, moved, removed or resized and 80 nets rerouted, and its record check passed on all 19
figures, which a release compares with the record. The sign-off command's timing reads +24.2 ps
setup at SS and +11.2 ps hold at FF, against +24.2 and +11.7 ps for the frozen engine in the same
clone, with a drop of 0.33% and 39.9 mW. From ``runs/signoff/tf_engine_eco.txt``::

    PASS  frozen       6 of 6 items passed, 130 s
    PASS  electrical   13 of 13 items passed, 142 s
    PASS  routing      6 of 6 items passed, 357 s
    PASS  drc          3 of 3 items passed, 890 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS tf_engine_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The top's release run holds the changed engine's run in its levels check, and its DRC is clean on
the GDS merged with the changed engine. Its verdict lines are in ``runs/signoff/tf_top_eco.txt``.
The flat timing classes of both builds stand side by side in ``runs/clean_signoff.rst``, and
``runs/runs.csv`` has the rows clean-4-eco and clean-4-eco-flat.

Release 1.1: the change on the re-laid-out engine
-------------------------------------------------

Release 1.1 lays the engine out again with its scan chains ordered along the clock tree (engine DEF
sha256 ``f0b8e4d2a1168fbb...``, ``runs/hold_cells.rst``). The same script, unchanged, made the change
on that frozen database from an empty build folder at commit 23cca04 (``make eco-engine
NUM_CORES=4``), and its plan follows the new base::

    eco: 20 select pins moved, 44 spare gates used
    eco: 72 nets touched, 28 of them unwired
    eco: 78 nets rerouted (6 of them untouched), 0 cells added, 0 moved
    eco: 0 DRC violations, 0 wiring faults, 0 antenna violations

The [frozen] goal of ``signoff/tf_engine_eco.toml`` is therefore at most 78 rerouted nets (80 on
release 1.0's base). The other runs on the same build:

- ``make eco-engine-equivalence``: the changed netlist is equivalent to the patched RTL's synthesis
  (Verdict: EQUIVALENT, with scan_en held at 0).
- ``make eco-engine-timing``: no negative slack on either database; the worst endpoints are the frozen
  ones, and the verdict path reads +101.2 ps setup at SS (from ``context_entry1[0]``)::

    compare_timing: slow_func  setup worst 25.0 ps at u_chi2_unit.squares[107]$_DFF_P_/D; 567 endpoints moved by over 1 ps, largest loss -116.3 ps at u_chi2_unit.pass$_DFF_P_/D
    compare_timing: fast_func  hold  worst 14.6 ps at u_result_queue.res_data[49]$_DFF_P_/SI; 186 endpoints moved by over 1 ps, largest loss -0.3 ps at u_fit_sequencer.fit_coordinates[19]$_DFF_P_/D

- ``make signoff-engine-eco`` (``--release``): SIGNOFF PASS tf_engine_eco, 30 passed (frozen, goals
  and record among them; not applicable: antenna, rebuilt, levels, faults), with +29.2 ps setup at SS,
  +13.8 ps hold at FF and 39.39 mW, against +29.3 ps, +13.8 ps and 39.39 mW for the frozen engine of
  the same build.

The release run in a fresh clone made the change again with the same plan and figures, and its
``signoff-engine-eco`` gave SIGNOFF PASS tf_engine_eco as a release, 30 passed, with the same
+29.2 ps, +13.8 ps, 39.39 mW and 78 nets rerouted (``runs/release_1_1.rst``).
