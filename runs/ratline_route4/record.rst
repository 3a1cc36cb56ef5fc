Top with the chains ending in the merge strip: clock balance outlier (ratline_route4)
=====================================================================================

The top was built on the merge strip's RTL change (the output gate's
enable from two flops, turn copies rotating themselves) and with the merge
strip's flops at the end of each chain, after lane 3. The front end's
views were still those of run frontend_route3. The run stopped after its
clock tree, which read -485.6 ps setup with 5,681 hold buffers and TNS
-64.8 ns.

The cause was in the clock balance. It delays every chain from the clock
port to the latest chain's latency, and the latest chain was one R bus
copy's gated branch::

    Chain latencies at the slow corner before delays, target 997.0 ps:
      u_distribution.g_r_copy\[3\].u_gate.u_icg          997.0 ps,    0.0 early
      u_merge.g_lane\[1\].u_gate.u_icg                   823.7 ps,  173.3 early
      u_distribution.g_r_copy\[1\].u_gate.u_icg          810.7 ps,  186.3 early

Global placement had spread each R bus copy's 193 flops over about 400 by
380 um, around the front end, so the gated branch ran over the lane array
with no buffer. Balancing the other chains to it took 853 delay buffers,
and the hold repair followed. The run before it (ratline_route3) had no
such outlier, so the spread depends on small changes in the netlist.

Two fixes were tried and dropped.

* Moving each clock gate to the centre of its registers (16 gates) left the
  target at 1,009.1 ps, because the registers, not the gate, were spread.
* Placement regions for the R bus copies (the spine and the channel between
  the lane columns) and for the merge strip's registers brought the target
  to 624.3 ps with 249 delay buffers. The detailed placer, however, keeps
  every other cell out of a region, so 3,265 repair buffers found no site
  (DPL-0034); with the regions dropped after global placement, the merge
  strip's select paths read -1,001.5 ps after the tree (TNS -281 ns).

The next run (ratline_route5) is the same netlist placed again without
either change, on the views of the rebuilt front end (frontend_route4).
