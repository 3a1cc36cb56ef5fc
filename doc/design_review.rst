Design review
=============

The plan was reviewed against the requirements before design work, by
working concrete cases through it. Each row gives the failing case that was
shown, the fix now in the plan and the specifications, and the test, check
or run that covers it. Rows R1 to R10 come from the first review of the
plan, and rows S1 to S6 from a second reading of the plan. Row M1 was found
later by the reference model's fixed-point test and went through the same
review. Rows C1 to C5 come from a review of the closure plan against the
levels as routed at the RTL freeze. Where the covering run has
not been made yet, the row names the check that will show it.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With one LLR word register per lane and credit flow, a lane holds one vector at a time. At K = 10 a vector's round trip is about 124 cycles, so a lane takes one vector per 124 cycles instead of one per 40, and the detector reaches 35 M vectors/s against 72 M needed.
     - serious
     - Each lane ends in a three-word LLR FIFO, and distribution holds four credits per lane, enough for the 8K + 44 cycle round trip at every K from 8 to 14.
     - Top bench ``workload`` (``FIGURE vector_cycles`` at most K) and the long output back-pressure run
   * - R2
     - Sixteen Givens angles at eight micro-rotations fill 128 bits, and the column order makes 133 in a 128-bit macro.
     - serious
     - Every angle has seven micro-rotations, and the ten phase angles add a quarter-turn bit, so the directions take 122 bits, with the 5-bit order and one spare bit. The model measures the loss at 256-QAM.
     - Model test (fixed point against floating point at 256-QAM) and the bench's ``qam256`` and ``workload`` cases
   * - R3
     - Repair stops at its margin, so every loop endpoint of A0 would sit between 20 and 36 ps of slack and fail at 889 ps. Fixing them in B0 would touch more than 5% of a lane.
     - serious
     - A0 is repaired with a setup margin of about 46 ps against its 925 ps constraints, within the 35% SLVT cap.
     - Placed slack of each level in the run records
   * - R4
     - With ``m_axis_tready`` low at the end of PPDU n, its last symbol waits in the vector buffer while PPDU n+1's QR overwrites tone 0's rotations, and settings read live from registers change under a PPDU in flight.
     - serious
     - The QR writes tone t of a new PPDU only after the rotator has read tone t for the last time. Settings are copied at each PPDU's first column and reach the lanes in a settings word ahead of the R words, and a lane gets them only after its last word of the previous PPDU has left.
     - Top bench ``back2back`` run: two PPDUs back to back under output back-pressure with a register write between them
   * - R5
     - With two streams, four real layers have no symbols. A slot with no child held an empty head, so every path died at the first absent layer.
     - serious
     - An absent layer gives each parent exactly one child, symbol 0 with no metric, in the same K cycles.
     - Top bench ``nss1``, ``qpsk2`` and ``nss3`` cases and the lane bench on the same cases
   * - R6
     - A gated register whose enable is ``!tvalid || tready`` sees no edge during reset while ``tready`` is low, so a stale ``tvalid`` survives the reset.
     - serious
     - Every clock gate's enable includes its domain's synchronised reset, and the core reset is held for at least 16 cycles.
     - Top bench reset runs from a random start with ``m_axis_tready`` low, and the four-state reset check
   * - R7
     - With ``rst_n`` asserted alone, the control domain accepted a read of a counter held in reset.
     - minor
     - The synchronised core reset reaches the ``clk_ctrl`` domain through one timed flop, and the AXI4-Lite ready signals stay low while either reset is asserted.
     - Top bench core-reset run with AXI4-Lite accesses during and right after the reset
   * - R8
     - The first data symbol leaves at the QR's pace, so a throughput window that starts there reads 1.1 K cycles per word at K = 10.
     - minor
     - The throughput window starts at the second data symbol, and the interface specification states the first symbol's rate.
     - Top bench ``workload`` run
   * - R9
     - A registered ``scan_en`` would itself be a scan flop, so the enable would toggle with the shifted pattern.
     - minor
     - ``scan_en``, ``scan_in`` and ``scan_out`` are buffered from their pins and never registered.
     - Scan shift simulation through every chain
   * - R10
     - The catch-all port budget was written as 0.463 ns where half of 925 ps is 462.5 ps, the lane goals read a figure that only the top bench printed, and the latency goal read one run alone.
     - minor
     - The limits give the catch-all budget as 50% of the period, the lane bench prints ``FIGURE k``, and the latency goal reads the worst over all runs.
     - ``signoff run`` at each level
   * - S1
     - With one active stream, the three absent columns have zero norm, so a plain ascending sort places them at positions 0 to 2 and the active column at position 3. Its R entry then holds one fixed combination of the antennas, losing 6 dB on average, and a channel orthogonal to that combination gives a zero diagonal.
     - serious
     - The sort orders the active columns by norm and always places absent columns last, so a single stream takes position 0, whose R entry combines all four antennas, and the absent positions are searched first with no metric.
     - Model test: noisy single stream against ideal four-antenna combining, and a channel orthogonal to any single antenna; top bench ``nss1``
   * - S2
     - With no noise scaling, the metric difference of an uncertain QPSK bit (about 200 metric units) saturates the six-bit LLR, so the decoder gets hard decisions.
     - serious
     - The ``LLR_SCALE`` register gives the LLR per metric unit (12 bits, 2^-12 units). It is copied per PPDU and applied to each path's metric before the difference, rounding and saturation.
     - Model test: small LLR for an uncertain QPSK bit; the bench cases use scales derived from their noise power
   * - S3
     - After a core reset in mid-PPDU, the running source sends the rest of the PPDU. With only a column or vector flag, the input stage takes a middle tone as tone 0, or fills the vector buffer and hangs.
     - serious
     - ``s_axis_tuser`` bit 1 marks a PPDU's first column. After reset the input stage drops every beat until that mark, and a PPDU closed in mid-symbol is filled with zero vectors.
     - Top bench core-reset run followed by the ``restart`` case, whose source keeps running, and the ``errors`` case
   * - S4
     - The QAM normalisation between channel estimates and data belonged to no unit. A 256-QAM column estimated from unit-power training would have been searched against the integer levels -15 to +15 without its amplitude of 0.077, about 13 times off in scale.
     - serious
     - Channel estimates are those of a unit-power point (interface specification, section Input stream). The QR scales each column of R by its stream's constellation amplitude and by ``2^e``, and the lane takes ``2^e`` out again, so the search works on odd integer symbols (datapath specification, section R word).
     - Model test (``test_qr`` on the R word fields, ``test_fixed_point_loss`` at 256-QAM) and the top bench's ``qam256``, ``mixed`` and ``workload`` cases
   * - S5
     - Hold between ``clk`` and ``clk_ctrl`` was signed off on the assumption that their pins have no skew, which the chip does not promise.
     - serious
     - The chip keeps the skew between the two clock pins within 20 ps either way (integration notes, section Clocks). The top's constraints in both modes add it to the uncertainty of the crossings in both directions: 45 ps of setup and 28 ps of hold, against 25 and 8 ps elsewhere (implementation guide, section Constraints).
     - The top's timing in func and shift: signoff's timing check and flat timing (``scripts/flat_timing.sh``)
   * - S6
     - The order and number of channel-estimate beats were undefined. Sent column by column, they deadlock the stream: the QR needs a tone's four columns together, and the front end has no store for the 3T columns that arrive before the first tone is complete, so ``s_axis_tready`` falls for good.
     - serious
     - A preamble is ``4T`` columns in tone order, the four columns of each tone in turn. ``s_axis_tuser`` bit 0 marks a column and bit 1 a PPDU's first column, and any other beat in the preamble is dropped and counted (interface specification, section Input stream; implementation plan, section Front end).
     - Model test (``test_input_stage``) and the top bench's ``errors``, ``short`` and ``back2back`` cases, with ``ERRORS`` checked against the input rules
   * - M1
     - The R word scaled each column by its constellation amplitude alone, so a 256-QAM diagonal (amplitude 0.077) kept only 5 to 25 levels of its 12 bits at normal input levels. The rounding of the outer points then held the 4-stream 256-QAM bit error rate near 2% at any SNR.
     - serious
     - Each column is also raised by ``2^e`` (0 for QPSK to 3 for 256-QAM) so that every modulation gets about the range of QPSK, and the lane works in fine units of 1/8 detector unit with 18-bit metrics. ``LLR_SCALE`` grows to 12 bits, because at 4 streams and 35 dB the higher modulations need over 1,023.
     - Model test (fixed point against floating point at 256-QAM, and the rounding floor) and the bench's ``qam256`` and ``workload`` cases
   * - C1
     - The routed lane misses setup by 64.7 ps at SS (run ``lane_route2``), and A0 aims at a 46 ps margin for B0, so about 110 ps must be found in the lane.
     - serious
     - Each engine's selection loop and its builder's registers are balanced as one clock group to about 10 ps of skew, and each engine's loop stands in a placement region of its own. The winner's drivers are duplicated where the timing report justifies it, and the loop takes SLVT cells within the 35% cap. If the lane is still short, the timing of the A0 database at 889 ps states the gap.
     - The lane's routed timing (``make lane-final-report`` and signoff's timing check), with the clock latency and skew of its worst paths, and a timing run of the A0 database at 889 ps, whose record will state the gap
   * - C2
     - The partitions' views are to match flat timing within 10 ps, while the partitions close hold with only a few picoseconds of margin, so a path at +5 ps on the views can fail flat by 5 ps. On the first routed top the two were 38 ps apart at FF (-34.3 ps on the views, -71.9 ps flat, run ``clean_signoff``).
     - serious
     - Hold between levels is closed on flat timing. Partition port paths keep a hold margin of at least the difference between the views and flat timing, and the partitions' inputs are constrained with the fastest transition for hold and the slowest for setup (implementation guide, section Partition port drive and load).
     - Flat timing at FF in func and shift (``scripts/flat_timing.sh``) and its table of the views against flat (Verification, section Flat timing)
   * - C3
     - The top's ``cells`` ceiling of 18,000 was not raised with the partitions', although the routed top has 15,178 cells of its own (run ``clean_signoff``).
     - minor
     - No change. Sign-off's size check counts synthesised cells, 4,674 at the top against a bar of 27,000 (1.5 times the ceiling).
     - Signoff's size check at the top
   * - C4
     - The utilisation target named no stage, and the lane read 51.7% placed and 56.0% routed on one outline (run ``lane_route2``).
     - minor
     - Utilisation is that of the final routed database, cells, taps and macros over the core, fill and decap aside. The CI check at global placement holds the outline and a placed utilisation derived for that stage (implementation guide, section Outline).
     - The floorplan check in ``make ci-flow`` (``scripts/check_floorplan.tcl``) and ``scripts/check_utilisation.tcl`` in ``make targets``
   * - C5
     - The requirements ask for a top about twice as wide as tall, and the partitions' outlines give about 642 x 403 um, 1.6.
     - minor
     - The ratio is stated as a deviation, with its reason, in the implementation plan (section Floorplan) and the README: the front end stays portrait, since a landscape front end would give about 1.8 but leave about 58,000 um2 of the top empty above and below it.
     - The top's outline as the floorplan prints it (``flow/ratline/outline.tcl``), on the first top run of the new outlines
