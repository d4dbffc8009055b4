Seedsnipe-TF design review
==========================

The design was reviewed against its requirements before design work, for faults in normal operation,
at limits, under resets and mode changes, and against its budgets. A second review of the same kind
followed. Each finding below gives its failing case, its severity, the fix now in the specification
or the reason for none, and the test or run that covers it. Bench runs are those of the top's
testbench (tb/tf_top_tb.sv) unless they are named as engine bench runs (tb/tf_engine_tb.sv), and
every one named here passes.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - DR-1
     - With the eleven offsets issued as products, an all-layer fit takes 17 cycles at 8 lanes, so
       eight engines take a combination every 2.125 cycles instead of every 2.
     - high
     - The offsets are read once per fit and preloaded into the accumulators, so only the 121
       products are issued.
     - bench run workload, engine bench run timing for the back-to-back result interval
   * - DR-2
     - A spine holding the dispatch, merge and register logic is wider than the 10 um allowed for a
       plain channel between engines.
     - high
     - The spine is a plain channel of at most 10 um. Shared logic sits in a south band, the
       register port's reg_clk side in a north band, and result buses may run on M7 over the
       engines.
     - top placement and global route record runs/tf_top_spine.rst, on a provisional engine view,
       with the top's floorplan check on that layout
   * - DR-3
     - A core reset between the core's acknowledge and its arrival on reg_clk gives reg_ack with
       cleared read data. A register-port reset while a write waits lets the core execute it later
       with another access's address.
     - medium
     - Direction, address and data are captured on clk. The core side of the handshake resets only
       with the register port, and after its own reset the register side waits for it to be idle.
       Each reset synchronizer asserts its output at once, so no access is acknowledged after a
       register-port reset begins.
     - bench runs core_reset, reg_reset and after_reset, and runs/rtl_timing_changes.rst for the
       synchronizer change that reg_reset called for
   * - DR-4
     - A drain before a write can hang the port, since a failing fit returns nothing. A prefetch
       can read across a queued write, and a cut or bin-width write can reach older combinations.
     - medium
     - No drain. Writes enter every engine's queue in order, a fit captures its cut when it starts,
       nothing is prefetched across a write, and tracks in the filter may see either BIN_SHIFT.
     - bench runs writes and backpressure, engine bench run stream
   * - DR-5
     - Two agreeing tracks on consecutive cycles are both sent, because the second is judged before
       the first enters the buffer.
     - medium
     - Each track is judged after the previous one has been resolved. The filter applies each
       decision to its buffer a cycle later and compares the next track with the pending record too.
     - bench run duplicates, with pairs that leave the filter on consecutive cycles, and
       runs/rtl_timing_changes.rst for the pending decision
   * - DR-6
     - An estimate of 4095.6 rounds to 4096 and wraps to 0 in 12 bits, and the track is lost.
     - medium
     - Estimates are saturated signed 16-bit operands, and constraint terms saturate before the
       squarers.
     - bench run guessed, engine bench run stream
   * - DR-7
     - At 6 lanes the earlier budget gave 43 and 61 cycles. At 10 lanes or more a cycle needs three
       words, from two SRAMs that are not neighbours when a layer is missing.
     - medium
     - The top's own stages get a budget of 7 cycles around the engine, so 7 to 12 lanes meet both
       bounds with margin and 6 meets them with none. The gather network takes constants from any
       SRAM.
     - bench run latency, worst over every engine and missing layer, engine bench run timing
   * - DR-8
     - Four SRAMs do not fit above one another along the engine's edge. Side by side, the western
       three must cross their neighbours on M6.
     - medium
     - A side-by-side SRAM block at the west edge with register channels, a planned M6 crossing,
       logic north and south of the block, and two facing pairs as the fallback.
     - engine floorplan, placement and global route record runs/tf_engine_placement.rst, with the
       congestion picture of the M6 crossing
   * - DR-9
     - With 10 mW of SRAM in each engine, bumps fed at one point read about 2.0% at the top, all of
       an earlier 2.0% share.
     - medium
     - The split is 0.5% in the engine and 2.5% in the top, and each bump is modelled as feed points
       across its pad.
     - signoff ir check at both levels: 0.33% in the engine, 1.83% in the top (runs/signoff)
   * - DR-10
     - A lower-chi² duplicate that arrives second is sent as well, so the link carries both.
     - low
     - None, because holding tracks back does not fit the latency bound. The replacement flag marks
       the track that supersedes the earlier one.
     - bench run duplicates
   * - DR-11
     - Register-port budgets of 10 ns each way would fail at the 10 ns shift clock.
     - none
     - None needed. Those budgets apply in func only, and shift has 30% of its period at every port.
     - signoff sdc and slack checks of the top in shift at every corner (runs/signoff)
   * - DR-12
     - A core reset after a constant write reached every queue leaves the new constant in engines
       that had applied it and the old one in the rest, with nothing reported.
     - high
     - The ordered-access slot lies outside the core reset, issues its item again after a core reset
       and completes only on write completions from all eight engines.
     - bench runs core_reset and writes
   * - DR-13
     - A track dropped against an entry is itself matched by the next track, which is dropped too,
       so a valid track is lost.
     - medium
     - Tracks are resolved in order, and a dropped track never enters the buffer.
     - bench run duplicates
   * - DR-14
     - A constant read queued in an engine is cleared by a core reset, so reg_ack never comes, or
       survives a register-port reset and answers a later read.
     - high
     - Ordered items carry a tag, a busy slot issues its item again after a core reset, and replies
       with another tag are discarded.
     - bench runs core_reset, reg_reset and readback
   * - DR-15
     - The balanced tree gives the track output registers the engines' insertion delay, leaving no
       time for the 400 ps output delay counted from the clock pin.
     - medium
     - None to the tree. Port budgets count from the mean clock arrival at the port registers, so
       the insertion delay is not charged to them, and those registers stay within the clocks
       window of their mean.
     - signoff clocks and slack checks at the top, and flat timing of both levels
       (runs/signoff_first_pass.rst)
   * - DR-16
     - With trk_ready held low every queue fills, a broadcast write is never accepted, and the
       register port hangs.
     - high
     - An ordered access is acknowledged at once, completion shows in STATUS, and further ordered
       accesses are refused while one is busy.
     - bench runs backpressure and writes
   * - DR-17
     - A replacement takes the old entry's age, is evicted by the next track, and a later duplicate
       of it is sent.
     - medium
     - A replacement enters the buffer as the newest entry.
     - bench run duplicates

