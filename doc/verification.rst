Verification
============

Ratline-MIMO is verified by two self-checking testbenches written from the
interface, datapath and implementation specifications. ``tb/ratline_tb.sv``
drives the top level ``ratline`` through its ports alone, and
``tb/lane_tb.sv`` drives one ``lane`` as the top's distribution would. Both
compare every output word with the reference model's cases in
``tests/cases``, and neither reaches inside the design, overrides a
parameter or writes a file. The front end is tested where it stands, inside
the top, by the top-level testbench.

Two further simulations run outside the sign-off command: a four-state
simulation of the top's RTL, which looks for control outputs left X by a
missing reset, and a scan shift simulation of each partition and of the top
through the partitions.

You run every bench run of a level with the sign-off command, from the
project's root:

.. code-block:: sh

   signoff run signoff/ratline.toml --only lock,design,bench
   signoff run signoff/lane.toml --only lock,design,bench
   signoff run signoff/frontend.toml --only lock,design,bench

Each run ends with ``BENCH PASS`` or ``BENCH FAIL`` as its last line. To
repeat one run by hand, use the ``.cmd`` file that the command leaves beside
the run's log under ``build/signoff``, or build the bench with
``verilator --binary --timing`` from the files that ``design.json`` lists and
pass the run's plusargs. A bench finds its cases in ``tests/cases`` unless
you give ``+dir=PATH``.

Top-level testbench
-------------------

Clocks and timing
~~~~~~~~~~~~~~~~~

``clk`` runs at ``+period_ns`` (0.925 ns by default), and ``clk_ctrl`` at
twice that period, with its rising edges on every second rising edge of
``clk``. The bench changes its inputs a quarter of a ``clk`` period after a
rising edge and samples the outputs half a period before the edge that acts.
A transfer is counted at the edge where both ``valid`` and ``ready`` were
seen high at the sample point. The AXI4-Lite channels are driven and sampled
in the same way against ``clk_ctrl``. Both resets are held low for 32
``clk`` cycles at the start, and no output is judged before they have acted.

Stimulus
~~~~~~~~

A case is played line by line from ``stimulus.hex``. An op 0 line is one
``s_axis`` beat, held until it is accepted. An op 1 line is a register write
with all byte strobes, completed (B response taken) before the next line
while earlier beats are still in flight. An op 2 line holds
``s_axis_tvalid`` low for the given number of cycles. With ``+gaps=P`` each
beat is preceded by idle cycles with probability P percent each.

Checks in every run
~~~~~~~~~~~~~~~~~~~

The following checks run at every cycle of every run.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Rule
   * - Output words
     - Every ``m_axis`` word, with its ``tuser`` and ``tlast``, equals the next line of ``expected.hex``. A mismatch prints both words and each LLR that differs. A missing word stops the run at the watchdog, and a word that arrives in the 300 cycles after the last expected one is an error.
   * - Stream handshake
     - Once ``m_axis_tvalid`` is high it stays high, with the same word, until the word is taken.
   * - AXI4-Lite responses
     - B and R responses hold until taken, B comes at least one ``clk_ctrl`` cycle after both the address and the data, R at least one cycle after the address, and responses are OKAY or SLVERR.
   * - Outstanding accesses
     - No write address or data is accepted before the previous B is taken, and no read address before the previous R is taken.
   * - Core reset levels
     - From 8 ``clk`` cycles after ``rst_n`` falls until it rises, ``s_axis_tready`` and ``m_axis_tvalid`` are low, and from 12 cycles on, ``awready``, ``wready`` and ``arready`` are low.
   * - Control reset levels
     - From 5 ``clk_ctrl`` cycles after ``rst_ctrl_n`` falls until it rises, every AXI4-Lite ready and valid is low.
   * - After a core reset
     - No LLR word leaves in the first 40 cycles.
   * - Input port after a core reset
     - Once ``s_axis_tready`` is high after a core reset, it stays high until the second beat after that reset has been taken. The interface specification (section Input stream) lets it fall only once the input buffer is full, and the implementation plan (section Top, input buffer) has it take a beat while at most one beat is held. The buffer holds no more beats than were taken since the reset.
   * - Watchdog
     - A run fails when no transfer happens on any port for 20000 cycles (plus the length of a planned output stall), or when it passes 3 million cycles.

Expected counters
~~~~~~~~~~~~~~~~~

The bench applies the input-stage rules of the interface specification
(section Input stream) to every beat that the design accepts. It thereby
knows the expected ``PPDUS`` and ``ERRORS``, the number of LLR words that
the beats must give, and whether the input stage is inside a PPDU. ``WORDS``
must equal the output transfers seen since the last core reset. The
counters and ``STATUS`` are read and compared once the traffic has drained,
after every case, unless random traffic has run since the last core reset.
The rules agree with the model's ``counters.hex`` on every case.

A register write updates the bench's copy of the register when its B
response is OKAY, so a beat that follows the write is taken to see the new
value.

