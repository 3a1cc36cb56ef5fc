Lane ECO on lane_route5 (lane_eco3)
===================================

``make NUM_CORES=6 lane-eco-grt`` on the routed database of ``lane_route5``
and the flow's own ``6_final.spef`` (flow SDC, SS and FF, six threads),
with setup repair on (``ECO_SETUP = 1``) and the 58 ps clock-slew target at
SS; the hold margin is given in each try below. The flow's extraction read
back gives the sign-off figures of ``lane_route5`` to the picosecond:
setup -32.12 ps at SS (TNS -2.25 ns), hold +1.72 ps at FF.

First try: no clock driver upsized
----------------------------------

The ECO's clock step found 39 clock pins over 58 ps at SS, every one on a
``BUFx12_ASAP7_75t_SL`` of the lane's SLVT tree, and upsized none::

   [WARNING FLW-0944] u_engine_b.g_slot[4].u_slot.fields[31]$_DFF_P_/CLK sees 76.943291 ps from BUFx12_ASAP7_75t_SL, which has no larger size here

The map of larger clock drivers held LVT cells only. It now maps each
driver within its own flavour, and a leaf buffer takes its driver's
flavour (commits ``efc5cce``, and the bracket error of that commit fixed
in the next). The pin above is sign-off's worst clock pin slew of
``lane_route5`` (73.2 ps at TT).

Second try (hold margin 8 ps)
-----------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Figure
   * - clock drivers upsized, leaf buffers
     - 8 ``BUFx12`` SLVT to ``BUFx16f`` SLVT; 17 leaf buffers for flops
       still over the target and 20 um or more from their driver
   * - signal nets kept as routed (over a macro or longer than 100 um)
     - 397, with their drivers
   * - setup repair
     - 347 cells resized (124 up, 223 to a faster Vt), 41 buffers;
       -6.6 ps, TNS -7.6 ps left (RSZ-0062)
   * - hold repair at 8 ps
     - 1,415 endpoints under the margin, 1,198 hold buffers
   * - cells added, nets to route again
     - 1,440, 3,735
   * - after the global route (new nets estimated from placement)
     - setup -16.3 ps (TNS -0.37 ns), hold +8.0 ps

Between the setup repair and the end the worst setup lost 9.7 ps. The ECO
now reports after each step, and after the hold repair swaps the paths
that fail again to SLVT (no footprint changes, so nothing moves) and
repairs hold once more (commit ``2a097ba``); the lane repairs hold to
5 ps, the issue's margin, since its flow figures equal sign-off's.

Third try (hold margin 5 ps, the second Vt pass)
------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS (TNS) at SS
     - Hold WNS at FF
   * - before (flow SPEF)
     - -32.1 ps (-2.25 ns)
     - +1.7 ps
   * - 8 clock drivers upsized, 17 leaf buffers, setup repair
     - -6.6 ps (-7.6 ps)
     - 
   * - legalisation and slew repair
     - -16.3 ps (-365 ps)
     - 
   * - hold repair at 5 ps
     - -16.3 ps (-366 ps)
     - +5.0 ps
   * - Vt pass on the paths that fail again
     - -7.8 ps (-28.7 ps)
     - +0.5 ps
   * - second hold repair
     - -7.8 ps (-28.7 ps)
     - +5.0 ps
   * - written (238 cells added, 1,802 nets to route)
     - -7.8 ps (-28.7 ps)
     - +5.0 ps

The 9.7 ps went to legalisation and slew repair, not to the hold buffers.

Detailed route (``make NUM_CORES=6 lane-eco``): stopped
--------------------------------------------------------

The ECO's detailed route of the 1,802 nets ran incrementally on the whole
lane, six threads: pin access 9 min 15 s, then

.. list-table::
   :header-rows: 1

   * - Iteration
     - Markers after it
     - Time
     - Peak memory
   * - 0
     - 3,338
     - 37 min 51 s
     - 36.4 GB
   * - 1
     - 1,218
     - 36 min 5 s
     - 37.9 GB
   * - 2
     - 1,198 at 50%, then stopped
     - 8 min 28 s
     - 37.7 GB

::

   [ERROR DRT-1231] Pin a_r_word\[28\]$_DFF_P_/SE does not have access point
   [ERROR FLW-0960] detailed route stopped (DRT-1231); route every signal net again in a new session (RATLINE_ECO_ROUTE_ATTEMPTS=0)

The pin is on an input port register's scan enable, on a net that the ECO
did not change, as on the front end's ECOs (``frontend_eco4``). The ECO's
database was not written, so the lane's figures stay those of
``lane_route5``. Two ways on, neither run: route every signal net again
from the guides in a new session (about 3 h 20 min and 38 GB on this
lane), or destroy that pin's net wires as well and route incrementally
again (about 80 min to the second iteration here).
