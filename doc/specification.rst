Seedsnipe-TF specification
==========================

Seedsnipe-TF is the linear track-fit core of the trigger board's fitter ASIC, built in ASAP7 for
1.125 GHz. It takes each hit combination from the adjacent hit-retrieval block, fits it in one of
eight identical engines, applies the programmed chi² cut, removes duplicate tracks and sends the
survivors to the link layer. As in *The Serial Link Processor for the Fast Tracker (FTK) processor
at ATLAS*, section 1, the fit is linear in the hit coordinates and duplicates are removed among the
tracks that pass the chi² cut.

The design has two levels. The fit engine ``tf_engine`` is hardened once and placed eight times, as
``u_engine_0`` to ``u_engine_7``. The top ``tf_top`` holds the shared logic, the spine between the
two engine columns and the pins. Each engine is planned at about 24,000 cells and four SRAMs, and
the top's own logic at about 16,000 cells, so the core holds about 208,000 cells and 32 SRAMs. These
counts are estimates until the first synthesis. The ports, link formats and registers are given in the
interface document (interface.rst).


Data flow
---------

Hits enter at the south edge into ``tf_hit_input``, a two-entry skid buffer that decodes the layer
mask. A combination with all eight layers present gets an all-layer fit and one with exactly one
layer missing gets a guessed fit. A combination with two or more layers missing is dropped and
counted in REJECT_COUNT.

``tf_dispatcher`` sends each combination to the next engine in round-robin order from the last one
served, skipping engines that cannot accept. One shared 160-bit data register and one kind register
drive all eight engines up the spine, with one valid per engine. The dispatcher decides from a
registered copy of each engine's cmb_ready, so no spine wire feeds its decision logic. It raises an
engine's cmb_valid only when that engine's cmb_ready was high in the previous cycle and no transfer
to it happened in that cycle. Configuration items from the ordered-access slot take priority over
combinations, and once the slot holds an item no combination is dispatched until the item has been
issued, so a configuration item can never be starved. A constant or control write is broadcast to all eight engines in one cycle, and only
when all eight can accept. A constant read goes to the engine named in its address.

``tf_spine_merge`` holds one 113-bit input register per engine in the south band and selects
round-robin among the full ones. An engine's res_ready is high when its register is empty. A track
goes on to ``tf_duplicate_filter`` when the filter can accept, and a reply goes to
``tf_control_registers``, which always accepts. Surviving tracks leave through ``tf_track_output``,
a two-entry skid buffer. ``tf_register_port`` holds the register-port handshake on both sides of the
crossing, ``tf_control_registers`` holds the registers on ``clk`` and the ordered-access slot, and
``tf_reset_sync`` synchronizes each reset.

Inside the engine, items arrive in ``tf_item_queue`` (two entries) and are executed strictly in
queue order. ``tf_fit_sequencer`` runs the phases of a fit, drives the SRAM addresses and operand
selection and inserts the stalls between phases. ``tf_constant_store`` holds the four SRAM wrappers
``tf_sram_256x128`` (each around ``fakeram_256x128``), the gather network, the offset preload and
the read-modify-write of a constant write. ``LANES`` copies of ``tf_lane`` each form one signed
16 x 16 product in two stages. ``tf_accumulator_bank`` holds the eleven row accumulators and the
estimate path, ``tf_chi2_unit`` scales, squares, sums and applies the cut, and ``tf_result_queue``
(two entries) returns tracks and replies. ``tf_clock_gate`` and ``tf_sync`` wrap the clock gate and
the two-flop synchronizer at both levels.

``LANES`` is 8, set in the engine's RTL and never overridden at instantiation. After the first
synthesis it may be set from 6 to 12 to bring the engine nearest its planned size, and the fit rate
follows it.

An engine item is a combination, a constant write, a control write or a constant read. A fit reads
its constants and captures CHI2_CUT when it starts, and a fit that fails the cut returns nothing.
While a fit issues, the engine accepts the next item and prefetches the next sector's offsets and
first words, but it never prefetches across a queued write. A write replies with one write
completion once it has been applied (SRAM written, or control register loaded). A read replies with
the 32 bits it names. Tracks and replies leave the engine in item order.


Number formats
--------------

