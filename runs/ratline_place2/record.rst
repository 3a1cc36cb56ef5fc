Top on the new outlines, placed (ratline_place2)
================================================

The top was built through detailed placement in a side build with the
flow, constraints and Makefile of commit ``d5da6bd``, on the
new partitions' placed views (lane of run ``lane_route3`` and front end of
run ``frontend_route5`` at detailed placement), three threads. It is the
first top with the repeater plan, the merge word registers of all four
lanes in the merge strip, the shared partition origins and the M7 supply
pairs centred on the partitions.

.. image:: ratline_place.png
   :width: 500px
   :alt: The placed top: the front end west, the 2 x 2 lanes east of the spine, the channel between the lane columns

Outline and repeaters
---------------------

The die is 641.952 x 403.200 um, 1.59 times as wide as tall. The lane
columns stand 200.07 um apart, so the channel between them is 8.262 um,
and the M7 supply pairs have a 10.53 um pitch with a pair centred on
every partition (offset 9.34 um). The floorplan pass placed 1,034
repeaters on 904 nets (the R buses of lanes 1 and 3, the vector bus to
both rows, the LLR words of lanes 0 and 2, the scan hops between the lane
columns), and the pass after global placement 85 more on 58 nets whose
ends were gates.

Three tool stops were met on the way, each fixed at its cause:

- ``RSZ-3006`` in the placer's repair, which would buffer a net with a
  dont-touch repeater among its loads: only the repeaters' wires over the
  lanes are dont-touch now, not the repeaters.
- ``ODB-0372`` in the setup repair after placement, a pin swap on a gate
  that takes a dont-touch wire: every timing repair at the top skips pin
  swaps (``flow/ratline/no_pin_swap.tcl``).
- ``DPL-0033`` after that repair, which had sized fixed repeaters up into
  their neighbours: the repeaters go to the legaliser after the second
  pass.

Timing at placement
-------------------

Setup reads -83.7 ps at SS (TNS -3.97 ns), hold +31.7 ps at SS and +2.3 ps
at FF, with ideal clocks. The worst paths run from ``m_axis_tready`` to the
192 output data registers' enables: the port's 440 ps budget, then an OR
gate and 19 slew buffers in series along the merge strip (about 20 ps
each), since the registers follow their pins over the strip's 380 um and
the repair buffered the enable net as one chain.

The top now builds a tree for every net of its own with at least 48 loads
spread over 150 um (``flow/ratline/fanout_trees.tcl``, after global
placement), and every timing repair at the top skips gate clones as well,
since a clone of a gate on a dont-touch wire stopped the repair
(``ODB-0373``). Placed again with the files of commit ``76c0da3`` in the same side
build, the top built 8 trees (the output enable's 385 loads over 345 um
among them) and reads -22.7 ps setup at SS (TNS -0.08 ns), hold +31.2 ps
at SS and +1.8 ps at FF; the worst paths now end at the merge strip's
select copies (``u_merge.g_select[3].copy[1]``). Excerpts:
``place_report.txt`` (before the trees) and ``place_report_trees.txt``.

Clock tree on placed views, stopped
-----------------------------------

The tree was built on these views, but a view written at placement has
the partition's unbuilt clock net, so the trunk balanced every chain to
4,397 ps with 5,463 delay buffers and the top read -4.2 ns. The run was
stopped at global route; the top's tree must be built on routed views.

Global route time of the first pass
-----------------------------------

The first pass's top global route took 5,030 s (run ``clean_signoff``):
1,263 s for the first route, whose 30 extra iterations could not remove
229 overflows at the lanes' west-edge bus pins (M6 32, M7 197), 1,791 s
for ``repair_design`` on the long wires over the lanes that no buffer
could break (468 slew pins), 473 s for setup and 1,015 s for hold repair,
and 392 s for the second route. The repeaters now leave those wires
dont-touch and bounded to one lane, and the lane columns' channel is
planned so that no bus jogs in it; the global route of a top on routed
views has not been run yet, so the time is not measured.
