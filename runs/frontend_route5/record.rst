Front end on its new outline (frontend_route5)
==============================================

The front end was built from synthesis to its GDS in the main build at
commit ``4ba6927`` (flow, constraints and limits as there), six threads,
and signed off whole alone. Its outline is sized from its routed area at
the RTL freeze (21,731 um2) at 52%: die 168.912 x 253.440 um, core
41,871 um2. Its pins are constrained with the top's repeater drive
(``BUFx8`` and 40 fF for setup, ``BUFx4`` for hold, 3 fF loads). This run
kept none of the timing-driven placer's own buffering, the setting that
commit ``4ba6927`` made common.

.. image:: frontend_final.png
   :width: 250px
   :alt: The routed front end on its new outline, with its eight SRAMs in rows along the north and south edges

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``frontend_route4`` (first outline)
     - ``frontend_route5``
   * - Die
     - 165.024 x 247.680 um
     - 168.912 x 253.440 um
   * - Setup WNS at SS, placed
     - +45.4 ps (of ``frontend_place``)
     - +3.9 ps (-565.5 ps before repair)
   * - Setup WNS at SS, routed (signoff)
     - +48.1 ps
     - +17.9 ps
   * - Hold WNS, signoff
     - -7.1 ps at SS, -4.8 ps at FF
     - -18.7 ps at SS, -7.3 ps at TT, -9.6 ps at FF
   * - Utilisation, routed
     - 54.4%
     - 52.5%
   * - Cells (buffers), SLVT
     - 70,050 (9,035), 3.0%
     - 71,225 (10,111), 8.5%
   * - Detailed route
     - 0 violations
     - 0 violations, 78 min at 26.9 GB
   * - Clock pin slew at TT, worst
     - 93.4 ps
     - 174.2 ps on one pin

Sign-off (``signoff_whole.txt``): SIGNOFF FAIL with 25 checks passing, the
goals on die area among them. It fails only on the pending row
``frontend:electrical``, whose miss is gone (the row is removed), and stays
open on hold (one port path, scan_in[0] to ``u_input.pin_data[42]/SI``,
at SS and TT, and 17 endpoints at FF, worst
``u_qr.g_phase_bits[4].u_chain.stages[46]`` to ``u_qr.result_angle[38]``
with 51 ps between launch and capture) and on one clock pin's slew
(``u_vectors.bank_we[3]/CLK``).

The placer's buffering
----------------------

Without the placer's own buffering the front end read -565.5 ps at
detailed placement before repair, and its repair ended at +3.9 ps against
the 46 ps margin. The same outline with that buffering (branch
``s11-fe-keep``, run ``frontend_place6``, a side build through global route,
three threads) read
-55.7 ps before repair and +46.0 ps after it, with SLVT at 1.3%. The front
end's configuration on that branch keeps it; this run does not.

Not run: the hold ECO on this outline, the front end's timing at 889 ps,
and any top on this front end's routed views.
