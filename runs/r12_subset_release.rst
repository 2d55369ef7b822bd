R12: layout of the first subset-release fix, stopped after the ECO's first session
=================================================================================

R12 laid out an RTL that fixed the subset release of design review row 44 and nothing else (a lane
lock confirmed by a second ordered set, and no first release while a valid lane is unconfirmed or
a lane is passing an ordered set). It ran from synthesis on 8 threads, on a branch that was never
merged: its RTL, bench and flow change are not in this repository's history, and the repair of the
alignment, scrambler and replay-log faults that came after it replaces that RTL. Its build folder
is gone as well. The figures below are those that the run printed, kept because they decided two
changes to the tree stage.

Tree stage, first attempt
-------------------------

On R12's placement two precode registers of the lane front-ends sat inside the empty band that
separates the 66 east-edge status registers from the rest of clk_lane (101 um in R11). They split
it into bands of 45 and 59 um, each under the search's limit of twice the cluster diameter (80 um),
so no far group was cut off and the clk_lane tree was rooted at the middle of the die:

.. list-table::
   :header-rows: 1

   * - Figure (tree stage, before delay buffers)
     - R11
     - R12, first attempt
   * - latest clk_lane sink
     - 246.8 ps
     - 340.6 ps
   * - phy_ctl registers
     - 86.9 ps
     - 128.9 ps
   * - crossing clock buffers
     - 4
     - 82

The stage was stopped. The search now looks for the first band wider than one cluster diameter
within the outermost 5% of the registers, from the inside out, so a few registers inside the band
no longer hide it; on R11's placement it finds the same 66 registers.

Global and detailed route
-------------------------

With the new search the global-route stage had no overflow, clk_lane setup +0.1 ps at
phy_ctl_precode[2] (three hold buffers on that output path), func hold +8.8 ps at FF after 8,950
hold cells (R11: 7,257; 2,947 of them on the capture port against 1,698) and shift hold +10.0 ps.
The detailed route took 138.3 minutes and left 0 violations after 9 passes, with 1.427 m of wire.

ECO, first session
------------------

On the routed extraction the capture port's gated clk_flit sinks (the ``u_capture_port.last_clk``
leaves, which clock the last_data registers) arrived at 412 to 414 ps, against a clk_flit mean of
339.6 ps; R11's latest clk_flit sink was at 390.8 ps. The tree stage had put both capture
branches at about 363 ps, as in R11 (362.5 ps), so routing made them about 50 ps later than that
estimate, and about 22 ps later than R11's latest sink. The tree stage's slow-pin lines showed more slow loads on those gated leaves than in R11
(14 of 16, 12 of 13 and 13 of 16 against 6 of 13 and 9 of 14). The ECO's early-sink step then
buffered 413 leaves (7,874 registers), which would have moved every lane-to-flit crossing by about
40 ps of its 80 ps limit, so the result was not taken further and the cause was not found before
the build was lost. The next layout is to be judged at the tree stage and the global route on the
capture gates' estimate against the routed figure.
