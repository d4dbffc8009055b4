Seedsnipe-TF interface
======================

``tf_top`` takes hit combinations on a 160-bit valid/ready link and sends tracks on a 112-bit
valid/ready link, both on the south edge. A four-phase register port on the north edge, with a
16-bit address and 32-bit data, loads the configuration and the constants. Inside, each of the eight
``tf_engine`` placements takes items on its cmb port and returns tracks and replies on its res port.
This document gives what you see at these ports and registers. Number formats, the filter rules and
the port timing budgets are in the specification (specification.rst).


Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 14 8 8 14 12 44

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - clk
     - in
     - 1
     -
     - south
     - core clock
   * - rst_n
     - in
     - 1
     - any
     - south
     - core reset, active low, synchronized inside
   * - hit_valid
     - in
     - 1
     - clk
     - south
     - combination offered
   * - hit_ready
     - out
     - 1
     - clk
     - south
     - combination taken when hit_valid is high
   * - hit_data
     - in
     - 160
     - clk
     - south
     - combination
   * - trk_valid
     - out
     - 1
     - clk
     - south
     - track offered
   * - trk_ready
     - in
     - 1
     - clk
     - south
     - track taken when trk_valid is high
   * - trk_data
     - out
     - 112
     - clk
     - south
     - track
   * - reg_clk
     - in
     - 1
     -
     - north
     - register-port clock, asynchronous to clk
   * - reg_rst_n
     - in
     - 1
     - any
     - north
     - register-port reset, active low, synchronized inside
   * - reg_req
     - in
     - 1
     - reg_clk
     - north
     - request
   * - reg_write
     - in
     - 1
     - reg_clk
     - north
     - 1 for a write, 0 for a read
   * - reg_addr
     - in
     - 16
     - reg_clk
     - north
     - register number
   * - reg_wdata
     - in
     - 32
     - reg_clk
     - north
     - write data
   * - reg_ack
     - out
     - 1
     - reg_clk
     - north
     - acknowledge
   * - reg_rdata
     - out
     - 32
     - reg_clk
     - north
     - read data, valid while reg_ack is high after a read
   * - scan_en
     - in
     - 1
     - clk, reg_clk
     - north
     - scan shift enable and clock gates' test enable, low in func
   * - test_mode
     - in
     - 1
     -
     - north
     - bypasses the reset synchronizers, low in func
   * - scan_in
     - in
     - 40
     - chain's clock
     - west, east, north
     - chain inputs
   * - scan_out
     - out
     - 40
     - chain's clock
     - west, east, north
     - chain outputs

Chain 4e + c is chain c of engine e, chains 32 to 38 are the top's clk chains and chain 39 is its
reg_clk chain. Each chain's two pins stand beside the chain's ends, as the specification gives under
Clocks, modes and scan, and the order of the pins along each edge is given there too.


Link formats
------------

.. list-table:: hit_data
   :header-rows: 1
   :widths: 20 60 20

   * - bits
     - field
     - width
   * - 159:145
     - event tag
     - 15
   * - 144:140
     - sector
     - 5
   * - 139:132
     - layer mask, bit L set when layer L is present
     - 8
   * - 131:0
     - coordinates, coordinate j (0 to 10) at bits 12j+11 to 12j
     - 132

.. list-table:: trk_data
   :header-rows: 1
   :widths: 20 60 20

   * - bits
     - field
     - width
   * - 111:97
     - event tag
     - 15
   * - 96:92
     - sector
     - 5
   * - 91:76
     - p4
     - 16
   * - 75:60
     - p3
     - 16
   * - 59:44
     - p2
     - 16
   * - 43:28
     - p1
     - 16
   * - 27:12
     - p0
     - 16
   * - 11:2
     - chi2
     - 10
   * - 1
     - replacement, the track supersedes an earlier one
     - 1
   * - 0
     - guessed, one layer was missing
     - 1

A combination with every layer present is fitted in full, one with exactly one layer missing gets a
guessed fit, and one with two or more missing is dropped and counted in REJECT_COUNT. A fit that
fails the chi² cut sends nothing and is counted nowhere. The ECO build, which carries the late
change, cuts guessed fits at half the programmed value. The table gives the cut of each build, with
chi2 the 10-bit saturated value of trk_data[11:2] and CHI2_CUT the value captured when the fit
started.

