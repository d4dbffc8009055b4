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
two engine columns and the pins. Each engine was planned at about 24,000 cells and four SRAMs, and
the top's own logic at about 16,000 cells. As synthesized from the present RTL, an engine holds
27,758 cells and the top's own logic 12,175 (runs/rtl_timing_changes.rst), so the core holds about
234,000 cells and 32 SRAMs before placement. The ports, link formats and registers are given in the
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
registered copy of each engine's cmb_ready, so no spine wire feeds its decision logic. Because that
copy is a cycle old, an engine served in either of the last two cycles is skipped. An engine
therefore takes at most one item every three cycles, while the dispatcher can serve another engine
in every cycle. Configuration items from the ordered-access slot take priority over combinations,
and once the slot holds an item no combination is dispatched until the item has been issued, so a
configuration item can never be starved. A constant or control write is broadcast to all eight
engines in one cycle, once every engine has shown cmb_ready and none is skipped. A constant read
goes to the engine named in its address.

``tf_spine_merge`` holds one 113-bit input register per engine in the south band and grants
round-robin among the full ones, from the engine after the last one granted. An engine's res_ready
is high when its register is empty. A granted track moves into the merge's track register, which
feeds ``tf_duplicate_filter``, and a granted reply moves into a reply register of its own, which
feeds ``tf_control_registers``. A reply is granted even while the track register waits for the
filter, so replies to the control registers are never held behind a stalled track. Surviving tracks
leave through ``tf_track_output``, a two-entry skid buffer. ``tf_register_port`` holds the
register-port handshake on both sides of the crossing, ``tf_control_registers`` holds the registers
on ``clk`` and the ordered-access slot, and ``tf_reset_sync`` synchronizes each reset.

Inside the engine, items arrive in ``tf_item_queue`` (two entries) and are executed strictly in
queue order. ``tf_fit_sequencer`` issues the windows of a fit, drives the SRAM addresses and operand
selection, waits for the scaled terms and the estimates where a guessed fit needs them, and
registers each reply. ``tf_constant_store`` holds the four SRAM wrappers ``tf_sram_256x128`` (each
around ``fakeram_256x128``), registers each SRAM's request and read word beside the macro, gathers
each lane's constant through a registered one-hot place select, loads the offsets and does the
read-modify-write of a constant write. ``LANES`` copies of ``tf_lane`` each form one signed 16 x 16
product in two stages, an input register that holds the constant and the Booth-recoded operand, then
the product in carry-save form. ``tf_accumulator_bank`` compresses each row's products a stage ahead
of its accumulator, holds the eleven row accumulators and forms the estimates. ``tf_chi2_unit``
scales, squares, sums and applies the cut, and ``tf_result_queue`` (two entries) returns tracks and
replies. ``tf_clock_gate`` wraps the clock gate at both levels, and ``tf_sync`` the two-flop
synchronizer of the register port.

``LANES`` is 9, set in the engine's RTL and never overridden at instantiation. The first synthesis
gave 22,097 cells per engine at 8 lanes and 23,989 at 9 (runs/tf_engine_synthesis.rst), and nine
lanes come nearest the planned 24,000. The fit rate follows from it, as given under Latency and
throughput.

An engine item is a combination, a constant write, a control write or a constant read. A fit reads
its constants and captures CHI2_CUT when it starts, and a fit that fails the cut returns nothing.
While a fit issues, the engine takes the next item into its queue. When that item is a combination,
the engine reads its offsets in cycles whose window leaves SRAMs 0 and 1 free, so the next fit can
start in the cycle after the last window. A write or read item starts only once every earlier fit
has finished, so nothing is read ahead across it. A write replies with one write completion once it
has been applied (SRAM written, or control register loaded). A read replies with the 32 bits it
names. Tracks and replies leave the engine in item order.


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

A fit passes when chi2 <= CHI2_CUT. The default cut of 1023 passes every fit. In the ECO build a
guessed fit must also meet half the cut, as given under Late change.

With layer L missing, the six constraint rows are first accumulated over the coordinates present and
scaled, t_k = scale(acc_constraint_k). Each missing coordinate r (r = 0 and 1 for a pixel layer, 0
for a strip layer) is then estimated with a sum that starts at zero::

   x_m[r] = saturate16((sum over k of M[L][r][k] * t_k) >>> 12)

The constraint and parameter rows are then completed over all eleven columns with x_m in place of
the missing coordinates. The products of the present columns stay in the accumulators and only the
missing columns are added, which gives exactly the full fit, because the sum is exact and does not
depend on order.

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

A window reads the four consecutive words that begin with the word of its first place, one from
each SRAM at its own address, and every place of the window lies within them. Each SRAM's address
is registered beside the macro and its read word is registered again beside it, and the gather
network gives each lane its constant from any of the four read words. The offsets are read once per
fit from words 16 and 17, ahead of its first window, and loaded as the accumulators' starting values
with that window's products, so they cost no issue slot.

A register-port constant access covers one quarter q (0 to 3) of a word, bits 32q+31 to 32q, which
holds places 8w+2q (low half) and 8w+2q+1 (high half). The SRAM has no write mask, so a constant
write is a read-modify-write of one word inside the engine. Note that the kit's behavioural SRAM
model ORs written data into the word, so simulation uses the project's own model, which overwrites
it.


Fit schedule
------------

The engine issues one window a cycle, of up to ``LANES`` products. A window takes the next places of
the fit in place order, one place a lane, so the constraint rows come first, column by column, then
the parameter rows, and the chi² arithmetic overlaps the parameter rows. An accumulator can take
more than one product in a cycle, since the places of one window can fall on one row twice.

An all-layer fit issues present windows only. A guessed fit issues three kinds of window:

* Present windows take the places of the present columns, constraint rows first, then parameter
  rows.
* An estimate window takes the issue slot of a present window once for each missing coordinate,
  four cycles after the window that holds the last present constraint place, so that the present
  constraint sums are complete when the window reads them. Lanes 0 to 5 multiply one row of M by the
  six scaled terms.
* Missing windows take the places of the missing columns, constraint rows first, with the estimates
  as operands. They follow the present windows, no earlier than four cycles after the last estimate
  window, when the estimates are back.

A cycle in which no window is ready is a stall. The table gives each fit's windows and issue cycles
at ``LANES`` = 9. They follow from the rules above and were counted at the sequencer's window
signals during engine bench run timing (tb/tf_engine_tb.sv, ``+test=timing +seed=2``), which sends
one combination of each kind to an idle engine.

.. list-table:: Fit schedule at LANES = 9
   :header-rows: 1
   :widths: 22 26 26 10 16

   * - fit
     - products (present, estimate, missing)
     - windows (present, estimate, missing)
     - stalls
     - issue cycles
   * - all layers
     - 121, 0, 0
     - 14, 0, 0
     - 0
     - 14
   * - layer 0 missing
     - 99, 12, 22
     - 11, 2, 4
     - 1
     - 18
   * - layer 1 missing
     - 99, 12, 22
     - 11, 2, 4
     - 1
     - 18
   * - layer 2 missing
     - 99, 12, 22
     - 11, 2, 4
     - 1
     - 18
   * - layer 3 missing
     - 110, 6, 11
     - 13, 1, 2
     - 0
     - 16
   * - layer 4 missing
     - 110, 6, 11
     - 13, 1, 2
     - 0
     - 16
   * - layer 5 missing
     - 110, 6, 11
     - 13, 1, 2
     - 0
     - 16
   * - layer 6 missing
     - 110, 6, 11
     - 13, 1, 2
     - 0
     - 16
   * - layer 7 missing
     - 110, 6, 11
     - 13, 1, 2
     - 0
     - 16

With an idle engine a fit starts at the first clock edge after its cmb transfer. After its last
window it passes nine registers (the issue stage with the SRAM request, the SRAM read, the read
word, the lane input, the product, the row compress stage, the accumulator, the parameter capture
and the result queue), and the res transfer follows at the next edge. An all-layer fit thus takes 1
+ 14 + 9 cycles from pin to pin. The chi² unit adds four registers after the constraint rows are
complete (magnitudes, squares, sum, cut) against one for the parameters. A guessed fit issues its
missing constraint places close to its end, so its cut is known one cycle (pixel layer) or two
cycles (strip layer) after its parameters, and the track leaves that much later.


Latency and throughput
----------------------

Latency is counted from the cycle of the hit transfer to the cycle of the track transfer, with
trk_ready high and no other traffic. The engine's share is counted from the cmb transfer to the res
transfer, with an idle engine and res_ready high. Each spine wire is crossed inside one registered
cycle.