Runs
~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - Plusargs
     - What the run does and checks
     - Covers
   * - ``+test=workload +cases=workload``
     - The workload case (996 tones, four symbols) with ``m_axis_tready`` high and the input kept full. Prints ``FIGURE k`` from ``meta.hex`` and ``FIGURE vector_cycles``, the cycles per LLR word from the first word of data symbol 1 to the first word of data symbol 3. Reads ``WORDS`` twice and ``STATUS`` (BUSY set) during symbol 2, and every counter at the end.
     - R1, R8, the throughput of the interface specification (section Throughput and latency), the power workload
   * - ``+test=stall +cases=back2back +stall=6000``
     - Holds ``m_axis_tready`` low for 6000 cycles from half a symbol before the end of the first PPDU, while the second PPDU's writes and beats arrive. No word may be lost or changed, and the log tells whether ``s_axis_tready`` fell during the stall.
     - R1, R4
   * - ``+test=cases +cases=back2back,mixed,errors +gaps=30 +drops=30 +seed=11``
     - Three cases with random idle cycles on ``s_axis`` and ``m_axis_tready`` low in 30% of the cycles.
     - R4, back-pressure on both streams
   * - ``+test=cases +cases=nss1,qpsk1,qpsk2,nss3,mixed,strong,late``
     - One, two and three streams, and every column order and norm tie with mixed modulations, each case after both resets. A single QPSK stream has four paths, so half of the survivors are empty. Two tones of ``qpsk2`` clamp an off-diagonal R entry, one at 2047 and one at -2048. Then the ``strong`` and ``late`` cases described below.
     - R5, the column order of the datapath specification, the clamps of the R word, large diagonals, late look-aheads
   * - ``+test=cases +cases=qam256,errors,ties,short,unsaturated``
     - Four streams of 256-QAM, then dropped beats, a symbol cut by ``tlast``, a PPDU closed in mid-symbol by the next first column, a preamble cut short and a scale change in flight, with ``ERRORS`` checked. Then the three directed cases described below.
     - R2, the input rules of the interface specification, threshold ties, short PPDUs, LLRs below saturation
   * - ``+test=registers +cases=qpsk2 +seed=3``
     - Reset values, read and write of every field with reserved bits, all 16 byte-strobe patterns and random ones, unaligned addresses, writes to read-only registers, SLVERR on unmapped offsets (reads 0, writes nothing), address before data and data before address, read and write of one register together (the read returns the old value), held B and R responses with the next request waiting, writes and reads back to back on both channels, ``WORDS`` read while it counts, and register writes just after the last first column that must not reach that PPDU.
     - The register table and the requests that meet, of the interface specification
   * - ``+test=reset_core +cases=mixed +restart=restart +seed=4``
     - ``rst_n`` alone for 16 cycles in mid-traffic. A write accepted just before it has its B response held into the reset and must complete, a read issued during the reset must wait for its end and return ``WORDS`` = 0, a write is issued from the first cycle after, and a beat held from inside the reset must be taken within 5 cycles. The registers keep their values, the counters clear, and the restart case must then come out exactly. Then 16 more resets of ``rst_n`` alone, each after the restart case has been played again, so that ``WORDS`` holds 32 (64 before the first). ``WORDS`` is read back to back from a ``clk_ctrl`` drive point, a read address every 6 cycles, and ``rst_n`` falls 0 to 15 ``clk`` cycles into the reads, so that a read address is offered on every edge from 1 to 12 after the fall, at both phases of ``clk_ctrl``. A read accepted while ``rst_n`` is low must return the count from before the reset, never the cleared 0, and one accepted after ``rst_n`` rises must return 0. The log lists each read accepted while ``rst_n`` is low, with the number of edges since the fall, and the run fails if no read is accepted then.
     - R7, the reset table of the interface specification
   * - ``+test=reset_ctrl +cases=nss3 +seed=5``
     - ``rst_ctrl_n`` alone for 8 ``clk_ctrl`` cycles in mid-traffic, after the last register write and first column. A read and a write in flight are lost with no response, a read issued during the reset returns the reset value of ``CONFIG``, and a write is issued from the first cycle after. The traffic must complete unchanged and the counters keep counting.
     - The reset table of the interface specification
   * - ``+test=reset_both +cases=qam256 +restart=restart +seed=6``
     - Both resets together in mid-traffic at their minimum lengths, with a read issued during them and a beat held from inside them, then the restart case.
     - The reset table of the interface specification
   * - ``+test=reset_sweep +cases=nss1 +seed=7``
     - 24 resets: core, control and both, each 0 to 7 ``clk`` cycles into a register write and so at both phases of ``clk_ctrl``, each at its minimum length after 100 to 250 cycles of random traffic on every port (random PPDUs of few tones with damaged beats, random accesses, strobes and delays). In every second reset ``m_axis_tready`` is held low from the random traffic into the reset. After each reset a read and, for a core reset, a beat are presented from inside it and must be taken within the bounds, the registers must hold their reset or kept values, and the counters must read 0 apart from the beat. A whole case follows the last reset.
     - R6, R7, the minimum reset lengths of the interface specification
   * - ``+test=cases +cases=ranks,ranks_long +gaps=10 +drops=20 +seed=12``
     - The 256 ill-conditioned tones of the ``ranks`` case, described under Lane testbench, then the ``ranks_long`` case described below, with random gaps and ``m_axis_tready`` low in 20% of the cycles.
     - Small diagonals in the QR and the search, rare schedules of the search engines
   * - ``+test=settings +cases=settings_wait,settings_fill``
     - Two cases, the second after both resets, in which PPDU B's first column waits inside the block while the settings of the next PPDU, C, are written. ``settings_wait``: PPDU A of 64 tones with 20 data symbols, 1280 vectors back to back, so that the vector buffer fills and ``s_axis`` takes a beat about every 8 cycles, then B (64 tones, one symbol) with no gap, then C (16 tones). ``settings_fill``: PPDU A of 1024 tones closed by ``tlast`` on its fourth vector, so that 1020 vectors are filled, then B (16 tones, two symbols) 20 idle cycles later, while the fill runs, then C (8 tones). B's own settings are written between A's preamble and A's vectors. The writes of ``CONFIG``, ``LLR_SCALE`` and ``TONES`` for C follow B's first column in ``stimulus.hex``, and the bench issues them back to back from its handshake. Each must be answered within 24 cycles of the handshake, before the column can have left: behind a full input buffer it waits about 26 cycles. B must be detected with the settings held at its handshake and C with the new ones. The log gives the cycle of the handshake, of each write's acceptance and response, and of the next four beats, which in ``settings_fill`` show the input closed for about 1160 cycles. A mismatch in B's words names B, its handshake and the cycles of the responses.
     - The settings copy of the interface specification (sections Input stream and Requests that meet)

Directed cases
~~~~~~~~~~~~~~

