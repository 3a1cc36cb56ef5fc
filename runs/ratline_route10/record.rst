Top with the trunk and naming fixes and the views' derates (ratline_route10)
============================================================================

The top was built again in the main build from its floorplan on the same
partition views as run ``ratline_route9`` (the lane of ``lane_route3``, the
front end of ``frontend_route5``), six threads, to measure hold and skew
with the clock trunk kept on LVT (``flow/ratline/touch_limits.tcl``), the
fan-out trees' nets named apart from their buffers, and the repeaters off
the band tracks next to the lanes' M6 obstruction. Two starts found
causes; this run is the third, at commit ``d543639``.

.. image:: ratline_final.png
   :width: 400px
   :alt: The routed top of ratline_route10

Starts
------

.. list-table::
   :header-rows: 1

   * - Start
     - What it showed
     - Change
   * - 1
     - Placed -253.1 ps at SS (``ratline_route9``: +36.4 ps), one path:
       ``u_distribution.r_data[191]`` to ``scan_out[7]``, through two
       repeaters over the lane columns (690 ps). Scan chain 7's upper
       band had no flop east of the lanes on this placement, so the
       chain's last flop stood in the spine, 400 um from its port.
     - A chain whose band ends west of the lanes takes as its last flop
       the one east of them nearest its port, from a band that keeps
       another there (``flow/ratline/scan_stitch.tcl``, commit ``3cf10d6``)
   * - 2
     - Stopped in global placement to take the constraint changes
       below, which the whole run must see
     - The views' clock-to-output arcs take 5% more early derate
       (``3cf10d6``), and the hold margin at the partition clock pins
       follows the views' corner (``d543639``), see below

The views' hold
---------------

``write_timing_model`` writes each clock-to-output arc from the late
analysis, with the high end of the kit's input capacitance ranges (a
BUFx12 input is 0.869 to 1.162 fF), and ignores the derates: a lane view
written with and without them is the same. Flat, the early analysis takes
the low end, so a partition output arrives about 5% sooner than its arc
says. Timed alone with the derates off, the lane's 205 outputs arrive
early at 0.947 (SS) and 0.955 (FF) of their late arrival (medians), the
front end's 337 at 0.947 and 0.952; ``llr_data[110]`` at SS reads 426.9 ps
early against the view's 449.9 ps. On ``ratline_route9``'s database the
views read ``u_lane3/llr_data[110]`` hold at -10.5 ps against -27.7 ps
flat; with the arcs derated early by 0.95 x 0.95 they read -32.3 ps.

The partitions' input checks carry no derate either, and the margin that
stands in for it at the partition clock pins was 22 ps at every corner.
The table of ``ratline_route9`` read partition input hold 7 ps optimistic
at SS and 8 to 15 ps pessimistic at FF (medians), since the missing derate
grows with the partition's latency. The margin is now 30 ps at SS, 22 ps
at TT and 11 ps at FF, chosen from the views' library names.

This run
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figure (setup at SS, hold, by the flow)
   * - global placement, placement
     - 427 s, 66 s
     - scan chain 7 ends at ``u_merge.m_axis_tdata[188]``, 20.6 um from
       its port; free band tracks over the lanes 148, 269, 140, 261;
       placed +31.6 ps, hold -36.6 ps
   * - clock tree and its repair
     - 324 s
     - -61.8 ps, hold +6.0 ps
   * - global route
     - 2,265 s
     - overflow 355 after the first route and 347 after the second
       (M7 343, M6 4; ``ratline_route9``: 11 and 6), the listed tiles
       at the west edge of the lane columns (x 220.6 to 221.7 um);
       -611.8 ps before repair and -725.8 ps after it on the router's
       wires, which send the wires over the lanes round (``repeater_434_net``
       603 um of guides, 884 nets with M7 guides)
   * - detailed route (straight guides over the lanes)
     - 6,846 s, 15.9 GB
     - 8 violations, the front end's pins at its west edge, as in
       ``ratline_route9``

