Partitions rebuilt on a new machine (clean_partitions)
======================================================

The machine was replaced, so the build began empty. The lane and the front
end were built from synthesis in the main build with six threads, at commits
``1ced5b0`` to ``beae798``, whose changes reach the partitions' stages only
as comments in their flow constraints. The lane reproduces ``lane_route5``
(the same figures at every stage, the same wire length and the same partial
sign-off). The front end was not signed off, and its ECO, which ran its
first stage only, reads it as ``frontend_route5``.

What ran
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Lane
     - Front end
   * - synthesis, floorplan, global placement
     - 159, 124, 449 s
     - 149, 67, 270 s
   * - placement with repair
     - 697 s, -12.93 ps and hold -3.11 ps after repair
     - 652 s
   * - clock tree with repair
     - 1,796 s, -36.93 ps and hold +4.48 ps, 41 hold buffers
     - 217 s
   * - global route with repair
     - 1,885 s, Vt passes of 9,300, 1,680 and 582 cells (-26.4 to -17.5 ps),
       420 hold buffers
     - 758 s
   * - detailed route
     - 9,349 s (2 h 26 min of routing, 36.0 GB at peak), 26,897, 3,972,
       2,580, 93, 8, 8 and 0 violations, 557,154 um of wire
     - 3,492 s (51 min of routing, 26.4 GB at peak), 16,462 to 0
       violations in eight iterations
   * - final stage, GDS
     - 394 s, 15 s
     - 241 s, 10 s
   * - ECO, first stage (``make frontend-eco-grt``)
     - not run
     - 223 s: 2 clock leaf buffers, 968 nets kept as routed, 1 slew
       violation (2 buffers), +13.24 ps after setup repair with 3 cells
       resized, 109 hold buffers for 1,506 endpoints under the 12 ps
       margin, nothing for the Vt pass and the second hold repair to do,
       2,809 nets to route again, setup +13.24 ps and hold +12.00 ps

The lane's figures at each stage equal those of ``lane_route5``, and its
wire length equals that run's to the micron. The front end's ECO first
stage gives the figures of ``frontend_eco4``'s first stage, from which
``frontend_eco5`` was routed, so the Vt pass and second hold repair that
the ECO gained since (commit ``2a097ba``) change nothing on the front end.
The front end's second ECO stage, the whole detailed route of about an
hour at 26.5 GB, could not run beside the lane's route in 47 GB and did
not run.

The flow constraints' comments on ``scan_en`` changed while the first
stages ran, so the stage keys of those stages no longer matched the
files. The front end's synthesis ran a second time for it, from its
floorplan on with the same figures. The lane's keys of synthesis to
global route were written again for the new file contents without
running the stages again (a copy of ``scripts/stage.sh``'s key that writes
and runs nothing, through ``RATLINE_STAGE_SCRIPT``), since the change is a
comment that no tool reads.

Sign-off of the routed lane
---------------------------

``signoff run signoff/lane.toml --only parasitics,slack,clocks,electrical
-j 6`` (``lane_signoff_part.txt``) reads what ``lane_route5`` read: setup
-32.1 ps at SS in func on 178 of 26,398 endpoints, hold met (+1.7 ps at FF),
clock pin slew 73.2 ps at TT on 16 pins, electrical and parasitics passing.
Both misses read OPEN under the pending rows keyed to their items
(``lane:slack:setup/*`` and ``lane:clocks:slew/*``), which now cover only
those items. The layout picture is that of ``lane_route5``.

The first stage of the front end's ECO is in ``frontend_eco_grt.txt``.

Not run
-------

The front end's ECO detailed route and its views, and with them the top:
the top's synthesis needs both partitions' views. The top's layout on the
RTL of commit ``b1dbe7e`` has therefore not started.