Layers 0 to 2 are pixel layers and layer L owns coordinates 2L and 2L+1. Layers 3 to 7 are strip
layers and layer L owns coordinate L+3. Each sector has six constraint rows S (6 x 11) with offsets
h, five parameter rows C (5 x 11) with offsets q, and the estimate terms M of each layer.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - quantity
     - format
   * - coordinate x_j (j = 0 to 10)
     - 12-bit unsigned, zero-extended to 16 bits at a lane
   * - constants S, C, h, q, M
     - 16-bit two's complement
   * - lane product
     - signed 16 x signed 16 to signed 32
   * - accumulator
     - 40-bit signed, exact
   * - estimated coordinate x_m
     - signed 16, never wrapped or clamped to 12 bits
   * - constraint term chi_k, parameter p_i
     - signed 16, saturated
   * - chi2_full
     - 33-bit unsigned
   * - chi2 (sent and cut)
     - 10-bit unsigned, saturated
   * - CHI2_CUT
     - 10-bit unsigned

Every accumulator starts at its row's offset and adds its products without rounding. With ``>>>``
the arithmetic shift (floor) and ``saturate16`` a clamp to -32768 and 32767::

   acc_row   = (sign_extend(offset) << 12) + sum of products
   scale(a)  = saturate16(a >>> 12)
   chi_k     = scale(acc_constraint_k)                       k = 0 to 5
   p_i       = scale(acc_parameter_i)                        i = 0 to 4
   chi2_full = sum over k of chi_k * chi_k
   chi2      = min(1023, chi2_full >> 8)

A fit passes when chi2 <= CHI2_CUT. The default cut of 1023 passes every fit.

With layer L missing, the six constraint rows are first accumulated over the coordinates present and
scaled, t_k = scale(acc_constraint_k). Each missing coordinate r (r = 0 and 1 for a pixel layer, 0
for a strip layer) is then estimated with a sum that starts at zero::

   x_m[r] = saturate16((sum over k of M[L][r][k] * t_k) >>> 12)

The constraint and parameter rows are then completed over all eleven columns with x_m in place of
the missing coordinates. The phase-1 products stay in the accumulators and only the missing columns
are added, which gives exactly the full fit, because the sum is exact and does not depend on order.

A lane operand never exceeds 2^15 in magnitude, so a row's sum stays below
11 x 2^15 x 2^15 + 2^15 x 2^12, far inside the 40-bit range. The estimate is kept as a signed 16-bit
operand, because a track at the edge of a layer can give an estimate just outside 0 to 4095. The
constraint terms saturate before the squarers, so a large residual can never wrap into a small chi².
The 33-bit chi2_full holds six squares of 2^15 without overflow.


Constant memory
---------------

Each engine holds the constants of all 32 sectors, so any engine can fit any combination and every
constant write is broadcast to all eight. The four SRAMs are read side by side as one 512-bit
memory. A sector owns 32 words of 128 bits. Word w of sector s lies in SRAM (w mod 4) at address
8s + floor(w/4). A word holds eight 16-bit places, and place p lies in word floor(p/8) at bits
16(p mod 8)+15 to 16(p mod 8).

.. list-table:: Places of one sector
   :header-rows: 1
   :widths: 18 14 30 38

   * - places
     - words
     - content
     - place of one constant
   * - 0 to 65
     - 0 to 8
     - constraint rows S, column order
     - S[k][j] at 6j + k
   * - 66 to 120
     - 8 to 15
     - parameter rows C, column order
     - C[i][j] at 66 + 5j + i
   * - 121 to 127
     - 15
     - unused
     -
   * - 128 to 133
     - 16
     - constraint offsets h
     - h[k] at 128 + k
   * - 134 to 138
     - 16 to 17
     - parameter offsets q
     - q[i] at 134 + i
   * - 139 to 143
     - 17
     - unused
     -
   * - 144 to 209
     - 18 to 26
     - estimate terms M
     - M[L][r][k] at 144 + base[L] + 6r + k
   * - 210 to 255
     - 26 to 31
     - unused
     -

The layer bases are base = {0, 12, 24, 36, 42, 48, 54, 60} for L = 0 to 7, which gives a pixel
layer 12 places (two rows of six) and a strip layer 6.

The constants that one issue cycle needs span at most three consecutive words, which always lie in
different SRAMs, so each SRAM is read at its own address in the same cycle. The gather network
gives each lane its constant from any of the four SRAM outputs. The offsets are read once per fit,
ahead of its first issue cycle, and loaded as the accumulators' starting values, so they cost no
issue slot.

