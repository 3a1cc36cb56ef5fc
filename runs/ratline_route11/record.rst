Top on lane_route5's views, the trunk in lanes and the new partition LEFs (ratline_route11)
==========================================================================================

The top was built again in the main build from synthesis, six threads, at
commit ``50314ce``: the lane's views and LEF from ``lane_route5``, the
front end's from its signed-off ECO (``frontend_eco5``), both LEFs with
the partitions' own M6 shapes beside the bands and the wide obstruction
beyond them (commit ``467b421``), and the clock trunk of merge ``468d47b``
(each chain in a lane of its own in the strip, estimated as a lone wire,
balanced and repaired at SS, TT and FF, fan-out roots beside their
drivers, the hold mend). Signoff ran in part (parasitics, slack, clocks,
electrical, routing, power, IR, corners; run folder
``build/signoff/ratline_route11``); ``signoff_partial.txt`` holds its
summary lines.

.. image:: ratline_final.png
   :width: 400px
   :alt: The routed top of ratline_route11

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - ``ratline_route10``
     - This run
   * - clock tree, after its balance and repairs (flow, placement wires)
     - 
     - setup -17.8 ps, hold +6.0 ps (1,208 hold buffers), 138 s
   * - global route
     - 37 min 46 s, overflow about 346 at the lanes' west edge
     - 27 min 21 s, overflow 1 (one M6 tile); setup -472.8 ps and hold
       +5.6 ps on the router's wires (19 hold buffers)
   * - detailed route
     - 1 h 54 min, 15.9 GB, clean
     - 1 h 22 min, 15.7 GB, clean

The global route's setup figure reads the router's wires over the lanes,
which the detailed route lays straight on their band tracks; sign-off
reads setup met (below).

Sign-off in part
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ratline_route10``
     - This run
   * - setup at SS / TT / FF (func)
     - -11.3 ps on 21 endpoints
     - 0.0 / +7.7 / +84.1 ps, met
   * - hold at SS / TT / FF (func and shift)
     - -29.3 / -46.0 / -62.9 ps on 138 / 330 / 608 endpoints
     - -124.9 / -118.4 / -115.3 ps on 250 / 405 / 631 endpoints
   * - port register skew of ``clk`` at SS / TT / FF (at most 46.25 ps)
     - 68.8 / 58.4 / 52.2 ps
     - 40.8 / 32.4 / 27.6 ps, met
   * - clock pin slew at TT (at most 60 ps)
     - met
     - 93.1 ps on one pin, ``core_rst_n$_DFF_P_/CLK``
   * - data slew over 0.32 ns at SS / TT / FF
     - 61 / 32 / 20 pins
     - 76 / 32 / 26 pins, worst ``_06603_/A`` 0.466 ns at SS
   * - routing
     - 8 M6 spacing violations at the front end's west edge
     - clean (routing check passes)
   * - IR drop
     - 1.47% VDD, 1.66% VSS
     - 1.665% worst, met (2%)

The M6 violations are gone with the LEFs' own shapes beside the bands,
and the global route's overflow with them. Port register skew is met at
every corner with the chains in lanes of their own.

Hold: the merge strip's chains
------------------------------

Every hold miss ends in the merge strip. Read per clock gate of
``u_merge`` with sign-off's SPEF (own STA session on sign-off's files):

.. list-table::
   :header-rows: 1

   * - Gate
     - hold into its registers, SS / FF
     - setup into them, SS
   * - ``g_lane[0].u_gate``
     - -29.9 / -49.9 ps
     - +339.1 ps
   * - ``g_lane[1].u_gate``
     - -11.0 / -33.3 ps
     - +152.5 ps
   * - ``g_lane[2].u_gate``
     - -38.5 / -61.6 ps
     - +266.5 ps
   * - ``g_lane[3].u_gate``
     - -124.9 / -115.3 ps
     - +253.6 ps
   * - ``u_skid_gate``
     - -49.7 / -70.2 ps
     - +110.9 ps

The worst path at FF, ``u_lane3/llr_data[96]`` to
``u_merge.g_lane[3].word[96]``: the lane's clock pin is reached at
196.7 ps over seven trunk buffers of about 27 ps each, and the data
arrives at 418.5 ps; the capture register's clock passes nine trunk
buffers and two delay buffers to its gate at 447.3 ps and reaches the
register at 525.6 ps. The merge chain's stages take 50 to 68 ps at FF
against 27 to 29 ps on the lane's chain, over wires of the same length
(about 104 um on M4 and 99 um on M5 for each, laid straight). Their
extracted capacitance differs: ``clkfeed_u_merge.g_lane[3].u_gate.u_icg_net_2``
reads 27 fF at FF, about 20 fF of it coupling, most to the chain of
``g_lane[1]`` beside it, against 8 to 9 fF with no coupling on each net of
``u_lane3``'s chain. The chains' lanes in the strip are two rows apart at
placement, but the router lays the four merge chains on neighbouring
tracks, so the lone-wire estimate that balanced the tree holds for the
lanes' chains and not for the merge chains; the tree builder then added
two delay buffers to a branch that routed out late. Pulling the merge
branches earlier by their hold deficits would keep setup into those
registers positive (setup margins above), but the skid gate's registers
are port registers and the earliest of them (``u_merge.skid_valid`` at
587.1 ps against a mean of 627.8 ps at SS) leaves 5 ps of port skew.
The fix is at the routing of the chains: tracks of their own for the
trunk nets (a non-default spacing rule stopped the global router,
GRT-0228, on ``ratline_route10``'s rebuild), or the chains' wires laid by
script before the route. Not done in this run; the hold ECO has not run
on it.

Flat timing
-----------

``scripts/flat_timing.sh`` on this database with the sign-off folders of
``lane_route5``, the front end's ECO and this run (``flat_timing_summary.txt``,
``views_flat_table.txt``): setup -31.7 ps flat at SS in func, inside a lane
(the lane's own miss; 0.0 ps on the views), hold -120.5 ps at SS and
-111.9 ps at FF flat against -124.9 and -115.3 ps on the views, and
-2.1 ps at FF in shift on both. The table of views against flat at the
partition pins is over its 10 ps on 36 of 288 figures (``ratline_route10``:
49): the front end's ``scan_in`` pins by 20 to 24 ps, and pins with a
hundred picoseconds of slack or more; the lanes' LLR outputs are within
10 ps.
