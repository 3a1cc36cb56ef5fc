Ratline-MIMO reference model
============================

The reference model computes, bit for bit, every word that the datapath
specification defines: the R word, the angle word, the vector word, the
survivor list and the LLR word, and around them the input stage rules and
registers of the interface specification and the distribution of tones to the
four lanes. It uses plain Python integers. numpy is used only to generate
channels and noise and for the floating-point checks.

You can use it in three ways. The generator writes the test cases that the
benches read, the model's own test checks the model against hand-worked
values and against floating point, and the model itself recomputes a case
from its stimulus and compares every file.

Running
-------

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``python3 model/gen_cases.py``
     - Writes every case into ``tests/cases`` (about 2 minutes, 1.6 MB).
       ``ties`` alone takes nearly all of the time, because the generator
       tries random channels and vectors until each of its tones has a tie
       that shows in the LLR word.
   * - ``python3 model/gen_cases.py qam256 mixed``
     - Writes the named cases only
   * - ``python3 model/test_model.py``
     - Runs the model's test (about 20 s), ending with ``N passed, N failed``
   * - ``python3 model/ratline_model.py tests/cases/*/``
     - Recomputes each case from its ``stimulus.hex`` and reports any file that differs

The generator prints, for each case, its ``SCALE`` values, its event counts
and, where every output word belongs to a vector that was sent, the
hard-decision bit error rate of the first paths.

The survivor count ``K`` is read from the line ``localparam int K = ...;`` of
the package ``ratline_pkg``. Both the generator and the model take ``--k N``
to override it, and the K used is written into each case's ``meta.hex``. The
generation is seeded, so the files are identical on every run. After a change
to the model, regenerate the cases, because the test fails on any case that no
longer matches.

Model behaviour
---------------

The model reads the stimulus in order. A register write takes effect for
every later beat, so a PPDU copies the registers as they stand when its first
column is read. Beats are handled as the input table of the interface
specification says, and the PPDU content is then passed through the front
end, the distribution and the lanes.

The following points are the model's reading where the specifications leave
room, and the RTL and the benches must follow them.

* A PPDU whose preamble is cut short still sends its settings word on the R
  bus, followed by the R words of the tones whose four columns were all taken.
  The lanes receive them, and no vector or LLR word follows. The same holds
  for a PPDU that is closed after its preamble and before its first vector.
* A PPDU that is closed by a first column exactly at the end of a data symbol
  gets no filled vectors.
* ``s_axis_tlast`` on a received vector that is dropped has no effect.
* ``v_first`` and ``v_last`` stay with their vector. Tone 0 of a PPDU's first
  symbol goes to lane 0, so only lane 0 sees ``v_first``. Tone ``T-1`` goes
  to lane 3, so only lane 3 sees ``v_last``. The LLR words carry the same
  flags out.
* A PPDU left open at the end of the stimulus is not closed, so no vectors
  are filled for it. Every case ends on ``tlast``.
* The number of PPDUs in ``meta.hex`` counts the first columns accepted,
  which is what ``PPDUS`` counts, including PPDUs that give no LLR word.

Case files
----------

A case named ``NAME`` is the folder ``tests/cases/NAME``. Every file is text
for ``$readmemh`` with one hexadecimal word per line, at a fixed width, most
significant digit first, and with no comments.

.. list-table::
   :header-rows: 1

   * - File
     - Digits
     - Line
   * - ``stimulus.hex``
     - 34
     - One input operation: op in bits 135 to 132, flags in 131 to 128, payload in 127 to 0
   * - ``expected.hex``
     - 49
     - One output LLR word in output order: ``m_axis_tuser`` in bit 193, ``m_axis_tlast`` in bit 192, ``m_axis_tdata`` in 191 to 0
   * - ``r_words.hex``
     - 49
     - One word of the front end's R bus in order: ``r_setting`` in bit 192, ``r_data`` in 191 to 0
   * - ``v_words.hex``
     - 33
     - One word of the front end's vector bus in order: ``v_first`` in bit 129, ``v_last`` in bit 128, ``v_data`` in 127 to 0
   * - ``angle_words.hex``
     - 32
     - One angle word per tone that passed through the QR, in the order of the R words
   * - ``laneL_in.hex``
     - 50
     - One word delivered to lane ``L``: op in bits 199 to 196, flags in 195 to 192, payload in 191 to 0
   * - ``laneL_out.hex``
     - 49
     - One LLR word that lane ``L`` returns: ``llr_first`` in bit 193, ``llr_last`` in bit 192, ``llr_data`` in 191 to 0
   * - ``meta.hex``
     - 8
     - Eight counts, listed below
   * - ``lane_meta.hex``
     - 8
     - Line counts of ``lane0_out.hex`` to ``lane3_out.hex``
   * - ``counters.hex``
     - 8
     - Three lines: the final values of ``PPDUS``, ``WORDS`` and ``ERRORS``

Bits above those listed are zero. The stimulus operations are as follows.

.. list-table::
   :header-rows: 1

   * - Op
     - Meaning
     - Flags and payload
   * - 0
     - One AXI4-Stream input beat
     - Flags bits 1 to 0 are ``s_axis_tuser`` and bit 2 is ``s_axis_tlast``. The payload is ``s_axis_tdata``.
   * - 1
     - One AXI4-Lite register write with all byte strobes set
     - Payload bits 43 to 32 are the byte address and bits 31 to 0 the data
   * - 2
     - Idle, with ``s_axis_tvalid`` low
     - Payload bits 31 to 0 are the cycle count

The bench completes a register write, taking its B response, before it moves
to the next line, while earlier beats may still be in flight in the core. Each
case begins with the writes of ``CONFIG``, ``LLR_SCALE`` and ``TONES`` for its
first PPDU.

A lane input word with op 0 is an R bus word, with flags bit 0 as
``r_setting``. Op 1 is a vector word, with flags bit 1 as ``v_first``, bit 2
as ``v_last`` and the vector in payload bits 127 to 0. For each PPDU a lane
file holds the settings word, then every R word of the lane in tone order,
then the lane's vectors. A lane bench that drives the file in order meets the
lane's input rules if it holds back each settings word until every LLR word of
the previous PPDU has been taken. It may also send a vector ahead of later R
words, as the top does, as long as the vector follows the R word of its
address.

.. list-table::
   :header-rows: 1

   * - ``meta.hex`` line
     - Count
   * - 0
     - Lines in ``stimulus.hex``
   * - 1
     - Lines in ``expected.hex``
   * - 2
     - ``K`` used by the model
   * - 3
     - PPDUs (first columns accepted)
   * - 4 to 7
     - Lines in ``lane0_in.hex`` to ``lane3_in.hex``

Cases
-----

.. list-table::
   :header-rows: 1

   * - Case
     - Content
     - SNR (dB)
     - ``SCALE``
     - Exercises
   * - ``workload``
     - 4 streams of 256-QAM, 996 tones, 4 symbols, bits 127 to 96 zero
     - 30
     - 381
     - Throughput on symbols 2 and 3, power activity. Hard-decision BER 3.8%.
   * - ``qam256``
     - 4 streams of 256-QAM, 32 tones, 2 symbols
     - 24
     - 103
     - The main bit-exact case. Tone 31 has four equal full-scale columns and full-scale vectors, which reach the 32767 distance clamp.
   * - ``qpsk2``
     - 2 streams of QPSK, 32 tones, 2 symbols, strong channels
     - 9
     - 77
     - Large R entries. Tone 31 has two equal full-scale columns, which saturate an off-diagonal R entry. Tone 30 has a full-scale column and its quarter-turned copy, whose off-diagonal entry reaches -2049 and is clamped to -2048.
   * - ``qpsk1``
     - 1 stream of QPSK, 16 tones, 2 symbols
     - 12
     - 163
     - Final lists with fewer than K paths, so that empty survivors reach the LLR unit
   * - ``mixed``
     - QPSK, 16-QAM, 64-QAM and 256-QAM on streams 0 to 3, 32 tones, 2 symbols
     - 30
     - 801
     - Tones 0 to 23 take all 24 column orders. Tones 24 to 31 have equal norms (all four, pairs and triples), which keep the lower index first.
   * - ``nss1``
     - 1 stream of 16-QAM, 16 tones, 2 symbols, other ``MOD`` fields nonzero
     - 14
     - 103
     - Absent streams, single-stream combining
   * - ``nss3``
     - 3 streams of 64-QAM, 16 tones, 2 symbols, stream 3 set to 16-QAM
     - 22
     - 160
     - One absent stream
   * - ``back2back``
     - PPDU A with 4 streams of 64-QAM, then writes of ``CONFIG`` and ``LLR_SCALE``, then PPDU B with 2 streams of 16-QAM, 32 tones and 2 symbols each, with no idle cycle
     - 29, 16
     - 605, 110
     - Settings copied per PPDU, a new PPDU's R words behind the last one's vectors
   * - ``errors``
     - 16 tones of 4 streams of 16-QAM in five PPDUs
     - 16, 13
     - 68, 29
     - Every input stage rule, listed below. 28 errors.
   * - ``restart``
     - The tail of a PPDU begun before a core reset (11 columns and 22 vectors, the last with ``tlast``), then a PPDU of 4 streams of 16-QAM, 16 tones, 2 symbols
     - 17
     - 93
     - Dropping without a first column. 33 errors.
   * - ``ranks``
     - 4 streams of 256-QAM, 256 tones, 2 symbols, column 3 nearly a copy of column 2 (1.15 times its gain, 2% leak)
     - 20
     - 600
     - A small diagonal and a large coupling at position 3, with ``SCALE`` well above the rule so that a metric a few fine units off moves an LLR. Hard-decision BER 34.9%.
   * - ``ties``
     - 4 streams of 256-QAM, 16 tones, 1 symbol, column 2 nearly a mix of columns 0 and 1
     - 20
     - 600
     - Threshold ties. In every vector a third or later child at layer 6 has its layer-5 magnitude exactly on ``2kr`` (``k = 5`` in tones 0 to 7, ``k`` from 1 to 7 in tones 8 to 15), and the vector is kept only if reading the rule as ``m > 2kr`` would change the LLR word. ``SCALE`` is set well above the rule, as in ``ranks``.
   * - ``short``
     - Ten PPDUs of 4 to 16 tones back to back, random stream counts and modulations, 1 or 2 symbols each
     - 22
     - 94 to 484
     - A new PPDU's first vector reaching the rotator before the QR has written its tone's angle word
   * - ``unsaturated``
     - PPDU A with 2 streams of QPSK, column 1 twice as strong as column 0, then PPDU B with 1 stream of 16-QAM, 32 tones and 2 symbols each
     - 10, 14
     - 8, 8
     - LLRs below saturation. ``SCALE`` is set so low that almost no LLR reaches 31, and every path of the final list, the last included, shows in some LLR.
   * - ``strong``
     - 1 stream of 64-QAM on a channel near full scale (entries of 1900 LSB), 32 tones, 2 symbols
     - 20
     - 16
     - A diagonal above 2048 fine units, so that the odd multiple ``7r`` depends on its bit 11, with LLRs kept below saturation
   * - ``late``
     - 4 streams, 16-QAM on streams 0 and 1 and 256-QAM on streams 2 and 3, 256 tones, 1 symbol; columns 0 and 1 orthogonal at 205 LSB, column 3 repeated from column 2 as in ``ranks``
     - 20
     - 600
     - The last slot often wins the first cycle of layer 6, so the builder's repair unit slices at layer 4, where ``3r`` has bit 9 set
   * - ``ranks_long``
     - The ``ranks`` channel with another seed, 256 tones, 4 symbols
     - 20
     - 600
     - Rare schedules of the search engines over 1024 vectors: a slot's third and later children in engine B, and a slot of engine A that wins twice just before the last cycle of layer 5. The seed (121) was chosen among twelve tried so that the second shows in an LLR. Hard-decision BER 34.7%.
   * - ``settings_wait``
     - Three PPDUs. A: 4 streams of 64-QAM, 64 tones, 20 symbols, vectors back to back. B: 2 streams (16-QAM, 64-QAM), 64 tones, 1 symbol, right behind A. C: 4 streams (256-QAM, 256-QAM, 16-QAM, QPSK), 16 tones, 1 symbol. B's settings are written between A's preamble and its vectors, and C's right after B's first column.
     - 28, 22, 30
     - 291 to 987 over the three PPDUs
     - A first column that waits inside the block behind a full vector buffer while the next PPDU's settings are written
   * - ``settings_fill``
     - Three PPDUs. A: 4 streams of 16-QAM, 1024 tones, closed by ``tlast`` on its fourth vector, so that 1020 vectors are filled. B: 3 streams (64-QAM, QPSK, 16-QAM), 16 tones, 2 symbols, 20 idle cycles after A's ``tlast``. C: 1 stream of 256-QAM, 8 tones, 2 symbols. C's settings are written right after B's first column.
     - 20, 22, 24
     - 157 to 347 over the three PPDUs
     - A first column that waits through a fill while the next PPDU's settings are written

The ``errors`` case runs through the following, in order.

1. Six junk beats before the first PPDU: vectors (one with ``tlast``), columns
   and a beat with ``tuser = 2'b10``.
2. PPDU 1, with a received vector after column 10 and a ``2'b10`` beat after
   column 30 of its preamble, ``tlast`` on column 21 (ignored), and a ``2'b10``
   beat and a column inside symbol 1. Symbol 2 ends on ``tlast`` after 9
   vectors, so 7 vectors are filled. 20 idle cycles follow.
3. PPDU 2, with a write of ``LLR_SCALE`` during symbol 2, which is closed by
   the next first column after 5 vectors, so 11 vectors are filled.
4. PPDU 3, which takes the new scale and is closed by the next first column
   after exactly one symbol, so nothing is filled.
5. PPDU 4, whose preamble is cut short after 26 columns by the next first
   column. It sends its settings word and 6 R words, and no LLR words.
6. PPDU 5, a normal PPDU of 2 symbols.

Except in ``workload``, the ignored bits 127 to 96 of every beat are random,
and the columns of absent streams hold weak random estimates, about 10 dB
below the active ones, so that sorting them with the active columns would show.

Stimulus generation
-------------------

Channels are Rayleigh, drawn independently per tone, and scaled so that the
total received signal power at each antenna is ``P = 2 * 410^2`` LSB^2 for any
stream count. The in-phase part of a received sample then has an rms value of
410 LSB, five standard deviations below full scale, and clipping is rare.
Symbols are drawn uniformly from the constellation at unit average power, and
``y = H x + n`` is rounded and clipped to 12 bits. The SNR in the table is
``P / N0`` at one antenna, with ``N0`` the complex noise power in LSB^2. The
channel estimates sent in the preamble are the channel used for the vectors.

LLR_SCALE rule
--------------

For one real dimension with spacing ``2r`` between symbols, the max-log LLR
is ``r * D / sigma^2``, where ``D`` is the difference of the L1 metrics of
the two hypotheses and ``sigma^2`` is the noise variance per real part. All
three are taken in the lane's fine units of 1/4 input LSB, in which
``sigma^2 = 8 N0``. The generator sets one LLR unit to 0.5 nat, which places
the saturation at 15.5 nat, and so::

    SCALE = max(1, round(8192 * r / sigma^2))

where ``r`` is the median diagonal entry of ``G`` (the stored diagonal
shifted left by ``3 - e``) over the active positions of all tones of the
PPDU. Every case stays well inside the 12 bits of ``SCALE``, and the
workload gets 381. With four streams at the generator's signal power the rule
fits up to about 40 dB at 256-QAM, 37 dB at 64-QAM, 34 dB at 16-QAM and
31 dB at QPSK, and fewer streams lower these limits. The generator refuses a
PPDU whose rule would exceed 4095 rather than clamp it, because a clamped
scale gives LLRs below max-log.

Model test
----------

``model/test_model.py`` runs the checks below and prints each result.

.. list-table::
   :header-rows: 1

   * - Test
     - Checks
   * - ``test_comp``
     - ``comp`` against ``(311 v + 256) >>> 9`` over the 18-bit range
   * - ``test_column_order``
     - Lehmer code of all 24 orders, ties to the lower index, absent columns last
   * - ``test_angle_word``
     - Field positions and round trip of random angle words, and a tone worked by hand
   * - ``test_qr``
     - CORDIC R against a floating QR, rotated channel columns against R, R word and vector word fields
   * - ``test_children``
     - For every ``M`` and 3000 pairs of ``b`` and ``r`` in the fine-unit ranges: every symbol once, non-decreasing exact distances, the outer child first on equal distances
   * - ``test_search_exhaustive``
     - With ``K`` at least the path count, survivor 0 has the exhaustive minimum metric in fine units
   * - ``test_selection``
     - Lowest slot on equal metrics, empty slots, absent layers, the 32767 clamp
   * - ``test_llr_unit``
     - First differing path, rounding, the cap of 31 at the largest metric and ``SCALE``, bit 11 of ``SCALE``, sign and placement by stream
   * - ``test_input_stage``
     - Drops, zero fill, flags, settings copy, register fields and reset values, ``SCALE`` in bits 21 to 10 of the settings word
   * - ``test_fixed_point_loss``
     - BER against SNR at 256-QAM with 4 streams, the losses and the floor described below
   * - ``test_single_stream_mrc``
     - One stream of 16-QAM against ideal four-antenna maximum-ratio combining, on Rayleigh columns and on columns orthogonal to antenna 0 and to the antenna sum
   * - ``test_llr_scale``
     - QPSK, one stream, small received values: LLRs within 1 of max-log with the rule's scale, and not saturated
   * - ``test_cases_current``
     - Every case in ``tests/cases`` matches the model

Fixed-point loss
----------------

``test_fixed_point_loss`` detects 400 tones of 4 streams of 256-QAM with
``K = 10`` in three ways: the datapath model, a floating-point QR whose R and
rotated vector are rounded exactly as the R word and the vector word round
them, and the floating-point QR unrounded. All three use the same K-best
search in fine units and the same channels, symbols and noise. The figures
below come from ``python3 model/test_model.py``.

.. list-table::
   :header-rows: 1

   * - SNR (dB)
     - Datapath BER
     - Rounded QR BER
     - Floating QR BER
   * - 24
     - 0.1340
     - 0.1335
     - 0.1339
   * - 28
     - 0.0709
     - 0.0659
     - 0.0640
   * - 30
     - 0.0388
     - 0.0374
     - 0.0395
   * - 32
     - 0.0165
     - 0.0151
     - 0.0150
   * - 35
     - 0.0020
     - 0.0013
     - 0.0013
   * - 40
     - 0.0009
     - 0.0002
     - 0.0002

.. list-table::
   :header-rows: 1

   * - BER
     - Datapath (dB)
     - Rounded QR (dB)
     - Floating QR (dB)
     - Micro-rotation loss (dB)
     - Rounding loss (dB)
   * - 5%
     - 29.16
     - 28.98
     - 29.02
     - 0.18
     - -0.04
   * - 1%
     - 33.04
     - 32.56
     - 32.62
     - 0.48
     - -0.06

The rounding of the R word and the vector word costs nothing that 400 tones
can resolve. The scaled 256-QAM diagonal spans about 50 to 190 levels (5th to
95th percentile), and the vector's rounding to detector units lies some
17 dB below the noise even at 40 dB.

What the datapath loses comes from the seven micro-rotations per angle. The
rotations that the rotator applies to a vector are the same exact rotations
that the QR applied to the channel, so the unresolved angle of up to
0.9 degrees adds no noise of its own. The loss is the residual that each
vectoring leaves in the entry it sets to 0, at most 1.6% of the pivot
(``test_qr`` measures 0.9% of the largest R entry in the median). On an
ill-conditioned tone, whose last diagonal is only a few stored units, that
residual is comparable to the diagonal, and about 3 tones in 1000 keep their
errors at any SNR. In runs up to 50 dB the datapath levels off between 0.05%
and 0.1% from about 45 dB on, where the floating-point QRs make almost no
errors, so the loss grows towards lower BER.

The test's bounds are listed below. Runs of 2000 tones on two other channel
draws gave micro-rotation losses of 0.24 to 0.35 dB at 5% and 0.67 to
0.88 dB at 1%, rounding losses of at most 0.17 dB and a datapath BER of
0.18% to 0.19% at 40 dB, and the bounds leave room for that spread.

.. list-table::
   :header-rows: 1

   * - Check
     - Bound
   * - Micro-rotation loss at a BER of 5%
     - 1 dB
   * - Micro-rotation loss at a BER of 1%
     - 1.5 dB
   * - Rounding loss at 5% and at 1%
     - 0.5 dB
   * - Datapath BER at 40 dB
     - 0.5%

The last two checks fail if the R word loses its ``2^e``. Scaled by ``A``
alone, the 256-QAM diagonal keeps only 5 to 25 levels, the datapath reaches
1.77% at 40 dB, the rounding costs 2.38 dB at 5%, and neither the datapath
nor the rounded QR reaches 1% up to 40 dB.