A register-port constant access covers one quarter q (0 to 3) of a word, bits 32q+31 to 32q, which
holds places 8w+2q (low half) and 8w+2q+1 (high half). The SRAM has no write mask, so a constant
write is a read-modify-write of one word inside the engine. Note that the kit's behavioural SRAM
model ORs written data into the word, so simulation uses the project's own model, which overwrites
it.


Fit schedule
------------

The engine issues ``LANES`` products a cycle, in place order. The six constraint rows come first,
column by column, then the five parameter rows, so the chi² arithmetic overlaps the parameter rows.
An accumulator can take more than one product in a cycle, since a cycle's products can fall on one
row twice.

A fit runs in four phases: phase 1 (constraint rows over the columns present), the estimate, phase
3 (constraint rows over the missing columns) and the parameter rows over all columns. An all-layer
fit has no estimate and no phase 3. The estimate waits for the phase-1 sums to leave the lane and
accumulator pipeline and be scaled, and phase 3 waits for the estimates, so a guessed fit stalls
twice. Its issue cycles, stalls included, stay within 28 at ``LANES`` = 8. Cells marked *measured*
are filled in from bench run latency, worst over every engine.

.. list-table:: Fit schedule at LANES = 8
   :header-rows: 1
   :widths: 22 26 30 22

   * - fit
     - products by phase
     - issue cycles by phase, stalls included
     - issue cycles in all
   * - all layers
     - 66, 0, 0, 55
     - 9, 0, 0, 7
     - 16
   * - layer 0 missing
     - 54, 12, 12, 55
     - measured
     - measured
   * - layer 1 missing
     - 54, 12, 12, 55
     - measured
     - measured
   * - layer 2 missing
     - 54, 12, 12, 55
     - measured
     - measured
   * - layer 3 missing
     - 60, 6, 6, 55
     - measured
     - measured
   * - layer 4 missing
     - 60, 6, 6, 55
     - measured
     - measured
   * - layer 5 missing
     - 60, 6, 6, 55
     - measured
     - measured
   * - layer 6 missing
     - 60, 6, 6, 55
     - measured
     - measured
   * - layer 7 missing
     - 60, 6, 6, 55
     - measured
     - measured


Latency and throughput
----------------------

Latency is counted from the cycle of the hit transfer to the cycle of the track transfer, with
trk_ready high and no other traffic. Each spine wire is crossed inside one registered cycle.

.. list-table:: Latency budget in cycles
   :header-rows: 1
   :widths: 56 22 22

   * - segment
     - all layers
     - guessed hit
   * - hit input and dispatch (spine wire in the dispatch cycle)
     - 2
     - 2
   * - engine issue cycles
     - 16
     - 28
   * - engine pipeline around them (input capture, offset preload, lanes, accumulators, chi² unit,
       result queue)
     - 12
     - 18
   * - engine, pin to pin
     - 28
     - 46
   * - result register and merge (spine wire in the first cycle)
     - 2
     - 2
   * - duplicate filter and track output
     - 3
     - 3
   * - total
     - 35
     - 53
   * - bound
     - 40
     - 60

The engine's figure is counted from the cmb transfer to the rise of res_valid, with an idle engine
and res_ready high. ``LANES`` from 7 to 12 keeps both bounds with margin, and 6 meets them with none.

An engine fed back to back returns one all-layer result every 16 cycles, whatever the sectors. Eight
engines therefore take 8 x 1/16 = 0.5 combination a cycle, which is the required one combination
every two cycles at the hit input (500 per 1,000 cycles in bench run workload). The spine, merge,
filter and track output each carry one item a cycle. With ``LANES`` below 8 the all-layer fit takes
more than 16 issue cycles, and the throughput target is restated as eight divided by that count.


Duplicate filter
----------------

The filter resolves tracks strictly in order, one a cycle, against a buffer of 16 entries kept in
order of sending, entry 0 the newest. The result is exactly that of judging each track after the
previous one has been resolved, so agreeing tracks on consecutive cycles are handled like spaced
ones.

For parameters p0 to p3 the coarse value is ``c_i = p_i >>> BIN_SHIFT_i`` (p4 is not compared). A track
agrees with an entry when their event tags are equal and ``|c_i(new) - c_i(entry)| <= 1`` for all four,
with both coarse values formed with the current BIN_SHIFT. Entries hold p0 to p3, not the coarse
values. The matches of a track are the valid entries that it agrees with.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - case
     - outcome
   * - no match
     - The track is sent with replacement 0 and inserted at entry 0. The other entries move one
       place older and entry 15 falls out.
   * - chi2 lower than that of every match
     - The track is sent with replacement 1. The most recent match (lowest index) is removed, the new
       track is inserted at entry 0 as the newest, and the entries newer than the removed one move
       one place older. Other matches stay.
   * - some match with chi2 equal or lower
     - The track is dropped and counted in DROP_COUNT.