The detailed route was first stopped at its start on the global route's
-725.8 ps, and started again once the free band tracks showed that every
wire over a lane had a track, so that its straight guides held.

Sign-off in part (``signoff_partial.txt``: drc, lvs and the function
checks not run):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ratline_route9``
     - ``ratline_route10``
   * - Setup WNS at SS
     - +26.5 ps on registers
     - -11.3 ps, 21 endpoints (``m_axis_tready`` to ``u_merge.m_axis_tdata[168]``)
   * - Hold WNS at SS, TT, FF
     - -94.6, -94.5, -90.6 ps
     - -29.3, -46.0, -62.9 ps (138, 330, 608 endpoints)
   * - Port register skew at SS
     - 58.9 ps, 20 registers
     - 68.8 ps, 15 registers (``u_input_buffer.pin_beat[14]`` at 661 ps, mean 730 ps)
   * - Clock pin slew at TT
     - 69.3 ps on one pin
     - passes
   * - Slew over 0.32 ns at SS
     - 88 pins
     - 61 pins (worst ``_06600_/A`` 0.476 ns)
   * - Parasitics
     - fail (173 fan-out tree nets)
     - pass
   * - Static IR drop, VDD / VSS
     - not measured (first outlines: 2.14% / 2.04%)
     - 1.47% / 1.66% (ir passes; the pending row is stale)
   * - Routing
     - 8 M6 spacing violations
     - 8 M6 spacing violations (``cfg_mod[4]``, ``in_data[122]`` and 6
       more at the front end's west edge)

Causes read
-----------

- Hold in the merge strip: ``u_merge.g_lane[0].word[67]`` to
  ``u_merge.skid_word[67]`` at TT is clocked at 502 ps through
  ``u_merge.g_lane[0].u_gate`` and captured at 645 ps through
  ``u_merge.u_skid_gate``; the tree leaves 142 ps between the two gated
  branches. TT is not a corner of the flow's repairs.
- Hold at FF on the lanes' LLR outputs (-62.9 ps): the global route's
  hold repair met +6 ps on the router's round wires, and the detailed
  route's straight wires over the lanes are shorter. The extra 5% early
  derate on the views' arcs is in this figure.
- Setup: the 21 endpoints are the LLR output registers behind
  ``m_axis_tready``'s enable tree.

Flat timing
-----------

``scripts/flat_timing.sh`` on this run with ``lane_route3`` and
``frontend_route5`` (``flat_timing_summary.txt``, four threads a
session):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Views setup / hold (ps)
     - Flat setup / hold (ps)
   * - func, SS
     - -11.7 / -29.3
     - -61.3 (inside a lane) / -29.3
   * - func, FF
     - +23.5 / -62.9
     - +23.5 / -60.7
   * - shift, SS
     - +841.4 / -20.7
     - +841.4 / -16.0
   * - shift, FF
     - +880.5 / -51.1
     - +880.5 / -51.1

The worst hold on the views is now at or below the flat figure in every
mode and corner. The table at the partition pins
(``views_flat_table.txt``) fails its 10 ps on 49 of 288 figures (54 on
``ratline_route9``). The lanes' LLR outputs, which read 16 to 17 ps
optimistic for hold at SS there, now read within 10 ps, on the
pessimistic side (``u_lane3/llr_data[145]``: -22.5 ps on the views,
-14.8 ps flat). Left over: the front end's ``scan_in`` pins, 13 to 19 ps
pessimistic for setup and 10 to 14 ps optimistic for hold in func, and
10 to 13 ps pessimistic for hold in shift at SS, so the error there
depends on the mode as well as the corner; and pins with 180 to 420 ps of
hold slack (``r_ready``, up to 68.9 ps) or nanoseconds of setup slack
(``cfg_scale[9]`` in shift, 46.4 ps).

Not done: the top's drc, lvs and function checks, the hold ECO on the
routed database, and a top on the front end's ECO views (frontend_eco5).
