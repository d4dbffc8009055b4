Release 1.4: release run
========================

Release 1.4 is the memory derivative (specification, Memory derivative (release 1.4)): release
1.1's design with the late change at 1.125 GHz, each engine holding two ``fakeram7_256x256`` in place
of four ``fakeram_256x128``, the engine laid out again from RTL behind release 1.1's ECO engine's
abstract, and release 1.1's frozen top taking it with its GDS merged again. Its design freeze is
commit 7761a96, which adds the README's freeze statement and both levels' rows in
``runs/signoff.csv``, written by whole sign-off runs of the frozen layouts in the working build
(``make MEMORY=sram256 SIGNOFF_MEMORY_ARGS=--record signoff-engine``, then ``signoff-top``: SIGNOFF
PASS tf_engine_sram256, 28 passed, and tf_top_sram256, 30 passed). The release run ran at commit
87bd0cc, whose design, flow and sign-off files are those of the freeze; it adds the derivative's
fault cases, model check, schedule count, targeted mutants and clock report to the run's steps.

Run
---

``make release-1-4 NUM_CORES=4 CI_CORES=5`` in a fresh clone of the repository at commit 87bd0cc, its
build folder empty, the locked files beside it, in one call, started at 18:57:18 UTC on a 15-core
host. Three streams start together: release 1.2's identity (the grade rebuilt in its own folder),
the derivative's engine, and release 1.1's build (frozen levels, the late change, the released ECO
engine's views and their digests, release 1.1's identity). Once release 1.1's build stands, release
1.3's wide top is rebuilt for its identity beside the derivative's top steps. It ended with status 0
after 6,600 s.

::

    stream released (from the start)                      2,716 s
      engine-gds                  114 s  done
      signoff-engine            1,226 s  done
      engine-views                 17 s  done
      top-gds                     177 s  done
      eco-engine                   29 s  done
      signoff-engine-eco        1,123 s  done
      eco-engine-views             10 s  done
      released-engine-views-check   7 s  done
      released-engine-views-fault  12 s  done
      release-1-1-identity-check    0 s  done
      release-1-1-identity-fault    1 s  done
    stream sram256_engine (from the start)                1,523 s
      engine-gds                  121 s  done
      signoff-engine            1,325 s  done
      engine-views                 19 s  done
      memory-abstract-check         0 s  done
      memory-abstract-fault         1 s  done
      engine-check                  6 s  done
      engine-check-fault            5 s  done
      model-check                   0 s  done
      one-address-faults            1 s  done
      fit-schedule                  0 s  done
      sram256-mutants              45 s  done
    stream sram256_top (after both)                       3,884 s
      top-gds                      29 s  done
      signoff-top               3,507 s  done
      engine-clocks-released       15 s  done
      top-flat                    124 s  done
      scan-flush-final             10 s  done
      top-reset-x                   0 s  done
      slvt-design                   8 s  done
      hold-cells                    5 s  done
      handoff-boundary             92 s  done
      scan-chains                  15 s  done
      scan-chains-check            12 s  done
      handoff                      67 s  done
    stream release_1_3_identity (after released)            145 s
    stream release_1_2_identity (from the start)          1,856 s
    release-1-4, whole                                    6,600 s

The top's sign-off took 3,507 s with 5 jobs, most of it drc (3,502 s) and mutants (2,007 s), against
1,800 s with 12 jobs in the working build.

Verdict lines
-------------

::

    SIGNOFF PASS tf_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tf_engine_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tf_engine_sram256: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tf_top_sram256: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS tf_engine_1250mhz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

tf_engine_sram256 and tf_top_sram256 ran as releases (``--release``). The engine's lock (3 of 3) and
record (19 of 19) passed; the top's lock, frozen (netlist, placement, pins, pin order, outline and
clock tree unchanged against release 1.1's frozen top), levels (holding tf_engine_sram256's run of
the same call), goals 9 of 9 (571.4 combinations per 1,000 cycles, 30 and 35 cycles against 30 and
35, the die area, 0 cells added, 0 moved, 0 nets rerouted) and record 20 of 20. The check lines are
in ``runs/release_1_4/tf_engine_sram256.txt`` and ``tf_top_sram256.txt``.