Equal chi² therefore drops the new track. A dropped track never enters the buffer and never
suppresses a later track. A replacement is the newest entry, so eviction always follows the order of
sending. A track sent with replacement 1 supersedes the most recently sent track of the same event
that it agrees with, which is the entry that it removed. The filter never holds a track back, because
the latency bound leaves no room to wait for a better one, so a better duplicate that arrives second
is sent as a replacement.

A core reset empties the buffer. A BIN_SHIFT write takes effect in the cycle after the register is
written, so tracks inside the filter at that time may be judged with the old or the new value.


Ordered accesses
----------------

Constant writes, constant reads and CHI2_CUT writes are ordered accesses. They share one
ordered-access slot in ``tf_control_registers``, and the register port acknowledges each one as soon
as the slot has taken it. While the slot is busy, a further ordered access is refused. It is
acknowledged, does nothing and sets STATUS.REFUSED. Every other register stays reachable, so
trk_ready held low can never hang the register port.

The slot gives each new ordered access the next value of a 4-bit tag and issues its item through
the dispatcher. A write completes when all eight engines have replied with a write completion that
carries the slot's tag. A read completes when the named engine replies with the slot's tag, and its
data go to READ_DATA. A reply whose tag differs from the busy slot's is discarded. STATUS.BUSY shows
that the slot holds an access that has not completed.

A write item enters every engine's queue in the same cycle, between two combinations, and every
engine applies it in order. Combinations dispatched before it are fitted with the old value and
later ones with the new, in every engine. A CHI2_CUT write reaches the top's copy of the register
when it completes.


Resets
------

The core reset ``rst_n`` and the register-port reset ``reg_rst_n`` are independent and active low.
``tf_reset_sync`` synchronizes rst_n into ``clk``, and reg_rst_n into ``reg_clk`` and into ``clk``
for the core side of the handshake. Each domain enters and leaves reset on an edge of its own clock
within four cycles of the pin's change. Hold each reset pin low for at least eight cycles of its
clock. All flops outside the synchronizers have synchronous resets.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - reset alone
     - cleared
     - kept
   * - core (rst_n)
     - Every control register of the top and the engines returns to its default. All queues, fits,
       the filter buffer and both links' skid buffers are emptied, and the tag counter returns to 0.
       hit_ready and trk_valid stay low during the reset.
     - SRAM contents. The ordered-access slot with its tag, STATUS and READ_DATA. The core side of
       the register handshake.
   * - register port (reg_rst_n)
     - The reg_clk side of the handshake, which abandons any access in progress. The core side of
       the handshake (capture registers, acknowledge level, read data), the ordered-access slot,
       STATUS and READ_DATA.
     - Everything on the core side that rst_n clears. Traffic goes on.

During a core reset a register access waits, and it is executed and acknowledged when the reset
ends. After a core reset a busy slot forgets which engines have replied and issues its item again,
ahead of the first combination accepted after the reset. A repeated write is harmless, because it
writes the same data to the same word, so an acknowledged write ends up in all eight engines. A
repeated read returns the SRAM word, which the reset kept. You must write CHI2_CUT and BIN_SHIFT
again after a core reset, since both return to their defaults.

After a register-port reset the reg_clk side raises no request until it sees the core side's
acknowledge level low, so a reset can neither repeat an access nor give a stale acknowledge. The
slot is emptied. An item that it had already issued still runs in the engines, and its replies are
discarded by tag. An ordered write that was still busy may have been applied in all engines or in
none, so you must repeat it, and a busy read must be repeated too.


Clocks, modes and scan
----------------------

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - clock
     - period
     - domain
   * - clk
     - 0.8889 ns (1.125 GHz)
     - engines and all top logic but the reg_clk side of the register port
   * - reg_clk
     - 20 ns (50 MHz)
     - reg_clk side of the register port, asynchronous to clk

Setup uncertainty is 27 ps and hold uncertainty 8 ps. Setup and hold are checked at the slow corner
(SS, 0.63 V, 100 C), and hold also at the fast corner.

