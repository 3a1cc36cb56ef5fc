Front end ECO on frontend_route5, routed (frontend_eco5)
========================================================

The ECO of run ``frontend_eco4`` was run again from its first stage's
database (``eco_grt.odb``, unchanged): ``make NUM_CORES=6 frontend-eco``
at commit ``a568671``, six threads. Both of ``frontend_eco4``'s
incremental detailed routes had stopped on DRT-1231 about 50 minutes in,
each on another untouched scan pin of an unmoved flop, so this run routed
every signal net again from the global route's guides at once
(``eco_route_attempts_frontend = 0`` in the Makefile, handled in
``flow/common/eco_detail.tcl``). The front end was then signed off whole,
alone, with ``-D variant=eco``.

.. image:: frontend_final.png
   :width: 250px
   :alt: The routed front end after its ECO

Detailed route
--------------

::

   ECO: routing every signal net again
   [INFO DRT-0199]   Number of violations = 16653.     (0th iteration)
   [INFO DRT-0199]   Number of violations = 1504.      (1st iteration)
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 05:09:53, elapsed time = 00:54:40, memory = 24413.68 (MB), peak = 26276.93 (MB)
   ECO: after
   worst slack max 5.72
   worst slack min 6.19

The whole stage, with the final report and the GDS, took 3,838 s. No
DRT-1231 came back.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure (signoff, whole run)
     - ``frontend_route5``
     - ``frontend_eco5``
   * - Setup WNS at SS
     - +17.9 ps
     - +5.7 ps (``u_vectors.flight_bank[2]`` to ``u_vectors.head_data[87]``)
   * - Hold WNS at SS, TT, FF
     - -18.7, -7.3, -9.6 ps
     - +17.8, +13.7, +6.2 ps
   * - Clock pin slew at TT, worst
     - 174.2 ps (``u_vectors.bank_we[3]/CLK``)
     - 42.7 ps (``u_rotator.angle[40]/CLK``)
   * - Port register skew, SS
     - not recorded
     - 35.4 ps
   * - Mean clock arrival, SS / TT / FF
     - not recorded
     - 329.2 / 252.2 / 209.0 ps
   * - Detailed route
     - 0 violations
     - 0 violations
   * - Result
     - SIGNOFF FAIL (open on hold and one clock pin)
     - SIGNOFF PASS

The first whole run failed only on the two pending rows
(``frontend:slack`` and ``frontend:clocks``), whose misses were gone, and
on the record of the hold figure; with the rows removed, the second whole
run (``signoff_whole.txt``, with ``--record``) reads SIGNOFF PASS with 28
checks passing.

Open
----

The top of this session (``ratline_route10``) was built on the front
end's views of ``frontend_route5``, not on this ECO's. The top's views
and GDS follow the ECO at its next build.
