Front end routed, GDS and first whole sign-off run (frontend_route3)
====================================================================

``make frontend-gds`` took the front end from its clock tree through
global and detailed routing, fill, the final report and the GDS, on the
floorplan whose SRAM rows sit on the M4 tracks in both orientations.
Detailed routing ended with no violation (30, 11, 5, then 0 in its last
passes), in 66 minutes on 6 threads and 26.6 GB. ``signoff run signoff/frontend.toml`` then ran whole on that GDS
(33 minutes, ``-j 3``); its summary is ``signoff_frontend.txt``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time
     - Setup WNS, SS (ps)
     - Hold WNS (ps)
     - Overflow or DRC
   * - clock tree, before repair
     - 
     - -51.8
     - -130.4
     - 
   * - clock tree, after repair (68 hold buffers)
     - 150 s
     - +45.0
     - +4.3
     - 
   * - global route with repair (32 hold buffers)
     - 670 s
     - 
     - 
     - 0 overflow (15.7% used)
   * - detailed route
     - 3,995 s
     - 
     - 
     - 0 violations
   * - final, extracted (project's report)
     - 154 s
     - +56.9
     - -16.7 SS, -5.6 FF
     - 
   * - sign-off, func and shift
     - 1,972 s
     - +56.9
     - -12.4 SS, -2.8 TT, -3.4 FF
     - drc and lvs pass

Figures of the routed front end: 69,926 cells (11,426 flops), SLVT 5.2%,
cell area 10,266 um2 and 11,236 um2 of SRAMs on a 164.59 x 247.68 um die,
54.5% utilisation, 66.95 mW at the signoff workload.

Sign-off passed 23 checks, among them lvs, drc, equiv, gatesim, mutants,
coverage, ir, electrical and routing. It failed these:

* ``slack``: hold at every corner in both modes, worst -12.4 ps at SS,
  from ``scan_in[1]`` to ``u_input.pin_data[73]/SI``; two endpoints at SS,
  seven at FF. The flow's own final report read -16.7 ps on the same
  path, so the flow's last hold repair, with estimated wires, left it.
  ``make frontend-eco`` now repairs hold against extracted wires on the
  routed database (29 buffers in its first, interrupted, run).
* ``clocks``: clock slew 60.4 ps at TT on ``u_rotator.angle[33]/CLK``,
  against 60 ps; one pin of 11,426.
* ``structure``: the 32 input bits 127 to 96, which the interface
  specification ignores, were not listed; they now are.
* ``rtl``: 1,486 of 9,444 registers' next states differ from the RTL's,
  in ``u_input.u_sort.magnitude[1]`` and the QR's CORDIC direction and turn
  registers, with 1,441 registers unmatched. The netlist was synthesised
  from the same RTL content (the flow's content-keyed synthesis stage was
  up to date), equiv against the synthesised netlist passed, and gatesim
  passed on both netlists, so the cause is not yet known.
* ``record``: the run was made without ``--record``.

The first ECO run was stopped by hand after its detailed routing had
started, because its 26 GB together with the lane's detailed routing
(31 GB) took the machine's memory and the kernel ended the lane's router.
The second ran alone: the repair read -16.7 ps of hold against extracted
wires, found 43 endpoints and inserted 29 hold buffers (37 cells), and 74
nets were left to route. Its detailed routing then worked on the whole
block rather than those nets (track assignment over every guide, 623,005
violations at half of the first pass, 28 GB), so it would have taken a
full route's hour or more, and it was stopped after 13 minutes. The ECO
stage needs its routing confined to the touched nets before it can serve;
the front end's hold stays open.
Picture of the routed front end: ``frontend_final.png`` (the flow's final
routing view).