.. list-table:: Latency in cycles
   :header-rows: 1
   :widths: 46 18 18 18

   * - segment
     - all layers
     - pixel layer missing
     - strip layer missing
   * - hit transfer to cmb transfer (hit input, dispatch with the spine wire)
     - 2
     - 2
     - 2
   * - engine, cmb transfer to res transfer
     - 24
     - 29
     - 28
   * - res transfer to track transfer (result register with the spine wire, merge, filter, track
       output)
     - 4
     - 4
     - 4
   * - total
     - 30
     - 35
     - 34
   * - bound
     - 40
     - 60
     - 60

The engine's figures were measured at its pins in engine bench run timing and the totals in bench
run latency (tb/tf_top_tb.sv, ``+test=latency``), which sends every kind of fit to each of the eight
engines and found the same count on all of them. The top's own stages take 6 cycles of each total.
The engine's budget within the bounds is 28 cycles for an all-layer fit and 46 for a guessed fit,
and engine bench run timing fails above either.

An engine fed back to back starts the next all-layer fit in the cycle after the last window of the
previous one, so it returns one result every ceil(121 / 9) = 14 cycles, whatever the sectors (engine
bench run timing). Eight engines therefore take 8 / 14 = 0.571 combination a cycle. The top does not
limit this rate, because the hit input, the dispatcher, the merge, the filter and the track output
each take one item a cycle, and the dispatcher serves another engine in every cycle. Bench run
workload measured 571.4 combinations per 1,000 cycles with trk_ready high, against the
specification's minimum of 560, which follows the nine lanes.


Duplicate filter
----------------

The filter resolves tracks strictly in order, one a cycle, against a buffer of 16 entries kept in
order of sending, entry 0 the newest. Each decision is applied to the buffer one cycle later through
pending registers, and meanwhile the next track is compared with the pending record as well as with
the entries. The result is exactly that of judging each track after the previous one has been
resolved, so agreeing tracks on consecutive cycles are handled like spaced ones.

For parameters p0 to p3 the coarse value is ``c_i = p_i >>> BIN_SHIFT_i`` (p4 is not compared). A
track agrees with an entry when their event tags are equal and ``|c_i(new) - c_i(entry)| <= 1`` for
all four, with both coarse values formed with the current BIN_SHIFT. Entries hold p0 to p3, not the
coarse values. The matches of a track are the valid entries that it agrees with.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - case
     - outcome
   * - no match
     - The track is sent with replacement 0 and inserted at entry 0. The other entries move one
       place older and entry 15 falls out.
   * - chi2 lower than that of every match
     - The track is sent with replacement 1. The most recent match (lowest index) is removed, the
       new track is inserted at entry 0 as the newest, and the entries newer than the removed one
       move one place older. Other matches stay.
   * - some match with chi2 equal or lower
     - The track is dropped and counted in DROP_COUNT.

Equal chi² therefore drops the new track. A dropped track never enters the buffer and never
suppresses a later track. A replacement is the newest entry, so eviction always follows the order of
sending. A track sent with replacement 1 supersedes the most recently sent track of the same event
that it agrees with, which is the entry that it removed. The filter never holds a track back,
because the latency bound leaves no room to wait for a better one, so a better duplicate that
arrives second is sent as a replacement.

A core reset empties the buffer. A BIN_SHIFT write reaches the filter two cycles after the register
is written. Every track that enters the filter's compare stage from then on is judged with the new
value, for itself and for every entry, and tracks in flight at the write may be judged with either
value.


Ordered accesses
----------------

Constant writes, constant reads and CHI2_CUT writes are ordered accesses. They share one
ordered-access slot in ``tf_control_registers``, and the register port acknowledges each one as soon
as the slot has taken it. While the slot is busy, a further ordered access is refused. It is
acknowledged, does nothing and sets STATUS.REFUSED. Every other register stays reachable, so
trk_ready held low can never hang the register port.

The slot gives each new ordered access the next value of a 4-bit tag and issues its item through
the dispatcher. It also counts for each engine the ordered items issued and not yet answered, since
an engine replies in the order of its items. A reply belongs to the busy slot only after the slot's
item has been issued, and only when it carries the slot's tag and is the last reply that its engine
owes. A write completes when all eight engines have replied so with a write completion. A read
completes when the named engine has replied so, and its data go to READ_DATA. Every other reply is
discarded. STATUS.BUSY shows that the slot holds an access that has not completed.

A write item enters every engine's queue in the same cycle, between two combinations, and every
engine applies it in order. Combinations dispatched before it are fitted with the old value and
later ones with the new, in every engine. A CHI2_CUT write reaches the top's copy of the register
when it completes.


Resets
------

The core reset ``rst_n`` and the register-port reset ``reg_rst_n`` are independent and active low.
``tf_reset_sync`` synchronizes rst_n into ``clk``, and reg_rst_n into ``reg_clk`` and into ``clk``
for the core side of the handshake. Each synchronizer clears its two stages asynchronously, so its
output falls as soon as the pin falls, and releases the output through the two stages. Every flop
behind it resets synchronously. Because the output falls at once, no register access is executed
after rst_n falls, and none is acknowledged after reg_rst_n falls. Each engine takes its reset from
a register of its own at the top, one cycle after the top's logic, and inside the engine the logic
behind the two queues takes it through one more register. The interface (Resets) gives the shortest
reset that each pin needs.

.. list-table:: Reset entry and exit, in rising edges of the domain's clock after the pin changes
   :header-rows: 1
   :widths: 34 33 33

   * - logic
     - pin falls
     - pin rises
   * - synchronizer output
     - falls at once
     - rises at the 2nd edge
   * - top logic on that clock (hit_ready, trk_valid, reg_ack, registers, buffers)
     - reset at the 1st edge
     - runs from the 3rd edge, so hit_ready rises at the 3rd
   * - engines' queues (cmb_ready, res_valid)
     - reset at the 2nd edge
     - run from the 4th edge, so cmb_ready rises at the 4th

hit_ready and trk_valid are gated by a reset synchronizer of their own (``u_link_reset``), which
clears at the pin, so both fall as soon as rst_n falls and no link transfer happens once the pin is
low. reg_ack is gated in the same way by the reg_clk side's reset. The test-mode bypass of every
reset is built from kit cells (``tf_test_mux``), because a synthesized select can carry a consensus
term through which a raw reset would reach its flops in the functional mode.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - reset alone
     - cleared
     - kept
   * - core (rst_n)
     - Every control register of the top and the engines returns to its default. All queues, fits,
       the filter buffer and both links' skid buffers are emptied, and the tag counter and the
       counts of owed replies return to 0.
       hit_ready and trk_valid stay low during the reset. STATUS.CORE_RESET_SEEN is set.
     - SRAM contents. The ordered-access slot with its tag, the rest of STATUS and READ_DATA. The
       core side of the register handshake.
   * - register port (reg_rst_n)
     - The reg_clk side of the handshake, which abandons any access in progress. The core side of
       the handshake (capture registers, acknowledge level, read data), the ordered-access slot,
       STATUS with CORE_RESET_SEEN, and READ_DATA.
     - Everything on the core side that rst_n clears. Traffic goes on.

During a core reset a register access waits, and it is executed and acknowledged when the reset
ends. After a core reset a busy slot forgets which engines have replied and issues its item again,
ahead of the first combination accepted after the reset. A repeated write is harmless, because it
writes the same data to the same word, so an acknowledged write ends up in all eight engines. A
repeated read returns the SRAM word, which the reset kept.

Every core reset sets STATUS.CORE_RESET_SEEN, which stays set until you write 1 to it or reset the
register port. It tells you that CHI2_CUT, BIN_SHIFT and the counters have returned to their
defaults, and you must then write CHI2_CUT and BIN_SHIFT again. The bit is set in every clk cycle in
which the core is in reset and the register port is not, so it reads 1 after a power-up that
releases rst_n after reg_rst_n.

After a register-port reset the reg_clk side raises no request until it sees the core side's
acknowledge level low, so a reset can neither repeat an access nor give a stale acknowledge. The
slot is emptied. An item that it had already issued still runs in the engines, and its replies are
discarded, because the counts of owed replies are kept. If STATUS.BUSY was set when you reset the
register port, you must repeat that ordered access. Other ordered accesses may come before the
repeat. Until you do, an issued write may stand in all engines or in none, and in some of them
only if a core reset follows.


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
     - every clock at 10 ns (100 MHz) from the tester, test_mode high, each reset synchronizer
       bypassed so that rst_n and reg_rst_n act directly. scan_en is high while the tester shifts
       and is timed as an input with 30% of the period, so that its switch between shift and capture
       is checked.

