# Top-level scan shift

The scan shift simulation now runs on the top, with its eight chains traced
through the top's own flops and into the chains of the front end and the
four lanes. It was run on the development databases below, which are not
the final ones. You repeat it on the final databases with
`scripts/scan_shift.sh ratline`, which takes each level's furthest database
under `build/`, or with the three databases as arguments.

| Level | Database |
| --- | --- |
| Top (`ratline`) | `3_place.odb` of the top's first placement |
| Front end | `6_final.odb` of the routed front end |
| Lane | `5_1_grt.odb` of the handover lane build (same ports as the current lane) |

## Chains

Every top chain holds 276 of the top's flops, then runs through `u_frontend`
and `u_lane0` to `u_lane3`, in the order that the specification's scan
section gives, and enters each partition at its own chain index.

```
scan_shift: frontend: 16307 of 181010 instances kept in the scan cones, reading clk scan_en scan_in[0] ... scan_in[7]
scan_shift: lane chain 0: 1627 flops, 813 of them loaded inverted, output inverted
scan_shift: lane: 21552 of 124308 instances kept in the scan cones, reading clk scan_en scan_in[0] ... scan_in[7]
scan_shift: ratline chain 3: 8217 flops (276 at the top, then u_frontend, u_lane0, u_lane1, u_lane2, u_lane3), 4108 of them loaded inverted, output inverted
scan_shift: 65722 flops on 8 chains
scan_shift: ratline: 2533 of 21300 instances kept in the scan cones
```

| Part | Flops | Per chain |
| --- | --- | --- |
| Top | 2,208 | 276 |
| Front end | 11,426 | 1,428 or 1,429 |
| Lane, each of 4 | 13,022 | 1,627 or 1,628 |
| Top chain | 65,722 in all | 8,212 to 8,217 |

Chain 7 starts with the top's 204 `clk_ctrl` flops and the lockup latch.
Top chains 3 and 7 invert from `scan_in` to `scan_out`.

## Run time

The first bench shifted twice the longest chain (16,442 cycles), as the
partitions' benches do. Icarus took 0.17 s a cycle while the chains were
still filling and 0.40 s a cycle once they were full, so that bench would
have taken about 95 minutes (an estimate from the shorter run's progress
lines, not measured). It was stopped after 1,177 s and gave no result. The
top's bench now stops 256 cycles after the load. Every flop is still
checked once after the load, and every `scan_out` is still compared with
bits that have passed its whole chain.

| Bench | Cycles | Simulation | Result |
| --- | --- | --- | --- |
| Load and full unload | 16,442 | stopped at 1,177 s | none |
| Load and 256-cycle unload, before the progress lines were flushed | 8,473 | 2,258 s (2,290 s for the whole script) | PASS |
| The same, committed script | 8,473 | 2,426 s (2,455 s for the whole script) | PASS |

```
scan_shift: load checked in 65722 flops, 0 errors so far
scan_shift: 2062 output bits compared, 65722 flops checked, 0 errors
SCAN_SHIFT PASS
scan_shift: simulated in 2426 s
```

The first of the two passing runs had its progress lines held in vvp's
output buffer until the end. The committed bench flushes them, and the
second run printed one every 1,024 cycles (`cycle 7168 of 8473` at
22:35:35 and `cycle 8192 of 8473` at 22:42:24). Both runs shared the
machine with other jobs, so their times differ by about 7%.

The simulation used one thread and 850 MB. The compile took 18 s and 2 GB.
The changed script was also run on the front end's `6_final.odb` alone,
which passed with the full unload in 129 s of simulation.

## Failing inputs

Two copies of the top's netlist were changed with `sed` and given to the
script as the top's input, with the partitions' netlists from the run above.
The second ran from a copy of the scripts in a scratch folder, so that it
did not clear the files of the passing run beside it.

| Change | Where it fails | Message |
| --- | --- | --- |
| Net `net7329` on `u_lane2`'s `scan_in[3]` renamed to `scan_cut` | tracing, after 8 s | `chain 3: 0 successors after u_lane1 scan_out[3]: none` |
| `u_lane2`'s `scan_en` tied to `1'b0` | simulation, after 2,070 s | `load checked in 65722 flops, 23960 errors so far`, then `25877 errors` and `SCAN_SHIFT FAIL` |

The second change passes the tracing, so it shows that the bench itself
fails when a partition's flops do not shift. With `scan_en` low the lane's
clock gates stay closed, so most of `u_lane2`'s flops keep their initial X,
and `scan_out` is X from the first compared cycle:

```
scan_shift: cycle 8212 scan_out[0] is x, expected 1
```

## Not checked

- The top's `4_cts.odb` was not run.
- The lane was the handover build, since the current lane is being rebuilt.
  The front end's `6_final.odb` is older than its current synthesis, so
  both partitions must be run again on their final databases.
- As for the partitions, only shifting is simulated, without delays.
- `make scan-shift` still runs the partitions alone.
