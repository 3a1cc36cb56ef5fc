# Top timing: output ready, merge turn, R bus and resets (top_timing)

This record covers the top's RTL changes for its worst setup and hold
paths after the clock tree. Each change was run through the bench, and the
last RTL through `make ratline-cts` on the partitions' clock-tree views in
the branch's own build. Global and detailed routing were not run.

## Causes

**Ready into the merge logic.** `m_axis_tready` went from the pin into
`take`, and from there into `credit_return`, `merge_full`, `llr_ready`,
`turn`, the output clock gate's enable and, through `word_sent`, the enable
of `u_words`'s gate. The pin arrives 440 ps after the mean clock arrival, and
the paths then crossed the merge strip, so they failed by 330 to 600 ps. A
clock gate is clocked about 200 ps ahead of its registers, and its enable
setup at SS is 50 to 110 ps, so the gate enables were the worst. The
interface specification already requires every port except the clocks,
resets and scan to be registered next to its pin, and `m_axis_tready` was
not.

**Turn into the port data.** `turn` was a 2-bit count decoded into a 4:1
select of 194 bits along the 350 um strip. In the baseline it passed
through ten repair buffers before the select (24 endpoints, -52 ps after
repair).

**R bus to the far lanes.** One `r_data` register drove all four lanes.
The net to lane 3 was a single `BUFx3` over the lane column, with 735 ps of
slew at the pin on placement wires:

    58.7  234.3   59.7 1007.7 ^ place6246/Y (BUFx3_ASAP7_75t_L)
         735.4  242.9 1250.6 ^ u_lane3/r_data[38] (lane)

It passed at +250 ps on placement wires and failed by 561 ps at global
route, where the top skips repair.

**Reset into the merge gates.** `core_rst_n` fed every partition, every top
register and the `~rst_n` term of every gate enable from one flop near the
spine. Its path to `u_merge.g_lane[0].u_gate` ran through ten buffers across
the die (-70 ps after repair, -630 ps at global route on the cloned gate).

## Fixes

The output stage is now a port register with a skid register behind it.
A word is taken from the merge strip only while the skid register is empty,
and whether the lane in turn holds a word is registered a cycle ahead
(`head_full`), so `take` is one AND of two flops. `m_axis_tready` reaches
only `m_axis_tvalid`, the port data's load select, `skid_valid` and a new
`word_sent` flop. The skid register follows the selected word while it is
empty, so its gate opens on `~skid_valid` alone, and the port data's gate
opens on a flop equal to `head_full | skid_valid`. The turn is one-hot, and
each group of 25 output bits has its own copy of it (8 copies, with keep).

The R bus register is held once per lane, each copy with its own gate, so
that a copy can be placed at its lane's pins. The distribution's control
reads a central copy of the setting flag. A first run also copied the
vector bus, which spread the distribution's control towards the lanes and
left the `v_ready` handshake at -167 ps, so the vector bus is shared again.

The distribution and the merge strip each have their own copy of the core
reset register, with keep on all three. The gates of registers without a
reset (merge words, skid and port data, R bus copies) no longer take the
reset into their enables.

None of this adds a cycle to a word or a vector. Every cycle can still move
a word while `m_axis_tready` is high, and the bench's throughput figure is
unchanged (`bench_k=8 bench_vector_cycles=8`). `WORDS` now counts each
handshake one cycle after it, and the output stage's share of `BUSY` is one
cycle late. That leaves no gap in `BUSY`, because a taken word's credit is
still out in the cycle in which it reaches the port. The specification and
the interface specification say so. The top has 811 more flops (3,025
against 2,214) and four more gates (18) at synthesis.

## Results

Flow figures are the clock-tree stage's own (`4_1_cts.log`), after its
repair. The baseline run of this build gave the same `4_1_cts.odb` as main
(checksum `3e03240ab9ce73dd600a`).

| Run | RTL | Setup WNS | Hold WNS | Hold buffers | Worst endpoint |
| --- | --- | --- | --- | --- | --- |
| Baseline | main | -345.0 ps | +5.5 ps | 1,849 | `u_merge.u_output_gate` enable |
| 1 | skid with `take` in the gate enables, both buses copied | -380.2 ps | -62.8 ps | 691 | `u_merge.u_skid_gate` enable |
| 2 | enables from flops, both buses copied | -426.5 ps | +5.9 ps | 3,028 | `scan_out[6]` |
| 3 | vector bus shared, merge busy registered | -292.8 ps | +4.7 ps | 2,475 | `scan_out[3]` |
| 4 | run 3 with the select written per group | -501.9 ps | +5.7 ps | 2,314 | `scan_out[4]` |