The design has full scan. No ASAP7 scan flop has an asynchronous reset, which is why every flop
outside the synchronizers resets synchronously. Scan flops are swapped in after the floorplan and
stitched by location after global placement, and the RTL ties scan_out low. Once the clock tree
stands, each level's chains are traced and stitched again in the order of a walk of the tree from
its root (flow/common/scan_order.tcl). The flops on one tree net follow each other nearest first, and
at each branch point the branches go from the latest arrival down, the nearest first among those
within 3 ps of the latest still open. Neighbours in a chain then share most of their clock path,
which the timer's reconvergence credit covers, and a flop captures its scan input no later than the
flop that launches it, beyond a branch's own spread, so a shift path needs no hold delay. The walk
keeps the chain count, the ports and lengths within one flop of each other. Each part of the walk
goes to the chain whose ports lie nearest its ends. No chain mixes clocks, so no lockup latch is
needed.

Every scan port has a budget of 30% of its clock's period in func as well. Since the order follows
the tree, a chain's ends need not stand beside its pins, and the budget covers the wire between.

.. list-table:: Scan chains at the top
   :header-rows: 1
   :widths: 16 12 34 38

   * - chain
     - clock
     - contents
     - pins
   * - 4e + c (0 to 31)
     - clk
     - chain c (0 to 3) of engine e, passed straight through
     - west die edge for engines 0 to 3, east die edge for engines 4 to 7, level with the channel
       above the engine, next to the north end of its port edge where its scan pins stand
   * - 32 to 35
     - clk
     - the top's own clk flops of the west share, in the order of the tree walk
     - west die edge
   * - 36 to 38
     - clk
     - the top's own clk flops of the east share, in the order of the tree walk
     - east die edge
   * - 39
     - reg_clk
     - the top's reg_clk flops in the north band
     - north die edge, beside the spine

Wide registers that load on an enable are clock gated through ``tf_clock_gate``, which wraps the
ASAP7 integrated clock gate ``ICGx1_ASAP7_75t_R``. Its test enable is scan_en, so every gate passes
the clock during shift. The track output's main entry is the exception. It loads through a data
enable whenever it is free, so that the filter's late decision drives no clock gate, and trk_data
can therefore change while trk_valid is low. At the top, test_mode selects the reset synchronizers'
bypass and each engine's reset straight from rst_n. In the engine's RTL, scan_in and test_mode are
read by nothing, and the layout flow joins scan_in to the chains.


Floorplan of the engine
-----------------------

The engine is drawn for the west column with its port edge on the east. Its core is a square at 54%
starting utilization, where utilization is standard-cell and SRAM area over core area. The side
comes from the synthesized netlist of the present RTL::

   side = sqrt((A_cells + 4 x 16.72 um x 84 um) / 0.54)

with A_cells the standard-cell area of that netlist by the cells' LEF sizes, and the side rounded up
to the placement grid. The core is ringed by a margin of 1.08 um. The figures stand under Sizes and
margins.

Each SRAM is 16.72 x 84 um, with every signal pin on M4 along one long edge, and blocks M1 to M4.
The four stand side by side against the west edge, each mirrored so that its pin edge faces east,
with a channel of about 8 um in front of each pin edge. The channel holds the SRAM-side registers
and the hold buffers in front of the SRAM inputs, which the SRAM's 50 ps hold time needs (see Hold
buffers for the engine's others). The block measures about 99 x 84 um and
is centred on the west edge, each SRAM moved the least distance that puts its pins on the M4 tracks.
The channels are held to half density, which keeps room for the wires of their registers. The
signals of the three western SRAMs (267 each) cross the SRAMs east of them on M6, while M5 runs
north to south. The global route of the first nine-lane netlist shows this crossing clear, with
little room over the easternmost SRAM (runs/tf_engine_placement.rst). Detailed routing has not been
run, so the fallback of two SRAM pairs facing each other across a shared channel is kept open.

The lanes, accumulators and chi² unit fill the strip between the SRAM block and the east edge and
the regions north and south of the block, and the queues sit at the pins. Spare cells are spread
over the chi² unit and the result logic.

Every signal pin is on the east edge, on M4, in the spine's bit order. From south to north, the
southern half of the edge carries cmb_valid, cmb_ready, cmb_kind[0..1] and cmb_data[0..159], clk and
rst_n sit at the middle, and the northern half carries res_valid, res_ready, res_kind,
res_data[0..111], scan_en, test_mode, scan_in[0..3] and scan_out[0..3]. The list is generated into
the flow's pin order file (flow/tf_engine/pin_order.txt), and the pins as placed, with their
heights, stand in tf_engine_pin_order.txt beside this document. The east column places the engine
mirrored about the spine, so all eight placements share one pin list.

Signals route on M1 to M6. The power grid has M1 rails with M2 followpins and straps on M5 and M6,
and the M6 straps are the engine's supply pins.


Floorplan of the top
--------------------

The die follows from the engine's outline (flow/tf_top/outline.tcl), as derived under Sizes and
margins. The engines stand in two columns of four, ``u_engine_0`` to ``u_engine_3`` on the west from
south to north and ``u_engine_4`` to ``u_engine_7`` on the east, mirrored. Every channel between
engines is plain, holding repeaters and clock buffers only, and at most 10 um wide. That includes
the spine between the columns, which carries the combination fan-out and the results as wires.

A band along the south edge holds all shared logic but the reg_clk side of the register port, and a
band at the north edge holds that side. Each engine's result register stands in a strip of its own
at the top of the south band, under its engine column. A result bit turns into the row channel next
to its engine and comes down over the engine column on M7, since the engines route only up to M6,
with a repeater fixed in every channel on the way. The combination fan-out rises in the spine on one
fixed repeater per bit and row, which drives that row's two engines and the next repeater. Signals
route on M1 to M7. The power grid has M1 rails with M2 followpins, strap pairs on M7 every 5.4 um
with one pair centred in the spine, pairs on M8 every 10 um and straps on M9 under the bump pads. It
drops from M7 onto each engine's M6 supply pins.

Hit input and track output sit on the south edge in the link block's lane order. From west to east
the south edge carries hit_valid, hit_ready, hit_data[0..159], clk and rst_n at the centre, then
trk_valid, trk_ready and trk_data[0..111]. From west to east the north edge carries reg_clk,
reg_rst_n, reg_req, reg_write, reg_addr, reg_wdata, reg_ack and reg_rdata, each bus from bit 0 up,
then the pins of scan chain 39 beside the spine, and scan_en and test_mode east of the spine. Pins
on the south and north edges are on M5, and the scan pins on the west and east edges on M4.

clk enters at the south centre and runs up the spine as a trunk, with its buffers in the channel.
The top's tree is balanced against the engines' own insertion delay, within a skew bound of 40 ps,
and flat timing confirms it. Each engine's clock pin is then driven through three more tree buffers
beside it, about 50 ps at SS. The spine's control paths into the farthest engines (cmb_valid and
res_ready) cross most of the die through four repeaters, while every path out of an engine has over
100 ps of setup slack, so the engines take their clock that much later. The 16 registers that launch
those paths (the dispatcher's valid and the merge's ready, one per engine) take their clock from the
input of their leaf buffer, one tree stage earlier than the rest. The register port's output
gates (reg_ack is closed by the register-side reset) stand in the north band with the reg_clk
flops, so that their reset path does not cross the die.


Port timing
-----------