.. list-table:: Chi² cut
   :header-rows: 1
   :widths: 30 30 40

   * - fit (trk_data[0])
     - frozen build sends a track when
     - ECO build sends a track when
   * - all layers (0)
     - chi2 <= CHI2_CUT
     - chi2 <= CHI2_CUT
   * - guessed (1)
     - chi2 <= CHI2_CUT
     - chi2 <= CHI2_CUT >> 1, an integer shift, so cut 7 passes chi2 up to 3, cuts 0 and 1 pass
       only 0, and cut 1023 passes up to 511 and never a saturated chi2 of 1023

An all-layer fit with a saturated chi2 of 1023 is sent at a cut of 1023 in both builds.


Valid/ready links
-----------------

The hit and track links and the engine's cmb and res ports follow one rule. A transfer happens on a
rising clk edge at which valid and ready are both high. Once the sender raises valid, it holds valid
and the data unchanged until the transfer. Ready does not depend on valid in the same cycle.
hit_ready, trk_valid and trk_data come straight from registers, and so do the engine's cmb_ready,
res_valid, res_kind and res_data. trk_data has no meaning while trk_valid is low, and it can change
then.

In the 1.25 GHz grade the protocol is the same. trk_data, res_kind and res_data there leave through
a 2:1 multiplexer on a select register (the same register and one multiplexer), and res_kind and
res_data too have no meaning while res_valid is low and can change then. The grade's merge accepts a
result from an engine in any cycle in which it shows res_ready, whatever the engine sent in the cycle
before.

Tracks leave in the order in which the duplicate filter resolves them. That order is free with
respect to the order of the hits, because the engines finish out of order and the merge serves them
round-robin. The results of one engine leave it in the order of its items.


Engine ports
------------

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 68

   * - port
     - dir
     - width
     - function
   * - clk
     - in
     - 1
     - core clock
   * - rst_n
     - in
     - 1
     - synchronous reset, active low, already synchronized at the top
   * - cmb_valid
     - in
     - 1
     - item offered
   * - cmb_ready
     - out
     - 1
     - high exactly when the item queue has a free entry
   * - cmb_kind
     - in
     - 2
     - item kind
   * - cmb_data
     - in
     - 160
     - item
   * - res_valid
     - out
     - 1
     - result offered
   * - res_ready
     - in
     - 1
     - result taken when res_valid is high
   * - res_kind
     - out
     - 1
     - 0 for a track, 1 for a reply
   * - res_data
     - out
     - 112
     - track or reply
   * - scan_en
     - in
     - 1
     - scan shift enable and clock gates' test enable
   * - test_mode
     - in
     - 1
     - read by nothing in the engine
   * - scan_in
     - in
     - 4
     - chain inputs
   * - scan_out
     - out
     - 4
     - chain outputs

Every pin is on the engine's east edge, in the order that the specification gives under Floorplan of
the engine. The top raises an engine's cmb_valid for one cycle at a time, at most once in three
cycles, and only in a cycle in which that engine's cmb_ready is high. The engine must accept any
item offered while cmb_ready is high and need not rely on this.

.. list-table:: Engine items
   :header-rows: 1
   :widths: 12 22 66

   * - cmb_kind
     - item
     - reply
   * - 0
     - combination, cmb_data in the hit_data format with at most one layer missing
     - a track if the fit passes the cut, nothing otherwise
   * - 1
     - constant write
     - one write completion once the SRAM word is written
   * - 2
     - control write
     - one write completion once the register is loaded
   * - 3
     - constant read
     - the 32 bits of the quarter named

The top never sends a combination with two or more layers missing, and the engine's result for one
is not specified.

.. list-table:: cmb_data for kinds 1 to 3
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - 31:0
     - write data (kinds 1 and 2), zero for kind 3
   * - 33:32
     - quarter
   * - 38:34
     - word
   * - 43:39
     - sector
   * - 47:44
     - tag, returned with the reply
   * - 55:48
     - control register index (kind 2 only), 0 for CHI2_CUT
   * - 159:56
     - zero

A control write with an index other than 0 changes nothing and still replies with a write
completion. The engine's CHI2_CUT holds bits 9:0 of the write data and resets to 1023.

.. list-table:: res_data of a reply (res_kind 1)
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - 31:0
     - read data, zero for a write completion
   * - 35:32
     - tag of the item
   * - 36
     - 1 for a write completion, 0 for read data
   * - 111:37
     - zero

A track (res_kind 0) has the trk_data format with replacement 0. Items are executed strictly in
queue order, and every reply leaves through the result queue in order with the tracks.


Register port
-------------

Every access is a four-phase handshake on reg_clk:

