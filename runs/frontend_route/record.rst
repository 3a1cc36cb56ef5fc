Front end, first pass past placement (frontend_route)
=====================================================

``make frontend-grt`` took the front end through the clock tree and global
routing. Detailed routing then stopped three times with DRT-0255 (the
maze router finds no path) on nets into the SRAMs whose pins face west.
No level has a routed database, GDS or sign-off run yet.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time
     - Setup WNS, SS (ps)
     - Hold WNS, FF (ps)
     - Overflow
     - Cells
     - Cell area (um2)
     - Utilisation
   * - placement (MX SRAMs)
     - 177 + 657 + 697 s
     - +45.7
     - -16.7 (no tree)
     - 
     - 62,384
     - 9,540
     - 52.1%
   * - clock tree with repair
     - 458 s
     - +43.6
     - +5.6 (SS +9.6)
     - 
     - 75,350
     - 10,532
     - 55.1%
   * - global route with repair
     - 1,905 s
     - +39.5 (flow's estimate)
     - +1.3 (flow's estimate)
     - 0 (16.4% used)
     - 
     - 
     - 
   * - detailed route
     - failed after about 15 min
     - 
     - 
     - 
     - 
     - 
     - 

Placement and clock-tree figures come from ``scripts/report_place.tcl``
and ``scripts/report_route.tcl`` (functional mode, estimated wires,
propagated clocks after the tree). The global-route figures are the last
lines of the flow's own repair, which reads its own parasitics.

Clock tree
----------

The tree is ``BUFx12`` alone, with clock wires estimated as M5. The mean
arrival at the registers is 404 ps at SS and 245 ps at FF, with the
registers' FF latencies between 211 and 305 ps. The first run hung each
SRAM clock pin directly on the nearest register leaf; the far SRAMs then
saw up to 78 ps of wire and 175 ps of slew at the pin. Each SRAM now has a
``BUFx12`` of its own fed from the net above that leaf (19 ps of slew), and
the hold buffers fell from 6,191 to 5,184 in that placement. Most hold
buffers sit on scan paths (about 5,400 behind SI pins), where neighbouring
flops hang on different gated branches.

Detailed routing
----------------

With the stock floorplan (pairs MY and R0), every failure lay in the route
boxes at x = 63.84 um, along the west pin edge of bank 1 of both rows::

    [ERROR DRT-0255] Maze Route cannot find path of net u_vectors.g_bank\[1\].u_sram.rdata\[1\] in worker of routeBox ( 63840 0 ) ( 67830 3990 ).

A cut-down copy of the database (the two west-facing SRAMs and six of
their nets) fails the same way in 9 s. It
still fails with no supply wires, no obstructions, the neighbouring SRAM
removed, the SRAM's M4 obstruction pulled back by 96 nm, or the SRAM moved
west by 0.324, 0.432, 0.864 or 2.052 um. It
routes with the SRAMs in MX. In the full run with MX SRAMs the south row
routed, but the north row failed in the same column (11 errors). East-facing SRAMs (MY) routed in both rows in every
run. The cause was found on the same cut-down copy of the MX run's database.
The fakeram's M4 pins are 24 nm tall, centred 12 nm above a multiple of
48 nm in the macro, and the M4 tracks lie at 12 nm plus a multiple of 48 nm
from the die's origin. A west-facing pin is reached only when its centre
lies on a track. The south row's MX macros stand at y = 1.080 um, where
their pins fall on tracks, while R0 there and MX in the north row
(y = 162.270 um) put them half or a quarter pitch off. Moving the north row
down by 1.350 um (5 rows) routed all ten test nets that failed before (0
errors against 6). Every macro row of both partitions now stands at the
nearest row that puts its pins on the M4 tracks (``macro_track_y`` in
``flow/common/macro_tracks.tcl``), which moved the front end's north row
to y = 160.920 um, and the front end was run again from the floorplan.

Not run
-------

The final database, the GDS, the routed abstract, the routed picture and
``signoff run signoff/frontend.toml`` need a routed database, so none was
made. The clock-pin slew at TT reached 74 ps on 13 pins after the first
tree (limit 60 ps in sign-off), and port registers lay up to 40 ps from the
mean arrival at SS; both are estimates before routing and are unchecked
by sign-off.