The register port crosses with the four-phase handshake. The request crosses into ``clk`` through
``tf_sync``, and the core side captures direction, address and data into ``clk`` registers when it
sees the synchronized request, while the host holds them stable. Its acknowledge level crosses back
through ``tf_sync``, and reg_rdata is taken from a ``clk`` register that is stable while that level
is high. The data paths of the crossing are bounded to one ``clk`` period, because the request takes
at least two ``clk`` cycles through its synchronizer.

.. list-table:: Modes
   :header-rows: 1
   :widths: 14 86

   * - mode
     - setting
   * - func
     - clk and reg_clk at the periods above, scan_en and test_mode low
   * - shift
     - every clock at 10 ns (100 MHz) from the tester, scan_en and test_mode high, each reset
       synchronizer bypassed so that rst_n and reg_rst_n act directly

The design has full scan. No ASAP7 scan flop has an asynchronous reset, which is why every flop
outside the synchronizers resets synchronously. Scan flops are swapped in and stitched by location in
the layout flow, and the RTL ties scan_out low. No chain mixes clocks, so no lockup latch is needed.

.. list-table:: Scan chains at the top
   :header-rows: 1
   :widths: 22 22 56

   * - chain
     - clock
     - contents
   * - 4e + c (0 to 31)
     - clk
     - chain c (0 to 3) of engine e, passed straight through
   * - 32 to 38
     - clk
     - the top's own clk flops
   * - 39
     - reg_clk
     - the top's reg_clk flops

Wide registers that load on an enable are clock gated through ``tf_clock_gate``, which wraps the
ASAP7 integrated clock gate ``ICGx1_ASAP7_75t_R``. Its test enable is scan_en, so every gate passes
the clock during shift. At the top, test_mode selects the reset synchronizers' bypass. In the
engine's RTL, scan_in and test_mode are read by nothing, and the layout flow joins scan_in to the
chains.


Floorplan of the engine
-----------------------

The engine is drawn for the west column with its port edge on the east. Its core is a square at 54%
starting utilization, where utilization is standard-cell and SRAM area over core area. The side
comes from the first synthesis at the chosen ``LANES``::

   side = sqrt((A_cells + 4 x 16.72 um x 84 um) / 0.54)

with A_cells the standard-cell area of that synthesis, entered here from its run record, and the
side rounded up to the placement grid.

Each SRAM is 16.72 x 84 um, with every signal pin on M4 along one long edge, and blocks M1 to M4.
The four stand side by side against the west edge, each mirrored so that its pin edge faces east,
with a channel of about 8 um in front of each pin edge. The channel holds the SRAM-side registers and
the hold buffers that the SRAM's 50 ps hold time needs. The block measures about 99 x 84 um and is
centred on the west edge. The signals of the three western SRAMs (267 each) cross the SRAMs east of
them on M6, while M5 runs north to south. The global route must show the M6 tracks over the block
free of overflow. If it overflows, the SRAMs are placed as two pairs facing each other across a
shared channel.

The lanes, accumulators and chi² unit fill the strip between the SRAM block and the east edge and
the regions north and south of the block, and the queues sit at the pins. Every pin is on the east
edge, on M4, in the spine's bit order from south to north: clk, rst_n, cmb_valid, cmb_ready,
cmb_kind, cmb_data, res_valid, res_ready, res_kind, res_data, scan_en, test_mode, scan_in, scan_out,
each bus from bit 0 up. The east column places the engine mirrored about the spine, so all eight
placements share one pin list. Spare cells are spread over the chi² unit and the result logic.

Signals route on M1 to M6. The power grid has M1 rails with M2 followpins and straps on M5 and M6,
and the M6 straps are the engine's supply pins.


Floorplan of the top
--------------------

The die is about 290 x 600 um (derived under Sizes and margins). The engines stand in two columns of four, ``u_engine_0`` to
``u_engine_3`` on the west from south to north and ``u_engine_4`` to ``u_engine_7`` on the east,
mirrored. Every channel between engines is plain, holding repeaters and clock buffers only, and at
most 10 um wide. That includes the spine between the columns, which carries the combination fan-out
and the results as wires. The wide result buses may also run on M7 over the engine columns, since
the engines route only up to M6.

A band about 25 um tall along the south edge holds all shared logic but the register port, and a band of about 10 um at
the north edge holds ``tf_register_port``. Signals route on M1 to M7, and M8 and M9 carry the power
grid over the whole die, dropping onto each engine's M6 pins through stacked vias.