1. You set reg_write, reg_addr and reg_wdata and raise reg_req, and hold all four until reg_ack
   rises.
2. The port raises reg_ack. After a read, reg_rdata is valid while reg_ack is high.
3. You lower reg_req.
4. The port lowers reg_ack. You raise the next request only after reg_ack is low.

The port handles one access at a time. An access takes a few reg_clk cycles, with no fixed count. A
register write has taken effect in the core when reg_ack rises. An ordered access (constant write,
constant read, CHI2_CUT write) is acknowledged as soon as the ordered-access slot has taken it, and
STATUS shows when it completes. After a write or a constant read, reg_rdata has no meaning.

.. list-table:: Registers
   :header-rows: 1
   :widths: 16 15 15 12 12 30

   * - address
     - name
     - access
     - reset value
     - reset by
     - content
   * - 0x0000
     - ID
     - RO
     - 0x5446_0001
     -
     - identity
   * - 0x0001
     - STATUS
     - RO, bits 1 and 3 W1C
     - 0
     - reg_rst_n
     - see below
   * - 0x0002
     - BIN_SHIFT
     - RW
     - 0
     - rst_n
     - [3:0] BIN_SHIFT_0, [7:4] BIN_SHIFT_1, [11:8] BIN_SHIFT_2, [15:12] BIN_SHIFT_3
   * - 0x0003
     - CHI2_CUT
     - RW, write ordered
     - 1023
     - rst_n
     - [9:0] cut, read from the top's copy
   * - 0x0004
     - READ_DATA
     - RO
     - 0
     - reg_rst_n
     - data of the last completed constant read
   * - 0x0005
     - REJECT_COUNT
     - RO, write clears
     - 0
     - rst_n
     - combinations with two or more layers missing
   * - 0x0006
     - DROP_COUNT
     - RO, write clears
     - 0
     - rst_n
     - tracks dropped as duplicates
   * - 0x0007
     - TRACK_COUNT
     - RO, write clears
     - 0
     - rst_n
     - tracks sent
   * - 0x8000 to 0xFFFF
     - CONSTANT
     - RW, ordered
     - kept
     - not reset
     - one quarter of a constant word

Bits not listed read 0. Writes to RO registers and to addresses not listed are ignored, and reads of
addresses not listed return 0. Counters saturate at 0xFFFF_FFFF. TRACK_COUNT counts a track when the
filter sends it, so it can lead the transfers on the track link by the two entries of the output
buffer. DROP_COUNT counts a track when the filter drops it, and REJECT_COUNT counts a combination
when it leaves the hit input, after the combinations ahead of it.

.. list-table:: STATUS
   :header-rows: 1
   :widths: 10 18 72

   * - bit
     - name
     - meaning
   * - 0
     - BUSY
     - the ordered-access slot holds an access that has not completed
   * - 1
     - REFUSED
     - an ordered access was refused since the bit was last cleared, write 1 to clear
   * - 2
     - READ_DONE
     - READ_DATA holds the data of the last constant read, cleared when a new ordered access starts
   * - 3
     - CORE_RESET_SEEN
     - a core reset has happened since the bit was last cleared, write 1 to clear, cleared by the
       register-port reset only

.. list-table:: CONSTANT address
   :header-rows: 1
   :widths: 20 80

   * - reg_addr bits
     - field
   * - 15
     - 1
   * - 14:12
     - engine, used by a read and ignored by a write, which goes to all eight
   * - 11:7
     - sector
   * - 6:2
     - word (0 to 31)
   * - 1:0
     - quarter

