Top routed over the partitions' pin wiring (ratline_route7)
===========================================================

This run took the global-routed database of ``ratline_route6`` (same
netlist, placement, clock tree and global route) through detailed route,
the final database, the GDS and a whole sign-off run. Only the step before
detailed routing changed.

Cause
-----

The detailed route of ``ratline_route6`` stopped at 6,757 violations.
Its report read almost all of them as M6 end-of-line keep-outs:

.. code-block:: text

   Viol/Layer          M1     M2     M3     V3     M4     V4     M5     V5     M6     V6
   eolKeepOut           0     24      2      0      0      0      0      0   6661      0

Each partition pin's access wire runs on from the pin shape along its own
track for up to 1.2 um, and now and then jogs to a neighbouring track before
it drops to M5. ``ratline_route6`` made each piece a routing blockage, which
the router takes as another net's metal, so every pin stood end to end with
a foreign shape and no route could clear its end-of-line rule.

Fix
---

A new step (``flow/common/band_pins.tcl``) lists each piece of M6 wiring in
a partition's bands by the pin whose net it carries, from the partition's
routed database: 1,105 pieces in the lane and 1,059 in the front end, none
on a net without a pin. For this run the top's detailed-route hook added the
pieces to the masters' pins before routing. The committed flow draws them
into the abstracts' pins instead, so that the LEF that sign-off compares is
the one the top was routed on; the hook now only checks that every piece
lies inside its pin, and stops with ``FLW-0953`` when one does not. That
check passes on this run's final database and fails on its global-routed
one, whose masters have the old pins (2,164 of 2,164 pieces outside).

Results
-------

.. list-table::
   :header-rows: 1

   * - Step
     - ``ratline_route5``
     - ``ratline_route6``
     - ``ratline_route7``
   * - Detailed route, violations after each pass
     - 6,952, 326, 63, 1, 1, 0
     - 10,891, 6,832, stopped
     - 3,936, then 0 after 64 minutes at 14.7 GB
   * - Setup WNS and TNS at SS, flow's final report
     - -220.6 ps, -32.0 ns
     -
     - -288.1 ps, -3.8 ns
   * - Hold WNS at SS and FF, flow's final report
     - -73.0, -104.7 ps
     -
     - -13.1, -43.8 ps
   * - Signoff routing, drc, lvs
     - pass, pass, 2 shorts
     -
     - pass, pass, pass
   * - Signoff equiv and rtl
     - 8 of 1,533 macro inputs differ
     -
     - pass

The whole run (``signoff_whole.txt``) passed 20 checks and failed only on
pending rows that no longer apply (equiv, rtl, lvs) and on the partitions'
LEFs (macros: 542 pin differences in the lane, 480 in the front end), which
did not yet carry the band wiring that the top's database had. With the new
abstracts, ``signoff run --only macros,slack,exceptions,sdc,constrained
--out build/signoff/ratline-check`` passes macros (11 of 11).

Open on this run: setup, hold, one port register's clock skew, slew on 461
pins and the top's IR drop. The worst setup path at SS was a scan hop:

.. code-block:: text

     1  331.7  807.2 v u_lane1/scan_out[5] (lane)
     ...
     1   22.9 1136.0 v place7553/Y (BUFx16f_ASAP7_75t_SL)
        460.3 1596.2 v u_lane2/scan_in[5] (lane)

Each lane has its scan inputs on its west edge and its scan outputs on its
east edge, so the hop from lane 1 (north-east) to lane 2 (south-west) ends
in 180 um of wire over lane 2, where no buffer can stand. In func mode
``scan_en`` is 0 and the lanes' scan inputs reach only scan data pins
(``scripts/check_scan_inputs.tcl`` on the routed lane, which fails on a copy
with one scan input moved to a D pin), so ``ratline_func.sdc`` now drops
setup on them. Shift mode, at 10 ns, times the hops. With that exception
the top reads -153.6 ps at SS in func (41 endpoints, TNS -2.57 ns), the
worst through the merge strip from ``u_merge.llr_ready[3]`` to
``u_merge.head_full``. The exception came after this run's flow stages, so
its repair still tried the scan hops; the next top run repairs without them.

A second whole run on the same database, with the new abstracts and the
exception (``signoff_whole2.txt``), reads SIGNOFF OPEN: 24 checks pass, and
slack, clocks, electrical, ir and levels stand open on their pending rows.

Not run: a repair after detailed routing, which the top does not have.

Flat timing
-----------

``scripts/flat_timing.sh`` read the whole run's netlists and parasitics of
the top and both partitions (``flat_timing.txt``). Flat, the func mode reads
-240.8 ps setup and -35.7 ps hold at SS and -64.0 ps hold at FF, against
-153.6, -13.1 and -43.8 ps on the partitions' views. The worst flat setup
path runs from the front end's ``u_output.r_valid`` register, clocked at
780.9 ps, to the enable of the R bus copy gate
``u_distribution.g_r_copy[1].u_gate``, clocked at 495.4 ps, with 296 ps of
wire over the lanes on the way. On the partitions' views this path is not
among the failing ones, so the view and the flat netlist disagree on when
that register is clocked or on the wire; this was not traced further.
ratline_route5 read -452.2 ps flat, where its record found the front end's
registers clocked about 300 ps after the top's in the flat netlist. A first flat pass with the exception written ``-to`` the lanes'
``scan_in`` pins read -684.0 ps, since a hierarchical pin is no endpoint in
the flat netlist; the SDC now says ``-through``, which both views honour.