These cases aim at behaviour that random channels almost never reach. They
are written by the model's case generator like the others, and each one
passes on the RTL and fails on the mutants named under Coverage and
mutants.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Case
     - Content
     - Reaches
   * - ``ties``
     - One PPDU of 16 tones of four 256-QAM streams at 20 dB, one symbol, ``SCALE`` 600. In every vector a path that is the third or later child of its parent at layer 6 has its layer-5 magnitude exactly on a threshold ``2kr``, with ``k = 5`` in tones 0 to 7 and ``k`` from 1 to 7 in tones 8 to 15. The generator keeps a vector only if taking the level below the threshold for that path would change the LLR word. Column 2 is nearly a mix of columns 0 and 1, which gives position 2 a small diagonal and many near-equal paths.
     - The rule ``m >= 2kr`` of the datapath specification (section Children of a path at layer L) at a tie, where the first two children swap if it is read as ``m > 2kr``. Lane internals: a third or later child has its look-ahead sliced in the engine, a first or second child in the builder, so these ties test engine A's threshold compares.
   * - ``short``
     - Ten PPDUs of 4, 8, 12 and 16 tones back to back, with random stream counts and modulations, one or two symbols each.
     - A new PPDU's first vector reaches the rotator before the QR has written its tone's angle word, and must wait for it (implementation plan, section Front end).
   * - ``unsaturated``
     - Two QPSK streams at 10 dB with column 1 twice as strong as column 0, then one 16-QAM stream at 14 dB, 32 tones and two symbols each, both at ``SCALE`` 8, so that almost no LLR reaches 31.
     - Every path of the final list, the last included, shows in some LLR, so a survivor that is lost or replaced changes the word. Lane internals: engine B's selection in the steps where most slots are empty or have run out of children.
   * - ``strong``
     - One 64-QAM stream on a channel near full scale, 32 tones and two symbols at ``SCALE`` 16.
     - A fine diagonal above 2048, where the odd multiple ``7r`` needs bit 11 and an outer level takes ``7r`` at every slicing. Lane internals: the builders' odd multiples.
   * - ``late``
     - Four streams over 256 tones, one symbol, at ``SCALE`` 600. Columns 2 and 3 are nearly equal, as in ``ranks``, and columns 0 and 1 are orthogonal with an L2 norm of 205 LSB and carry 16-QAM.
     - Nearly equal metrics at layers 8 and 7, so that the last slot often wins the first cycle of layer 6. Lane internals: the builder's repair unit slices that survivor's children at layer 4, where ``3r`` of a diagonal of about 260 fine units has bit 9 set.
   * - ``ranks_long``
     - The channel of ``ranks`` with another seed, over four symbols (1024 vectors), at ``SCALE`` 600.
     - Events that come up a few times in a thousand vectors. Lane internals: the third and later children of engine B's slots, formed from each slot's own run fronts, and a slot of engine A that wins twice just before the last cycle of layer 5 while another slot wins that cycle. The seed was chosen among twelve tried, because the second event shows in an LLR in only about one of twelve such cases.

The ``ties`` case takes about two minutes to generate, because the generator
tries random channels and vectors until each tone has a tie that shows in its
LLR word. Its expected words follow from the datapath specification alone,
so it stays a valid test if the lane's slicers are split differently. It may
then reach the compares of another slicer, so rerun the mutants after such a
change.

Reset bounds
~~~~~~~~~~~~

The interface specification (section Resets) bounds the first transfer
after a reset. The bench counts the cycle in which the pin rises as cycle 0
and applies these bounds.

.. list-table::
   :header-rows: 1

   * - Port
     - Reset
     - First transfer accepted by
   * - ``s_axis``
     - ``rst_n``
     - ``clk`` cycle 5
   * - AXI4-Lite
     - ``rst_ctrl_n``
     - ``clk_ctrl`` cycle 4
   * - AXI4-Lite
     - ``rst_n``
     - ``clk_ctrl`` cycle 5

The specification states no bound for the AXI4-Lite port after a core reset.
Because the core reset reaches the ``clk_ctrl`` domain through one more
flop, the bench allows one ``clk_ctrl`` cycle more than after a control
reset. A transfer that is accepted while the pin is still low fails.

Throughput and latency figures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench prints the figures and leaves their bounds to the goals of the
sign-off configurations. ``vector_cycles`` must come out at most K, and the
lane bench's ``lane_latency`` at most ``8K + 40``. A figure above its bound
gives a note in the log but does not fail the run.

Lane testbench
--------------

The lane bench plays ``laneL_in.hex`` of a case into one lane and compares
every LLR word, with its first and last flags, with ``laneL_out.hex``. It
sends R words and vectors as the top's distribution does (implementation
plan, section Top):

* a settings word is sent only once the LLR word of every earlier vector
  has been taken,
* a vector is sent only once the settings word of its PPDU and the R word of
  its address (bits 127 to 120) have been accepted,
* at most four vectors are outstanding, for the four credits of a lane,
* two vector transfers are at least 4K cycles apart, with K from
  ``meta.hex``.

R words and vectors otherwise go as early as these rules allow, so R-memory
writes meet vector reads during a PPDU's first symbol. Every run prints
``FIGURE k``. The latency runs keep ``llr_ready`` high and print
``FIGURE lane_latency``, the worst number of cycles from a vector's transfer
to the transfer of its LLR word. The same stream and reset-level checks as
at the top apply: ``llr_valid`` holds its word until taken, and is low from
5 cycles after ``rst_n`` falls until it rises. The watchdog is the same.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Plusargs
     - What the run does and checks
   * - ``+test=latency +cases=workload +lane=0``
     - 249 tones of four 256-QAM streams over four symbols at the full vector rate
   * - ``+test=latency +cases=qam256,mixed,qpsk2 +lane=1``
     - 256-QAM, mixed modulations and column orders, and two QPSK streams with an R word at its clamps
   * - ``+test=latency +cases=nss1,qpsk1,nss3,back2back +lane=2``
     - One and three streams, a single QPSK stream with empty survivors, and
       two PPDUs back to back with new settings
   * - ``+test=latency +cases=errors,restart,mixed +lane=3``
     - The PPDUs that the input rules leave from damaged streams, with filled zero vectors
   * - ``+test=random +cases=back2back,errors,mixed +lane=0 +gaps=30 +drops=40 +seed=1``
     - Random gaps on both input buses and ``llr_ready`` low in 40% of the cycles
   * - ``+test=random +cases=qpsk2,nss3,qam256 +lane=3 +gaps=20 +drops=60 +seed=2``
     - The same with ``llr_ready`` low in 60% of the cycles
   * - ``+test=reset +cases=mixed +lane=2 +seed=3``
     - ``rst_n`` for 12 cycles after a third to two thirds of the words, with ``llr_ready`` held low before it, then the case again from its start. No word from before the reset may appear.
   * - ``+test=reset +cases=back2back +lane=1 +seed=4``
     - The same across a PPDU boundary
   * - ``+test=latency +cases=ranks +lane=0``
     - Ill-conditioned tones at a raised ``SCALE``, so that survivors come from
       late children and later slots and most LLRs stay below 31
   * - ``+test=random +cases=ranks +lane=1 +gaps=10 +drops=30 +seed=5``
     - The same case on lane 1, with random gaps and ``llr_ready`` low in 30%
       of the cycles

