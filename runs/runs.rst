Run records
===========

Each row is a run that decided something. Timing is at SS 0.63 V 100 C with
5% derates and 25 ps setup uncertainty. Up to placement the clocks are
ideal, as the flow's placement report gives it; a routed run is read with
its tree and extracted wires. Figures that depend on the SRAMs rest on the
kit's typical-only fakeram view and are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps), SS / FF
     - Overflow
     - DRC
     - Cell area (um2)
     - Cells
   * - ``frontend_place``
     - detailed placement
     - +45.4
     - 0
     - +11.0 / -13.9
     - not routed
     - not run
     - 9,526 and 11,236 of macros
     - 62,263
   * - ``lane_place``
     - detailed placement
     - -324.7
     - -1,365
     - +11.0 / -0.6
     - not routed
     - not run
     - 12,509 and 2,107 of macros
     - 89,060
   * - ``lane_place2`` (prefix adders, registered slicers)
     - detailed placement
     - -243.6
     - -643
     - +11.0 / -0.5
     - not routed
     - not run
     - 12,635 and 2,107 of macros
     - 88,862
   * - ``frontend_route``
     - global route (detailed route failed, DRT-0255)
     - +39.5
     - 0
     - +1.3 (FF, flow's estimate)
     - 0
     - not reached
     - 10,532 after the tree
     - 75,350
   * - ``ratline_place`` (estimate: lane view from its floorplan)
     - detailed placement
     - -12.1
     - -0.02
     - +12.0 / +0.3
     - not routed
     - not run
     - 1,777 and 153,626 of partitions
     - 8,674
   * - ``lane_place3``
     - detailed placement (clock tree and repair: -53.1 ps; global route stopped)
     - -23.3
     - -19.3
     - +7.6 / -0.5
     - not routed
     - not run
     - 13,901 and 2,107 of macros
     - 108,269
   * - ``frontend_route2``
     - detailed route, stopped (DRT-0255)
     - +42.6 at global route
     - 0
     - not read
     - 0
     - not reached
     - not read
     - not read
   * - ``lane_place4`` (slicer-split RTL)
     - detailed placement
     - -83.1
     - -178.7
     - +7.3 / -2.4
     - not routed
     - not run
     - 14,119 and 2,107 of macros
     - 111,321
   * - ``frontend_route3``
     - GDS, whole sign-off run
     - +56.9
     - 0
     - -12.4 / -3.4 (sign-off)
     - 0
     - 0
     - 10,266 and 11,236 of macros
     - 69,926
   * - ``lane_place5`` (handover selects from flops, branch ``lane-handover``)
     - global route with repair (tree -55.4 ps, global route -76.3 ps, 0 overflow)
     - -10.0
     - -1.6
     - +9.3 / -4.8
     - not routed
     - not run
     - 13,949 and 2,107 of macros
     - 109,932
   * - ``lane_route`` (slicer-split RTL)
     - detailed route, ended by the kernel's out-of-memory killer
     - -105.8 at global route
     - -243.6 at global route
     - +5.5 after the tree
     - 0
     - not reached
     - not read
     - 121,301 at global route
   * - ``ratline_route`` (lane's clock-tree view)
     - global route, stopped
     - -249.9 placed, -478.8 after the tree
     - -2.3 placed
     - -66.5 after the tree
     - 46 to 62
     - not reached
     - 1,742 and 168,507 of partitions
     - 8,519 placed
   * - ``lane_route2`` (packed gap sizes)
     - GDS (detailed route clean in seven passes, 2 h 33 min)
     - -64.7 routed (-11.8 placed, -48.9 after the tree, -84.1 at global route)
     - -27.1 routed
     - +7.0 / -8.8 routed
     - 0
     - 0 (detailed route)
     - 15,056 and 2,107 of macros, routed
     - 119,367 routed
   * - ``ratline_route2`` (own clock tree, lane's clock-tree view)
     - global route; detailed route stopped in its first pass
     - -345.0 after the tree, -656.1 at global route without repair
     - not read
     - +5.5 after the tree, -214.3 at global route
     - 370, one wire each, inside the lanes' west edges
     - not reached
     - not read
     - not read
   * - ``frontend_route4`` (packed register arrays)
     - GDS, signoff whole
     - +48.1 signoff (+43.2 after the tree)
     - 0
     - -7.1 / -4.8 signoff
     - 0
     - 0 (detailed route)
     - 10,287 and 11,236 of macros, routed
     - 70,050 routed
   * - ``ratline_route3`` (timing RTL, scan pins on the east edge)
     - global route, then repair on its parasitics and a second route
     - -205.3 after the tree, -481.7 at global route, -214.7 after its repair
     - -4.0 after the repair at global route
     - +6.0 after the tree, -21.7 after the repair at global route
     - 722, then 712 after the second route
     - not reached
     - not read
     - not read
   * - ``ratline_route4`` (chains end in the merge strip)
     - clock tree
     - -485.6 after the tree (clock balance target 997 ps)
     - -64.8
     - 5,681 hold buffers
     - not reached
     - not reached
     - not read
     - not read
   * - ``ratline_route5`` (as route4, placed again, new front end views)
     - GDS, signoff whole
     - -220.6 routed (-266.9 after the tree, -330.8 after the repair at global route); flat -452.2
     - -32.0 routed
     - -73.0 / -104.7 routed
     - 768 after the second route (0 after the first)
     - 0 (detailed route); 2 shorts in signoff's lvs
     - 2,813 and 167,379 of partitions
     - 19,238 routed
   * - ``frontend_eco`` (hold ECO on frontend_route4)
     - ECO route, signoff whole
     - +10.8 flow (signoff: setup met)
     - 0
     - -2.0 SS signoff (+7.3 flow)
     - not read
     - 0 by the router; signoff: corner spacing (455 M2, 2,818 M3 pairs), V1 enclosure, 16 wire ends missing from the GDS
     - 10,375 and 11,236 of macros
     - 70,050 and the ECO's 861 new cells by its own count (96 hold buffers)
   * - ``ratline_route6`` (input buffer, gates at their registers, merge words at their pins, scan after lane 3, band wiring as blockages)
     - detailed route, stopped not converging
     - -36.0 after the tree, -335.6 after the repair at global route
     - -0.07 after the tree, -2.8 at global route
     - +6.1 after the tree, -0.8 at global route
     - 26 edges after the second route
     - 10,891, 6,832, then 6,757 at 40% of the third pass; stopped
     - not read
     - not read
   * - ``frontend_eco2`` (hold ECO on frontend_route4, revised script, 12 ps margin)
     - ECO route, signoff whole (variant eco)
     - +3.9 signoff
     - 0
     - -2.0 SS signoff (one port path) / met
     - not read
     - 577 by the router (540 on clock nets); signoff routing, drc and lvs pass
     - 10,438 and 11,236 of macros
     - 70,050 and 1,477 new cells
   * - ``ratline_route7`` (route6's global route, the partitions' band wiring drawn into their pins)
     - GDS, signoff whole
     - -288.1 routed; -153.6 in signoff with the func-mode false path on the lanes' scan inputs
     - -3.8 routed; -2.57 in signoff
     - -13.1 / -43.8 routed
     - 26 edges (route6's global route)
     - 0 (detailed route, 64 minutes); signoff routing, drc and lvs pass
     - 2,397 and 167,379 of partitions
     - 15,322 routed (7,700 buffers), taps and fill aside
   * - ``ratline_route8`` (committed top inputs, side build; not signed off)
     - GDS, project's final report
     - -116.9
     - -0.65
     - -38.0 / -48.6
     - 28 after repair
     - 0 (detailed route, 75 minutes)
     - not read
     - 15,178 routed (7,543 buffers)
   * - ``ratline_eco`` (ECO on ratline_route7, first try: new nets by wire-load model)
     - ECO detailed route, extracted
     - -1,389.7
     - -228.1
     - not read
     - congested (allowed)
     - 0 (detailed route, 45 minutes)
     - not read
     - 843 new cells
   * - ``ratline_eco`` (ECO on ratline_route7, two-stage script)
     - ECO detailed route, extracted (global route's estimate +16.6)
     - -601.6
     - -49.2
     - +0.3 (both corners)
     - congested (allowed)
     - 0 (detailed route)
     - not read
     - 797 new cells
   * - ``lane_eco`` (ECO on lane_route2)
     - ECO global route (estimates for new nets)
     - -15.0
     - -0.03
     - +12.0 (both corners)
     - not read
     - not routed
     - +1.9% on the resizer's count
     - 3,543 new cells (3,276 hold buffers)
   * - ``frontend_eco3`` (ECO on frontend_route4, two-stage script)
     - ECO global route (estimates for new nets); its detailed route stopped by hand after a DRT-1231 retry
     - +5.2
     - 0
     - +12.0 (both corners)
     - not read
     - 2,140 at the stop
     - not read
     - 1,454 new cells
   * - ``ratline_eco2`` (ECO on ratline_route8, nets over partitions kept)
     - ECO detailed route
     - -161.6
     - -0.23
     - +3.9 (both corners)
     - congested (allowed)
     - 0 (detailed route)
     - not read
     - 893 new cells
   * - ``ratline_eco3`` (ECO on ratline_route8, long nets kept too)
     - ECO detailed route, signoff's timing checks
     - -58.3 (script), -67.3 (signoff)
     - -0.16 (script), -2.11 (signoff)
     - +4.0 (script); met at SS, TT and FF (signoff)
     - congested (allowed)
     - 0 (detailed route); signoff routing and lvs pass, drc not run
     - not read
     - 776 new cells
   * - ``clean_signoff`` (make signoff, clean checkout; top equal to ratline_route8)
     - every level's GDS and whole sign-off, own checks
     - lane -64.7, front end +48.1, top -117.0 (signoff)
     - top -0.65
     - top -23.0 / -34.3
     - top 28 at global route (as ratline_route8)
     - 0; signoff drc passes at every level
     - top 2,375 (signoff)
     - top 15,178
   * - ``b0_readiness`` (clean_signoff's databases at 889 ps, STA)
     - STA only, no change
     - lane -100.7, front end +23.1 (signoff's timing checks too), top -152.9
     - lane -131.27, top -1.76
     - front end -7.1 / -4.8 (signoff); lane and top not timed
     - 
     - 
     - 
     - 
   * - ``frontend_route5`` (new outline 168.9 x 253.4 um, no placer buffering)
     - GDS, signoff whole
     - +17.9 signoff (+3.9 placed)
     - 0
     - -18.7 / -9.6 signoff
     - 0
     - 0 (detailed route); signoff drc passes
     - 10,518 and 11,236 of macros, routed (52.5%)
     - 71,225 routed
   * - ``frontend_place6`` (new outline with the placer's buffering, branch ``s11-fe-keep``)
     - global route
     - +46.0 placed
     - 0 placed
     - +17.7 / -16.2 placed
     - 0
     - not reached
     - 9,627 and 11,236 of macros, placed (49.8%)
     - 63,074 placed
   * - ``lane_route3`` (new outline 191.8 x 190.1 um)
     - GDS (detailed route clean, 2 h 32 min), signoff whole
     - -62.3 signoff (-30.1 placed, -48.3 after the tree, -85.5 at global route)
     - -53.1 signoff
     - +11.6 / -1.3 signoff
     - 0
     - 0 (detailed route); signoff drc passes
     - 14,986 and 2,107 of macros, routed (48.3%)
     - 118,750 routed
   * - ``ratline_place2`` (top on the new partitions' placed views, repeaters, fan-out trees)
     - detailed placement
     - -22.7 placed (-83.7 before the fan-out trees)
     - -0.08 placed
     - +31.2 / +1.8 placed
     - not routed
     - not reached
     - 2,353 and 188,645 of partitions
     - 10,902 placed
   * - ``lane_eco2`` (ECO on lane_route3)
     - ECO global route; detailed route stopped
     - -37.2 estimated (-20.8 after setup repair)
     - -3.96 estimated
     - +12.0 estimated
     - not routed
     - not reached
     - 
     - 118,750 and 3,204 added
   * - ``frontend_eco4`` (ECO on frontend_route5)
     - ECO global route; detailed route stopped twice on DRT-1231
     - +13.2 estimated
     - 0
     - +12.0 estimated
     - not routed
     - not reached
     - 
     - 71,225 and 113 buffers added
   * - ``frontend_eco5`` (ECO on frontend_route5, every signal net routed again from the guides)
     - GDS, signoff whole: SIGNOFF PASS
     - +5.7 signoff
     - 0
     - +17.8 / +6.2 signoff
     - 0
     - 0 (detailed route); signoff drc passes
     - 10,662 and 11,236 of macros
     - 71,225 and 113 buffers added
   * - ``ratline_route9`` (top on the routed views of the new outlines, band tracks, receivers)
     - GDS, signoff without drc, lvs and function checks
     - +26.5 signoff on the worst register (0.0 on a borrowing latch), +36.4 placed
     - 0
     - -94.6 / -90.6 signoff
     - 6 (global route)
     - 8 (detailed route, at the front end's west edge)
     - 2,573 and 188,645 of partitions
     - 15,479 routed

Front end placement (frontend_place)
------------------------------------

``make frontend`` placed the front end at K = 8 on a 164.59 x 247.68 um die
(3:2) at 52.1% utilisation, with the eight SRAMs in rows along the north and
south edges, flipped in pairs so that two pin edges share a channel. Setup
met with 45.4 ps to spare after repair with a 46 ps margin, so the front end
sits at the B0 margin before the clock tree. SLVT is 3.7% of cells. The fast
corner shows -13.9 ps of hold on the vector buffer's SRAM inputs, which is
expected before the tree and hold repair. The die is larger than the plan's
137 x 206 um because the front end synthesised to 63,783 cells against the
estimate of 23,000. Report excerpt: ``frontend_place/place_report.txt``,
floorplan checks: ``frontend_place/check_floorplan.txt`` (all pass), picture:
``frontend_place/frontend_place.png``.

Lane placement (lane_place)
---------------------------

``make lane`` placed the lane at K = 8 on a 168.91 x 167.04 um die, with its
two SRAMs on the north side and the wide-bus pins in the M6 bands. Repair
could not converge::

    slow  setup WNS   -324.7 ps  TNS -1365447.4 ps  hold WNS     11.0 ps
    u_engine_b.g_slot[6].u_slot.head_child[6]$_SDFF_PN0_/D ... -324.70 (VIOLATED)

The worst paths run from an engine's winner flags through the shared child
former and look-ahead slicer into the slot registers. In this library a
20-bit add takes about 340 ps and a compare about 270 ps, and those stages
hold two carry chains more than a 925 ps cycle allows. The selection loop
itself closed with margin in the unplaced repair (+140 ps). The fix is an RTL
change: a third queued child per slot, so that forming a child and slicing
its look-ahead each get a cycle of their own. The repair also grew the lane
from 76,236 synthesised cells to 89,060, which took utilisation to 53.2% and
failed the floorplan check (48% +- 3); the check's other items pass
(``lane_place/check_floorplan.txt``). The run took about 35 minutes, 19 of
them in repair.

Lane placement after the first restructure (lane_place2)
--------------------------------------------------------

``make lane`` in the working copy of the lane's first restructure (prefix
adders, both runs formed at once, slicers ending on a flop; the RTL of the
commit that brought them) placed the lane on a 170.21 x 172.80 um die at
51.4%, now within the 48% -2 +5 target. Setup improved from -324.7 to
-243.6 ps and TNS from -1,365 to -643 ns, but the miss is now spread evenly
over the engines' and builders' slicer stages and their constants::

    slow  setup WNS   -243.6 ps  TNS  -643377.0 ps  hold WNS     11.0 ps
    u_builder_b.s2_abs1[1]$_DFF_P_/D  874.88 1118.47 -243.58 (VIOLATED)
    u_engine_a.odds[92]$_DFFE_PP_/D   876.74 1117.06 -240.32 (VIOLATED)

One slicer a cycle (threshold compares, odd-multiple select, add, select)
is left on each path. The next step splits it into a compare stage and an
add stage, which in the engine needs a third queued child per slot. Report
excerpt ``lane_place2/place_report.txt``, picture
``lane_place2/lane_place.png``.

Front end past placement (frontend_route)
-----------------------------------------

``make frontend-grt`` took the front end through the clock tree (+43.6 ps
at SS, hold +5.6 ps at FF) and global routing with no overflow (+39.5 ps
by the flow's own estimate). Detailed routing then stopped three times with
DRT-0255 on nets into the west-facing SRAMs. A cut-down copy of the
database showed the cause: a west-facing fakeram pin is reached only when
its centre lies on an M4 track, and the rows stood half or a quarter pitch
off. Macro rows are now placed on the tracks, and the front end was run
again from the floorplan: clock tree and global route again with no
overflow (setup +43.2 ps and hold +10.0 ps by the flow's own repair), and
detailed routing passed the point where it had stopped (50% of the first
pass, 3,433 violations in progress, no DRT-0255) when this record was
written; its end, the GDS and the sign-off run are not recorded. The record
is ``frontend_route/record.rst``.

Top placement (ratline_place)
-----------------------------

``make -o lane-abstract -o frontend-abstract ratline`` placed the top for the
first time, on a 581.90 x 357.12 um die, with the front end's view from its
placement and the lane's from its floorplan (the lane is being changed), so
every lane figure is an estimate. Setup missed by 12.1 ps at SS on three
endpoints: the head of scan chain 0, 200 um from ``scan_in``, and two merge
``credit_return`` flops that the placer put in the spine, far from
``m_axis_tready``. Two earlier runs stopped in global placement
(RSZ-2008 while rebuffering ``scan_en``, then EST-0104 in the stitch hook),
and a global-route probe on the third did not converge until M6 and M7 kept
their full capacity and the rows were kept out of the row channel. All 21
floorplan items pass. The full record, with the before-and-after table, is
``ratline_place/record.rst``, with the pictures ``ratline_place.png`` and
``ratline_place_spine.png``.

K from the counted cells
------------------------

The first synthesis of the lane (Yosys, flat, LVT at SS) gave 65,743 cells
at K = 10 and 58,989 at K = 8. Every K from 8 to 14 is far above the
estimate of 21,000, so K = 8, the nearest, was chosen. The benches then gave
``bench_vector_cycles`` 8 (ratio to K of 1.0) and ``bench_lane_latency`` 78
(bound 104). The flow's own synthesis, with scan-ready flops and its
buffering, gives 69,550 logic cells, over the 63,000 bar of signoff's size
check; that miss is listed in the pending file.

Fixed-point floor at 256-QAM
----------------------------

The reference model's fixed-point test showed the first R-word scaling
holding 4-stream 256-QAM at a bit error rate of 1.77% at 40 dB, because a
scaled 256-QAM diagonal kept only 5 to 25 levels of its 12 bits. Raising
each column by ``2^e`` and searching in fine units brought it to 0.094% at
40 dB, with seven micro-rotations costing 0.18 dB at 5% BER
(``python3 model/test_model.py``).

Mutants
-------

``signoff run signoff/NAME.toml --only mutants -j 5``: at K = 10 the lane
caught enough with 8 survivors (318 s) and the front end with 4 (208 s). At
K = 8, in a trial of the CI run from a clean clone, the front end still
passed (288 s), but the lane caught 25 of 30 in the draw over all modules,
one short of the bar; its survivors are engine B's absent-layer flag, a
metric bit of one slot, two residual bits of engine A's builder and the
repair unit's sign. The top
caught 25 of 30 in the draw over all modules at K = 8 (904 s), one short of
the bar. Four of its five survivors were traced by reading the RTL against
the specification and cannot change an output (a lane constant that no
engine reads, rotator tags that a reset of legal length always empties, equal
slicer constants for layers 7 and 8, a compare that is equal for every
permutation), but the tool did not prove them. The fifth, the lane's R-memory
write meeting a vector read, is not reached by any top-level run; a directed
stall run that aimed at it did not catch it and was not kept.

CI trial from a clean clone
---------------------------

``bash .ci/run`` in a fresh clone with an empty ``HOME`` took 32 minutes on
15 cores. The model test, the benches at every level and the three early
checks passed. It failed on three items, each since dealt with: the top's
design check wanted the partitions among ``design.json``'s macros (added),
the lane's mutants at K = 8 caught 25 of 30 (listed as open), and the lane's
checks at global placement failed the supply grid, the SRAM halos and the
utilisation. The grid and halo checks read cells that are not yet legalised
and now wait for legalisation; the utilisation (53.1% against 48%) is listed
as open. The trial was not repeated after these changes.

lane_place3
-----------

The lane's synthesis was run twice from one RTL (commit 643ca42's parent),
with ABC's speed script and with its area script and the clock target
(``ABC_AREA = 1``). The floorplan's repair ended at -213.7 ps with the speed
script and at +6.8 ps with the area script, for 13,546 against 12,535 um2 of
cells (93,495 against 77,851 cells). A hierarchical synthesis was started
and stopped: its cell area was 20,900 um2 and its repair stood at -204 ps.

The lane was then placed with the area script: WNS -23.3 ps, TNS -19.3 ns at
SS after repair with the 46 ps margin, 52.1% utilisation, 8.3% SLVT, and
every floorplan and scan item passes (``check_floorplan.txt``). After the
clock tree the setup repair ended at -53.1 ps and the hold repair inserted
13,112 BUFx2 (+5.8% area, 57.0% utilisation), nearly one for each scan
flop-to-flop path. Global route read -119 ps before its repair, which was
stopped. The HB delay cells are now free for hold repair and the hold margin
is 6 ps; the slicer split was merged after this run, so the next lane run
starts from synthesis. No picture was made, since this machine has no
``xvfb-run``.

frontend_route2
---------------

The front end was rebuilt from synthesis to detailed route with every SRAM
row on the M4 tracks. Global route ended with 0 overflow and
``Clock clk slack 42.609``. Detailed route stopped again:

.. code-block:: text

   [ERROR DRT-0255] Maze Route cannot find path of net u_vectors.g_bank\[0\].u_sram.rdata\[9\] in worker of routeBox ( 51870 0 ) ( 55860 3990 ).

The row heights had been found for MX alone. The MY banks, whose pins face
east, keep the pins' offsets that MX mirrors, and bank 0's ``rd_out[9]``
centre stood at y = 3.732 um, half a pitch off the M4 tracks (12 + 48k nm).
Each orientation now gets its own height in the row. The rerun had not ended
when this record was written.

Lane placement of the slicer-split RTL (lane_place4)
----------------------------------------------------

``make lane`` on the slicer-split RTL with ABC's area script placed the
lane at 52.1% on a 178.85 x 178.56 um die, but setup came out at -83.1 ps
and -178.7 ns, worse than the -23.3 ps of ``lane_place3`` on the RTL before
the split. Global placement read -219.7 ps, and the repair (394 s) stopped
at -82.8 ps with 5,802 endpoints failing. ``scripts/endpoint_families.tcl``
grouped the 2,204 endpoints below -40 ps by register family
(``lane_place4/endpoint_families.txt``): almost every path starts in engine
A's survivor register (``s0_head`` 508, ``s0_layer`` 457, ``s0_taken``
447, ``s0_late_slicer`` 300, ``look_q`` 221) and ends in the builders'
stage registers or the engines' slots. The worst one decodes ``s0_layer``
into the A-to-B select (``b_stream_a``), which fans out to several hundred
bits of builder B's inputs::

    u_engine_a.s0_layer[1] (67 ps) -> INV, NOR2, NAND2 (fanout 8) -> BUFx12f, BUFx8 (fanout 28)
      -> AO32, AO21, five XOR/XNOR -> ... -> u_engine_b.g_slot[5].u_slot.fields[36]   -83.1 ps

The lane went on to routing as it stood (``lane_route``). The scan shift
simulation passed on this placement: eight chains of 1,624 and 1,625 flops,
12,999 flops loaded and 13,065 output bits compared with no error
(``lane_place4/scan_shift.txt``). Report excerpt
``lane_place4/place_report.txt``.

Lane handover selects from flops (lane_place5)
----------------------------------------------

On branch ``lane-handover`` the handover paths start at flops: the stream
flags and the LLR unit's enable are registered from the schedule, the A-to-B
select is kept in 12 flop copies (one for each group of builder B's
inputs, held apart from Yosys's register merging by ``keep``), the
survivor's look-ahead source is decoded into one-hot select flops ahead of
the survivor register, and repair steps 2 and 3 are flags. Each new register
loads a cycle earlier from what the old logic decoded, so no output changes.
The lane bench passes 13 of 13 with the latency still 81 cycles, the lane's
mutants pass (on the merged RTL), and placement in the branch's own build
gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lane_place4``
     - ``lane_place5``
   * - Setup WNS / TNS, SS
     - -83.1 ps / -178.7 ns
     - -10.0 ps / -1.57 ns
   * - Failing endpoints
     - 5,802
     - 483
   * - Hold WNS, SS / FF (ideal clocks)
     - +7.3 / -2.4 ps
     - +9.3 / -4.8 ps
   * - Cells, SLVT
     - 111,321, 5.4%
     - 109,932, 8.0%

A second run of the committed RTL gave the same figures. The worst paths
left (-4 to -10 ps) run from engine B's ``forming`` through the child
former's input select into ``job_magnitude``, and from engine A's ``look_q``
through the pending head's look-ahead into the head compare. Duplicating
``forming`` as well made placement worse (-36.3 ps) and was dropped.
Report excerpt ``lane_place5/place_report.txt``.

The branch's build then went on through the clock tree (``make lane-grt``
in its own build folder, 1,988 s): setup -178.3 ps and hold -67.3 ps before
the repair, -55.4 ps and +4.9 ps after it. The hold repair reported 62
buffers for +4.0% of area over 6,890 iterations (1,866 s), against 7,001
hold buffers on the slicer-split RTL of ``lane_route``, whose tree ended at
-89.7 ps. Global route (1,618 s) had no overflow (27.3% of the resources
used) and read -128.2 ps before its repair and -76.3 ps after it (TNS
-141.4 ns, 5,877 endpoints), with hold met after 565 more buffers. That is
30 ps better than ``lane_route`` at the same stage, but each stage from
placement on lost 45 to 70 ps to the wires that the next estimate sees, so
placed timing within -46 ps does not carry to routing here. The lane was
not routed in detail in this pass.

Front end routed and signed off whole (frontend_route3)
-------------------------------------------------------

The front end reached its GDS and ran ``signoff`` whole for the first
time: detailed route clean, setup +56.9 ps, but hold misses of -12.4 ps at
SS on a scan input path and a clock slew 0.4 ps over at TT. The record, with
the sign-off summary and the routed picture, is ``frontend_route3/record.rst``.

Lane routing of the slicer-split RTL (lane_route)
-------------------------------------------------

``make lane-gds`` went on from ``lane_place4``. The clock tree and its
repair took 2,231 s: setup -213.9 ps and hold -55.2 ps before the repair,
-89.7 ps and +5.5 ps after it, with 7,001 hold buffers. With the HB delay
cells free, that is about half the 13,112 buffers of ``lane_place3``.
Global route had no overflow (26.8% of the resources used) and its repair
(1,602 s) ended at -105.8 ps with 343 more hold buffers. Detailed routing
was then ended twice by the kernel's out-of-memory killer::

    Out of memory: Killed process 7272 (openroad.bin) ... anon-rss:30933308kB
    Out of memory: Killed process 28683 (openroad.bin) ... anon-rss:36439260kB

The first time the front end's hold ECO, whose own detailed routing held
26 GB, ran beside it; the second time, in the third pass with 8,439
violations left after 78 minutes, a signoff run of the front end did. The
router alone needs 31 to 37 GB of the machine's 48 GB, so nothing large
may run beside it. The lane RTL changed after this run (``lane_place5``),
so it was not restarted.

Top on the lane's clock-tree view (ratline_route)
-------------------------------------------------

The top was placed again with the front end's routed view and the lane's
view from its clock-tree database (``RATLINE_STAGE=cts``, one corner a
session), and with the lane columns moved onto the 0.57 um routing tile
grid (the channel between them is now 10.96 um). Placement read -249.9 ps
at SS: the eight ``scan_out`` ports, whose paths start inside the lanes and
carry their clock insertion, while the top's clock is still ideal; the worst
top-internal path, into ``u_merge.m_axis_tdata``, read -55.0 ps. After the
top's tree, -478.8 ps setup and -66.5 ps hold with 2,734 hold buffers: the
top's tree is not yet balanced against the partitions' insertion delay.

Global route overflowed on the lanes' west edges, where their 400 bus pins
stand on M6: 53 of the 56 tiles were those that the lanes' edges cross.
With the edges on the tile grid the overflow moved to the first tiles
inside the lanes (60, then 46 with the wider core). With overflow let
through to detailed routing, repair_design took 1,981 s for 653 slew and
48 capacitance violations, and the incremental global route after it ran
for 45 minutes without ending, so the run was stopped. Excerpts:
``ratline_route/place_report.txt``, ``ratline_route/cts_grt_excerpt.txt``.


Lane with the packed gap sizes, to detailed routing (lane_route2)
------------------------------------------------------------------

The lane was built again from synthesis after the LLR unit's gap sizes were
declared as a packed array (see ``frontend_rtl`` below for why). Placement
repeated the handover run within a few picoseconds: -10.6 ps in the flow's
repair, -11.8 ps and TNS -2.73 ns in the project's report, 108,655 cells
(13,022 flops), SLVT 6.9%, utilisation 51.7% (``lane_route2/place_report.txt``).
The scan shift simulation passed on this placement: eight chains of 1,627
and 1,628 flops, every flop checked.

The clock tree and its repair took 57 minutes, 54 of them in hold repair:
-176.0 ps setup and -48.1 ps hold before, -48.9 ps and +5.8 ps after, with
6,973 hold buffers (4.3% of area). Global route had no overflow, and its
repair ended at -84.1 ps setup with 455 more hold buffers (+6.0 ps hold).
Detailed routing ran alone on 6 threads, peaked at 35.8 GB and ended
clean after 2 h 33 min::

    pass 1   27,156 violations   43 min
    pass 2    3,583 violations   41 min
    pass 3    2,556 violations   36 min
    pass 4       56 violations   20 min
    pass 5, 6     4 violations    4 min
    pass 7        0 violations    9 min

Antenna checks found nothing. The final database and GDS followed. The
project's final report on extracted wires (``lane_route2/final_report.txt``)
reads -64.7 ps setup (TNS -27.1 ns) and +7.0 ps hold at SS, and one hold
endpoint at -8.8 ps at FF, with 119,367 cells (27,878 buffers), SLVT 14.7%
and utilisation 56.0%. Routing gained 19 ps over global route, less than the
flow's figures promised, ``signoff run --only timing`` on the routed lane agrees: setup -64.7 ps at SS
(1,616 of 26,398 endpoints), hold -8.8 ps at FF on one endpoint, and misses
in clocks and electrical (30 pins over the slew limit at FF); corners,
parasitics, sdc, constrained and exceptions pass
(``lane_route2/signoff_timing.txt``). The lane's whole sign-off run is still
to come. Picture: ``lane_route2/lane_final.png``. A full
detailed route of the lane takes most of a stop on this machine, and
nothing else large may run beside it.

Front end register names (frontend_rtl)
---------------------------------------

The front end's ``rtl`` miss (1,486 registers differ, 1,441 unmatched) comes
from register naming. The flow's synthesis infers a memory from each
registered unpacked array (the CORDIC pipelines' ``stage_x`` and ``stage_y``,
``direction_q``, the sort's ``magnitude`` and ``norm``, the bank addresses),
merges its words and names the flops after the merged words, for example
``stage_x[0][0..71]``. Sign-off's reader names them per element
(``stage_x[3][0..17]``), so registers pair up wrongly. The branch
``frontend-rtl`` declares those arrays packed, with ``$signed()`` where an
element is shifted arithmetically: Yosys then infers no memory from them (78
to 1, the remaining one a constant table), the front end's bench, mutants
(30/30, 16/20), coverage (99.7% of lines, 99.3% of branches), the model test
and the four-state check pass, and ``signoff run --only rtl`` on the
synthesised netlist of that branch passes (7 of 7 items, one compare point
resting on 20,000 random cycles). The change was merged at the end of
this stop; the routed front end of ``frontend_route3``, which the top's run
used, was built from the RTL before it and is to be rebuilt. The lane had one such array
(the LLR unit's ``size``), fixed on main before ``lane_route2``.

Top clock tree and global route (ratline_route2)
------------------------------------------------

The top's own clock tree (``top_clock.md``) feeds each partition, clock gate
and register group from the ports through balanced buffer chains. On the
lane's view from ``lane_route2``'s clock-tree database (insertion 376 ps at
SS at most) and the front end's routed view, the top's tree and repair gave
-345.0 ps setup and +5.5 ps hold with 1,849 hold buffers (-478.8 ps and
-66.5 ps with the stock tree in ``ratline_route``). Global routing took 670 s
and left 370 edges one wire over, every one in the first routing tile
inside a lane's west edge, where its bus pins stand (310 on M4, 28 on M6,
32 on M7, ``ratline_route2/grt_congestion.txt``). The flow's closing
incremental route and its antenna repair both dropped the routes after a
route with overflow (GRT-0116, then EST-0005), so the top skips them; the
repair after detailed routing stays. Without repair at global route the
top reads -656.1 ps setup and -214.3 ps hold (``ratline_route2/grt_paths.txt``):
the worst paths run from ``m_axis_tready`` into the merge's credits and into
clock-gate enables, from ``u_merge.turn`` to ``m_axis_tdata``, into the
lanes' ``r_data`` inputs, and along scan paths that the flow times at
925 ps. These need changes in the top's RTL and are the subject of the
branch ``top-timing``.

Detailed routing of the top was started and stopped at half of its first
pass (3,445 violations, 13.2 GB after 16 minutes) so that the lane's route,
which needs up to 37 GB, could run alone. It was not restarted in this
stop. The top's RTL changed after this run (``top_timing``), so the next top
run starts from synthesis.

Top scan shift (ratline_scan_shift)
-----------------------------------

``scripts/scan_shift.sh ratline`` now traces the top's chains through the
partitions' netlists and simulates them: 65,722 flops on eight chains of
8,212 to 8,217 pass, on the top's placement, the routed front end and the
handover lane's global-route database. See ``ratline_scan_shift.md``.

Lane's whole sign-off run (lane_route2)
---------------------------------------

``signoff run signoff/lane.toml`` ran whole on the routed lane of
``lane_route2``. It failed ``rtl``: 2,233 registers' next states differed
from the RTL, all behind 250 RTL registers with no partner. The flow's
synthesis merges flops that load the same value (``root_head`` with
``root_look``, ``odds_due`` with ``forming_late``, equal low bits of the odd
multiples, sign copies of the top path field, bit 0 of 3x with 1x) and ties
off flops that only ever load a 1, while sign-off's reader keeps them.
Listed under ``[[retimed]]``, those registers let ``rtl`` pass, with 2,654
of 39,868 compare points resting on 20,000 random cycles. The second whole
run is ``SIGNOFF OPEN``: 24 checks pass, and size, slack (-64.7 ps setup at
SS, -8.8 ps hold at FF), clocks (119.7 ps at TT on 79 of 13,022 clock pins)
and electrical (30 pins over 0.32 ns at FF) are pending. Scan shift passes
on the routed lane (170 s). Summary: ``lane_route2/signoff_whole.txt``.

Front end rebuilt (frontend_route4)
-----------------------------------

See ``frontend_route4/record.rst``. Detailed routing took 52 minutes at
26.4 GB, the routed front end reads +48.1 ps setup in sign-off, and ``rtl``
passes on the packed register arrays. Hold (-7.1 ps at SS, -4.8 ps at FF),
one clock pin's slew and one data pin's slew stay open.

Top on the timing RTL (ratline_route3, ratline_route4)
------------------------------------------------------

See ``ratline_route3/record.rst`` and ``ratline_route4/record.rst``. The
first moved the ``scan_out`` pins beside lane 3, removed the repair's
rebuffer chains after the tree and repaired at global route on its own
parasitics before a second full route (-481.7 to -214.7 ps). The second
ended every chain in the merge strip, and its clock balance met an outlier:
one R bus copy's gated branch at 997 ps, to which every other chain was
delayed (5,681 hold buffers, -485.6 ps). Moving clock gates and placement
regions were tried against it and dropped.

Top routed and signed off whole (ratline_route5)
------------------------------------------------

See ``ratline_route5/record.rst``. The top's detailed route ended clean in
45 minutes at 20.5 GB (6,952, 326, 63, 1, 1, then 0 violations), and the
routed top reads -220.6 ps setup and -104.7 ps hold on extracted wires.
Flat timing (``ratline_route5/flat_timing.txt``) reads -452.2 ps at SS,
since the front end's registers are clocked about 300 ps after the top's
input buffer in the flat netlist, which the top's clock balance, working
from the front end's view, did not see. The top's whole sign-off run is
summarised in ``ratline_route5/signoff_whole.txt``.

Front end hold ECO (frontend_eco)
---------------------------------

The hold ECO ran once on frontend_route4's routed database and routed
every signal net again. Its router reported no violation, but signoff
found corner-spacing errors on M2 to M5, V1 enclosure errors in the GDS and
16 wire ends of the database missing from the GDS, which the flow's own
route of the same block does not have; its slew repair resized nothing,
since it ran on locked cells. No level uses it. The spacing errors came
from the script, which extracted parasitics from the new wires before it
wrote the database: extraction reorders every wire in place and drops the
router's patch rectangles. Record: ``runs/frontend_eco/record.rst``.

Top rebuilt on ratline_route5's reports (ratline_route6)
--------------------------------------------------------

The new input buffer, clock gates at their registers, merge word registers
at their lanes' pins and the new scan order took the top from -266.9 ps
and -30.3 ns of TNS after its tree to -36.0 ps and -0.07 ns, and its global
route with repair to -335.6 ps and -2.8 ns (ratline_route5: -330.8 ps and
-46.3 ns). Three attempts before it tested band obstructions in the
partitions' LEFs and a 7.56 um channel between the lane columns; both
overflowed the global route. With the partitions' band wiring as routing
blockages, detailed routing went 10,891, then 6,832 violations and was
stopped as not converging. Record: ``runs/ratline_route6/record.rst``.

Top routed over the partitions' pin wiring (ratline_route7)
-----------------------------------------------------------

The blockages of ratline_route6 stood end to end with their own pins, and
6,661 of its 6,757 violations were M6 end-of-line keep-outs. With each
piece of band wiring added to its pin instead, the same global route
routed clean in 64 minutes (3,936 violations after the first pass). The
whole sign-off run passed routing, drc, lvs, equiv and rtl, and with the
partitions' abstracts drawing the wiring into their pins a second whole
run reads SIGNOFF OPEN with 24 checks passing. The routed top reads -153.6 ps setup at SS in
func with the new false path on the lanes' scan inputs, and -43.8 ps hold
at FF. Record: ``runs/ratline_route7/record.rst``.

Front end hold ECO, second run (frontend_eco2)
----------------------------------------------

The revised ECO read the flow's own parasitics before its repair, added
1,476 hold buffers at a 12 ps margin and wrote its database before the
final extraction. Its route of the touched nets stopped on a pin without
access (``DRT-1231``), and the fallback that routes every signal net again
ended at 577 markers, 540 of them clock nets against the rails. Sign-off
on its GDS passed 24 checks, routing, drc and lvs among them; clock-pin
slew, data-pin slew and FF hold now pass, and one port path keeps -2.0 ps
of hold at SS. Setup fell to +3.9 ps. The top still uses frontend_route4.
Record: ``runs/frontend_eco2/record.rst``.

ECO in two stages (ratline_eco, lane_eco, frontend_eco3)
--------------------------------------------------------

The top's first ECO, with new nets read by wire-load model, routed clean
and read -1,389.7 ps: the resizer had put an ``HB1xp67`` at the head of a
117 fF wire over a lane. The ECO now estimates new nets from placement
under the flow's extraction, repairs setup as well as slew and hold, and
is split into ``LEVEL-eco-grt`` and ``LEVEL-eco`` with a database each. On
global-route estimates the top reads +16.6 ps setup and +12.1 ps hold
(from -153.6 and -43.8), but after its detailed route -601.6 ps setup and
+0.3 ps hold, so the estimate does not hold there; the lane -15.0 ps and +12.0 ps (from -64.7 and
-8.8), the front end +5.2 and +12.0 ps. Records:
``runs/ratline_eco/record.rst``, ``runs/lane_eco/record.rst``,
``runs/frontend_eco3/record.rst``.

Top ECO with kept nets (ratline_eco2, ratline_eco3)
---------------------------------------------------

ratline_eco's worst paths ran through new buffers that legalisation put
back beside their drivers on nets over u_lane1; rerouted, those nets took
detours of 122 fF and 10 kohm. The ECO now keeps every net over a
partition, and every net with a pins' half perimeter over 100 um, with
its driver, out of slew and setup repair. With nets over partitions kept
(ratline_eco2), nets along the gap between lanes 1 and 3 still doubled
when rerouted (33 to 69 fF), and setup read -161.6 ps after routing.
With long nets kept too (ratline_eco3), the first stage's estimate held
after routing (-58.3 ps, hold +4.0 ps); signoff's timing checks read
-67.3 ps setup (TNS -2.11 ns, 110 endpoints) and hold met at every corner,
against -117.0 ps and -34.3 ps on ratline_route8. No level uses it yet.
Records: ``runs/ratline_eco2/record.rst``, ``runs/ratline_eco3/record.rst``.

Clean checkout (make signoff)
-----------------------------

From a clean checkout (commits ``cd0ce6e`` and ``98af52a``) the lane was
built again from synthesis to its abstract: its detailed route took 9,231 s
at 35.7 GB, and its routed database, netlist, LEF and Liberty views equal
the main build's lane_route2 byte for byte (its SPEF differs in the date
line only). The front end's abstract there also equals the main build's.
The top had reached its global route there when this record was written.
It was then routed there and signed off with the partitions, and the own
checks ran (run ``clean_signoff``, record ``runs/clean_signoff/record.rst``):
the top equals ratline_route8 and reads SIGNOFF OPEN, the front end
SIGNOFF OPEN, and the lane SIGNOFF FAIL on a mutants check that could not
start signoff's own bench (the check alone passed).


Views against flat timing (views_flat)
--------------------------------------

On clean_signoff's levels the worst paths between levels were timed flat
and on the partitions' views with the same ends. The views had been
written without the partitions' wires (their clock latency about 100 ps
short at SS, which the top's tree then balanced against), the top's
unbuffered nets reached lanes 1 and 3 with transitions of 1.1 to 1.6 ns
that no view can follow, and the views' checks lack the 5% derates (22 ps
at SS, 15 ps at FF). The abstract step now reads its extraction back
through a SPEF, the top's nets over the lanes get repeaters, and the top's
checks at partition clock pins take 22 ps more uncertainty. The top has
not been timed again on the new views. Record:
``runs/views_flat/record.rst``.

Lane clock tree trials (lane_clock)
-----------------------------------

On the new lane's placement the tree builder clocks its path gates 4 to
41 ps early against their registers, since it expects more delay below
them than the extra buffer level gives. A post-tree step that balances
each engine's loop and builder registers halved their skew (46.3 and
59.4 ps to 32.1 and 32.5 ps) and shortened the worst loop paths by 5 to
22 ps before repair, but after the clock-tree stage's repair the lane read
-58.5 ps with 7,650 hold buffers against -48.3 ps and 6,461 without it, so
it is not used (branches ``s11-lanects`` and ``s11-cts2``). Record:
``runs/lane_clock/record.rst``.

B0 readiness (b0_readiness)
---------------------------

``make LEVEL-sta-b0`` timed run clean_signoff's routed databases at 889 ps
(``clk_ctrl`` 1778 ps, partition budgets 533.4 ps, the top's scan budgets
444.5 ps) by STA alone, after reading the A0 figures of sign-off exactly
with the A0 constraints. The front end meets B0 by 23.1 ps, which
sign-off's timing checks under ``signoff/frontend_b0.toml`` confirm. The
lane misses by 100.7 ps on 4,174 endpoints, whose cones hold 87,938 of its
119,367 instances against a B0 budget of 5,968, and the top by 152.9 ps on
40 endpoints over the long wires to the lane clock gates. Record:
``runs/b0_readiness/record.rst``.

Front end on its new outline (frontend_route5, frontend_place6)
---------------------------------------------------------------

The front end was rebuilt on its outline from the RTL freeze's area at 52%
(168.912 x 253.440 um) with the top's repeater drive on its pins, and
signed off whole alone: 25 checks pass, the die-area goal among them,
setup +17.9 ps, and hold (-18.7 ps at SS on one port path, -9.6 ps at FF on
17 endpoints) and one clock pin's slew (174.2 ps at TT) stay open. It had
kept none of the placer's own buffering and reached only +3.9 ps placed;
with that buffering the same outline placed at +46.0 ps (``frontend_place6``,
global route only). Record: ``runs/frontend_route5/record.rst``.

Front end ECO, routed (frontend_eco5)
-------------------------------------

The front end's ECO on frontend_route5 (leaf clock buffers, hold repair to
12 ps) was routed by routing every signal net again from the guides, since
both incremental routes of frontend_eco4 had stopped on DRT-1231. The
route ended with no violation in 55 minutes, and the front end's whole
signoff run reads SIGNOFF PASS: setup +5.7 ps, hold +6.2 ps at FF, clock
pin slew 42.7 ps at TT. It is the first level signed off. Record:
``runs/frontend_eco5/record.rst``.

Top on the new outlines, placed (ratline_place2)
------------------------------------------------

The top on the new partitions' placed views: 641.952 x 403.200 um, the
lane columns 8.262 um apart, 1,119 repeaters at the columns' edges, the
merge word registers of all lanes in the merge strip and the M7 supply
pairs centred on the partitions. Placed, it read -83.7 ps with the output
enable from ``m_axis_tready`` chained through 19 slew buffers, and -22.7 ps
once its spread nets got fan-out trees. Its clock tree on placed views is
meaningless (every partition's clock net unbuilt) and was stopped. Record:
``runs/ratline_place2/record.rst``.

Top on the routed views of the new outlines (ratline_route9)
------------------------------------------------------------

The top built on the routed lane (``lane_route3``) and front end
(``frontend_route5``). Three starts found causes in the repeater plan: cells
over a lane edge taken for channel cells (-1,007 ps placed), loads on the
wire over a lane (-269 ps), and wires over the lanes that the global
router sent round below them, since it counts the lanes' edge pins against
the edge tiles' capacity (-555 ps at global route on one such wire). With
a receiver for every repeater, a free band track for every wire and
straight guides, all 1,115 wires routed straight, the global route took
2,283 s (5,032 s before) and setup is met at every corner on the views;
hold misses by 94.6 ps where a repair swapped clock trunk buffers to SLVT,
and the parasitics and IR checks stopped on misnamed fan-out nets (both
fixed, not yet run). Record: ``runs/ratline_route9/record.rst``.

Lane on its new outline (lane_route3)
-------------------------------------

The lane was rebuilt on its outline from the RTL freeze's area at 48%
(191.808 x 190.080 um) with the top's repeater drive on its pins. It
routed clean and reads 48.3% utilisation, on target, but -62.3 ps setup at
SS (TNS -53.1 ns), as far from closure as the first outline, with the
worst path losing 61.5 ps between launch and capture latency; hold is
+11.6 ps at SS and -1.3 ps at FF. A first start without the placer's own
buffering read -1,315 ps before repair and was stopped. At 889 ps it reads
-98.3 ps on 4,493 endpoints. Signed off whole it reads SIGNOFF OPEN (25
checks pass; slack, clocks, electrical open); SLVT swaps alone on a copy
took it to -42.4 ps on 185 endpoints, and its ECO (``lane_eco2``) to
-37.2 ps estimated before its detailed route, which was stopped. Records:
``runs/lane_route3/record.rst``, ``runs/lane_eco2/record.rst``.
