Top on the RTL of b1dbe7e with the trunk's own tracks (ratline_route12)
=======================================================================

The top was laid out again for issue 26 in the main build, six threads:
the RTL of commit ``b1dbe7e`` (the input buffer carries each beat's
register fields, the ports close before the logic behind them enters
reset), the flow of ``e7e620b`` (the top's GDS merges the front end's
ECO layout), the trunk chains' non-default rule of ``a00f06f`` ahead of
the detailed route, and the placement mends of this run below. The
partitions are those of run ``clean_partitions`` on this machine: the
lane's views of ``lane_route5`` and the front end's ECO, routed again in
detail here and signed off whole (SIGNOFF PASS, setup +5.7 ps, hold
+6.2 ps, the figures of ``frontend_eco5``).

Placement
---------

The first placement on the new RTL read -107 ps at SS after placement and
-180.8 ps on 195 endpoints after the clock tree (flow figures, placement
wires), all from ``m_axis_tready`` into the LLR port's data, valid and
flag registers. Two causes, read on the placed database:

- The output enable's OR gate (``advance``, from ``m_axis_tready`` and the
  valid register) stood at (535.4, 341.5) um, 80 um west of both its
  inputs and of the root that the fan-out tree gave its 385 loads: global
  placement puts the driver at the centre of the loads, which the tree then
  takes from it, and the path ran there and back. The tree script now
  moves a combinational driver to the mean of its input nets' centres and
  of the nearest point of the loads' box (commit ``28e5338``): 83.3 um for
  that gate, 6 to 9 um for three others; -44.6 ps after the tree.
- The valid register, whose reset now also takes the synchronised core
  reset, stood in the channel between the lane columns at x = 416.5 um,
  200 um west of its port, and ``m_axis_tready`` reached it over a
  repeater pair across ``u_lane1`` (143.8 ps of wire). With it fixed beside
  its port (commit ``0ff93ce``) the sent flag of the word counter, which
  also takes ``m_axis_tready`` and stayed in the channel, crossed
  ``u_lane1`` twice (-34.5 ps); both are fixed there now (commit
  ``e5b0d1b``).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - ``ratline_route11``
     - This run
   * - detailed placement (flow report)
     - 
     - setup +46.8 ps, hold -16.5 ps (ideal clocks)
   * - clock tree, after its balance and repairs (placement wires)
     - setup -17.8 ps, hold +6.0 ps (1,208 hold buffers), 138 s
     - setup +19.1 ps, TNS 0, hold +6.0 ps (1,410 hold buffers), 192 s
   * - global route (two routes with the repair between)
     - 27 min 21 s, overflow 1 (one M6 tile); setup -472.8 ps, hold
       +5.6 ps on the router's wires
     - 34 min 33 s, overflow 347 (346 on M7, at the west edges of
       ``u_lane0`` and ``u_lane2``, x = 220.6 to 221.7 um, on repeater
       nets); setup -285.2 ps and hold +4.9 ps on the router's wires (21
       hold buffers)
   * - detailed route
     - 1 h 22 min, 15.7 GB, clean
     - 1 h 55 min 47 s, 15.5 GB, clean: 7,226, 629, 251 and 0
       violations after iterations 0 to 3 (495,113 um); 127 chain nets
       on the trunk's own tracks

The global route's overflow stands where ``ratline_route10``'s did, in the
tiles at the west lanes' edge, which count a track that meets the block's
obstruction within a tile as lost; the detailed route cleared it, as it
did there, in about the same time (``ratline_route10``: 1 h 54 min).

Sign-off in part
----------------

``signoff run signoff/ratline.toml --only
parasitics,slack,clocks,electrical,routing,power,ir,corners -j 4 --out
build/signoff/ratline_route12`` (``signoff_partial.txt`` holds its summary
lines): SIGNOFF PARTIAL, parasitics, corners, power, routing and IR pass;
slack, clocks and electrical are open under the rows keyed to their items.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ratline_route11``
     - This run
   * - setup at SS / TT / FF (func)
     - 0.0 / +7.7 / +84.1 ps, met
     - +43.3 / +131.1 / +175.3 ps, met
   * - hold at SS / TT / FF (func and shift)
     - -124.9 / -118.4 / -115.3 ps on 250 / 405 / 631 endpoints
     - -38.3 / -40.4 / -47.4 ps on 196 / 330 / 591 endpoints
   * - port register skew of ``clk`` (at most 46.25 ps)
     - 40.8 ps at SS, met
     - 22.6 ps, met
   * - clock pin slew at TT (at most 60 ps)
     - 93.1 ps on one pin, ``core_rst_n$_DFF_P_/CLK``
     - 64.75 ps on one pin, ``u_input_buffer.pin_beat[130]$_DFF_P_/CLK``
   * - data slew over 0.32 ns at SS / TT / FF
     - 76 / 32 / 26 pins, worst ``_06603_/A`` 0.466 ns at SS
     - 5 / 0 / 0 pins, worst ``u_merge.g_lane[3].u_gate.u_icg/ENA``
       0.371 ns at SS
   * - routing
     - clean
     - clean (routing check passes)
   * - IR drop
     - 1.665%, met (2%)
     - 1.665%, met
   * - wire, power
     - 
     - 495,114 um, 74.4 mW