The lane's reset is synchronous and registered once inside the lane, so the
bench holds it for 12 cycles in mid-traffic: the top's minimum of 16 less
its three synchroniser flops and its own register.

The ``ranks`` case is one PPDU of 256 tones of four 256-QAM streams at
20 dB, in which column 3 repeats column 2 at 1.15 times its gain with 2% of
an independent column added. Position 3 then has a diagonal of a few units
and a large coupling to position 2, so the search keeps many near-equal
paths and reaches the third and later children of the third to fifth slots.
Its ``SCALE`` is set to 600, above the generator's rule, so that a metric
that is a few fine units wrong moves an LLR. These runs catch faults in a
slot's parent metric, in the partial residuals that a builder stages for a
slot, and in the builder's repair of a late look-ahead, which no other case
reaches.

Plusargs
--------

.. list-table::
   :header-rows: 1

   * - Plusarg
     - Bench
     - Use
   * - ``+test=NAME``
     - both
     - The run's test, as in the tables above
   * - ``+cases=A,B``
     - both
     - Cases, played in turn (the first only, for tests that take one)
   * - ``+restart=NAME``
     - top
     - Case played after a mid-traffic core reset (default ``qpsk2``)
   * - ``+lane=L``
     - lane
     - Lane whose files are played, 0 to 3
   * - ``+seed=N``
     - both
     - Seed of ``$urandom``
   * - ``+gaps=P``, ``+drops=P``
     - both
     - Input idle cycles and output ready drops, in percent
   * - ``+stall=N``
     - top
     - Length of the output stall of the ``stall`` test
   * - ``+dir=PATH``
     - both
     - Folder of the cases
   * - ``+watchdog=N``, ``+max_cycles=N``
     - both
     - Watchdog limits
   * - ``+period_ns=T``
     - both
     - ``clk`` period, added by the sign-off command

Coverage and mutants
--------------------

You measure both with the sign-off command, each level in its own folder:

.. code-block:: sh

   signoff run signoff/lane.toml --only coverage --out build/signoff/lane-coverage
   signoff run signoff/lane.toml --only mutants -j 3 --out build/signoff/lane-mutants

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Mutants, all modules
     - Mutants, control logic
   * - Lane
     - 100%
     - 99.4%
     - 29 of 30
     - 18 of 20
   * - Front end (in the top bench)
     - 99.7%
     - 99.3%
     - 30 of 30
     - 16 of 20
   * - Top
     - 99.8%
     - 99.3%
     - 27 of 30
     - 17 of 20

The top's mutant figures are from the run of 2026-12-25 (``-j 3``), in
which the ``ranks`` run also plays ``ranks_long``. Without that case the
same draw caught 27 of 30 and 15 of 20. ``ranks_long`` catches lane 1's
engine B with the clock gate of slot 6's run fronts held open, and lane 2's
engine A taking slot 4's look-ahead in flight as the winner's when slot 4
did not win. The top's coverage figures are from the earlier run described
below. ``.ci/run`` on this bench, with the input port check of section
Checks in every run, read 99.76% of lines and 99.25% of branches, caught
27 of 30 and 17 of 20 mutants (``-j 8``) and left the survivors listed
below (run of 2026-12-29).

The input port check catches a registered ``s_axis_tready`` that falls
after every cycle in which it was high (the input buffer's hold term taken
as ``next_filled[DEPTH-2] | s_axis_tready``). That fault changes no word
and no figure: on the bench of commit ``e425a82``, without the check,
every top run passes with it (``FIGURE vector_cycles`` 8.0). With the
check, each of the 12 top runs fails in the sixth cycle after ``rst_n``
rises, before any beat is taken.

The top's earlier figures are those of the lane with its slicers split into a
level stage and a metric stage. On that lane the top's draw first caught
24 of 30, below the bar of 26; the ``strong`` and ``late`` cases catch lane
3's odd multiple ``7r`` with bit 11 of the diagonal lost and a bit of lane
1's repair-unit level select stuck at 0, for 26 of 30 and 15 of 20 (run
of 2026-12-24, ``-j 2``). The lane's figures are those of the earlier
restructure (prefix adders and registered slicers). The front end's figures
were measured before that change. On the restructured lane the top's draws
first caught 25 of 30 and 12 of 20, below the bars of 26 and 14. The
directed cases (section Directed cases) catch four more: ``ties`` the carry
into a threshold-5 compare of engine A's slicer in lane 1, ``short`` the
rotator's read permission for a vector of a new PPDU, and ``unsaturated`` two
of engine B's win conditions, in which slot 3 wins only against slots that
are empty or have run out of children.

Three clamps are left out of the coverage of ``qr_engine`` and
``rotator``, with their reasons in the level's function settings: the upper
clamp of a diagonal R entry and both clamps of a vector word sample. The
input range cannot reach them. The lower clamp of an off-diagonal entry is reached by
tone 30 of ``qpsk2``, a full-scale column and its quarter-turned copy.