Late change
-----------

The plan of the late change (a guessed fit must also pass a chi2 cut at half the programmed value)
was reviewed before its patch was written, by a reviewer who had no part in it, with the
requirements, the plan, the frozen RTL and the frozen engine's routed netlist. The plan then put the
halved cut in front of the comparator, from spare gates.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - DR-18
     - The plan taps the context head's guessed flag, but synthesis folded that select into the
       result queue's data select, so the routed netlist has no such net to connect a spare gate to.
     - medium
     - The change script builds each context entry's effective cut from that entry's own cut and
       guessed registers, found by name, and stops when one is missing.
     - equivalence of the changed engine with the patched RTL's netlist (make eco-engine-equivalence,
       and the equiv and rtl checks of signoff/tf_engine_eco.toml)
   * - DR-19
     - Spare x1 gates 35 um from the comparator, wired in front of it, take the verdict register's
       setup slack at SS from +197.5 ps to -120.7 ps (placement parasitics, what-if wiring).
     - high
     - The effective cut is formed per context entry, ahead of the read pointer's selects, where
       the entry registers hold still for the whole fit, so the read pointer's path keeps its frozen
       timing. A version with the select ahead of the halving still missed by 22.5 ps and was
       dropped (runs/tf_engine_eco.rst).
     - make eco-engine-timing (every endpoint against the frozen engine, SS and FF, both modes), and
       the slack check of signoff/tf_engine_eco.toml
   * - DR-20
     - The specification still says that a fit passes when chi2 <= CHI2_CUT, and the bench's latency
       and guessed runs feed guessed fits at the default cut of 1023: in the ECO build those with
       chi2 from 512 to 1023 send no track, and the runs' counts fail.
     - medium
     - The specification and doc/interface.rst give the ECO build's rule beside the frozen one's; the
       patched bench sets its expectations from the patched model and adds the cut run.
     - patched bench runs eco_cut, latency and guessed (make eco-bench; function checks of
       signoff/tf_engine_eco.toml and signoff/tf_top_eco.toml)
   * - DR-21
     - The top's sign-off would judge the frozen engine: designs/tf_top.json lists the frozen RTL,
       and the top's GDS merges the frozen engine's layout; nothing times the ECO build flat.
     - high
     - designs/tf_top_eco.json takes every source from the patched copy, make eco-top merges the top's
       GDS again with the changed engine, and flat timing runs on the ECO build.
     - signoff/tf_top_eco.toml (levels, drc, lvs) and flat timing of the ECO build
   * - DR-22
     - The fallback of new cells beside the chi2 logic would remove fill cells, which the frozen
       placement and base layers forbid, and break the goal of no added cell.
     - medium
     - None needed: the spare gates serve, so the change is metal-only; a fallback would need its
       own keep list and goals.
     - frozen check and goals of signoff/tf_engine_eco.toml

