Front end hold ECO on the routed database (frontend_eco)
========================================================

``make frontend-eco`` ran once on the routed front end of run
frontend_route4, with the ECO script of commit a5e425d (hold margin 10 ps,
clock drivers over 58 ps of slew at SS upsized, ``repair_design`` on the
extracted wires, every signal wire destroyed and routed again from the
incremental global route's guides). ``signoff run signoff/frontend.toml
-D variant=eco`` then ran whole on its GDS; the summary is
``signoff_whole.txt``.

.. list-table::
   :header-rows: 1

   * - Step
     - Figure
   * - before, extracted (flow constraints, both corners)
     - setup +21.6 ps, hold -4.8 ps
   * - clock drivers upsized
     - 2 (``BUFx12`` to ``BUFx16f``)
   * - ``repair_design``
     - 3 slew violations found, 0 cells resized
   * - hold repair
     - 925 endpoints, 96 hold buffers
   * - detailed route
     - 42 minutes, 26.1 GB, 0 violations reported
   * - after, extracted
     - setup +10.8 ps, hold +7.3 ps

Sign-off: 21 checks pass. Failed: routing (corner spacing on M2 to M5:
455, 2,818, 286 and 29 pairs), drc (V1 enclosure by M2, 22,814 markers in
the 85 windows drawn, and M2 and M3 corner spacing), lvs (16 wire ends of
the database missing from the GDS). Still open, as before the ECO: one
hold endpoint at SS (``scan_in[0]`` to ``u_input.pin_data[36]/SI``, now
-2.0 ps), one clock pin at 96.0 ps of slew at TT, one pin at 0.3219 ns of
slew at SS.

Diagnosis, as far as it went:

* ``repair_design`` resized nothing because it ran after every cell had
  been locked for legalisation, and a locked cell is fixed for the
  resizer. The script now runs it first and locks only the cells that it
  left unchanged.
* The slow clock pin hangs 92 um from its tree buffer on a branch net;
  upsizing the buffer cannot mend the wire. The script now gives such a
  pin a leaf buffer beside it.
* The hold miss is a port path that signoff reads 9 ps worse than the
  ECO's own session; the margin is now 20 ps.
* The ECO's detailed route reported no violation, yet the database breaks
  the technology's corner-spacing rules and the GDS the deck's V1
  enclosure rule; the flow's own detailed route of the same block is clean
  in both. Sixteen wire ends differ between the database and the GDS where
  a route ends in a 3 nm segment with no extension (``( 2850 * ) ( 2853 * 0 )``
  in the DEF) just past a segment whose default extension reaches 6 nm
  further. The cause of the spacing errors was not found.

Outcome: no level is signed off on an ECO variant. A second ECO with the
revised script was started, and stopped before its detailed route once the
first one's sign-off showed the spacing errors, which the revision does not
address; the top and the front end's sign-off stay on frontend_route4's own
layout.

Cause of the spacing errors
---------------------------

The script extracted parasitics from the freshly routed wires for its
"after" report and only then wrote ``6_1_fill.odb``. ``extract_parasitics``
rewrites every net's wire in place as ordered paths and drops the router's
patch rectangles, and the flow's final step, which writes its database before
it extracts, then inherited the damaged wires. On ``base/6_final.odb``
the same extraction leaves no patch of 104,269:

.. code-block:: text

   PROBE: before ordered 0 rect-patches 104269
   PROBE: after ordered 70249 rect-patches 0

The ECO's DEF has no patch rectangle either. Of the corner-spacing pairs,
294 lie between two nets whose route is the same as the base's, and every
one of them is within 40 nm of a patch of one of the two nets in the base.
Of the base's 79,337 M2 patches, 67,145 sit on a V1 via of their own net,
which accounts for the V1 enclosure markers (read from the DEF; the deck was
not run again). The 16 wire ends that the GDS lacks are the 3 nm stubs that
the ordered form writes; the base has none, and the base after extraction
has the same 16. The router's checker on one 10 x 14 um window found 9
markers on the base, 10,977 on the base after extraction and 10,617 on the
ECO. The "after" extraction also explains the whole-block rework
(623,005 violations) of the earlier attempt that routed over the kept
wires, since its "before" extraction had reordered them too.

The script now reads the flow's own ``6_final.spef`` for its "before"
timing, keeps every wire that no new, resized or moved cell touches, routes
only the touched nets (all nets again if the router stops on a pin without
access), refills the rows before the route as the flow does, and writes the
database before its "after" extraction. It stops with ``FLW-0958`` if any
wire was reordered when the database is written; that guard passes on
``base/6_final.odb`` and fails on ``eco/6_1_fill.odb`` (71,110 nets) and on
the base after extraction (70,249).
