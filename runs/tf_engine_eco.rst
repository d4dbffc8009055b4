Late change on the frozen engine
================================

The late change makes a guessed fit pass only when chi2 is at most half the programmed cut
(``pass = chi2 <= (guessed ? cut >> 1 : cut)``). It was made on the frozen engine's routed database
with spare gates and new metal only: no cell was added or moved. The script is
``flow/tf_engine_eco/eco.tcl`` and the make targets are in ``tools/eco_layout.mk``.

The figures below come from one run from an empty ``build/eco_flow`` at commit a5e3241::

    make eco-engine eco-engine-views eco-engine-timing eco-engine-eqcheck eco-engine-eqcheck-frozen

Where the change goes
---------------------

The verdict register ``u_chi2_unit.pass`` was traced back to the registers that feed it. Its cone
holds 33 gates: a ripple comparator that reads the saturated chi2 from the ``chi2_full`` registers
and each cut bit from one OAI22, which selects between ``context_entry0`` and ``context_entry1``
with the read pointer. The cut nets feed nothing outside the comparator. The guessed flag has no
net of its own in the routed netlist: synthesis merged the head's bit 0 into the result queue's
data select (an OA332 that also takes the reply data). It is therefore built again from both
entries' bit 0 and the read pointer, which the OAI22 of cut bit 9 gives in both polarities.

The effective cut is ``guessed ? cut[i+1] : cut[i]`` for bits 0 to 8 and ``~guessed & cut[9]`` for
bit 9. Its ten nets take over the comparator's 26 cut pins, so the comparator itself is unchanged.
The script finds every object by tracing from the named registers and fails if the structure
differs from the one above (a cut bit without exactly one select, a cut net with a load outside the
cone, a spare kind that has run out).

Spare gates used
----------------

Each cluster holds one AO22, one AOI22 and two inverters, so one cluster gives one mux bit as an
AO22 and a second as an AOI22 and an inverter. The script takes gates from the nearest cluster
first, an AO22 before an AOI22 pair at the same distance, and gives the low cut bits, which run
through the longest part of the comparator, the nearest gates. Five of the eight clusters were used,
the farthest 35.8 um from the comparator. Taking one AO22 from each of the eight clusters would
have saved three gates but reached 51.5 um, with the guessed flag's two nets spread over all
eight clusters.

==========  ==================  ========================  ============================================
cluster     distance            gates                     function
==========  ==================  ========================  ============================================
7           7.4 um              AOI22, INV                guessed flag (``eco_guessed``), complement
7           7.4 um              AO22                      effective cut bit 0
7           7.4 um              NAND2, INV                effective cut bit 9
6           20.4 um             AO22; AOI22, INV          bits 1; 2
4           23.0 um             AO22; AOI22, INV          bits 3; 4
5           31.2 um             AO22; AOI22, INV          bits 5; 6
3           35.8 um             AO22; AOI22, INV          bits 7; 8
==========  ==================  ========================  ============================================

That is 17 spare gates. Their inputs left the clusters' tie nets, and dont_touch was lifted for the
edit and set again. The full list with every pin is written to
``reports/asap7/tf_engine/eco/eco_changes.txt``.

Nets and routing
----------------

36 nets were touched: 17 new ones (``eco_guessed``, ``eco_guessed_n``, ``eco_cut_0`` to
``eco_cut_9`` and the inverted ``eco_cut_2_n``, ``_4_n``, ``_6_n``, ``_8_n``, ``_9_n``), the ten
cut nets, both entries' inverted bit 0 (``_00293_``, ``_00262_``), the read pointer in both
polarities (``_05313_``, ``_06556_``) and the tie nets ``spare_3_low`` to ``spare_7_low``. The 19
existing ones lost their wires before an incremental global route, and the router routed them and
the new nets. No filler had to be removed, since no cell was added.

The script compares every net's wiring with the frozen database afterwards. 38 nets changed: the
36 touched ones and two neighbours, ``_06276_`` beside cluster 7 and ``_18403_`` beside cluster 4,
each moved over a few segments to make way for a new via (the router moves neighbours it needs to,
and holding them dont_touch changed nothing). Their pins and all other wiring are the frozen ones.

::

    eco: 38 nets rerouted (2 of them untouched), 0 cells added, 0 moved
    eco: 0 DRC violations, 0 wiring faults, 0 antenna violations

Timing
------

Each database was timed in its own session per corner and mode, with parasitics extracted and the
frozen constraints (``make eco-engine-timing``). Every endpoint's slack is compared between the two
databases, and the target fails on a changed endpoint below zero or any endpoint below the frozen
worst.

=================================  ==========  ==========  ==========  ==========
slack (ps)                         SS before   SS after    FF before   FF after
=================================  ==========  ==========  ==========  ==========
func, worst setup                  50.1        50.1        266.1       266.1
func, verdict setup                298.6       208.7       586.7       536.2
func, verdict hold                 103.4       110.1       47.0        47.0
shift, worst setup                 6689.4      6689.4      6827.2      6827.2
shift, verdict setup               9409.7      9319.8      9697.8      9647.3
shift, verdict hold                103.4       110.1       47.0        47.0
=================================  ==========  ==========  ==========  ==========

The verdict path lost 90 ps at SS through the AO22 and the longer cut wires. 46 setup endpoints
changed in all, the rest being the result queue's data registers behind the read pointer, which
lost about 20 ps and keep at least 411 ps at SS. Five hold endpoints changed, all for the better;
the lowest is 13.6 ps at FF (``u_chi2_unit.squares[84]`` scan input, 10.5 ps before).

::

    compare_timing: slow_func  setup: 46 endpoints changed, lowest 208.70 ps; hold: 5 endpoints changed, lowest 39.31 ps
    compare_timing: fast_func  setup: 46 endpoints changed, lowest 536.19 ps; hold: 4 endpoints changed, lowest 13.61 ps

Note that this plain session reads hold below zero on paths that the change does not reach, equally
on both databases: -19.8 ps (SS) and -16.1 ps (FF) from the scan and data inputs, whose budgets
count from the mean clock arrival, and -5.4 ps and -11.1 ps at a scan input and an SRAM data pin.
The sign-off run of the frozen engine read +11.7 ps of hold on the same layout, with its own
parasitics and cell views. Those figures are therefore compared, not judged alone here.

Equivalence
-----------

The patched RTL from ``make eco-src`` was synthesized with the frozen engine's script and
constraints. The equivalence checker proved the changed layout's netlist equal to that netlist, and
then to the patched RTL itself with the synthesis stages as hints, in both cases with scan held off
and the scan outputs taken off both sides (``make eco-engine-eqcheck``, 29 s for both, at commit
41bed51). The same check on the frozen engine finds the difference at ``res_valid``
(``make eco-engine-eqcheck-frozen``)::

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
``eco-engine`` in all                          50 s
of it, the change with incremental routing     8 s
of it, fill, final database and GDS            21 s
``eco-engine-views``                           37 s
``eco-engine-timing``, both databases          44 s
``eco-engine-eqcheck`` (netlist only)          18 s
=============================================  ========

The rest of ``eco-engine`` is the synthesis of the patched RTL. All steps ran with 8 threads.

Not yet run: the sign-off command's frozen, routing, DRC and electrical checks on the changed
layout. The router's own rule check found no violation, but the KLayout deck has not been run on
the new GDS.
