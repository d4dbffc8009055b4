Engine: first synthesis and placement
=====================================

The full engine was synthesized with ``make synth-engine`` from the RTL at commit 98c680b (LANES
at its default of 8), at the slow corner with LVT, RVT and SLVT cells, scan flops and DFFHQx4 barred,
and the RTL's clock gates kept. Counts include the four SRAMs; slacks of synthesis are by ideal
clocks and wires by fan-out. Other lane counts were synthesized from the same RTL with the
parameter set on the command line, for the choice of LANES only.

=====  ======  ==========  =====  ==========  ==========  =====
LANES  cells   no buffers  flops  area (um2)  worst (ps)  SLVT
               and ties
=====  ======  ==========  =====  ==========  ==========  =====
8      22,097  22,087      3,871  8,818.3     -89.5       4.6%
9      23,989  23,979      4,074  9,067.8     -82.6       4.6%
10     25,714  25,704      4,277  9,317.9     -87.5       4.0%
12     29,106  29,096      4,683  9,831.5     -77.8       3.8%
=====  ======  ==========  =====  ==========  ==========  =====

Each lane adds about 1,750 cells and 250 um2. Nine lanes come nearest the planned 24,000 cells.
Synthesis's own estimate of the layout met the 888.9 ps clock with 0 to 3 ps to spare
at every count. At 8 lanes the netlist holds 3,871 flops, 56 clock gates (ICGx1), 2,133 full
adders and 4 SRAMs; the four largest kinds are DFFHQN (3,871), INV (3,691), FA (2,133) and AO32
(1,921).

Placement at 8 lanes
--------------------

``make place-engine`` placed the 8-lane netlist in a 127.71 um square core (54% of the core for the
synthesized cells and SRAMs, see the flow settings) with scan flops swapped in, four chains of 967 and
968 flops, and 96 spare gates. Timing in the functional mode at the slow corner with placement
parasitics, ideal clocks, 5% derates and 27 ps of uncertainty (``make engine-timing``):

=====================  ===========
WNS / TNS setup        -138.7 / -4,106.9 ps
WNS / TNS hold         -3.8 / -10.1 ps
=====================  ===========

Endpoints below 0 ps, by register: 61 accumulator rows, 25 lane products, 16 lane multiplicands, 9
lane partial sums, 3 result data bits, 3 chi-square squares, 2 sequencer and 2 constant-store bits.
The paths behind them:

* Gather into the lane multiplicands (-138.7 ps). Each lane's 5-bit place select
  (``gather_lane_select`` in the sequencer) picks 16 of the 512 unregistered SRAM output bits
  (``read_data[16*place +: 16]`` in the constant store), so every select bit reaches about 256 mux
  inputs. Layout builds a buffer tree of five stages (290 ps) before the decode, then three buffers
  before the mux, whose 32-to-1 depth adds another 280 ps.
* Lane product (-84 ps). The second stage adds ``partial_sum + partial_carry`` in 32 bits; synthesis
  built it as a ripple of 22 full adders.
* Accumulator rows (-81 ps). A lane product reaches the row select behind two buffers and an
  inverter (fan-out 11), then a 40-bit sum.
* Result data (-51 ps). ``control_busy`` in the sequencer fans out to 33 loads through two buffers
  before the result mux.