Hold: the worst path at FF runs from ``u_merge.skid_word[132]`` over one
hold buffer to the scan input of ``u_merge.g_lane[1].word[25]`` (-47.4 ps).
The capture register's gate is reached at 392.3 ps over the ``g_lane[1]``
merge chain, whose stages take 46 to 58 ps on 9 to 16 fF, and the launch
register's at 285.3 ps over the skid chain, 26 to 32 ps a stage on 9 to
12 fF: the chains now route on tracks of their own (127 nets), which took
the miss from -124.9 ps to -47.4 ps, but the ``g_lane[1]`` chain still
arrives about 107 ps after the skid chain against the lone-wire balance.
At FF paths of the control clock miss too, by 4.4 ps at most
(``u_axil_regs.snapshot_busy`` to ``u_axil_regs.s_axil_rdata[26]``). No
hold ECO has run on this database.

Data slew: the five pins are the enable of the clock gate
``u_merge.g_lane[3].u_gate.u_icg``, driven by the ``INVx1`` ``_11224_``
at (614.6, 203.9) um over about 108 um of wire to the gate at (617, 96)
um, that inverter's output, and the far ends of three repeater pairs
(0.323 to 0.325 ns). The top repairs no slew after its global route.

Flat timing
-----------

``scripts/flat_timing.sh`` on this database with the sign-off folders of
``lane_route5`` (signoff in part, run ``clean_partitions``), the front
end's ECO (whole, this machine) and this run (``flat_timing_summary.txt``,
``views_flat_table.txt``):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Views: setup / hold WNS (ps)
     - Flat: setup / hold WNS (ps)
   * - func, SS
     - +45.0 / -38.3
     - -31.5 (TNS -8.75 ns) / -38.3
   * - func, FF
     - +175.6 / -47.4
     - +179.8 / -47.4
   * - shift, SS
     - +828.8 / +11.6
     - +828.8 / +11.6
   * - shift, FF
     - +874.4 / -20.8
     - +874.4 / -20.8

Flat setup at SS misses inside a lane, the lane's own miss
(``lane:slack:setup/*``; ``ratline_route11`` read -31.7 ps there). Hold
reads the same on the views and flat at both corners in func.
Hold in shift at FF misses by 20.8 ps on both. ``flat_timing.sh`` fails
(negative flat slack). The table of views against flat timing at the
partition pins is over its 10 ps on 26 of 288 figures
(``ratline_route11``: 36): 16 at the front end's ``cfg_scale`` and
``cfg_tones_m4`` pins, which the input buffer's head entry now drives
(setup read up to 36.3 ps better on the views than flat, with 19.0 ps
flat slack left at the worst, ``cfg_scale[10]``), 8 at its ``scan_in``
pins, and ``u_lane1/r_ready`` and ``u_lane2/llr_ready`` with a hundred
picoseconds of slack or more (the largest difference, 65.3 ps of hold at
SS on 354.0 ps of flat slack).

Own checks
----------

- ``make targets`` (``targets.txt``): every item passes but the IR split,
  which stops because the lane's sign-off folder on this machine comes
  from a run in part without the ir check (``lane: report FAIL``). The top
  reads 7.3% SLVT (22.1% over all levels), 558,634 instances in all, and
  channels of 8.262 and 5.76 um.
- ``make scan-shift`` on the three databases that the levels sign off on
  (the front end's ECO): eight chains of 8,330 to 8,336 flops, no error in
  the first 4,096 of 8,592 cycles; stopped there by its 30-minute time-out
  in the run, at about 7 minutes per 1,024 cycles. Not a pass.
- The top's RTL is that of ``b1dbe7e``, whose commit message gives its
  function checks, early run and four-state check; this run changed only
  the flow. The early checks ran again on this run's clock-tree database
  (SIGNOFF PARTIAL, lock, placement, constrained, exceptions and sdc
  pass).

Not done: drc, lvs and the top's whole sign-off run, and a hold ECO on
this database.