The survivors that no run can catch are listed below. In the run of
2026-12-25 the top's all-modules draw leaves three of them and its control
draw three, and the lane's draw leaves one. The slicer-layer row is from an
earlier draw.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Survivor
     - Why no run can catch it
   * - Lane: engine B's absent-layer flag stuck at 0
     - The flag only changes the look-ahead that engine B's slicer forms for
       a later child. Engine B slices layers 3 to 1, and only layer 3
       (position 1) can be absent, with one stream. Layer 4 then belongs to
       the same absent position and gives each path one child, so no later
       child is ever formed there.
   * - Top: lane 0, builder A's column constant ``G[1][5]`` with its shift
       condition inverted
     - Builder A's constants for layer 5 update the records of layer-5
       survivors, but those survivors go to builder B, and engine A starts
       its next vector from the root. No record built with them is loaded.
   * - Top: the rotator's tag flags without their reset
     - During a reset the rotator's frame counter stays at its last step, so
       the 15 flags shift once a cycle with nothing taken. A reset of the
       legal 16 cycles empties them. Only a shorter reset leaves a tag.
   * - Top: lane 0's R-memory read granted during a write
     - A write never meets a read at the top. Every vector of a PPDU enters
       behind all of its columns, and the QR holds only a few tones when the
       last column is taken, so the last R word of a PPDU reaches lanes 3,
       2, 1 and 0 at least 11, 17, 23 and 29 cycles before each lane's first
       vector read of that PPDU. A lane takes the next PPDU's R words only
       after the last LLR word of the previous one has left. The lane bench
       reaches the meeting and catches the same fault.
   * - Top: lane 3's slicer layer, 7 instead of 8 for the root
     - The slicer's constants depend only on the position, and layers 8 and
       7 are both position 3.
   * - Top: the sort's Lehmer code, bit 0 of ``order[3]`` forced to 0 in
       ``order[3] < order[2]``
     - The compare changes only when ``order[2]`` equals ``order[3]``, and
       the order is always a permutation.
   * - Top: the input stage's copy of the last PPDU's tone count
       (``setting_last_tones``) loaded in every cycle except at a first
       column
     - The QR takes the copy with the PPDU's settings, at least a cycle after
       the first column. Loaded in every other cycle, the copy follows the
       tone count of the last vector written, and differs from the count at
       the first column only if a vector written in the cycle before it
       changed that count. The last vector before a first column belongs to
       the previous PPDU, and every vector of a PPDU, filled ones included,
       writes the same count. The new PPDU's own vectors follow its
       preamble, which the QR takes only after the settings. The QR
       therefore receives the same count.
   * - Top: lane 3's R-memory output register clocked in every cycle
     - The register then follows the macro's output a cycle later, and the
       output changes only on an access. From a vector's read until engine A
       takes its R word the lane makes no other access. The next read waits
       for the vector's release, and no R word is written meanwhile, for the
       reason given for lane 0's read granted during a write.
   * - Top: lane 0, engine B's late look-ahead flag inverted when slot 1 wins
     - Builder B slices early look-aheads only for slots 6 and 7, so the flag
       reads 1 whenever slot 1 wins. It changes the survivor's look-ahead and
       its valid bit only when slot 1 wins with no look-ahead and none in
       the slicer. At layers 4 to 2 each head of slot 1 has its look-ahead or
       has it in the slicer. At layer 1 no look-ahead is formed, but builder
       B takes no survivor of layer 1, and the LLR unit reads only the
       survivor's metric and symbols.

The margins of the R-memory rows were measured with a monitor added to a
copy of the top bench, on every run. On the current runs the monitor saw no
R-memory write between a vector's read and engine A's start and no read
meeting a write in any lane. With the window widened to every state it
counted 76 writes in the ``short`` case, so it does see the writes. Repeated
on the runs of 2026-12-25, the monitor found at least 29, 23, 17 and 11
cycles from an R write to the next read in lanes 0 to 3, as in the R-memory
row, in every run, and at least 114 cycles from a read to the next R write
where one followed. It saw slot 1 of lane 0's engine B win with no
look-ahead only at layer 1, up to 20 times in a run. The bench itself does
not look inside the design.

Four-state check
----------------

The benches run in Verilator, which has no X, so a flop that lacks its
reset can hide there. ``scripts/four_state.sh`` simulates the top's RTL in
Icarus Verilog, with the kit-cell and SRAM models of ``sim/`` and the bench
``sim/four_state_tb.sv``, and fails if a control output is X or Z in any
cycle after the first reset has ended:

.. code-block:: sh

   scripts/four_state.sh                # every output in every cycle
   scripts/four_state.sh --qualified    # flags and responses only while their valid is high
   scripts/four_state.sh /tmp/merge.sv  # a file that stands in for rtl/top/merge.sv
   make four-state                      # the strict check

All inputs are driven to known values. Both resets are held for 32 cycles
from power-up, then the bench reads every register, plays the ``nss1`` case
with ``m_axis_tready`` low in a quarter of the cycles, resets the core and
then the control domain in mid-traffic, resets both and plays the case
again. It prints its progress, every output that was unknown with its
count and last cycle, and ``FOUR_STATE PASS`` or ``FOUR_STATE FAIL``. The
script ends with ``four_state: PASS`` or ``four_state: FAIL`` and fails
when a tool, source or case file is missing, when the compile fails, or
when the simulation times out (900 s) or gives no verdict. A run takes
about 45 s.

.. list-table::
   :header-rows: 1

   * - Outputs
     - Judged
   * - ``s_axis_tready``, ``m_axis_tvalid``, every AXI4-Lite ready and valid
     - Every cycle
   * - ``m_axis_tuser``, ``m_axis_tlast``
     - Every cycle, or with ``--qualified`` while ``m_axis_tvalid`` is high
   * - ``s_axil_bresp``, ``s_axil_rresp``
     - Every cycle, or with ``--qualified`` while their valid is high

The strict check failed on the first RTL that it met: ``m_axis_tuser`` and
``m_axis_tlast`` were X from the end of the first reset until the first LLR
word (cycle 595 of the run), ``s_axil_bresp`` until the first write
response (cycle 208) and ``s_axil_rresp`` until the first read response
(cycle 136), because their registers had no reset. Those four registers now
reset (interface specification, "Resets"), and the strict check passes with
0 unknown samples in 2,491 cycles. With ``m_axis_tvalid``'s reset removed
from a copy of ``rtl/top/merge.sv`` outside the repository, both checks
fail, since the valid stays X.

