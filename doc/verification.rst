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
   * - ``+test=cases +cases=nss1,qpsk2,nss3,mixed``
     - One, two and three streams, and every column order and norm tie with mixed modulations, each case after both resets.
     - R5, the column order of the datapath specification
   * - ``+test=cases +cases=qam256,errors``
     - Four streams of 256-QAM, then dropped beats, a symbol cut by ``tlast``, a PPDU closed in mid-symbol by the next first column, a preamble cut short and a scale change in flight, with ``ERRORS`` checked.
     - R2, the input rules of the interface specification
   * - ``+test=registers +cases=qpsk2 +seed=3``
     - Reset values, read and write of every field with reserved bits, all 16 byte-strobe patterns and random ones, unaligned addresses, writes to read-only registers, SLVERR on unmapped offsets (reads 0, writes nothing), address before data and data before address, read and write of one register together (the read returns the old value), held B and R responses with the next request waiting, writes and reads back to back on both channels, ``WORDS`` read while it counts, and register writes just after the last first column that must not reach that PPDU.
     - The register table and the requests that meet, of the interface specification
   * - ``+test=reset_core +cases=mixed +restart=restart +seed=4``
     - ``rst_n`` alone for 16 cycles in mid-traffic. A write accepted just before it has its B response held into the reset and must complete, a read issued during the reset must wait for its end and return ``WORDS`` = 0, a write is issued from the first cycle after, and a beat held from inside the reset must be taken within 5 cycles. The registers keep their values, the counters clear, and the restart case must then come out exactly.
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
   * - ``+test=latency +cases=nss1,nss3,back2back +lane=2``
     - One and three streams, and two PPDUs back to back with new settings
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

The lane's reset is synchronous and registered once inside the lane, so the
bench holds it for 12 cycles in mid-traffic: the top's minimum of 16 less
its three synchroniser flops and its own register.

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
* A register write that lands on the same edge as a first column, and a
  first column that arrives during a control reset, are not tested.
* The reset sweep places each reset in the cycles of a write. Reads in
  flight are cut by the mid-traffic resets only.
* The lane bench checks no ready level during reset, because the lane's own
  ports have no reset table.