Runs 3 and 4 differ only in how the select is written (iverilog's
four-state check could not read the first form). Their worst path is the same
scan family, 210 ps apart, so that family moves with placement by about that
much.

Paths by family on run 4, from a session that reads the database with the
flow constraints read twice (after placement parasitics, so that the port
budgets pick their reference from the tree as built). On run 4 it reads
-528.1 ps against the flow's -501.9 ps. On the baseline database the same
session reads port paths about 330 ps worse than the flow, because the
reference register it picks lies behind the cloned merge gate with a wide
early-late spread. The baseline column is therefore the flow's and the
brief's.

| Family | Baseline | Run 4 |
| --- | --- | --- |
| (a) `m_axis_tready` into merge logic and gate enables | -345 ps after tree, -656 ps at global route | only `word_sent`, -8.1 ps; 0 gate enables |
| (b) `turn` into `m_axis_tdata` and its own next state | 33 endpoints, -52 ps | none |
| (c) R bus into the lanes | +250 ps on placement wires, -561 ps at global route | R bus none; vector bus into `u_lane3/v_data` -69.2 ps, `u_lane1/v_data` -29.5 ps |
| Reset into the merge gates | -70 ps, -630 ps at global route | none |
| (d) scan | `scan_out` -235 to -271 ps | `u_lane3/scan_out` to `scan_out` -528 ps, `u_lane1` to `u_lane2/scan_in` -157 ps, `scan_in` to `u_input_buffer` -228 ps |
| Other functional | | `v_data` to `v_valid` -65.4 ps, `u_lane3/r_ready` to `r_count` -59.8 ps, `credit` to `status_busy` -14.4 ps |

    max: 55 endpoints below 0 ps
          8    -528.1  u_lane3/scan_out[*] -> scan_out[*]
          1    -227.6  scan_in[*] -> u_input_buffer.g_entry[*].word[*]
          8    -157.3  u_lane1/scan_out[*] -> u_lane2/scan_in[*]
          1     -69.2  u_distribution.v_data[*] -> u_lane3/v_data[*]

The worst setup of every functional path is now -69.2 ps, against -345 ps.
The headline figure is worse because it is now a scan path.

## Scan paths

The scan paths are not an RTL cause. `scan_out` is a buffered wire from the
lanes' pins to the north edge, and the chain hops from the merge strip to
the front end are set by the flow's stitching. The flow constraints time
them at 925 ps because `scan_en` is released for hold repair, while the
tester shifts at 10 ns. No exception was added. The proposal is a setup-only
multicycle of 10 in the top's flow constraints, limited to the top's
`scan_in` and `scan_out` ports, the partitions' scan pins and the `SI` pins
of the top's scan flops, with the hold check put back to the launch edge.
It should come with a bench assertion that `scan_en` stays low in every
functional run, and the shift mode's own timing at 10 ns stays as it is.

## Hold at the outputs

The output hold at global route (-214 ps on `m_axis_tdata`) was not
remeasured, since global routing was not run. The port data is still driven
straight from flops. The hold repair after the tree met its margin on run 4
with 2,314 buffers, 465 more than the baseline for about 800 more flops,
most of them on the merge words from the lanes' `llr_data` and on scan `SI`
pins.

## Checks

| Check | Result |
| --- | --- |
| Bench (`--only lock,design,bench`), after each change | 15 of 15, four times |
| Mutants (`--only mutants -j 4`), final RTL | 26 of 30 and 15 of 20; no survivor in `rtl/top` |
| Coverage (`--only coverage`), final RTL | 99.8% of lines, 99.2% of branches; nothing uncovered in `rtl/top` |
| `scripts/four_state.sh` | pass, 2,495 cycles, 0 unknown samples |
| `model/test_model.py` | 13 passed |

The first four-state run failed to compile. Icarus Verilog does not take a
loop variable as the index of a packed array inside `always_comb`, so the
select was rewritten per group, and run 4, the mutants and the coverage
were repeated on that form.

## Not checked

- Global route, its timing and the output hold there.
- The vector bus at global route. It is still one register for four lanes.
- Sign-off timing, flat timing and scan shift of the top with these changes.
- FF-corner timing, which the clock-tree stage does not report.