Port budgets count from the mean clock arrival at the port registers. The partner across a port is
therefore taken as clocked with the same insertion delay as the port registers, and the tree's
insertion delay is not charged to the budget. The port registers are held within sign-off's clocks
window of their mean arrival. Every port is registered next to its pin at both levels, and every
engine input reaches a register through at most the enable and count logic of its queue. The minimum
delay of every port is 0 from a register near the mean arrival. Hold compares that register's early
arrival with the capturing register's late arrival, and with 5% derates on insertion delays of about
130 ps in the engine and 270 ps at the top (FF) the port paths need hold delay even where the two
registers are clocked alike. The data bits of the combination input (cmb_data, cmb_kind) and of the
hit input (hit_data) therefore have an HB4xp67 delay cell as their port buffer, which serves every
register that the bit reaches. Flat timing of the top with its engines counts the budgets from a
register at the mean arrival of every clk register, the engines' own included, which stands about
35 ps later than the top's own mean. The top's layout flow therefore times the link ports' maximum
delays 35 ps longer than the constraints give (flow/tf_top/post_cts.tcl), so that their paths keep
their margin in both views; the sign-off constraints are those above.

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
   * - rst_n, reg_rst_n
     - func
     - asynchronous, bounded to one clk period up to the first stage of their synchronizers
   * - other top ports (scan_en, test_mode, scan_in, scan_out)
     - func
     - 30% of their clock's period
   * - every engine port
     - func
     - 0.45 ns, until derived from the top's placed paths
   * - every port, both levels
     - shift
     - 30% of the 10 ns period

The engine's budgets stand in its sign-off configuration. After the top is placed, each engine
port's outside share is set to the worst placed path between the top's spine register and that pin,
over all eight placements and both corners, and the engine is closed against it. The inside share is
the period less the outside share and the setup uncertainty.


Hold buffers
------------

Hold repair adds delay cells (named hold*) only where a path cannot be made safe at its cause. The
scan chains follow the clock tree (Clocks, modes and scan) and the data inputs have their port delay
cells (Port timing), so the cells that remain serve short functional paths whose capturing register
is clocked later than the launching one, and the SRAMs. ``make hold-cells`` classes them by the pins
that each one drives (runs/hold_cells.rst):

.. list-table::
   :header-rows: 1
   :widths: 18 10 10 62

   * - drives
     - tf_engine
     - tf_top
     - cause
   * - SI pins
     - 116
     - 17
     - hops of the tree walk from a branch to a later one, where a chain leaves a gated branch of the
       accumulator bank or the lanes; at the top, the hops into the engines' scan inputs
   * - another hold cell
     - 20
     - 88
     - strings of delay cells on one path, mostly the top's hit input registers
   * - D pins
     - 187
     - 575
     - engine: short register-to-register paths onto later branches, into the fit sequencer (91),
       the item queue's entries (46), the accumulator rows (26) and the chi-square unit (16); top:
       the duplicate filter's storage shift (214), the hit input's skid and main registers (229, the
       port's minimum delay against a 270 ps tree at FF), the spine merge's track registers (60) and
       the track output (55)
   * - SRAM inputs
     - 51
     - \-
     - the SRAM's 50 ps hold time at every corner
   * - other
     - 65
     - 55
     - logic inputs, scan enables, engine pins and nets that drive more than one kind

The counts are those of the final layouts of the release run (runs/release_1_1.rst).

Power and IR drop
-----------------

Static IR drop stays within 3% of the supply on each rail, shared as 0.5% inside the engine and 2.5%
in the top's grid, because the drops of the two levels add. Each SRAM counts at 2.5 mW, so an
engine's SRAM block alone draws 10 mW. The engine is fed at its M6 pins. The top is fed at the
package's bumps, taken as 16 um pads on a 50 um grid for each rail with the rails interleaved, each
modelled as feed points across its pad on the M9 straps. The engine's M5 straps stand every 2.7 um,
because at 5.4 um the rows beside the SRAM block read 0.54% at sign-off.

SLVT cells are at most 28% of all cells over the whole design, and LVT is free.


Sizes and margins
-----------------

.. list-table::
   :header-rows: 1
   :widths: 24 50 26

   * - quantity
     - derivation
     - value
   * - engine core side
     - formula above, with A_cells = 4,258 um² for the 27,754 synthesized cells (flow settings in
       flow/tf_engine/config.mk), 5,618 um² of SRAMs and 18,289 um² of core
     - 135.27 um (2,505 sites, 54.0%), in a die of 137.43 um
   * - SRAM block
     - 4 x (16.72 um SRAM and 7.99 um channel) by 84 um
     - about 99 x 84 um
   * - top die width
     - 2 x 137.43 um of engines, the 10.0 um spine and margins of 5.0 um, on the site grid
     - 294.894 um
   * - top die height
     - a 25.92 um south band, four engine rows with row channels of 9.45 um and a 10.26 um north
       band (flow/tf_top/outline.tcl)
     - 614.25 um
   * - longest fan-out wire
     - dispatch register to the row 3 engine pins, repeaters and drop buffers included, at global
       route with the routed engine's views (runs/tf_top_layout.rst)
     - 428 ps
   * - engine input path outside
     - clock to output of the dispatch register and the fan-out wire with its drop buffers, checked
       by flat timing of both routed levels (worst top-to-engine path +72.7 ps, func, SS)
     - 0.45 ns kept as the engines' budget
   * - engine inside share
     - the clk period less the 0.45 ns starting budget and the setup uncertainty
     - about 0.41 ns
   * - M6 crossing
     - up to 3 x 267 nets over the easternmost SRAM, at global route on the 130.41 um core of the
       first nine-lane netlist (runs/tf_engine_placement.rst)
     - 80 to 100% of the estimated M6 capacity there, 16 tracks of M6 overflow on the die
   * - IR drop, engine
     - 10 mW of SRAM and 40 mW in all through the M5 and M6 straps, sign-off ir check
     - 0.33% of the 0.5% share
   * - IR drop, top
     - feed points across each bump pad on the M9 straps, sign-off ir check
     - 1.83% of the 2.5% share

The IR figures come from the whole sign-off runs of both levels (runs/signoff_first_pass.rst). The
SRAM has a typical view only, so its share of power and drop rests on the 2.5 mW that the
specification assigns it.


Targets
-------

The limits stand in signoff/tf_engine.limits.toml and signoff/tf_top.limits.toml, with the bump
feed points in signoff/tf_top.power.toml. The ECO build is judged against the same files. Clocks,
uncertainty and port budgets are given above, under Clocks, modes and scan and under Port timing.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - target
     - tf_engine
     - tf_top
   * - cells, synthesized (twice the planned size)
     - at most 48,000
     - at most 32,000
   * - static IR drop, share of the supply
     - at most 0.5%
     - at most 2.5%
   * - signal routing layers
     - M1 to M6
     - M1 to M7
   * - die area
     - at most 18,900 um² (the 137.43 um square die)
     - at most 181,200 um² (294.894 x 614.25 um)
   * - combinations per 1,000 cycles, bench run workload
     -
     - at least 560
   * - latency, all-layer fit, bench run latency
     -
     - at most 40 cycles
   * - latency, guessed fit, bench run latency
     -
     - at most 60 cycles
   * - SLVT cells, whole design
     - at most 28% of cells, counted over the top and eight engines
     -


Late change
-----------

After the design was frozen, a guessed fit must also pass a chi² cut at half the programmed value.
The change is an ECO on the frozen engine, the same in all eight placements, with the outline and
every pin kept, using the spare cells placed for it. The frozen RTL, model and testbench stay as
they are. The ECO build is made from a copy of them with the patches in eco/ applied
(``make eco-src``), and everything else about the two builds is the same.

.. list-table:: When a fit sends a track
   :header-rows: 1
   :widths: 30 30 40

   * - fit
     - frozen build
     - ECO build
   * - all layers present
     - chi2 <= CHI2_CUT
     - chi2 <= CHI2_CUT
   * - one layer missing (guessed)
     - chi2 <= CHI2_CUT
     - chi2 <= CHI2_CUT and chi2 <= CHI2_CUT >> 1

Because CHI2_CUT >> 1 never exceeds CHI2_CUT, a guessed fit in the ECO build passes exactly when
chi2 <= floor(CHI2_CUT / 2). Both comparisons use the 10-bit saturated chi2, the value that the
track carries, so a fit whose chi2_full >> 8 exceeds 1023 is judged as 1023. The shift is an integer
shift of the 10-bit cut, so an odd cut rounds down.

.. list-table:: Passing chi2 in the ECO build
   :header-rows: 1
   :widths: 24 38 38

   * - CHI2_CUT
     - all-layer fit passes at chi2
     - guessed fit passes at chi2
   * - 0
     - 0
     - 0
   * - 1
     - 0 to 1
     - 0
   * - 2c (even)
     - 0 to 2c
     - 0 to c
   * - 2c + 1 (odd, such as 7)
     - 0 to 2c + 1 (0 to 7)
     - 0 to c (0 to 3)
   * - 1023 (default)
     - 0 to 1023, a saturated chi2 included
     - 0 to 511, so a saturated chi2 never passes

Each fit is judged with the cut captured when the fit starts, which is held in the fit's context
entry beside its guessed flag, and the halved limit is formed from that captured cut. A CHI2_CUT
write made while guessed fits are in flight therefore leaves their verdicts alone, for both
comparisons, and applies from the next fit started after the write has reached the engine, as for
any ordered write (Ordered accesses). A fit that fails sends nothing and is counted in no register,
as in the frozen build. A track's fields, the fit schedule, latency and throughput are unchanged.

In the RTL the change is one statement in the verdict register of ``tf_chi2_unit``, which compares
the saturated chi2 with the cut and, for a guessed fit, with the cut shifted right by one.

The testbench's cut run (``+test=eco_cut +seed=11``, in the bench list of the ECO build) checks the
rule. It programs the cuts 0, 1, 2, 6, 7, 511, 600, 701, 1022 and 1023 and sends all-layer and
guessed fits at chi2 0, at CHI2_CUT >> 1 and one either side of it, at CHI2_CUT and one either side
of it, and at 1023, which is also reached from a saturated term and from a saturated sum. Two
constraint terms equal two chosen coordinates a and b, so (a² + b²) >> 8 sets chi2, and the fits
cycle through every missing layer. The run then writes the cut from 300 to 101 and back while 16
guessed fits are in flight. Last come guessed fits whose estimates lie between -4000 and 4319 at
cuts 1023, 396 and 397 (chi2 185 to 198), and guessed fits with estimates from -32767 to 32767 at
cuts 0, 7 and 1023, whose missing columns cancel the constraint terms so that chi2 returns to 0.
Every fit is checked against the table above by its tag and against the model. ``make eco-bench``
runs it in the simulator, and ``make eco-bench-frozen`` runs it on the frozen RTL and model with
only the testbench patched. That target passes only when the run fails there with the rule's
mismatch, the first being a guessed fit with chi2 1 at cut 1 that sends a track.

In the ECO build with the patches of commit cbb6900, ``signoff run signoff/tf_top_eco.toml --only
lock,design,bench,coverage,mutants -j 4`` measured 571.4 combinations per 1,000 cycles in bench run
workload and 30 and 35 cycles in bench run latency, the same as in the frozen build and within the
limits of 560, 40 and 60.

Most guessed fits of the guessed run (``+test=guessed +seed=3``) have chi2 above 511, so in the ECO
build that run sends 140 tracks for its 1,308 combinations in the sign-off run above, while in the
frozen build every one of them sends a track. In the ECO build the estimates are therefore seen in
tracks mainly through the cut run's estimate fits, which reach -32767 and 32767 but never an
estimate that saturates.


Speed grade at 1.25 GHz
-----------------------

The 1.25 GHz grade is the same design for a board that runs the fitter faster. Its function is the
released one with the late change (a guessed fit must also meet half the cut), and it keeps the
outline, the pins and their order at both levels, the floorplan, the power grid, the macro placement
and the scan structure, with eight identical engine placements. It is implemented again from RTL at
a clk period of 0.8 ns, in a build of its own (``make GRADE=1250mhz ...``, build folder
``build/1250mhz``) with the sign-off configurations ``signoff/tf_engine_1250mhz.toml`` and
``signoff/tf_top_1250mhz.toml``. The 1.125 GHz build and its late change are not moved by it: every
file that they read is either unchanged or changed so that their netlists and layouts stay as
released, which the DEF digests of ``make frozen`` and ``make eco-engine`` show.

What the grade changes
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - item
     - 1.125 GHz build
     - 1.25 GHz grade
   * - clk period in func
     - 0.8889 ns
     - 0.8 ns
   * - reg_clk, shift clocks, uncertainty
     - 20 ns, 10 ns, 27 / 8 ps
     - same
   * - hit, trk and register-port delays outside
     - 0.355, 0.4 and 10 ns
     - same, so the top's own share of each link path is 88.9 ps shorter
   * - scan pins in func
     - 30% of the period (266.7 ps)
     - 30% of the period (240 ps)
   * - engine port budgets
     - 0.45 ns outside
     - 0.45 ns outside, so the inside share is 0.323 ns
   * - SRAM power for drop and power
     - 2.5 mW each
     - 2.78 mW each, scaled with the access rate
   * - SLVT in layout repair
     - none, synthesis alone chooses it
     - allowed; at most 28% of the cells of the whole design
   * - RTL
     - late change patched in
     - late change patched in, with the define ``TF_GRADE_1250MHZ``
   * - latency bound, rate goal
     - 40 / 60 cycles, 560 per 1,000 cycles
     - same in cycles, so 32 / 48 ns and 11% more combinations a second

The constraint files read the grade from the environment variable ``TF_SPEED_GRADE``, which the
grade's build and sign-off configurations set to ``1250mhz``. Without it they give the 1.125 GHz
figures, and any other value stops them.

Timing classes
~~~~~~~~~~~~~~

At 0.8 ns every flat class of the 1.125 GHz layout loses 88.9 ps. From that build's worst flat
paths (SS) the grade needs the following, and the design takes the levers in the order given below.

.. list-table::
   :header-rows: 1
   :widths: 22 12 44 22

   * - class
     - slack at 0.8889 ns
     - worst path
     - short at 0.8 ns
   * - inside the engines
     - +32.3 ps
     - chi² magnitude register into the squarer's result register
     - 56.6 ps
   * - engine to top
     - +57.0 ps
     - res_valid over the spine into the merge's ready register
     - 31.9 ps
   * - top to engine
     - +60.3 ps
     - the merge's ready over the spine into the result queue's clock-gate enable
     - 28.6 ps
   * - inside the top
     - +52.5 ps
     - trk_ready from its pin into the enables of 112 track-output data registers
     - 36.4 ps
   * - reset pins to outputs
     - +97.7 ps
     - rst_n through the link reset synchronizer's clear into hit_ready (bound of one period plus
       0.355 ns)
     - none: +8.8 ps, since the bound shrinks with the period

