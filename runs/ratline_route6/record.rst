Top rebuilt on the ratline_route5 fixes (ratline_route6)
========================================================

The top was built again from synthesis on the routed lane (lane_route2)
and front end (frontend_route4), with these changes from run
ratline_route5's reports:

* the input buffer's entries are written and read in turn, so the front
  end's ``in_ready`` reaches four flops and ``s_axis_tready`` instead of
  393 entry loads and three gate enables (RTL, after freeze, with the top
  bench, coverage, mutants and the four-state check passing);
* each clock gate moves to its registers' centre before its clock chain is
  laid, and a gate that the tree builder still clones gets leaf buffers by
  20 um squares;
* the merge word registers are fixed beside their lanes' LLR pins for
  global placement;
* each scan chain enters the front end straight from its ``scan_in`` port
  and takes the top's flops after lane 3; ``scan_in`` pins on the west
  edge beside the front end's, ``scan_out`` pins by chain height;
* the partitions' M6 access wiring inside the bands becomes routing
  blockages before the top's detailed route.

Attempts
--------

Three builds were started and stopped before this one, besides two on the
front end's ECO views that were stopped when that ECO was dropped; their
figures come from the stage logs and the congestion reports.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change under test
     - Outcome
   * - 1
     - the abstracts obstruct every pin's M6 track across the partition;
       lane columns 7.56 um apart
     - after the tree -29.3 ps; first global route still overflowing at
       its sixth extra iteration, 20 minutes in; stopped
   * - 2
     - the abstracts obstruct only the partitions' own M6 wiring (stubs);
       columns 7.56 um apart
     - after the tree -38.5 ps; first global route 2,839 wires over in
       2,672 cells at its 25th iteration, spread over the lanes; stopped
   * - 3
     - stubs as routing blockages only; columns 7.56 um apart
     - after the tree -46.4 ps; first global route 1,718 wires over at its
       20th iteration, all within 20 um of the channel between the lane
       columns; stopped
   * - 4 (this run)
     - columns 12.69 um apart again
     - see below

A run of the top's ``make ratline-check`` with ``NUM_CORES=4`` also reran
the lane's first four stages at four threads, since the thread count is in
every stage's key; it was stopped in the lane's clock tree. The lane's
routed database and views were not touched, and its stages were run again
at six threads.

Run
---

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time
     - Setup WNS, SS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow or DRC
   * - clock tree (target 638.9 ps, 367 delay buffers), after repair
     - 99 s
     - -36.0
     - -0.07
     - +6.1
     -
   * - global route, before its repair
     -
     - -395.5
     - -6.6
     - -34.3
     - 26 edges over after 30 iterations
   * - after the repair on the route's parasitics (768 buffers for slew,
       44 for setup, 12 rebuffer cells removed, 88 hold buffers) and a
       second route
     - 3,148 s
     - -335.6
     - -2.8
     - -0.8
     - 26 edges over

After the tree the top reads -36.0 ps and -0.07 ns of TNS against -266.9 ps
and -30.3 ns on ratline_route5, and the flow's placement estimate of the
global-routed database leaves 8 endpoints below zero, the worst the scan
hop from lane 1 to lane 2 (-54.2 ps), which the RTL threads across the
lane array. No clock gate was cloned. At global route the long wires over
the lanes, which take no buffer, read about 300 ps worse than the estimate,
as on ratline_route5.

Detailed route
--------------

The top's hook made 5,479 routing blockages of the partitions' band
wiring (1,106 pieces in each lane, 1,059 in the front end). Detailed
routing then went 10,891 violations after its first pass and 6,832 after
the second (ratline_route5: 6,952, then 326), and was at 6,757 with 40% of
the third done after 50 minutes at 13.9 GB, when it was stopped as not
converging. The global route had planned over the bands as the LEF shows
them, so its guides cross the blocked stubs at the pin edges; with the
stubs in the LEF instead, the global route itself overflowed (attempt 2).
Either way the top's feedthroughs over the lanes have fewer band tracks
than the routed top of ratline_route5 used, since that route ran over the
partitions' access wiring on pin tracks. No routed database, GDS or
sign-off run came out of this run; the top's sign-off figures in
``signoff/pending`` remain ratline_route5's.

What the next run needs: band capacity at the partitions' edges. The
partitions' pin access wiring runs up to 1.2 um along the pin's own track;
pins drawn long enough to cover it would let the top treat that metal as
the pin instead of an obstacle, at the cost of routing the partitions
again (the lane's detailed route takes about 2.5 hours), or the pins could
be spread over more band tracks.

Scan shift on the new chain order
---------------------------------

``scripts/scan_shift.sh ratline`` on this run's global-routed database
(``5_1_grt.odb``) with the routed front end and lane loaded, shifted and
compared a pattern through all eight chains: 66,542 flops, 8,576 shift
cycles, 0 errors, 2,064 s. The chains enter the front end from the
``scan_in`` ports and pass through the top's flops after lane 3, with the
two lockup latches around the ``clk_ctrl`` flops in chain 7.
