Lane clock tree trials (lane_clock)
===================================

The lane's clock tree was built on its placed database of the 191.8 x
190.1 um outline (the placement of run ``lane_route3``), with the flow's
hooks and without timing repair, in sessions of their own. Every trial read
both corners, the M5 clock wires and the lane's flow constraints, took the
SRAM clocks off, built the tree, hung the SRAM clocks and read the
constraints again with the tree built. All figures are before repair, with
wires estimated from placement. Latencies are late arrivals at SS and early
ones at FF, in ps.

Cause
-----

The tree builder puts the 149 clock gates on a tree of their own
(clustered four at a time) and the 2,624 ungated registers on a second
tree, then clocks each gate early by the delay that it expects below the
gate. The path gates (106 to 164 registers) have three buffer levels below
them and get their clock at 204 to 228 ps, the small gates (24 to 43
registers) two levels and 267 to 305 ps. The extra level costs about 45 ps,
not 60 to 80, so the path gates' registers end up 4 to 17 ps early in
engine A and 23 to 41 ps early in engine B. The ungated registers sit ten
levels deep and set the maximum.

.. list-table::
   :header-rows: 1

   * - Gate family
     - Gate clock (ps)
     - Registers, mean (ps)
   * - ``u_engine_b.g_slot[].u_slot.u_path_gate``
     - 203.7 to 229.9
     - 345.0
   * - ``u_builder_b.g_stage[].u_path_gate``
     - 203.6 to 205.5
     - 342.5
   * - ``u_engine_b.g_slot[].u_slot.u_next_child_gate``
     - 302.2 to 303.8
     - 386.3
   * - ungated registers
     - 
     - 374.1, at most 395.3

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - SS min / mean / max
     - Skew A / B
     - Worst loop path A (launch to capture)
     - Setup WNS, TNS
     - Hold WNS (FF)
     - Hold ends under 6 ps
     - Clock buffers
   * - (a) the flow's arguments
     - 328 / 364 / 395
     - 46.3 / 59.4
     - -113.8 (395.3 to 305.7)
     - -178.6, -229.5 ns
     - -40.2
     - 6,967
     - 1,727
   * - (b) ``-balance_levels``
     - as (a): obsolete in this OpenROAD (CTS-0132)
     - 
     - 
     - 
     - 
     - 
     - 
   * - (c1) clusters of 30 within 60 um
     - 318 / 357 / 392
     - 69.9 / 60.6
     - -120.9 (387.1 to 285.8)
     - -180.7, -252.4 ns
     - -49.9
     - 7,341
     - 1,446
   * - (c2) gates clustered 2 within 40 um
     - 354 / 392 / 420
     - 53.9 / 52.6
     - -121.2 (415.3 to 318.3)
     - -175.5, -207.9 ns
     - -37.2
     - 7,363
     - 1,767
   * - (d) each engine's loop and builder balanced
     - 328 / 378 / 395
     - 32.1 / 32.5
     - -91.7 (395.3 to 325.5)
     - -178.2, -206.9 ns
     - -33.8
     - 8,044
     - 2,078

Trial (d) is a post-tree step that puts delay cells ahead of each early
clock gate, then ahead of single early leaf buffers, up to the group's
latest leaf. Its leaves end within 14.6 ps (A) and 14.3 ps (B); the
registers on leaves shared with other groups keep the rest of the 32 ps.
It shortens the worst loop paths by 5 to 22 ps, but the engine-to-builder
paths lost 6 to 9 ps, since their early launches had helped them, and
about 1,100 hold endpoints moved from 6 to 12 ps of slack into the repair
margin.

The step was then run in the flow, with the lane's clock-tree stage and its
repair, on the same placement (branch ``s11-cts2``, six threads). It
balanced the groups to 14.6 ps (A) and 14.3 ps (B) with 351 delay cells,
but after repair the lane read -58.5 ps setup at SS (TNS -11.3 ns) and
took 7,650 hold buffers, against -48.3 ps (TNS -8.1 ns) and 6,461 hold
buffers without it (run ``lane_route3``). The step is therefore not used,
and that run was stopped at its global route.

A further trial (e) split every clock gate with more than 40 registers
into clones, each driving the registers of one stretch of the gate's box,
so that every gate would have about the same tree below it (172 clones),
before the same tree build. Read the same way (late arrivals at SS, before
repair), it lowered the mean insertion delay from 364.1 to 358.9 ps but
widened each engine group (A 46.3 to 55.6 ps, B 59.4 to 78.3 ps), and
setup read -185.3 ps (TNS -201 ns) against -178.6 ps (TNS -229 ns), hold
-59.2 ps against -60.5 ps (worst over both corners, the same script on
both databases). It is not used either; the script is not
in the repository.

No variant brings the insertion delay near the planned 300 ps. The lasting
fix is in how the tree is built: every gate with the same depth below it,
or a chain for each gate as the top's clock trunk does.

Not run: timing repair, global route and the rest of the flow on any
trial.