The levers, in order:

1. Threshold voltage. Layout repair may use SLVT cells, which synthesis already mixes in. The
   share is counted over the whole design (the top's own cells and eight engines) by
   ``scripts/slvt_share`` and must stay at or below 28%.
2. The flow. The repair margins and the spine's repeaters. Clock arrivals are not used on the spine:
   the merge's ready register and an engine's registers meet on two paths, one each way (res_valid
   into ready, ready into the engine), whose slacks add to a fixed sum that is 177.8 ps short at
   0.8 ns, so moving either clock gives one path what it takes from the other. The engines keep the
   1.125 GHz build's clock delay at the top (three tree buffers beside each engine's clock pin).
3. The RTL, only where a path does not close by the first two, behind the define
   ``TF_GRADE_1250MHZ``. Each such change names the report path that called for it in ``runs/``.

The grade's RTL changes
~~~~~~~~~~~~~~~~~~~~~~~

The hit, trk, cmb and res interfaces keep their protocol exactly as ``doc/interface.rst`` gives it:
a transfer happens on each rising clk edge where valid and ready are both high, whatever the sender
did in the cycle before. A ready that is only registered and acted on a cycle later would lose or
repeat a transfer, so the structure changes instead. Under the define ``TF_GRADE_1250MHZ`` no path
that crosses the spine or starts at a link pin ends at a clock gate's enable, and an incoming ready
reaches only select and valid registers.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - unit
     - grade structure
   * - ``tf_track_output``
     - Two entries behind a read select. The entry under the write select follows the filter's
       track while the stage has room (its gate's enable is the ready register), a push moves the
       write select and a pop the read select. trk_ready reaches only the read select, the two
       valid flags and the ready register. trk_data leaves through a 2:1 multiplexer on the read
       select, which leaves it 800 - 400 - 27 = 373 ps from a south-band register to the pin.
   * - ``tf_spine_merge``
     - Two entries for each engine, an input entry and a head entry, each with its full flag. The
       input entry follows res_data while it is free or moving on, and the head entry, which the
       grant reads, takes only the input entry, when it is empty or granted. res_valid ends at the
       input entry's full flag and res_data at its D pins, one register for each bit. An engine's
       ready for the next cycle is high only where its entries have room for a result in this cycle
       and another in the next (held results + ready - grant at most one), so it is computed
       without that engine's res_valid of the same cycle and keeps the protocol for any sender. An
       idle engine sees ready high, so the rate does not change, and every result spends one cycle
       more in the merge than at 1.125 GHz.
   * - ``tf_result_queue``
     - Two entries behind a read select, as in the track output. res_ready reaches only the read
       select and the valid flags, and res_kind and res_data leave through a 2:1 multiplexer.
   * - ``tf_item_queue``
     - The entry under the write pointer follows cmb_data while cmb_ready is high, so cmb_valid ends
       at the pointers' and the count's D pins. A push moves the pointer, which keeps the item.
   * - ``tf_hit_input``
     - The main entry loads whenever it is free and the skid entry whenever it is empty (its gate's
       enable is the ready register), so hit_valid ends at the valid flags' D pins.

A load that no push follows leaves its entry marked invalid, so the data registers may take
meaningless values while their valid flag is low, and the outputs trk_data, res_data and res_kind
may change while their valid is low. Without the define every unit is the 1.125 GHz build's, and both
levels synthesize to its netlists.

Latency counts from the 1.125 GHz build's measured 30 and 35 cycles top to top and 24 and 29 cycles
at the engine's pins. The grade adds the merge's input entry, one register on the whole path and
none on the engine's, so it measures 31 and 36 cycles top to top and 24 and 29 at the engine's pins. The engine bench fails an engine above 28 and 46 cycles, so at most four
registers may be added on the engine's path, and at most five on the whole path, which keeps 35 and
40 cycles at the top. The grade's goals are at most 35 and 40 cycles at the top and 28 and 46 at
the engine, and at least 560 combinations per 1,000 cycles.

The grade's layout flows
~~~~~~~~~~~~~~~~~~~~~~~~

Both levels keep the 1.125 GHz build's floorplan, grid, pins, clock structure and scan order, and
differ only in these settings, which the grade's make call alone sets.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - level
     - setting and reason
   * - both
     - SLVT cells are free to layout repair, and the SLVT share is counted over the whole design.
   * - engine
     - Setup is repaired to 10 ps and slew 10% inside the limit. scan_en's setup is left out of the
       layout flow's own constraints: the flow runs without a mode, and at the functional period
       scan_en's 5,400 test pins took repair's effort, while func holds scan_en low and shift times
       it at 10 ns. The timing model carries the margins of every engine model (doc/integration.rst,
       Engine model against flat timing); its setup margins of 3 ps at the typical and fast corners
       were set for the grade first, since without them it read setup up to 1.8 ps better than flat
       timing on the farthest engine's long data inputs.
   * - top
     - The link-port offset is derived (below). The layer mask bits take a shorter port delay cell.
       Repair is kept off rst_n's port net, which it had emptied onto the pin. The merge's head
       gates are clocked one tree stage earlier. After detailed routing, the logic cells of every
       path under 10 ps of setup slack on the extracted wires are swapped to their SLVT twins, round
       by round, which keeps every footprint and wire; registers and clock gates keep their flavour
       so that no launching register takes hold slack from its short paths, and hold cells keep
       theirs since they are there for their delay. Hold repair may use the delay cells HB3xp67
       and HB4xp67 besides the buffers, so that the hit input's and the filter's long hold needs take
       one cell rather than a chain of buffers.

Flat timing counts the link ports' budgets from the whole design's mean clock arrival, which the
engines' registers dominate (about 43,300 of the 48,200 clk registers). The grade's top flow derives
the offset between that mean and the top's own after its clock tree, from the arrival at each
engine's clock pin, the engine's own mean arrival behind its pin and its register count (both from
the engine's sign-off run at the slow corner), and the top's registers. It prints the offset and
writes it to ``link_port_offset.txt`` among the flow's reports, and times the link ports' maximum
delays that much longer. The reset pins' paths to hit_ready and trk_valid follow from the same
offset: the flow starts rst_n at the top's mean arrival and ends it at the output budget with the
offset, so it reads them as flat timing does (bound less output budget less the whole design's mean
arrival). The 1.125 GHz build keeps its measured 35 ps.

The layer mask bits of hit_data (132 to 139), which the reject decode reads, take an HB1xp67 delay
cell as port buffer in the grade's top flow instead of the HB4xp67 of the other bits: behind the
HB4xp67's 142 ps at SS the decode to main_reject missed the 0.8 ns period in the levers-only layout
(runs/grade_1250mhz.rst), and hold repair covers what the shorter cell leaves.

Budgets of the grade
~~~~~~~~~~~~~~~~~~~~

Power rises with the clock and the SLVT share, by about 11% in switching and internal power, to
about 365 mW for the whole design against 328 mW. Static drop is expected near 0.34% in the engine
and 2.0% in the top, inside their shares of 0.5% and 2.5%. An engine may grow by a few per cent in
repair and pipeline registers, inside the bar of 48,000 cells. Hold cells are held to at most 550 in
the engine and 920 in the top (1.125 GHz build: 439 and 735), classed by ``scripts/hold_cells``. The
engine's timing model is written at 0.8 ns and compared with flat timing on every boundary pin, in
both modes and at three corners, and may read no pin more than 1 ps better than flat timing.


Wide outline (release 1.3)
--------------------------

The wide outline is release 1.1's design for a second fitter ASIC, whose floorplan leaves the
track-fit core a slot along the serial links of at most 600 um east to west and 330 um south to
north, with the links on the south edge as before. It is the same design at the same clock: the
released function with the late change at 0.8889 ns, the same ports and pin order, release 1.1's
synthesized top (``build/tf_top/synth/netlist.v``) and constraints, and the released ECO engine
reused as a hardened block, its GDS, LEF, Liberty at three corners and netlist byte for byte those of
release 1.1's ECO build. Only the top's layout is new: outline, engine placement, pin positions, grid
and bumps, clock tree, bands, repeaters and scan stitching. The layout scripts read the outline
option ``TF_OUTLINE=wide``, which only the wide build sets (``make OUTLINE=wide ...``, build folder
``build/wide``); without it they give release 1.1's and release 1.2's layouts unchanged, which the
DEF digests in ``runs/release_1_1.sha256`` and ``runs/release_1_2.sha256`` show. The sign-off
configuration is ``signoff/tf_top_wide.toml`` with the locked limits of its name (release 1.1's top
limits and a die area goal of 198,000 um2); its levels check holds the run of ``tf_engine_eco``.

Floorplan
~~~~~~~~~

The slot's 330 um holds two rows of 137.43 um engines and its 600 um four columns, so the engines
stand in four columns of two rows about two spines (flow/tf_top/outline.tcl, ``outline_wide_plan``).
All figures are in um.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - item
     - release 1.1
     - wide outline
   * - die
     - 294.894 x 614.250, 181,139 um2
     - 589.788 x 329.130, 194,117 um2
   * - engine columns (x of the origin)
     - 5.022, 152.452 (mirrored)
     - 5.222, 152.652 (mirrored), 299.882, 447.312 (mirrored)
   * - engine rows (y of the origin)
     - 25.92, 172.80, 319.68, 466.56
     - 34.56, 181.44
   * - spines (10 wide, centre x)
     - one, 147.452
     - W 147.652 between columns 0 and 1, E 442.312 between columns 2 and 3
   * - other channels
     - row channels 9.45, margins 5.022 and 5.012
     - row channel 9.45, middle channel 9.8 (290.082 to 299.882), margins 5.222 and 5.046
   * - south band, north band
     - 25.92, 10.26
     - 34.56, 10.26
   * - engines per spine, spine length
     - 8, to 604 (row 3's top)
     - 4, to 318.87 (row 1's top)

Spine W's two columns stand 0.2 um east of the first column's natural place, which narrows the
middle channel to 9.8 um. The global route divides the die into gcells of 0.57 um; at 5.022 um the
east edge of column 0 fell 0.048 um short of a gcell boundary, so the gcell beside the five pins at
the middle of the engine's edge (cmb_data[159], clk, rst_n, res_valid, res_ready, within 0.96 um)
kept about three tracks, and its edges overflowed in every layout of that floorplan. The other port
edges fall at 0.12 to 0.46 um into their gcell, on the channel's side.

``u_engine_0`` to ``u_engine_3`` stand on spine W and ``u_engine_4`` to ``u_engine_7`` on spine E.
On each spine the first two stand in the column west of it, rows 0 and 1, as drawn (ports east), and
the next two in the column east of it, rows 0 and 1, mirrored (ports west). Columns 1 and 2 stand
back to back across the middle channel, which no engine pin faces. Every channel, both spines
included, is plain (repeaters and clock buffers only) and at most 10 um wide. The die's 194,117 um2
and its 589.788 x 329.130 um stand inside the slot and the limit of 198,000 um2 with 3,883 um2 to
spare, and the south band is the most that the slot leaves with a 10 um north band (16 steps of
2.16 um, the engines' row step).

Each engine's result register stands in a strip of half its column's width at the top of the south
band, under its own column: row 1's strip next to the spine, since its results come down the spine to
the row channel first, and row 0's farther out. The register port's reg_clk side stands in the north
band as in release 1.1, and all other shared logic in the south band.

Wires in the spines and the row channel
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An engine has 162 fan-out inputs (cmb_kind and cmb_data), 113 result outputs (res_kind and
res_data), five control pins (cmb_valid, cmb_ready, res_valid, res_ready, rst_n), its clock, scan_en,
test_mode and eight chain pins. The fan-out, control, clock and result pins face the spine; the
results sit in the north half of that edge and the fan-out in the south half. Results leave the
spines through the row channel and come down on M7 over their own column, never down the spine into
the band.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - segment
     - wires
     - count
   * - spine beside row 0
     - fan-out 162, results of both row 0 engines rising to the row channel 226, controls of four
       engines 20, clocks 2, scan_en and test_mode 2
     - 412
   * - spine beside row 1
     - fan-out 162, results of both row 1 engines coming down to the row channel 226, controls of two
       engines 10, clocks 2, scan_en and test_mode 2, chains of the row 0 engine of column 1 or 2 to
       the north edge 8
     - 410
   * - row channel, each side of a spine
     - results of the column's two engines 226, and on the outer side of each spine the chains of the
       row 0 engine of column 0 or 3 to its die edge 8
     - 226 or 234

The router takes about 480 wires in a 10 um spine (75% of its 642 tracks on M3, M5 and M7) and about
258 in the 9.45 um row channel on M4 and M6 (75% of their tracks), so a spine segment stands at about
86% and a row channel side at up to 91% on those layers. M2 adds about 145 tracks to the row channel
at 75%, less the supply's via stacks; control repeaters in the row channel (about ±10 um of a spine's
centre) add a few legs. The global route's usage, read from its congestion map against these counts,
decides. On the released layout (``runs/wide_outline.rst``) the busiest line across each spine, where
it meets the row channel, carries 436 and 445 wires of about 470 tracks (92% and 95%) and its middle
179 to 205; the busiest line across each row-channel side carries 252 to 306 wires on M2, M4 and M6
of 394 (64% to 78%); and the band's busiest line 1,273 of 1,473 (86%), at its centre. The global
route that detailed routing starts from has no gcell edge short of tracks. Nets between the north and south bands (the register port's crossings)
rise in the middle channel on a repeater at the band's top and one in the row channel, not in the
spines.

Along the south band run, between a spine's foot and the centre, the fan-out's trunk (162), the
results of the strips away from the merge (up to about 460) and, on the west, the hit input's bits
(162). The router takes about 27 horizontal tracks per um of band height on M4 and M6, so 34.56 um
gives about 940 before the band's own logic.

Repeaters
~~~~~~~~~

The fan-out leaves the dispatch register in two trunks along the band, one to each spine's foot. On
each spine a fixed repeater per bit at the foot drives row 0's two drop buffers and a repeater in
the row channel, which drives row 1's two (flow/tf_top/repeaters.tcl). Both kinds stand in rows of
eight within the spine's width: spread 22 um either side as in release 1.1, the foot repeaters'
wires overflowed the band's top under the result strips, and the channel repeaters' legs ran along
the row channel where the results turn into it. Each result gets a repeater
beside its pin in the spine, one where it turns into the row channel beside the spine, and one in the
row channel over its strip. Each control net gets a repeater beside its pin, one at the spine's foot
and, for row 1, one in the row channel. Each net between the bands with at most four far loads gets a
repeater at the band's top and one in the row channel, both at the middle channel.

Pins
~~~~

The south pins keep release 1.1's order and pitch, centred on the die's centre: the positions are
release 1.1's, spread over its 294.894 um, moved east by 147.456 um (3,072 M5 tracks, the nearest
whole number of tracks to the 147.447 um between the two dies' centres). The M7 strap pairs keep
release 1.1's phase against those pins, moved with them, so every south pin stands as clear of the
edge's via stacks as in release 1.1. hit_ready, rst_n and trk_valid therefore stand as near each
other as in release 1.1, and the reset path from rst_n through the link reset synchronizer's clear
to hit_ready keeps its length.

The north edge carries the register port from x 3.0 to 6 um west of spine W (about release 1.1's
span), chain 39 and the test pins beside the middle channel, and the chains of the engines in columns 1 and
2 beside their spine. The chains of the engines in columns 0 and 3 stand on the west and east edges
level with the channel above their engine, as in release 1.1, and the top's own clk chains 32 to 38
on the west and east edges beside the south band. The wide top's pins as placed are listed in
``doc/tf_top_wide_pin_order.txt``, generated from the routed layout and checked against it in the
hand-off. The die's north edge has a VDD rail, so the north pins keep clear of both rails' via
stacks (the first wide layout, whose north pins kept clear of VSS stacks only as release 1.1's do,
had two M5 spacing violations against VDD stacks there); the south pins keep release 1.1's rule.

Clock
~~~~~

clk enters at the south centre and runs west and east along the band to each spine's foot and up
each spine, with its buffers in the band and the spines (the tree builder, bounded as in release 1.1
to 40 ps of skew). The engines' clock delay (release 1.1: three tree buffers beside each engine's
clock pin) was read again for this tree from the paths into and out of the engines at global route
(worst top-to-engine and engine-to-top paths of similar slack), and stays at three buffers. The flow
derives the link ports' offset from the whole design's mean arrival, as the 1.25 GHz grade's flow
does (from the ECO engine's sign-off run: its registers' mean arrival behind the clock pin at SS and
their count), prints it and writes it to ``link_port_offset.txt`` among the flow's reports, instead
of release 1.1's fixed 35 ps. Because flat timing counts the link ports and the reset pins from that
mean, and the engines hold about 43,300 of the 47,300 clk registers (one more delay buffer on every
engine moves the mean by about 15 ps), the reset table is read at global route, before the engines'
clock delay is fixed.

Grid and bumps
~~~~~~~~~~~~~~

The grid is release 1.1's: M1 rails with M2 followpins, M7 strap pairs every 5.4 um (phase as under
Pins), M8 pairs every 10 um and M9 straps under the bumps, with M6 to M7 drops onto each engine's
M6 supply pins. The bumps stand on the same 50 um grid for each rail over the wider die, the pattern
centred on it: 84 VDD and 66 VSS pads (release 1.1: 72 each), each modelled as feed points across its
pad on the M9 straps (``signoff/tf_top_wide.power.toml``, generated by flow/tf_top/power_sources.tcl).
The drop shares stay 2.5% in the top and 0.5% in each engine, and each SRAM counts at 2.5 mW. Each
VSS pad serves about 17% more area than in release 1.1 (66 pads for 194,117 um2 against 72 for
181,139), so the top's drop was expected near 2.1% against 1.81%. The pattern's first VDD pad stands
at (19.9, 14.6) um and its first VSS pad at (44.9, 39.6) um.

Budgets of the wide outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Timing at SS: the engine is release 1.1's, so the class inside the engines keeps about +32 ps flat;
top-to-engine gains from a fan-out about 150 um shorter (430 um at most against 560); engine-to-top
keeps its length (strips under the columns) and about +57 ps; the merge's 8:1 selection, which now
spans about 580 um of band against 285 um, is the class at risk. The one-hot selection is split by
placement into a half on each side with one OR at the centre; where placed paths still fail, the
design takes one register in the merge behind a define that only the wide outline's design files set
(31 and 36 cycles; the configuration's goals are 31 and 36). No script places the halves: the placer
put the selection at the band's centre, and at global route of the released layout the merge's
track and reply registers read +12.0 and +20.3 ps in the flow (worst design path +2.2 ps, into
u_engine_5), so no register is taken and the netlist stays release 1.1's; flat timing after routing
is the check. The engine's port budgets stay released
and flat timing of every boundary path is the check; the engine's model is compared with flat timing
again in this top, on every boundary pin in both modes at three corners, and may read no pin more
than 1 ps better. Hold cells of the top are held to at most 920 (release 1.1: 735), set against 735
by class. Hold repair on buffers alone left 984 in the first routed wide layout, 303 of them chained
behind another hold cell; the wide outline's flow therefore lets hold repair use HB3xp67 and HB4xp67,
as the 1.25 GHz grade's does (841 cells). SLVT stays at most 28% of the whole design's cells. Power differs from release 1.1's only in
the top's own cells, wires and clock tree, and is set against release 1.1 by component. Latency and
rate are release 1.1's (30 and 35 cycles, 571.4 combinations per 1,000 cycles) unless the merge takes
its register.

Layout settings of the wide outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Beside its geometry the wide outline's flow differs from release 1.1's in two settings, both in the
wide block of flow/tf_top/config.mk: a placement density of 0.50 (0.60), since the south band holds
the same logic on 2.7 times the area and at 0.60 the placer packed the band's centre until two gcell
edges there overflowed, and the delay cells HB3xp67 and HB4xp67 for hold repair after the tree and
at global route.


Memory derivative (release 1.4)
-------------------------------

A derivative of release 1.1 for a second source of the constant memory: the kit's 256 x 256 SRAM
``fakeram7_256x256`` replaces each pair of 256 x 128 SRAMs. It is release 1.1's design with the late
change, at 0.8889 ns, with the same ports and pin order. Each engine holds two SRAMs and the chip 16
instead of 32, with the same 131,072 bits an engine and about the same macro area (5,586 against
5,618 um2). Half the instances means half the memory test collars and macro power hookups, and a
window costs two SRAM accesses instead of four.

The derivative's differences sit behind a memory option that only its build sets: the define
``TF_SRAM_256X256`` in the design files, and ``MEMORY=sram256`` in the make rules (``TF_MEMORY=sram256``
for the layout scripts and the engine's constraints, build folder build/sram256). Releases 1.1, 1.2
and 1.3 build as released; their DEFs coming out byte for byte is the proof that a shared file
moved nothing of them. Its configurations are tf_engine_sram256 and tf_top_sram256.

What stays
~~~~~~~~~~

The interface, the places table under Constant memory and every constant address stay as they are,
so the interface document needs no change. The fit schedule, the latencies under Latency and
throughput (30 and 35 cycles top to top for an all-layer and a guessed fit, 24 and 29 engine pin to
pin) and the rate (571.4 combinations per 1,000 cycles) are release 1.1's, with no new sequencing
logic. Simulation uses the project's own model of the 256 x 256 SRAM, which overwrites a written word
as the 256 x 128 model does.

Word mapping
~~~~~~~~~~~~

Word w of sector s lies at address 8s + floor(w/4), at position r = w mod 4, as in release 1.1.
SRAM j (0 or 1) holds positions 2j and 2j+1 of an address: position 2j in bits 0 to 127 and
position 2j+1 in bits 128 to 255. The two 256-bit read words, side by side, give the 512-bit row in
release 1.1's bit order, so the gather network is unchanged.

The kit's SRAM has no write mask, so a constant write is a read-modify-write of one 256-bit SRAM
word: the word of SRAM floor(r/2) is read, the quarter is replaced in half r mod 2, and the word is
written back on a write bus shared by both SRAMs. The register port's constant read selects the half
of the registered word, then the quarter.

One address per SRAM a cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1's SRAM r reads position r at the window's first address h, or at h+1 where r lies below
the position of the window's first word. In the derivative each SRAM serves one address a cycle, and
SRAM j reads the address of its upper position 2j+1. That serves every window because, at LANES = 9,
the places of a window lie in at most three consecutive words, and three consecutive words lie in two
consecutive pairs of positions, one in each SRAM, each at one address:

.. list-table:: Words that one window spans at LANES = 9
   :header-rows: 1
   :widths: 40 44 16

   * - window
     - places spanned
     - words at most
   * - all layers, any window
     - 9 consecutive
     - 2
   * - strip layer missing, present window over the gap
     - 9 present, 6 (constraint) or 5 (parameter) skipped
     - 3
   * - pixel layer missing, present window over the gap
     - 9 present, 12 or 10 skipped; windows count from the first place of each phase, so the gap
       falls early in its window (layer 1: places 9 to 11 and 24 to 29, words 1 and 3; layer 2:
       places 18 to 23 and 36 to 38, words 2 and 4; layer 0: the gap opens its phase)
     - 3
   * - estimate, missing windows
     - at most 9 consecutive
     - 2

A window that used position 2j at another address than position 2j+1 would need a fourth word. It
cannot occur at nine lanes, and no split of windows is built for it (design review DR-M1). Six to
nine lanes keep the rule; from ten lanes on a present window over a missing layer reaches a fourth
word (ten lanes, layer 0 missing: places 62 to 81, words 7 to 10). Present windows count from the
fit's first present place straight across the step from constraint to parameter rows, and the
missing layer's windows start again at the parameter rows. Two
checks stand on the rule, since another lane count would break it: a simulation assertion in the
constant store fails the run if position 2j is requested at another address than position 2j+1 in
one cycle, and the reference model's self-test walks every fit kind, missing layer and sector
through the window rule and checks the same.

The offsets (words 16 and 17) now lie in one SRAM word, SRAM 0 at address 8s+4, and are read in one
access in a cycle whose window leaves SRAM 0 free (positions 0 and 1 unused), as release 1.1 read
them from SRAMs 0 and 1 each when free. An all-layer fit leaves SRAM 0 free in 4 of its 14 cycles.
A register item addresses both positions of its SRAM.

Floorplan of the derivative engine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The outline is release 1.1's: a die of 137.43 um a side (18,887 um2, the goal at most 18,900). Each
SRAM is 33.25 x 84 um, with all 523 signal pins on M4 along one long edge at a 0.144 um pitch, every
third M4 track, and blocks M1 to M4. Its timing is the 256 x 128 SRAM's (218 ps clock to output,
50 ps setup and hold), so the SRAM-side pipeline stays as it is. The two stand side by side against the west edge, each mirrored
so that its pin edge faces east, with a channel of about 8 um in front of each pin edge for the
SRAM-side registers (256 read bits, 8 address bits, the enables) and the hold buffers that the 50 ps
hold needs. The block measures about 83 x 84 um and is centred on the west edge, each SRAM moved the
least distance that puts its pins on the M4 tracks. The logic strip to the east edge widens from
about 36 um to about 52 um.

The western SRAM's 523 signals cross the eastern SRAM on M6 (84 um of 0.064 um tracks, about 1,310
less the supply straps), fewer than the about 800 that crossed the easternmost SRAM in release 1.1
(the three western SRAMs' 267 each), over 33 um instead of three SRAMs. The pins on every third M4 track against every sixth before make pin access
in front of the pin edge the risk: the global route's congestion at both pin edges and over the
eastern SRAM is read before detailed routing, and a channel is widened only where the map shows its
cause. The grid's macro straps, the drop report and every query that names the SRAM follow the
memory option. The engine's floorplan check holds the option: two SRAMs at the west edge, pin edges
east, each channel clear.

Abstract and clock
~~~~~~~~~~~~~~~~~~

The derivative engine keeps release 1.1's ECO engine's abstract: its LEF equals that one byte for
byte, which a project script checks against release 1.1's digest. Release 1.1's top, with its
netlist and routed database, therefore takes it unchanged, and only the top's GDS is merged again. The top's clock
tree was balanced against the engine's clock insertion, so the derivative engine's insertion to its
boundary registers is held within 10 ps of release 1.1's ECO engine at SS and at FF, as the project's
clock report prints it for both engines. Flat timing across both levels, with both levels' extracted
parasitics, is the check of the drop-in; a class that fails is fixed in the engine against its
budgets first, and only then, with the report that calls for it, would the top take a scripted ECO.

Budgets of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

The engine closes against release 1.1's port budgets, in the same constraint file. For the drop each
256 x 256 SRAM counts at 5.0 mW, twice the 2.5 mW counted for a 256 x 128 SRAM, for twice its bits:
an engine's SRAMs count 10 mW, as in the released engine, a check no easier than counting each
instance at 2.5 mW (design review DR-M2). The kit's model gives both instances the same energy per
access, so the power check at the workload reads about half of release 1.1's SRAM power; a real
256-bit read costs more than a 128-bit one. The top counts each engine at its own run's power, so
both levels' drops rest on the same currents. The drop shares stay 0.5% in the engine and 2.5% in
the top.

Engine hold cells are set against release 1.1's 439 by class, at most 550; SLVT stays at most 28% of
the whole design's cells; the engine model is compared with flat timing on every boundary pin and may
read at most 1 ps optimistic; power at the workload is set against release 1.1's ECO engine
(39.4 mW) and whole design (328.2 mW) by component, with the SRAMs' share apart.
