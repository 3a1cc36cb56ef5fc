Front end B0 rounds on its signed-off A0 (frontend_b0)
======================================================

B0 starts from the front end's signed-off A0 database, the ECO of run
``frontend_eco5``. ``make frontend-sta-b0`` times it at 889 ps with
``constraints/frontend_func_b0.sdc``: -30.3 ps at SS on 36 endpoints
(TNS -387.9 ps), all on the SRAM read side (``u_vectors.flight_bank[2]``
to ``u_vectors.head_data[87]`` the worst), 497 instances in their cones,
SLVT 8.33%.

.. list-table::
   :header-rows: 1

   * - Round
     - Changes
     - Setup at 889 ps, before / after (STA)
     - Hold
     - Sign-off
   * - ``b0_a`` (from A0)
     - 49 cells swapped to SLVT in place, SLVT 8.40%
     - -30.3 / -21.4 ps (36 / 8 endpoints)
     - +6.2 ps
     - whole run (``b0_a_signoff.txt``): frozen and equiv pass, setup
       -21.4 ps on 8 endpoints; power, ir and sdc failed on the
       configuration (the workload ran at 925 ps, the port drive was A0's
       old one), since corrected
   * - ``b0_b`` (from ``b0_a``)
     - 7 cells sized, 15 nets to route
     - -21.4 / -1.6 ps (8 / 1 endpoint), before routing
     - +6.2 ps
     - not signed off: its detailed route (``make frontend-b0-final``)
       stopped once on DRT-1231 (``u_rotator.u_phase5.stages[30]/SI``,
       an untouched pin), routed every signal net again, and ended its
       64 iterations with 546 metal spacing violations on M1 and M2
       (216 and 330), from 17,144 after the first; cause not read

The ECO budget (``scripts/eco_count.py``, ``eco_count.txt``) counts 49
changed cells over the signed-off round against 3,632 (5% of A0's 72,632
instances).
