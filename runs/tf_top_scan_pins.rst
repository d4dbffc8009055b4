Top scan pins beside the chain ends
===================================

This record holds a specification decision: the scan chain pins of the top leave the north edge.

Decision
--------

In the functional mode every port of the top, scan_in and scan_out included, has a budget of 30% of
the period outside (the specification's limits). With all 80 scan pins on the north edge, the top's
clk chains, whose flops stand in the south band, carried about 560 um of wire from their last flop
to scan_out, and so did every engine chain of row 0. The pins now stand next to the chain ends:

=====================  =========================  =================================================
chains                 edge                       place
=====================  =========================  =================================================
4e to 4e + 3, e < 4    west                       level with the channel just above u_engine_e
4e to 4e + 3, e >= 4   east                       level with the channel just above u_engine_e
32 to 35               west                       beside the south band, one stripe each
36 to 38               east                       beside the south band, one stripe each
39 (reg_clk)           north                      east end of the register port, next to the spine
scan_en, test_mode     north                      east of the spine, as before
=====================  =========================  =================================================

The south edge stays with the hit and track links. An engine chain's wire runs from its pin along
the channel above the engine to the engine's own scan pins at the north end of its port edge. The
stitcher splits the south band's clk flops between the west and east chains by x (four sevenths
west), each side by y into stripes, and runs each chain out from its edge along the lower half of
its stripe and back along the upper half, so that both ends lie at its pins. Chain 39 runs west from
its pins and back. The floorplan check (``scripts/check_top_floorplan.tcl``) holds these sides and
allows the west and east edges to scan chain pins only; on a copy of the placed top with scan_in[5]
on the east edge, scan_out[33] beside row 1 and hit_data[7] on the west edge it reported five
failures and exited with 1.

The specification's port table and floorplan section still list the scan pins on the north edge.

Evidence
--------

Global route with the provisional engine abstract (RTL of commit 29c8aca), slow corner, functional
mode, against the 30% budgets: every scan_out met its budget by 195 ps or more and every engine
scan_in by 146 ps or more. With the pins on the north edge the same flow had missed at scan_out by
280.7 ps after global routing. With the routed engine's views the scan ports are no longer among the worst paths, and the
sign-off timing of the routed top passes in both modes (``runs/tf_top_layout.rst``).

From the last layout (``scan_stitch:`` lines of its global placement)::

  scan_stitch: chain 32 holds 572 flops, its ends 58.8 and 57.9 um from its pins
  scan_stitch: chain 35 holds 572 flops, its ends 8.2 and 7.1 um from its pins
  scan_stitch: chain 38 holds 571 flops, its ends 10.4 and 7.8 um from its pins
  scan_stitch: chain 39 holds 85 flops, its ends 20.9 and 20.2 um from its pins
  scan_stitch: chain 3 passes through u_engine_0, its pins 148.6 um from the engine's

The lower stripes' ends lie 55 to 63 um from their pins, because the band holds no flops within
about 40 um of the west and east edges below its result strips.

The scan shift simulation (``make top-scan-flush SCAN_STAGE=6_final``) shifted every chain of the
routed top, with the routed engine's netlist in each placement, for 5,504 cycles at 10 ns::

  scan_flush: chain 39 pass, 85 flops, 4149 bits checked
  scan_flush: PASS, 40 chains of tf_top shift intact