Hit input and track output sit on the south edge in the link block's lane order, each bus in
ascending bit order from west to east. From west to east the south edge carries hit_data, hit_valid,
hit_ready, clk, rst_n, trk_valid, trk_ready and trk_data. The north edge carries, from west to east,
reg_clk, reg_rst_n, reg_req, reg_write, reg_addr, reg_wdata, reg_ack, reg_rdata, scan_en,
test_mode, scan_in and scan_out, each bus from bit 0 up.

clk enters at the south centre and runs up the spine as a trunk, with its buffers in the channel.
The top's tree is balanced against the engines' own insertion delay, and flat timing confirms it.


Port timing
-----------

Port budgets count from the mean clock arrival at the port registers. The partner across a port is
therefore taken as clocked with the same insertion delay as the port registers, and the tree's
insertion delay is not charged to the budget. The port registers are held within sign-off's clocks
window of their mean arrival. Every port is registered next to its pin at both levels, and every
engine input is captured into a register before any logic beyond an enable. The minimum delay of
every port is 0, so the hit inputs need no hold padding for the tree's insertion delay.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - ports
     - mode
     - maximum delay outside, each way
   * - hit_*
     - func
     - 0.355 ns (adjacent hit-retrieval block)
   * - trk_*
     - func
     - 0.4 ns (link layer across the die)
   * - reg_*
     - func
     - 10 ns
   * - other top ports
     - func
     - 30% of their clock's period
   * - engine cmb_*, res_*, rst_n
     - func
     - 0.45 ns, until derived from the top's placed paths
   * - other engine ports
     - func
     - 30% of their clock's period
   * - every port, both levels
     - shift
     - 30% of the 10 ns period

The engine's budgets stand in its sign-off configuration. After the top is placed, each engine
port's outside share is set to the worst placed path between the top's spine register and that pin,
over all eight placements and both corners, and the engine is closed against it. The inside share is
the period less the outside share and the setup uncertainty.


Power and IR drop
-----------------

Static IR drop stays within 3% of the supply on each rail, shared as 0.5% inside the engine and 2.5%
in the top's grid, because the drops of the two levels add. Each SRAM counts at 2.5 mW, so an
engine's SRAM block alone draws 10 mW. The engine is fed at its M6 pins. The top is fed at the
package's bumps, taken as 16 um pads on a 50 um grid for each rail with the rails interleaved, each
modelled as feed points across its pad on the M9 straps.

SLVT cells are at most 28% of all cells over the whole design, and LVT is free.


Sizes and margins
-----------------

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - quantity
     - derivation
     - value
   * - engine core side
     - formula above, with A_cells of about 3,800 um² until the first synthesis
     - about 132 um
   * - top die width
     - 2 x 132 um of engines, the 10 um spine and the edge margins
     - about 290 um
   * - top die height
     - 4 x 132 um of engines, three 10 um channels, the 25 um south band, the 10 um north band and
       the edge margins
     - about 600 um
   * - longest spine wire
     - south band to the row 3 engine pins
     - about 560 um, about 0.37 ns buffered at SS
   * - engine input path outside
     - clock to output of the top's register at SS (about 0.06 ns) and the longest spine wire
     - about 0.43 ns of the 0.45 ns budget
   * - engine inside share
     - the clk period less the outside share and the setup uncertainty
     - about 0.41 ns
   * - throughput
     - 8 engines x 1/16 fit a cycle
     - 0.5 a cycle
   * - latency margin
     - bounds less the budget above
     - 5 and 7 cycles
   * - M6 crossing
     - up to 3 x 267 nets over the eastmost SRAM against the tracks at 64 nm pitch over 84 um less
       the straps
     - shown by the global route
   * - IR drop, engine
     - 10 mW of SRAM through the M5 and M6 straps
     - about 0.2% of the 0.5% share
   * - IR drop, top
     - M9 at 0.4 ohm a square fed at one point a bump
     - about 2.0% of the 2.5% share, less with feed points across each pad

The IR figures are the design review's estimates (DR-9) and are replaced by the sign-off ir check
at both levels.


Late change
-----------

After the design is frozen, a guessed fit must also pass a chi² cut at half the programmed value,
chi2 <= CHI2_CUT >> 1. This goes in as an ECO on the frozen engine, the same in all eight
placements, with the outline and every pin kept, using the spare cells placed for it. It is not part
of the frozen RTL.
