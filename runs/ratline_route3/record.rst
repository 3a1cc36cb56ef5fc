Top on the timing RTL, scan pins moved, repair at global route (ratline_route3)
================================================================================

The top was built again from synthesis on the RTL of run top_timing, on
the routed lane's views and the earlier front end's, with the ``scan_out``
pins moved to the east edge beside lane 3 and the chains started at the
spine. The run went through global route, and then two changes were tried
on its databases.

After the clock tree and the flow's repair the top read -205.3 ps
(``u_merge.output_open``, a flop whose next state took ``m_axis_tready``
across the merge strip) and +5.2 ps hold, with 2,527 hold buffers. On
``m_axis_tready`` to the port data, the repair had strung eleven BUFx6f
one after another, each driving the next (165 ps)::

     1    1.3    7.7   15.1 1398.5 v rebuffer9653/Y (BUFx6f_ASAP7_75t_SL)
     1    1.3    7.7   15.0 1413.5 v rebuffer9652/Y (BUFx6f_ASAP7_75t_SL)
     1    1.4    7.8   15.1 1428.5 v rebuffer9651/Y (BUFx6f_ASAP7_75t_SL)

Removing every rebuffer cell that sits between two buffers with one load
(18 cells) took TNS from -22.3 ns to -4.2 ns, and a repair by sizing, pin
swaps and cloning alone then took it to -3.1 ns. That step now follows the
flow's repair after the tree.

Global route had 722 edges one wire over (705 on M7) and read -481.7 ps
setup and -74.5 ps hold, with no repair, since the flow's repair at this
stage ends in incremental routes that stop or drop routes on a route with
overflow. On the global-route parasitics, 592 nets broke the slew limit:
wires that cross a lane in the M6 bands take no buffer over the lane, and
placement parasitics underrate them (``v_data`` into lane 1 at 1,268 ps of
slew). Repair on the route's parasitics (652 buffers for slew, then setup
and 899 hold buffers), legalisation and a second full global route (120 s)
took the top to -214.7 ps setup, -21.7 ps hold and TNS -4.0 ns. That step
now replaces the flow's incremental route at the top.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
   * - after the tree and the flow's repair
     - -205.3
     - -22.3
     - +5.2
   * - rebuffer chains removed, repaired again
     - -205.3
     - -3.9
     - +6.0
   * - global route, no repair
     - -481.7
     - -17.6
     - -74.5
   * - repaired on the route's parasitics, routed again
     - -214.7
     - -4.0
     - -21.7

The worst paths left were the output gate's enable flop (-187 ps, changed in
the RTL after this run), a scan hop from the spine to the merge strip over
the lane array (``u_merge.g_lane[2].word[4]/SI``, -214.7 ps, the chains now
end in the merge strip instead) and the R bus copies' gate enables (-50 ps).
Detailed routing was not run on this database.