Scan shift simulation
---------------------

``scripts/scan_shift.sh LEVEL`` shifts a pattern through the eight scan
chains of a level's netlist. For the lane and the front end it writes the
netlist from ``build/LEVEL/results/asap7/LEVEL/base/3_place.odb`` by default
with OpenROAD's ``write_verilog``. It also takes another database or a
netlist file as its second argument. The top (``ratline``) is described
under `Top level`_ below.

.. code-block:: sh

   scripts/scan_shift.sh frontend
   scripts/scan_shift.sh lane build/lane/results/asap7/lane/base/3_3_place_gp.odb
   make scan-shift                      # the front end, the lane and the top

``scripts/scan_shift.py`` traces each chain from ``scan_in[i]`` through
buffers, inverters and lockup latches to the ``SI`` pin of the next scan
flop, and on to ``scan_out[i]``. The order of the flops and the inversions
(each ``SDFH`` stores its ``SI`` and drives ``QN``, so every flop inverts)
come from the netlist alone. A net that reaches no scan flop or more than
one, a chain that ends at another chain's output, and a scan flop on no
chain all fail here.

The simulation keeps only the logic that the shift uses: the scan flops,
the chain buffers and the cones of every ``CLK`` and ``SE`` pin. The ``D``
pins of the flops and the ``ENA`` pins of the clock gates are tied low, so
each gate must open through its ``SE``, which ``scan_en`` drives. The cell
models are the kit's Verilog models from
``$FLOW_HOME/platforms/asap7/verilog/stdcell``, renamed from the RVT
library to the LVT and SLVT cells that the netlist uses, without their
timing checks, and with 10 ps on each flop and latch output. The delay keeps
the data from racing the clock gates, which add delta cycles to their
clocks in a simulation without delays. The generated models and bench are
written under ``build/verification/scan_shift/LEVEL`` and are not kept.

With ``scan_en`` high and the clock at 10 ns, the bench drives a random bit
stream into every ``scan_in`` for twice the longest chain. After as many
cycles as the longest chain it checks every scan flop's ``QN`` against the
bit that its place in the chain must hold, and in every cycle after the
chain is full it compares ``scan_out`` with the bit driven one chain length
earlier, inverted if the chain inverts. The script ends with
``scan_shift: PASS`` or ``scan_shift: FAIL``, and fails when a tool, the
database, a kit model or the verdict is missing.

.. list-table::
   :header-rows: 1

   * - Level and input
     - Chains
     - Result
   * - Front end, ``3_place.odb``
     - 1,428 or 1,429 flops each, 11,426 in all. Chains 3 and 7 invert.
     - PASS, 11,426 flops and 11,502 output bits checked, about 4 minutes
   * - Front end, ``4_cts.odb``
     - The same chains, with the clock tree's buffers in the cones
     - PASS, about 6 minutes
   * - Front end, one ``SI`` pin tied low
     - Chain 4 broken
     - FAIL in the tracing (no successor)
   * - Front end, one ``SE`` pin tied low
     - Chain 4 loads that flop's ``D``
     - FAIL in the simulation (1,126 mismatches)
   * - Front end, ``6_final.odb``
     - The same chains, routed
     - PASS, 129 s of simulation
   * - Lane, ``3_place.odb`` of the fourth placement run
     - 1,624 or 1,625 flops each, 12,999 in all. Chains 1 to 7 invert.
     - PASS, 12,999 flops and 13,065 output bits checked

Top level
~~~~~~~~~

The top's chains pass through ``u_frontend`` and ``u_lane0`` to
``u_lane3``, which the top's netlist holds as hard blocks, and then through
the top's own flops. ``scripts/scan_shift.sh ratline`` therefore writes three
netlists, one from each level's database, and simulates the top with the
pruned netlists of the front end and the lane below it. The lane's module
serves all four instances.

.. code-block:: sh

   scripts/scan_shift.sh ratline TOP.odb FRONTEND.odb LANE.odb   # or netlist files

``make scan-shift`` runs every level on the database that it signs off on:
the ECO's where the Makefile's ``signoff_from_LEVEL`` is ``eco`` (the front
end), else the level's furthest database under
``build/LEVEL/results/asap7/LEVEL/base`` in the order ``6_final``,
``5_route``, ``4_cts`` and ``3_place``. The top's run takes those of all
three levels. Note that the choice does not look at file dates, so a
partition rebuilt only up to synthesis still gives its older
``6_final.odb``.

Each partition's chains are traced first. A top chain that reaches a
partition's ``scan_in[i]`` takes that partition's chain ``i`` whole, with
its flops and inversions, and continues from the partition's
``scan_out[i]``. Besides the failures listed above, the top's tracing fails
when a chain enters a partition at another index, when a top flop stands
between two partitions on a chain (the merge strip's flops follow
``u_lane3``, the last one), when a chain does not pass ``u_frontend``,
``u_lane0``, ``u_lane1``, ``u_lane2`` and ``u_lane3`` in this order, and
when a partition's chain is on no top chain.

Each partition keeps the inputs that its own scan cones read (``clk``,
``scan_en`` and ``scan_in``), and the top ties the partition's other inputs
low. The bench drives ``clk_ctrl`` from the same clock as ``clk``, because
both run at 100 MHz in scan shift. After the load it checks every flop of
every chain, the partitions' flops included, through hierarchical names
under the top.

The top's chains are 8,212 to 8,217 flops long, and a full unload would
more than double a run that already takes about 40 minutes in Icarus. The
top's bench therefore shifts 256 cycles after the load instead of a second
full chain length (``--unload 256``). Every flop is still checked once
after the load, and every ``scan_out`` is compared for at least 256 cycles
with bits that have passed every flop of its chain. Only the second pass of
the loaded data through the same cells is lost.

