Top placement (ratline_place)
=============================

``make -o lane-abstract -o frontend-abstract ratline NUM_CORES=6`` placed the
top for the first time, on a 581.90 x 357.12 um die. The front end's view
comes from its placed database (no clock tree). The lane's view comes from
``build/lane/results/asap7/lane/base/2_floorplan.odb``, written by
``flow/common/abstract.tcl`` by hand, one session a corner, because the lane
is not placed on its current RTL. Its pins and outline are real. Its arcs
come from an unplaced netlist with zero-length wires, and its scan outputs
have no arcs at all, since its chains are stitched only after global
placement. Every figure below that involves a lane path is therefore an
estimate, and so is every figure with the clock tree in it.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Instance
     - Origin (um)
     - Size (um)
   * - ``u_frontend``
     - 14.094, 51.84
     - 164.59 x 247.68
   * - ``u_lane0`` (north west), ``u_lane1`` (north east)
     - 214.704, 178.56 and 391.662, 178.56
     - 168.91 x 167.04
   * - ``u_lane2`` (south west), ``u_lane3`` (south east)
     - 214.704, 5.76 and 391.662, 5.76
     - 168.91 x 167.04

Channels: port strip to front end 8.01 um, front end to spine and spine to
the west lanes 8.0 um each (spine 20 um), between the lane columns 8.05 um,
between the lane rows 5.76 um, east lanes to the merge strip 8 um (merge
strip 12 um). Every origin is on the 5.76 um band pitch. Rows stop 2 um
beside a partition and 3 um above and below it, so the row channel is left
to the wires. 456 pins: 133 ``s_axis`` on the west (M6 band tracks over the
front end's height), 127 clock, reset, scan and ``s_axil`` on the north
(M7, above the spine, clear of the M7 straps), 196 ``m_axis`` on the east
(M6 band tracks). The grid has M7 pairs of 0.544 um at 10.8 um that land
on the partitions' M6 straps through V6 arrays at ``-cut_pitch {0.34 0.08}``
(3,308 arrays a net), and M8 and M9 straps of 1.6 um at 21.6 um with V8
cuts at 0.114 um.
``check_power_grid`` finds both nets connected with every cell.

Runs and fixes
--------------

Run 1 stopped in global placement with ``[CRITICAL RSZ-2008] buffering pin
input177/Y: wire step options empty``. ``input177`` is the port buffer of
``scan_en``, whose 2,227 loads span the die and include the front end's
west edge, behind the front end as seen from the spine. The timing-driven
pass fails to rebuffer it, while ``repair_design`` on the same net, tried in
a scratch session, buffers it cleanly (fanout 24 after). The net is now
marked dont-touch before ``buffer_ports`` (``flow/ratline/gplace_hold.tcl``,
``PRE_GLOBAL_PLACE_TCL``), and the stitch hook releases it and adds the port
buffer by odb. Run 2 stopped in the stitch hook (EST-0104) when that buffer
came from ``insert_buffer`` after the hook's odb edits, so it is created by
odb like the scan_in buffers.

Run 3 met timing at the margin but a global route probe (a scratch
``global_route`` on ``3_place.odb``, 2 minutes, not part of the flow) did
not converge in 25 minutes. With five congestion iterations it left 20,579
overflow in the flow's summary. The overflow sat in capacity-0 gcells
inside the lane footprints, from nets forced across the lanes outside the
bands, and from merge and repair cells that the placer had put into the
5.76 um row channel, whose nets then detoured vertically through the east
lanes. Two changes followed: M6 and M7 keep their full global-route
capacity (``flow/ratline/fastroute.tcl``, M2 to M5 stay at 0.25), and
``MACRO_ROWS_HALO_Y = 3`` removes the rows from the row channel.

Run 4 had the same settings as the final run. Run 5 repeated placement
from global placement onwards on the top RTL of the later commit, which
resets four more control outputs in ``axil_regs`` and ``merge``.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS SS (ps)
     - TNS SS (ps)
     - Hold SS / FF (ps)
     - Cells
     - GRT probe overflow, 5 iterations (report gcells)
   * - run 3 (adjustment 0.25, rows in the row channel)
     - +46.1
     - 0
     - +11.5 / +0.1
     - 8,342
     - 15,271; 7,122 with M6 and M7 at 0
   * - run 4 (final settings)
     - -39.1
     - -105.2
     - +12.3 / +0.5
     - 8,755
     - 2,218; none left with the default iterations (18 minutes)
   * - run 5 (final settings, current RTL)
     - -12.1
     - -19.8
     - +12.0 / +0.3
     - 8,674
     - 1,926
   * - run 6 (run 5's settings, the restructured lane's floorplan view)
     - -14.0
     - -18.1
     - +11.9 / +0.1
     - 8,685
     - not probed

Run 6 placed the top again on the restructured lane's view (170.21 x
172.80 um), which grew the die to 584.50 x 368.64 um. Its misses are a merge
output register fed from ``m_axis_tready`` (-14.0 ps) and two of the same
``credit_return`` flops, and every floorplan item passes again
(``check_floorplan.txt`` and ``place_report.txt`` are run 6's).

Run 5, SS, ideal clocks, functional mode::

    slow  setup WNS    -12.1 ps  TNS      -19.8 ps  hold WNS     12.0 ps
    fast  setup WNS     66.7 ps  TNS        0.0 ps  hold WNS      0.3 ps
    cells 8674 (flops 2214, taps 11895 aside), SLVT 1.2%
    die 581.90 x 357.12 um, core 205682 um2
    cell area 1777 um2, macro area 153626 um2, utilisation 75.6%
    u_input_buffer.pin_beat[2]$_DFF_P_/SI  868.01  880.15  -12.14 (VIOLATED)
    u_merge.credit_return[1]$_SDFF_PN0_/D  875.81  881.94   -6.13 (VIOLATED)
    u_merge.credit_return[3]$_SDFF_PN0_/D  875.73  877.31   -1.58 (VIOLATED)

The first miss is the head of scan chain 0. The stitch walks each stripe
from west to east, so the head is a flop of the input buffer in the west
strip, about 200 um from ``scan_in`` above the spine, and the port's
463 ps budget leaves too little for that wire. Starting each chain at the
column nearest the spine would move the long hop between flops, which
have a whole cycle. The other misses run from ``m_axis_tready`` (east
edge, 440 ps budget) through the merge's ready logic to the
``credit_return`` flops. The placer puts those flops in the spine
(x = 211 um), beside the distribution that reads them, so 370 um of wire
falls on the input side, which has 460 ps, rather than on the output side,
which has a whole cycle. In run 4 the same path missed by 39 ps, and in
run 3 it met with 47 ps. The utilisation counts the partitions. The top's
own cells fill about 3.5% of its free rows.

The overflow that the short probe leaves is horizontal, inside the west
lanes and the spine. About 510 nets a row (the R and vector buses to the
east lanes, which the repair splits by row, and their valid and ready)
cross a west lane, against 29 bands of 30 M6 tracks.

Checks
------

On run 5, ``check_floorplan.txt``: all 21 items pass (settings, band pitch and R0 of
every partition, keep-outs, 456 pins on their edges and layers, nothing
above M7, eight chains of 276 top flops each, every scan flop in a chain,
no chain tail on a synchroniser, SE from ``scan_en``). The constraint
checks pass in every mode except ``sdc: check_setup clean``: the top's
``scan_out[0..7]`` are unconstrained because the lane's floorplan view has
no arcs to its ``scan_out``. That item needs a pending row
(``ratline_sdc_check_setup_clean``) or a placed lane view, so
``make ratline-check`` exits non-zero.

``signoff run signoff/ratline.toml --early`` on run 5
(``signoff_early.txt``): PARTIAL, with lock, placement (taps), exceptions,
constrained and sdc passing. Before the duplicate
``[[macro]]`` entries for the partitions (names only, no views) were taken
out of ``signoff/parts/ratline_layout.toml``, the run ignored both views
("no Liberty yet for lane ... (no lib given)") and judged 12 items in
``constrained``. Without them it times 12,242 endpoints and judges 19.

Pictures: ``ratline_place.png`` from ``make ratline-image`` shows the
partitions, whose M6 pins and obstructions fill their outlines, and little
else, since the top's cells are specks at that scale.
``ratline_place_spine.png`` shows the area from the front end's east half
to the west lanes, with the port-side registers north of the front end and
the distribution cells along the spine.

Not checked
-----------

Clock tree, routing, extraction, IR drop, DRC and LVS of the top. The
views' ``max_clock_tree_path`` (7.4 ns on the front end at SS, 0.5 ns on the
lane) and their clock pin loads (0.72 and 1.54 pF) come from partitions
without a clock tree, so the top's tree cannot be balanced on them yet.
Timing across the lane's edge and the scan outputs wait for a placed lane.