Data bits 15:0 hold place 8w+2q and bits 31:16 place 8w+2q+1 of word w, quarter q. A constant read
is acknowledged at once and its data appear in READ_DATA when STATUS shows BUSY 0 and READ_DONE 1.


Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - two ordered accesses
     - The second one that arrives while the first is busy is acknowledged, does nothing and sets
       STATUS.REFUSED. A read after a write has completed returns the written data.
   * - ordered item and combinations at the dispatcher
     - Once the slot holds an item, no combination is dispatched until the item has been issued.
       A write goes to all eight engines in one cycle, when every engine shows cmb_ready and none
       was served in the last two cycles.
   * - constant write and fits of the same sector
     - The hit stream is split at one point, the same for every engine. Combinations before it are
       fitted with the old constants and those after it with the new. Every combination transferred
       after the write's acknowledge uses the new constants, and an earlier one may use either.
   * - CHI2_CUT write and traffic
     - As for a constant write, with the cut captured when each fit starts. A read of CHI2_CUT
       returns the new value once the write has completed. In the ECO build a guessed fit forms its
       halved limit from the same captured cut, so a guessed fit in flight at the write is judged
       wholly with the old cut or wholly with the new.
   * - BIN_SHIFT write and traffic
     - The value reaches the filter two cycles after the register is written. Every track whose
       combination is transferred after the write's acknowledge is judged with the new value, and
       earlier tracks may be judged with either. Entries and new track always use the same value.
   * - constant read while fits run
     - The read is queued at the named engine in order with its combinations and returns the word as
       written by every ordered write completed before it. Fits and tracks are not disturbed. With
       trk_ready held low the read may stay busy, while every other register stays reachable.
   * - ordered write while trk_ready is low
     - The write is acknowledged at once and completes when every engine has emptied the results
       ahead of it. Further ordered accesses are refused meanwhile, and the port never hangs. With
       trk_ready low the top holds four tracks below the merge's engine registers: its track
       register, the filter's stage and the track output's two entries.
   * - track with several matching buffer entries
     - It is sent only when its chi2 is lower than that of every match, with replacement 1, and
       only the most recent match is removed. Otherwise it is dropped.
   * - track with chi2 equal to a match
     - Dropped.
   * - dropped track and a later agreeing track
     - A dropped track never enters the buffer, so it never suppresses a later track.
   * - counter event and a write that clears it in one cycle
     - The event may be counted or not.
   * - slot completion and a STATUS read
     - The read may see BUSY 1 or 0.
   * - results of several engines at the merge
     - Served round-robin, so the order of tracks from different engines is free.
   * - reply and a track waiting for the filter at the merge
     - The reply passes the track and reaches the control registers, so an ordered access can
       complete while the filter is stalled.


Resets
------

No port accepts a transfer while the logic behind it is in reset. Each reset's effect on the
registers and buffers, and the clock edges at which each domain enters and leaves reset, are given
in the specification.

Hold rst_n low for at least four clk cycles and reg_rst_n for at least two reg_clk cycles. A reset's
assertion reaches the registers behind each synchronizer through its asynchronous clear on a path
that is not timed, so a register can take it one edge late. The paths that must act at once, from
rst_n to hit_ready and trk_valid and from reg_rst_n to reg_ack, are timed in the flat timing against
their port budget plus one clk period.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - case
     - outcome
   * - hit and track links during a core reset
     - hit_ready and trk_valid are low. Tracks in flight are lost.
   * - transfers after rst_n falls
     - hit_ready and trk_valid fall as soon as rst_n falls, without waiting for a clk edge, so no
       hit or track is transferred once the pin is low.
   * - engine ports while rst_n is low
     - cmb_ready and res_valid are low from the first clk edge at which the engine's rst_n is low.
   * - register access during a core reset
     - Not executed from the moment rst_n falls and not acknowledged during the reset. It is
       executed and acknowledged after the reset ends, against the registers at their defaults. An
       access executed before rst_n fell is still acknowledged, and reg_ack can rise during the
       reset.
   * - STATUS after a core reset
     - CORE_RESET_SEEN is 1 until you write 1 to it or reset the register port.
   * - register access in the first cycle after a core reset
     - Executed normally, with the control registers and counters at their defaults.
   * - hit transfer in the first cycle after a core reset
     - Accepted normally. An ordered write that was busy across the reset is issued ahead of it, and
       every other control register is at its default.
   * - ordered access pending across a core reset
     - Kept in the slot and issued again ahead of the first combination after the reset. A write is
       then present in all eight engines, and a read returns the kept SRAM word.
   * - register access during a register-port reset
     - reg_ack falls as soon as reg_rst_n falls, without waiting for a reg_clk edge, and stays
       low. Nothing is executed. A request still held high after the reset is taken once the core
       side is idle.
   * - register access in the first reg_clk cycle after a register-port reset
     - Executed normally, after the core side has shown idle. No earlier access is repeated and no
       stale acknowledge is given.
   * - access in progress when the register-port reset starts
     - Abandoned at the port. A plain register write may or may not have taken effect.
   * - ordered access pending across a register-port reset
     - The slot is emptied and STATUS, CORE_RESET_SEEN included, and READ_DATA return to 0. An item
       already issued still runs, and its replies are discarded. If STATUS.BUSY was set, you must
       repeat that ordered access. Other ordered accesses may come before the repeat. Until you do,
       an issued write may stand in all engines or in none, and in some of them only if a core
       reset follows.
   * - traffic during a register-port reset
     - Not affected.