.. list-table::
   :header-rows: 1

   * - Top and partitions
     - Chains
     - Result
   * - Top ``3_place.odb``, front end ``6_final.odb``, lane ``5_1_grt.odb``
       of the handover build
     - 8,212 to 8,217 flops each, 65,722 in all: 276 a chain at the top,
       11,426 in the front end and 13,022 in each lane. Chains 3 and 7
       invert.
     - PASS, 65,722 flops and 2,062 output bits checked, 2,426 s of
       simulation
   * - Top ``5_1_grt.odb`` of run ratline_route5 (chains end in the merge
       strip), front end ``6_final.odb`` of frontend_route4, lane
       ``6_final.odb`` of lane_route2
     - 8,313 to 8,319 flops each, 66,536 in all: 377 or 378 a chain at the
       top, ahead of the front end and after lane 3. Chains 0 and 7
       invert.
     - PASS, 66,536 flops and 2,064 output bits checked, 1,868 s of
       simulation
   * - The same, with one link from ``u_lane1`` to ``u_lane2`` cut
     - Chain 3 broken
     - FAIL in the tracing (no successor after ``u_lane1 scan_out[3]``)
   * - The same, with ``scan_en`` of ``u_lane2`` tied low
     - ``u_lane2``'s clock gates stay closed
     - FAIL in the simulation (23,960 flops wrong after the load, 25,877
       mismatches in all)
   * - The tracing alone on a made-up netlist of two partitions, a top
       flop ahead of them and one after them on each of eight chains
     - Top flops after the last partition
     - PASS in the tracing (two top flops a chain)
   * - The same with a top flop between the two partitions
     - A top flop between partitions
     - FAIL in the tracing (``chain 0 reaches the top's flop m0 after u_a``)

Flat timing
-----------

``scripts/flat_timing.sh`` times the routed top flat: the top's, the front
end's and the lane's netlists as their sign-off runs wrote them, the top's
parasitics and each partition copy's own by ``read_spef -path``, in OpenSTA,
one session for each mode and corner. It repeats each session with the
partitions' Liberty views, as the top's own runs time them, and fails when a
session stops, a figure is missing or a flat slack is negative. The script
first ran in OpenROAD, which stops at ``read_verilog`` without a technology
(ORD-2010), and reported its figures in seconds as 0.0 ps, so each session
failed. It now runs in ``sta`` and converts to picoseconds.

Each views session also lists the worst setup and hold slack through every
partition data pin, and each flat session times again the worst 20 pins
for setup and the worst 20 for hold of that list, each by the worst path
through the pin. ``scripts/views_flat_table.py`` sets the two side by side
for each mode and corner and fails when they differ by more than 10 ps at
any of those pins, or when a list is missing, a line does not parse or a
pin is timed on one side only; ``scripts/test_views_flat_table.py`` (in
``make ci``) sees each of those cases fail and a table within the limit
pass.

The views differ from flat timing for two reasons, which the top's
constraints now allow for. ``write_timing_model`` writes each
clock-to-output arc from the late analysis, which uses the high end of
the kit's input capacitance ranges, while the early analysis uses the low
end, so a partition output arrives about 5% sooner flat than its arc says
(median 0.947 at SS and 0.95 at FF over both partitions' 542 outputs).
The views' arcs therefore take an extra early derate of 0.95. The model
also leaves out the derates on the partition's own tree and paths at its
input checks, so the checks at the partition clock pins take a hold
margin of 30 ps at SS, 22 ps at TT and 11 ps at FF, read from the views'
library names.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Flat setup / hold (ps)
     - On the views setup / hold (ps)
   * - func, SS
     - -61.3 / -29.3
     - -11.7 / -29.3
   * - func, FF
     - +23.5 / -60.7
     - +23.5 / -62.9
   * - shift, SS
     - +841.4 / -16.0
     - +841.4 / -20.7
   * - shift, FF
     - +880.5 / -51.1
     - +880.5 / -51.1

The figures are those of run ``ratline_route10`` on ``lane_route3`` and
``frontend_route5``. The flat setup miss lies inside a lane. The worst
hold on the views is at or below the flat figure in every mode and
corner. The table at the partition pins fails its 10 ps on 49 of 288
figures (54 on ``ratline_route9``): the lanes' LLR outputs are now within
it, while the front end's ``scan_in`` pins stay 10 to 19 ps off, with a
sign that changes with the mode, and pins with hundreds of picoseconds
of slack differ by up to 68.9 ps.

Target checks
-------------

Each script of ``make targets`` (see the implementation guide, section
Checks) was run once on a bad input and seen to fail. The bad databases are
copies of the front end's or the lane's ``3_place.odb``, changed by a short
odb script that is not kept. The top had no database yet, so the channel check was
tried on a stand-in: a block with the partitions' outlines at the origins
that the implementation guide gives (section The top), which passes, and a
copy with ``u_lane1`` moved 5 um east. The IR reports are hand-written
``report.json`` files in the form of sign-off's ir items, since no sign-off
run has reached the ir check yet.

.. list-table::
   :header-rows: 1

   * - Script
     - Bad input
     - FAIL line
   * - ``check_utilisation.tcl``
     - Every third logic cell removed
     - ``frontend: utilisation  FAIL  44.3%, target 52% -2 +5``
   * - ``check_slvt.tcl``
     - Every LVT cell swapped to its SLVT twin
     - ``frontend: SLVT share  FAIL  100.0% (62389 of 62389 cells), limit 35%``
   * - ``check_channels.tcl``
     - Stand-in top, ``u_lane1`` 5 um east
     - ``ratline: channel u_lane0 to u_lane1  FAIL  13.046 um, at most 10``
   * - ``check_bands.tcl``
     - An M6 signal wire from x = 20 to 60 um in the fifth band, and an M6
       special wire of VDD in the tenth
     - ``frontend: M6 bands, signal wires  FAIL  1 shapes in 43 bands {_000502_ at 19.984 23.984 um}``
       and ``frontend: M6 bands, special wires  FAIL  1 shapes {VDD at 30.000 52.340 um}``
   * - ``check_bands.tcl``
     - Lane copy: an M6 wire 1 um long from the west edge into a band,
       which the stub allows, and an M5 wire ending on a ``VIA56`` inside
       another band
     - ``lane: M6 bands, signal wires  FAIL  1 shapes in 31 bands {_000700_ at 49.977 47.013 um}``,
       the via alone
   * - ``check_bands.tcl``
     - Abstract with the M6 obstruction from 4.032 to 5.76 um removed
     - ``frontend: abstract, M6 obstructed elsewhere  FAIL  1 open pieces {0.000 4.032 um}``
   * - ``check_bands.tcl``
     - Abstract with that obstruction raised to 6.0 um, into the second band
     - ``frontend: abstract, bands and straps open  FAIL  43 bands, 86 straps, 1 pieces obstructed {0.000 5.760 um}``
   * - ``check_ir_split.py``
     - Lane report with 1.4% on VDD, top 1.8%
     - ``lane: IR drop VDD  FAIL  1.400%, share 1.0%`` and
       ``all levels: IR drop VDD  FAIL  3.200% (top 1.800% and lane 1.400%), at most 3.0%``
   * - ``check_instances.tcl``
     - The front end's database given as the lane's, with no top
     - ``all levels: placed instances  FAIL  at least 311945, 2.69 times the planned 116000 (at most 1.5), some levels not counted``

The scripts were run from the project's root as ``make targets`` runs them,
for example:

.. code-block:: sh

   RATLINE_ROOT=$PWD RATLINE_FRONTEND_DB=frontend_fewer_cells.odb \
     openroad -no_init -exit scripts/check_utilisation.tcl
   RATLINE_ROOT=$PWD RATLINE_LEVEL=frontend RATLINE_DB=frontend_band_wires.odb \
     RATLINE_LEF=frontend.lef openroad -no_init -exit scripts/check_bands.tcl
   RATLINE_ROOT=$PWD RATLINE_TOP_DB=top_lane1_east.odb \
     openroad -no_init -exit scripts/check_channels.tcl
   python3 scripts/check_ir_split.py reports/ratline reports/frontend reports/lane

The same inputs without the change pass: the front end's placed database
(52.1% utilisation, 3.7% SLVT, no M6 shape in a band), its abstract written
by ``flow/common/abstract.tcl`` from that database (43 bands and 86 straps
open, M6 obstructed elsewhere), the stand-in top (channels of 8.046 um
between the lane columns and 5.76 um between the rows), and reports with
1.8% at the top and at most 0.95% in a partition (2.75% in all).

On the current build, with both partitions through the clock tree,
``make targets`` gives:

.. list-table::
   :header-rows: 1

   * - Target
     - Input
     - Result
   * - Utilisation
     - ``4_cts.odb`` of the lane and the front end
     - Lane FAIL, 57.0% (52.1% placed), listed in ``signoff/pending``.
       Front end PASS, 55.3% (52.1% placed).
   * - SLVT share
     - The same
     - PASS: lane 11.1% (13,796 of 124,314 cells), front end 4.1% (3,122 of
       76,287). The whole is not counted without the top.
   * - Placed instances
     - The same
     - FAIL: at least 573,543 without the top, 4.94 times 116,000. Listed
       in ``signoff/pending``.
   * - Channels
     - 
     - FAIL: the top has no database
   * - M6 bands
     - The same databases. The abstracts were written from the placed
       databases by ``flow/common/abstract.tcl`` outside the build.
     - No M6 shape in a band at either level, and both abstracts pass (lane
       31 bands and 62 straps open, front end 43 and 86). The routed item
       fails at both levels, since neither is routed yet.
   * - IR split
     - 
     - FAIL: no sign-off run has reached the ir check

Limits of the benches
---------------------

The benches judge the ports only, so note the following.

* ``WORDS`` read while it counts is checked against a window: at most the
  words that left before the edge on which the read address was accepted,
  and at least those that left 8 cycles earlier. The interface specification
  names the edge but not how far a transfer at the port is behind it.
* Register writes are taken to be visible to a beat once their B response
  has arrived.
* ``s_axis_tready`` is not checked to be low while filled vectors are
  inserted, nor to fall within a set time under output back-pressure. The
  ``stall`` run only reports whether it fell.
* ``s_axis_tready`` is checked to stay high only up to the second beat
  after a core reset. Later, the ports do not show how many beats the input
  buffer holds, so a ready that falls too early there is caught only if it
  changes a word or raises ``FIGURE vector_cycles`` above its bound.
* A register write that lands on the same edge as a first column, and a
  first column that arrives during a control reset, are not tested.
* The reset sweep places each reset in the cycles of a write. Reads in
  flight are cut by the mid-traffic resets only.
* The lane bench checks no ready level during reset, because the lane's own
  ports have no reset table.
* The four-state check judges the control outputs only, on one short case.
  Data outputs (``m_axis_tdata``, ``s_axil_rdata``) may be X while their
  valid is low, and are not judged.
* The scan shift simulation checks shifting only. Capture, with
  ``scan_en`` low for a cycle, is not simulated, because the ``D`` inputs
  are tied low. It runs without delays, so it proves the chains' order,
  inversions, scan enables and clock gates, and not their timing.
* Sign-off's comparison of the routed lane with its RTL rests partly on
  random cycles. The flow's synthesis merges flops that load the same value
  (``root_head`` with ``root_look``, ``odds_due`` with ``forming_late``,
  equal low bits of the odd multiples, sign copies of the top path field,
  bit 0 of each 3x value with the 1x bit) and ties off flops that only ever
  load a 1 (``root_head[62]``, ``root_head[38]``,
  ``repair_h1_magnitude[0]``). Sign-off's RTL reader keeps them, so they
  are listed under ``[[retimed]]``, and 2,654 of 39,868 compare points
  rest on 20,000 random cycles. Three registers behind them
  (``u_builder_a.s2_abs1[19]``, ``u_builder_b.s2_abs1[18]``,
  ``u_engine_b.job_magnitude[18]``) never changed in those cycles, so
  their next state is not compared at all. Keeping one flop per copy in
  the RTL (or ``keep`` on every copy) would let the check prove them, and
  needs a rebuild of the lane.