The project's checks in the same call::

    memory-abstract-check: PASS, .../sram256/.../tf_engine.lef is release 1.1's ECO engine's LEF byte for byte
    memory-abstract-fault: PASS, a LEF changed in one byte and a LEF with a moved pin each failed the check
    check_floorplan: macros       PASS  2 SRAMs fakeram7_256x256, MY, pins east, 8.000 um channels, block 82.49 x 84.00 um
    check_floorplan: channels     PASS  2 channels of 7.992 um in front of the pin edges
    engine-check-fault: PASS, the check failed on an SRAM facing west, as it must
    MODEL PASS
    one-address-faults: PASS, the assertion and the model's window check both failed at 12 lanes
    fit-schedule: PASS
    sram256-mutants: PASS, 12 of 12 mutants of the derivative's code caught
    report_clocks: release 1.1 ECO engine, port registers: mean insertion 195.6 ps at the slow corner
    report_clocks: sram256 engine, port registers: mean insertion 192.8 ps at the slow corner
    report_clocks: release 1.1 ECO engine, port registers: mean insertion 114.4 ps at the fast corner
    report_clocks: sram256 engine, port registers: mean insertion 109.9 ps at the fast corner
    flat_timing: PASS (func, slow), (func, fast), (shift, slow), (shift, fast)
    scan_flush: PASS, 4 chains of tf_engine shift intact
    scan_flush: PASS, 40 chains of tf_top shift intact
    reset_x: PASS, no control output of tf_top unknown from clk cycle 8 and reg_clk cycle 4 after reset
    slvt_share: PASS, 4764 of 284616 cells are SLVT (1.7%, limit 28.0%)
    hold_cells: PASS, tf_engine at most 550, tf_top at most 735
    model_vs_flat: PASS, no pin reads more than 1 ps better with the model than flat
    scan-chains-check: PASS, tf_engine tf_top match their netlists
    handoff_folder: tf_engine_sram256[._]*[!t] (13 files, 20 inputs): 540bee3799dc (clean)
    handoff_folder: tf_top_sram256[._]*[!t] (13 files, 36 inputs): b04d9b059244 (clean)

