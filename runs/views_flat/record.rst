Views against flat timing (views_flat)
======================================

The top of run ``clean_signoff`` read -116.9 ps setup at SS and -34.3 ps
hold at FF on the partitions' timing views, and -313.0 ps and -71.9 ps in
flat timing. This study timed the worst paths between levels both ways,
with the same start, boundary pin and end, in functional mode with OpenSTA.
A whole flat session needs more than 10 GB, so flat timing was taken from
hybrid netlists with two partitions flat (their own netlists and SPEF) and
the rest on views; these reproduce the flat figures exactly (-313.03 ps
setup at SS, -69.89 ps hold at SS, -71.94 ps hold at FF). ``read_spef
-reduce`` was tried and dropped, since it loses the stitching of a top net
into a partition's port net.

Worst paths between levels
--------------------------

"Views" is the top on the views as written then; "with wires" is the same
top on views rewritten from the partitions' extracted parasitics (the first
fix below). Slack in ps.

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Flat
     - Views
     - With wires
     - Main part of the difference
   * - u_distribution.v_data[120]
     - u_lane3/u_setup.vector[120] (setup, SS)
     - -313.0
     - 1.3
     - 45.1
     - 1,593 ps transition at the lane pin, +337 ps inside the lane
   * - u_lane3/u_fifo.llr_valid
     - u_merge.g_lane[3].u_gate.u_icg/ENA (setup, SS)
     - -200.2
     - -78.2
     - -223.7
     - launch latency inside lane 3, +146 ps
   * - u_frontend/u_output.r_valid
     - u_distribution.g_r_copy[1].u_gate.u_icg/ENA (setup, SS)
     - -179.3
     - 55.4
     - -181.2
     - launch latency inside the front end, +237 ps
   * - u_frontend/u_qr.result_data[101]
     - u_distribution.r_data[677] (setup, SS)
     - -144.9
     - 2.6
     - -216.2
     - launch latency inside the front end, +219 ps
   * - core_rst_n
     - u_lane3/reset_n (setup, SS)
     - -142.4
     - 68.2
     - 149.4
     - 1,300 ps transition at the lane pin, +275 ps inside
   * - u_input_buffer.g_entry[2].word[36]
     - u_frontend/u_input.pin_data[36] (hold, FF)
     - -71.9
     - 17.0
     - -56.5
     - capture latency inside the front end, +74 ps
   * - u_distribution.r_data[123]
     - u_lane0/u_rmem.data_q[123] (hold, FF)
     - -66.9
     - 29.7
     - -55.5
     - capture latency inside lane 0, +85 ps
   * - u_lane0/u_fifo.llr_data[53]
     - u_merge.g_lane[0].word[53] (hold, FF)
     - 88.3
     - 30.5
     - 108.9
     - launch latency inside lane 0, -78 ps

Causes
------

The views were written without the partitions' wires. The abstract step
extracted parasitics and then called ``write_timing_model``, which did not
see them: the committed lane view at SS matches a model written from the
netlist with no parasitics to 1e-5 ps (clock pin 2.32 fF, clock tree path
163.7 to 286.4 ps), while the same model with the signoff SPEF gives a
16.2 fF clock pin and 286.3 to 377.1 ps, and the lane alone reports 272.0
to 395.9 ps of latency. The top's clock tree balanced every partition pin
against the short figure, so in flat timing the partitions' registers are
clocked about 90 to 110 ps (SS) and 55 to 95 ps (FF) later than the top
intended: hold into the partitions and setup out of them fail, and the
views hide it.

The top's long nets over the lanes reached lanes 1 and 3 with transitions
of 1.1 to 1.6 ns (net6855 to ``u_lane3/v_data[120]``: 98.3 fF, 11.1 kohm).
A view's setup and hold arcs are scalar, so no view can follow that.

``write_timing_model`` leaves the 5% derates out of a view's setup and hold
checks, 22 ps at SS and 15 ps at FF on these paths.

Fixes
-----

- The abstract step now writes its extraction to a SPEF and reads it back
  before ``write_timing_model``. The lane's slow view rewritten that way
  from the clean checkout's routed lane gives 286.3 ps and 377.1 ps of
  clock tree path, as above.
- Every top net that crosses a lane now has a repeater at the lane's edge
  (implementation guide, section Repeaters over the lanes), and the
  partitions are constrained with the repeater's drive.
- The top's constraints give the checks at the partitions' clock pins
  22 ps more setup and hold uncertainty for the derates that the views
  leave out.

Not done: the top has not been timed again on the new views, so the
agreement within 10 ps is not shown yet. The views' clock-to-output arcs
were still 20 to 70 ps off with wires (pessimistic for setup at SS,
optimistic for hold at FF), and the cause was not found. Shift mode, TT,
and the paths between two partitions (the scan hops) were not broken into
parts.
