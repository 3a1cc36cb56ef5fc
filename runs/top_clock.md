# Top clock tree and global route (top_clock)

The top's clock tree now balances its own registers, both clocks and the
partitions against each other. This record covers `make ratline-cts` and
`make ratline-grt` on the partitions' current views. Detailed routing was
not run.

## Cause

The stock tree builder put the five partition clock pins and the 13 clock
gates on one macro tree and held the top's registers back behind it with a
chain of 12 delay buffers at the register root. It then inserted long-wire
buffers on the root net at the port. The partitions' pins came out at 535
to 720 ps from the port and the `clk` registers at a median of 950 ps (max
1,215), while the `clk_ctrl` registers stayed at 90 to 160 ps. Some leaf
buffers were legalised into the channel next to the lanes, up to 100 um
from registers that line the strips above and below them, which gave up
to 220 ps of clock slew.

## Fix

The top has its own clock hooks, `flow/ratline/cts_trunk.tcl` (before the
tree) and `flow/ratline/cts_balance.tcl` (after it), set in
`flow/ratline/config.mk`. Both are inputs of the top's clock-tree stage.

1. Each clock port drives one root buffer. From it, a `BUFx12` chain (one
   buffer at most every 120 um) runs along the strip north of the
   partitions and down the channel to each partition clock pin, each clock
   gate and each group of ungated registers (a 100 um grid). That gives 31
   chains for both clocks.
2. The tree builder is given only the clock gates' outputs and the groups'
   nets (`-clk_nets`), so it grows the leaf trees and leaves the chains
   alone.
3. After the tree, the registers of the clock gate that the builder cloned
   get one buffer. Every leaf buffer moves to the centre of its registers
   before legalisation.
4. Each chain's latency at SS is measured. For a partition this is its pin
   arrival plus the middle of its insertion delay from its Liberty view
   (285.3 ps for a lane, 232.3 ps for the front end). For the other chains
   it is the mean arrival of the registers below. `BUFx4` delay buffers are
   then added ahead of each chain's last buffer until every chain meets the
   latest one, in rounds at the step that each chain showed.
5. The common post-tree hook re-reads the SDC with the tree built and
   repairs setup and hold as before.

You can read the chain table from `4_1_cts.log` ("Chain latencies"). On
this run every chain was within 12 ps of the 688.3 ps target at SS:

    Chain latencies at the slow corner after 371 delay buffers, target 688.3 ps:
      u_merge.g_lane\[1\].u_gate.u_icg                   695.3 ps,   -7.0 early
      u_lane3                                            688.3 ps,    0.0 early
      u_lane2                                            692.8 ps,   -4.6 early
      u_frontend                                         687.2 ps,    1.1 early
      clkfeed_clk_ctrl_1_3                               694.0 ps,   -5.7 early

## Results

The "before" column is the stock tree. Its pre-repair figures come from a
scratch run on the top's placement, and its post-repair and global-route
figures from the last full top run. The "after" column is this branch's
flow run (`4_1_cts.log`, `5_1_grt.log`). Its register figures were read
from `4_cts.odb` in a scratch session with both corners, the SDC re-read
with the tree built and wires estimated from placement.

| Figure (SS unless noted) | Stock tree | This branch |
| --- | --- | --- |
| Partition clock pins from the port | 535 to 720 ps | 394 to 455 ps, delays included |
| `clk` register arrival | median 950, max 1,215 ps | mean 689, 674 to 704 (5th to 95th percentile), 667 to 730 ps |
| `clk_ctrl` register arrival | 90 to 160 ps | mean 697, 687 to 705 (5th to 95th percentile), max 822 ps |
| Chains against the latest | not balanced | within 12 ps at SS, up to 50 ps early at FF |
| Worst register clock slew | 91 ps at `u_lane1/clk` | 58.4 ps at SS (typical not loaded) |
| Setup WNS before repair | -568.7 ps | -372.2 ps |
| Hold WNS before repair | -672.3 ps (1,088 endpoints) | -73.2 ps |
| Setup WNS / TNS after repair | -478.8 ps / not recorded | -360.4 ps / -5,923.9 ps (63 endpoints) |
| Hold WNS after repair | -66.5 ps | +5.9 ps (0 endpoints) |
| Hold buffers | 2,734 | 1,409 |
| Clock-tree stage | about 40 s | 74 s |
| Global route | 449 s, 46 edges over | 610 s, 40 edges over (M5 1, M6 18, M7 21) |
| Repair at global route | 1,981 s, then the incremental route did not finish in 40 min | skipped, and the stage stopped after 659 s (GRT-0116) |

## What remains

The 63 setup endpoints that are left after repair are not clock skew:

- 33 `u_merge.m_axis_tdata` registers from `u_merge.turn`, and paths from
  the `m_axis_tready` port into `u_merge.credit_return`,
  `u_merge.merge_full`, `u_merge.llr_ready` and the output clock gate's
  enable (-360.4 ps, the worst). A clock gate is clocked ahead of its own
  registers by the depth of the tree below it (about 200 ps for the output
  gate's 194 registers along the merge strip), so every enable path loses
  that much.
- 13 scan paths: `scan_out[0..5]` from the lanes (-235 to -271 ps) and
  `u_lane3`/`u_lane1` `scan_out` into `u_lane2/scan_in`. They shift at
  10 ns in sign-off's shift mode, but `constraints/ratline_flow.sdc` times
  them at 925 ps. No exception was added on this branch. If one is added,
  it should be limited to the scan paths, and a testbench assertion or
  proof should show that they never carry data at speed.

At FF the partitions sit 10 to 30 ps later than the top's register groups,
because their insertion delay scales less from SS to FF than the top's
buffers do. The balance is done at SS only. Every chain runs separately
from its port's root buffer, so the clock paths share nothing for CRPR. A
late launch and an early capture in different chains therefore differ by
the full 10% of derate, about 70 ps at SS.

The global-route stage did not complete. With the repair skipped, the
flow still runs an incremental route around its power recovery, and that
call has no `-allow_congestion`. It stops with GRT-0116 on the 40 edges
that are left, so no `5_1_grt.odb` is written. Every one of those edges
lies in the first routing tile inside a lane's west edge (x 215.46 and
405.27 um), where the bus pins are, and none is on a clock net:

    M6             2054415        137897            6.71%             1 /  0 / 18
    M7             2979313         43243            1.45%             1 /  1 / 21
    Total         12371873        919353            7.43%             3 /  1 / 40
    [ERROR GRT-0116] Global routing finished with congestion.

Either those edges must go, or a top hook must pass `-allow_congestion`
to that closing call. Neither was tried here. With the repair skipped,
the slew and capacitance violations that global routing finds (653 and 48
on the stock run) are also left for a later stage to repair.

## Not checked

- Typical-corner clock slew. Only SS and FF were loaded, and the SS worst
  case is 58.4 ps.
- Timing on global-route parasitics, and anything after global route.
- Sign-off (`signoff run`), flat timing and scan shift of the top.
- The partitions' real mean register arrival. The balance uses the middle
  of the views' minimum and maximum clock-tree paths.