Review of the 1.25 GHz speed grade
----------------------------------

The grade's plan was reviewed against the requirements and the 1.125 GHz build's measured figures
(DR-G1 to DR-G3). Its specification section (Speed grade at 1.25 GHz) was then reviewed on its own,
before the grade's RTL changes, by working cases through it against that build's timing reports and
the RTL (DR-G4 to DR-G15).

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - DR-G1
     - A trk_ready that is registered and acted on a cycle later loses a track when ready falls as
       valid rises (ready 1 and valid 0 at cycle 9, valid 1 and ready 0 at cycle 10, the stage pops
       on the registered 1), or sends one twice.
     - high
     - Every link and spine interface keeps its protocol; the grade changes structure instead
       (specification, The grade's RTL changes): no spine or link path ends at a clock gate's
       enable, an incoming ready reaches only select and valid registers, and the merge decides
       ready without the same cycle's res_valid.
     - the top and engine benches of signoff/tf_top_1250mhz.toml and signoff/tf_engine_1250mhz.toml
       (random trk_ready and res_ready, every transfer checked); flat timing of the grade
   * - DR-G2
     - The merge's ready register and an engine's registers meet on two paths, one each way, whose
       slacks add to a fixed sum that is 177.8 ps short at 0.8 ns, so clock skew cannot close both.
       Delaying the engines by 28.6 ps also moves the whole design's mean arrival by about 26 ps,
       which sends trk_ready to -62.6 ps and rst_n to hit_ready from +8.8 to -17.4 ps.
     - medium
     - Clock arrivals are not a lever on the spine; the engines keep the 1.125 GHz build's clock
       delay; the grade's top flow derives its link-port offset from the whole design's mean
       arrival and prints it; the reset-to-output table is part of flat timing.
     - flat timing of the grade with its reset table; the offset printed by the top flow
       (link_port_offset.txt)
   * - DR-G3
     - Five registers added inside the engine would fail the engine bench, which bounds the engine
       at 28 and 46 cycles (24 and 29 measured), while the top still met its rule.
     - low
     - At most four registers on the engine's path and five on the whole path, counted from the
       measured 30 and 35 cycles top to top and 24 and 29 at the engine's pins.
     - latency goals of 35 and 40 cycles in signoff/tf_top_1250mhz.toml; engine bench run timing
   * - DR-G4
     - The item queue was left out: the dispatcher's valid reaches an engine's entry clock gates
       through cmb_valid (+60.8 ps flat at 0.8889 ns, so -28.1 ps at 0.8 ns).
     - high
     - The grade's item queue loads the entry under the write pointer while cmb_ready is high, so
       cmb_valid ends at D pins.
     - engine bench with the define; flat timing, top-to-engine class
   * - DR-G5
     - The hit input was left out: hit_valid reaches the main entry's clock gate, and the layer
       mask's decode into main_reject behind the port delay cell was about -32 ps at 0.8 ns.
     - high
     - The grade's hit input loads its entries while free, so hit_valid ends at D pins; the layer
       mask bits take a shorter delay cell as port buffer in the grade's top flow.
     - top bench with the define; flat timing, inside-the-top class
   * - DR-G6
     - A merge that keeps ready high in the cycle after a transfer, without looking at res_valid,
       loses a result from any sender that raises res_valid again at once, which the interface
       allows (first version of the grade's merge, which relied on the engine holding res_valid
       low).
     - high
     - The grade's merge holds two results an engine (an input entry and a head entry) and raises
       ready only where both a result in this cycle and one in the next fit, so any sender that
       keeps the protocol is served; the engine's res_valid is the 1.125 GHz build's. The input
       entry costs one cycle (31 and 36 cycles top to top).
     - top bench with the define (backpressure, writes, workload); specification, The grade's RTL
       changes
   * - DR-G7
     - The specification's first wording, "each input register is loaded whenever its ready
       register is high", overwrites a held result with the next one on res_data.
     - medium
     - The wording now follows the RTL: the entry under the write select loads while the count is
       below two.
     - top bench with the define
   * - DR-G8
     - The reset-to-output margin (+8.8 ps at 0.8 ns) rests on the whole design's mean clock
       arrival, which the top flow was said not to see, so repair would never act on the path.
     - medium
     - None needed: the flow starts rst_n at the top's own mean arrival and adds the derived offset
       to hit_ready's and trk_valid's output budget, so it reads the path as flat timing does. A
       second bound of period plus budget less the whole mean arrival counted the arrival twice
       (-431.9 ps in the flow) and was dropped (runs/grade_1250mhz.rst).
     - flat timing's reset table of the grade
   * - DR-G9
     - The engine's port budgets of 0.45 ns are kept from the 1.125 GHz build without being derived
       again: res_valid uses about 592 ps outside at the top, cmb_valid about 455 ps.
     - medium
     - None in the budgets, which the grade keeps as released; flat timing across both levels is
       the check for every boundary path, and the engine model is compared with it on every pin.
     - flat timing of the grade, all classes; make handoff-boundary on the grade
   * - DR-G10
     - Other paths below 88.9 ps of slack at 0.8889 ns have no lever named: cmb_ready into the
       dispatcher over the spine (-22.6 ps at 0.8 ns), the merge's track register (-24.3 ps), the
       filter into the track output (-23.7 ps).
     - medium
     - SLVT in repair and the flow's margins; the levers-only layout of the grade closed the top's
       own view with the worst path at -3.5 ps in the filter (runs/grade_1250mhz.rst).
     - flat timing of the grade, every class
   * - DR-G11
     - The hold-cell limits of 550 and 920 were checked nowhere.
     - low
     - scripts/hold_cells takes a limit for each level, which the grade's hold-cells step passes;
       make hold-cells-fault shows a limit below the count failing.
     - make GRADE=1250mhz hold-cells
   * - DR-G12
     - The grade's latency goals of 35 and 40 cycles were not checked: the locked limits hold 40 and
       60.
     - low
     - signoff/tf_top_1250mhz.toml adds goals of 35 and 40 cycles.
     - goals check of the grade's top
   * - DR-G13
     - The power estimate of about 365 mW leaves out SLVT leakage (about 5 mW more at 28% SLVT).
     - low
     - None in the design; the grade's power is measured at the workload and set against release
       1.1 by component.
     - power check of the grade
   * - DR-G14
     - The flow adds the link-port offset to output delays too, so trk_data gets about 337 ps in the
       flow where flat timing gives about 410.
     - low
     - None: the flow's view is the stricter one, which costs only repair effort.
     - flat timing of the grade, inside-the-top class
   * - DR-G15
     - The engine's constraints did not stop on an unknown speed grade in shift mode.
     - low
     - The grade is read before the mode's period is chosen, in every constraint file.
     - constraints/tf_engine.sdc

Review of the wide outline
--------------------------

The wide outline's plan was reviewed against the requirements and release 1.1's measured figures
(DR-W1 to DR-W5). Its specification section (Wide outline (release 1.3)) was then read on its own,
before the floorplan scripts were committed, against the plan, the engine's pin order, the kit's
track pitches and the first wide layouts' logs (DR-W6 to DR-W12). Runs named here are in
``runs/wide_outline.rst``.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - DR-W1
     - Keeping each spine's results in the spine puts 635 wires beside row 0 of spine W (4 x 113
       results, 162 fan-out, 20 control, the clock) against about 480 that the router takes in 10 um:
       132%.
     - high
     - Results leave the spines through the row channel and come down on M7 over their own column
       into strips under it; the specification gives each spine segment's and row-channel side's
       wire count.
     - global route of the released layout, busiest lines by region (scripts/congestion_map.py
       --region) and its picture runs/tf_top_wide_grt_congestion.png
   * - DR-W2
     - A band sized from raw track counts (25.92 um) stands at 113% at its centre before its own
       logic.
     - medium
     - The band is 34.56 um, the most that the slot leaves with a 10 um north band.
     - global route of the released layout (band's busiest line 86%); floorplan check's die and
       band heights
   * - DR-W3
     - Link pins spread over the wider south edge lengthen rst_n to hit_ready from 144.5 to about 291
       um and leave about +1 ps of release 1.1's +98.2.
     - medium
     - The south pins keep release 1.1's order and pitch, moved by 147.456 um to the die's centre;
       the reset table is read at global route.
     - floorplan check (every south pin at release 1.1's place plus the shift); reset table at
       global route (reset_table_global_route.txt); flat timing's reset table
   * - DR-W4
     - A hold-cell limit of 735 ignores that the same floorplan gave 934, 894 and 818 with only
       repair's cells changed.
     - low
     - The limit is 920, set against 735 by class.
     - make OUTLINE=wide hold-cells
   * - DR-W5
     - The merge's 8:1 selection spans about 580 um of band, about 100 ps more wire at SS.
     - medium
     - Placed paths read before detailed routing; one register behind the outline option where they
       fail (goals 31 and 36 cycles).
     - merge paths at global route; flat timing inside the top; latency goals
   * - DR-W6
     - The die's north edge has a VDD rail, and the north pins kept clear of VSS stacks only: the
       first routed wide layout had two M5 spacing violations, at reg_rdata[15] and scan_in[23].
     - high
     - Behind the outline option the north pins keep clear of both rails' stacks; release 1.1's
       rule stays for its own pins.
     - detailed routing's violation report (none); sign-off's drc check
   * - DR-W7
     - The row-channel count left out the fan-out repeaters' legs (spread ±22 um about the spine,
       about 128 more wires at the junction), M2's tracks and the supply's via stacks; the global
       route's tightest gcells were at that junction.
     - medium
     - The fan-out's channel and foot repeaters stand within the spine's width; the count names M2
       and the control legs, and the measured usage by region stands beside it.
     - global route of the released layout by region
   * - DR-W8
     - The budget claims were not supported: top-to-engine read +35.8 ps at global route against
       release 1.1's +54.4, and engine-to-top (res_valid into the merge's ready registers at the
       band's centre) +38.3 against +83.8; the engines' clock delay was said to be set again but
       stayed at three buffers.
     - medium
     - The specification gives the measured figures and states that the three buffers stay, read
       against both classes at global route.
     - flat timing by class of the released layout
   * - DR-W9
     - The split selection is not placed by any script, and strip 0 lies about 290 um from the
       centre however it is split; taking the register would change release 1.1's netlist, and
       goals of 31 and 36 would not show a slip of one cycle without it.
     - medium
     - The specification states that no script places the halves and gives the measured merge
       paths; no register is taken. The goals stay at 31 and 36, and the bench's latency (30 and 35)
       is recorded against release 1.1's.
     - flat timing inside the top; bench run latency in the sign-off run
   * - DR-W10
     - The floorplan check assumed two columns, so the wide top had no working check of its
       columns, channels or slot.
     - medium
     - With the outline option the check tests the slot, four columns of two rows facing two spines,
       every channel's width and contents, the bands and the south pins' places; make OUTLINE=wide
       top-check-fault shows it failing on a die outside the slot and a register in spine W.
     - make OUTLINE=wide top-check, top-check-fault
   * - DR-W11
     - No drop estimate: each VSS pad serves 17% more area.
     - low
     - The specification expects about 2.1% in the top.
     - sign-off's ir check of the wide top
   * - DR-W12
     - The die area was given as 194,115 um2 (194,117), the pin order file did not exist yet, and the
       placement density and the bumps' origins were not given.
     - low
     - Corrected and added.
     - specification, doc/tf_top_wide_pin_order.txt


Review of the memory derivative
-------------------------------

The memory derivative's plan was reviewed against the requirements and release 1.1's design (DR-M1
and DR-M2). Its specification section (Memory derivative (release 1.4)) and the derivative's RTL were
then read on their own, before the floorplan scripts were committed, against the plan, the kit's
views of both SRAMs and release 1.1's engine records (DR-M3 to DR-M9). Runs named here are in
``runs/release_1_4.rst``.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - DR-M1
     - The first plan read release 1.1's rule that a window addresses four consecutive words as a
       window that can use four, and added a split of pixel-layer windows that start at an odd
       position and reach a fourth word. At nine lanes, windows counted from the first place of each
       phase never reach one (sector 5, layer 1 missing: the constraint window over the gap holds
       places 9 to 11 and 24 to 29, words 1 and 3, both SRAMs at address 40). The split could never
       fire: logic that serves no function, whose mutants survive and whose branches stay
       uncovered, and a latency of 37 cycles that is really 35.
     - medium
     - No split. Every window lies in at most three consecutive words, which fall in two pairs, one
       for each SRAM, so SRAM j reads the address of its position 2j+1, and schedule, latency (30
       and 35) and rate stay release 1.1's. A simulation assertion in the constant store and a check
       in the reference model's self-test stand on the one-address rule over every fit kind,
       missing layer and sector.
     - the derivative's engine and top bench runs with the assertion; the model's self-test and its
       fault case at twelve lanes; the assertion's fault case; the schedule table counted on the
       derivative's bench
   * - DR-M2
     - The plan's drop count read as a figure of the requirements ("2.5 mW per bit"), which they do
       not contain, and said that an engine's SRAMs still draw 10 mW, while the kit's model gives a
       256 x 256 access the same energy as a 256 x 128 one, so the power check reads about 5 mW.
     - low
     - The count of 5.0 mW for each 256 x 256 SRAM is kept and stated as the project's choice:
       twice the 2.5 mW counted for a 256 x 128 SRAM for twice the bits, so an engine counts 10 mW
       of SRAM as the released engine does, a check no easier than 2.5 mW an instance. The
       specification says that the power check at the workload reads less, and that the top counts
       each engine at its own run's power.
     - tf_engine_sram256's ir check with the locked 5.0 mW; tf_top_sram256's ir check with the
       engine's run power; power by component against release 1.1 in the release record
   * - DR-M3
     - The section gave the SRAM 525 signal pins and 524 crossing signals; the kit's LEF has 523
       signal pins (256 read bits, 256 write bits, 8 address bits, write enable, chip enable,
       clock) besides VDD and VSS.
     - medium
     - Corrected to 523.
     - specification
   * - DR-M4
     - The section compared the 523 signals crossing the eastern SRAM with "about 540" in release
       1.1, where the easternmost SRAM was crossed by the three western SRAMs' 267 signals each,
       about 800.
     - medium
     - Corrected; the comparison now favours the derivative by more.
     - specification; the engine's global-route congestion map
   * - DR-M5
     - The section named a model check of the one-address rule and an assertion whose failure had
       never been seen; neither had a case that shows it failing.
     - medium
     - The model's self-test walks every fit kind, missing layer and sector at the design's lane
       count, and the same walk at twelve lanes must fail; the assertion must fire on a scratch
       build at a lane count that reaches a fourth word.
     - the model's self-test and both fault cases
   * - DR-M6
     - "Another lane count would break it" did not say which.
     - low
     - Six to nine lanes keep the rule; from ten lanes on a present window over a missing layer
       reaches a fourth word (ten lanes, layer 0 missing: places 62 to 81, words 7 to 10), as the
       model's window check shows at each lane count; the reading of the plan's rule as six to ten
       lanes was corrected by that check.
     - the model's self-test at each lane count
   * - DR-M7
     - The section left out that the two SRAMs time alike (218 ps clock to output, 50 ps setup and
       hold), which keeps the SRAM-side pipeline, and that simulation uses the project's own 256 x
       256 model, which overwrites a word.
     - low
     - Both added.
     - specification; the kit's Liberty views
   * - DR-M8
     - The top's drop count did not say which power of the engine the top takes.
     - low
     - The specification says that the top counts each engine at the power of its own sign-off run.
     - tf_top_sram256's ir check
   * - DR-M9
     - A summary paragraph opened the constant store's source file, against the team's style of a
       bare title line.
     - low
     - Moved to a short comment at the memory option.
     - rtl/tf_constant_store.v


Review of the reply matching and the scan-enable timing
-------------------------------------------------------

Two faults were found in the released design after release 1.4 (DR-R1 to DR-R3). The repair of the
reply matching was then worked through cycle by cycle against the RTL of the dispatcher, the engine's
queues and credits, the merge and the reset distribution, in both merge variants, with a scoreboard
beside the top's testbench that was not committed (DR-R4 and DR-R5).

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - DR-R1
     - A read on engine 4 issued while the engine holds a track behind trk_ready low is abandoned by
       a register-port reset. Fifteen reads later a read of another word on engine 4 takes the same
       4-bit tag, and the abandoned read's reply completes it: READ_DATA reads 0xA5A5FC15 for
       0x5A5A220E.
     - high
     - The slot counts for each engine the ordered items issued and not yet answered, kept across the
       register-port reset and cleared by the core reset. A reply completes the slot only after the
       slot's item has been issued and when it is the last reply that its engine owes.
     - bench run stale_reply, which fails on the tag-only matching
   * - DR-R2
     - The same with a write: the abandoned write's completion with the tag counts for a later write,
       which then reads complete (STATUS.BUSY 0) while engine 4 still holds a track ahead of it.
     - high
     - As DR-R1.
     - bench run stale_write, which fails on the tag-only matching
   * - DR-R3
     - Both levels' shift constraints held scan_en at 1 and functional mode holds it at 0, so no run
       timed scan_en to the flops' scan enables and the clock gates' test enables, though the
       constraint comments said that shift mode timed it.
     - medium
     - Shift mode leaves scan_en free, with its input delay of 30% of the period. The engine's timing
       model is written with scan_en free, so that it carries scan_en's and scan_in's checks, and the
       top's layout flow repairs scan_en's hold.
     - shift-mode setup and hold in sign-off and flat timing at both levels
   * - DR-R4
     - The RTL comment bounded the owed replies by eight and counted two merge entries, which only
       the 1.25 GHz grade has. The dispatcher and the item queue hold at most two items together.
     - low
     - The comment gives six, seven in the grade. Four bits hold either.
     - the scoreboard's highest count of four, with ten abandoned reads and three abandoned writes
   * - DR-R5
     - With the slot's item issued and the count at one, the tag comparison can no longer change the
       outcome, so a mutant that removes it cannot be caught.
     - low
     - None. The engines still return the tag, and the comparison stays as a second check on the
       reply. The mutant is equivalent and is listed among the known weaknesses.
     - none, by construction
