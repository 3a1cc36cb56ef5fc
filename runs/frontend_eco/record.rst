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