The schedule count (``make MEMORY=sram256 fit-schedule``, the engine bench's timing run) gives the
specification's table: all layers 14 issue cycles (61 fits, SRAM 0 free in 4 of them), a missing
pixel layer 18 (one stall), a missing strip layer 16, as release 1.1. The model's window check
walked every fit kind, missing layer and sector at nine lanes, each window in at most three words and
each SRAM at one address.

Identities
----------

The DEFs of the release run's clone at commit 87bd0cc (sha256, first 16 digits)::

    3cc36d36220bae1f  sram256/tf_engine/flow/results/asap7/tf_engine/base/6_final.def  (derivative engine, as frozen)
    43e68809d2bde48f  sram256/top_flow/results/asap7/tf_top/base/6_final.def          (derivative top = release 1.1 top)
    f0b8e4d2a1168fbb  tf_engine/flow/results/asap7/tf_engine/base/6_final.def          (release 1.1 engine)
    43e68809d2bde48f  top_flow/results/asap7/tf_top/base/6_final.def                  (release 1.1 top)
    dd295487f8998af7  eco_flow/results/asap7/tf_engine/eco/6_final.def                (release 1.1 ECO engine)
    4c646f623afd7df9  1250mhz/tf_engine/flow/results/asap7/tf_engine/base/6_final.def  (release 1.2 engine)
    3665b6f0b1d38db7  1250mhz/top_flow/results/asap7/tf_top/base/6_final.def          (release 1.2 top)
    b79d9fcbbf2e54de  wide/top_flow/results/asap7/tf_top/base/6_final.def             (release 1.3 wide top)

``release-1-1-identity``, ``release-1-2-identity`` and ``release-1-3-identity`` passed against
``runs/release_1_1.sha256``, ``runs/release_1_2.sha256`` and ``runs/release_1_3.sha256``, and each
fault case failed on its wrong digest. The released ECO engine's twelve views matched
``runs/release_1_1_eco_views.sha256``. The derivative engine's DEF, its flat timing and its figures
equal those of the freeze's working build; the pictures ``runs/tf_engine_sram256_layout.png`` and
``runs/tf_engine_sram256_grt_congestion.png`` were drawn from that DEF.

Against release 1.1
-------------------

Release 1.1's figures are those of its release run (``runs/release_1_1.rst``), the ECO build.

Flat timing by class (``runs/release_1_4/flat_timing.txt``), the worst of both modes at SS (setup)
and FF (hold), in ps:

=====================  =====  ==========  ==========
class                  check  1.1 ECO     1.4
=====================  =====  ==========  ==========
inside the engines     setup  +32.1       +29.2
inside the engines     hold   +13.8       +13.9
engine to top          setup  +56.6       +13.7
engine to top          hold   +101.3      +104.9
top to engine          setup  +60.2       +27.6
top to engine          hold   +41.0       +34.0
inside the top         setup  +53.1       +54.4
inside the top         hold   +12.5       +12.5
=====================  =====  ==========  ==========

Engine-to-top setup lost 43 ps: the derivative's synthesis drove res_valid from an RVT scan flop
through an INVx1 (105.7 and 73.6 ps at SS) where release 1.1's engine had an LVT flop and an INVx2
(77.3 and 50.1 ps), so the pin is reached 49 ps later within the same 0.45 ns budget. Top-to-engine
setup lost 33 ps on cmb_valid into the item queue. Both are inside the engine's budgets, which the
engine's sign-off holds, and every class meets zero, so neither the engine nor the top was changed.

Reset pins to outputs, flat at SS in func mode (slack in ps): rst_n to hit_ready +99.6 (1.1: +98.2),
rst_n to trk_valid +107.5 (+106.2), reg_rst_n to reg_ack +397.0 (+397.0).

===========================================  ======================  ======================
figure                                       release 1.1 (ECO)       release 1.4
===========================================  ======================  ======================
engine setup at SS / hold at FF              +29.2 / +13.8 ps        +31.0 / +13.9 ps
top setup at SS / hold at FF (engine model)  +55.3 / +12.5 ps        +12.7 / +5.0 ps
clock insertion to port registers, SS / FF   195.6 / 114.4 ps        192.8 / 109.9 ps
engine hold cells (SI, chained, D, SRAM,     439 (116, 20, 187,      298 (85, 7, 191, 13, 2)
other)                                       51, 65)
top hold cells                               735                     735 (the same top)
synthesized / placed cells, engine           27,799 / 31,950         28,149 / 32,653
synthesized / placed cells, top              12,105 / 23,392         12,105 / 23,392
SLVT share, whole design                     2.5%                    1.7%
engine power at the workload                 39.4 mW                 33.3 mW
  internal / switching / leakage             20.9 / 7.9 / 0.54       15.2 / 7.8 / 0.28
  clock / sequential / combinational         2.8 / 6.3 / 7.5         3.3 / 6.3 / 7.3
  SRAMs (macro)                              22.8 mW (4 SRAMs)       16.4 mW (2 SRAMs)
whole design power / the top's own           328.2 / 13.0 mW         278.4 / 12.1 mW
drop, engine VDD / VSS                       0.30 / 0.27%            0.21 / 0.22%
drop, top VDD / VSS                          1.81 / 1.77%            1.53 / 1.50%
SRAMs, engine / chip                         4 / 32                  2 / 16
latency, all layers / guessed                30 / 35 cycles          30 / 35 cycles
combinations per 1,000 cycles                571.4                   571.4
engine model against flat                    +0.8 ps at worst        +0.6 ps at worst
die, engine / top                            18,887 / 181,139 um2    18,887 / 181,139 um2
===========================================  ======================  ======================

The power components are the sign-off command's at TT over the workload's steady part. The kit's
model gives a 256 x 256 access the same energy as a 256 x 128 access, so the SRAMs' share falls from
22.8 to 16.4 mW an engine with half the accesses; a real 256-bit read costs more, so this share is
an estimate that favours the derivative. The engine's drop counts each SRAM at the locked 5.0 mW
(10 mW an engine, as release 1.1's four at 2.5 mW), and the top's counts each engine at its own
run's 33.3 mW.

The top's sign-off reads less setup and hold with the derivative's model (+12.7 and +5.0 ps) than
with release 1.1's (+55.3 and +12.5 ps) on the same top layout, because the engine's boundary paths
are longer (above) and the model carries the same hold margins of 17, 11 and 7 ps. Flat timing, the
check of the drop-in, holds every class at +12.5 ps or more.

Sign-off command fault found on the way
---------------------------------------

The first whole sign-off of the derivative engine failed its mutation check with no mutant on: the
check's RTL reader took the read-modify-write's quarter replace, written with a write index that
followed ``word_sram``, as a part-select of ``word_data`` with a negative base, which the check's
simulator placed at bit 0, so every constant write outside quarter 0 of half 0 wrote zeros there
while the simulator of the benches and synthesis read it correctly. The RTL now loops over both
halves at constant indexes, the same logic; the engine's netlist changed and was laid out again.
The top's first run then failed gatesim from random start states, where the constant store's
assertion judged SRAM requests before the first reset; it now judges from the first reset on.
