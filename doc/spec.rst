Ratline-MIMO implementation plan
================================

Ratline-MIMO is the 4x4 K-best MIMO detector of a Wi-Fi 7 access-point
baseband, one instance per 80 MHz segment. It runs a sorted QR per tone,
searches the real-valued tree of up to four streams on four identical lanes,
and returns 32 six-bit max-log LLRs per tone. It is built in ASAP7 with
OpenROAD-flow-scripts. Revision A0 is signed off at 1.08 GHz (925 ps), and
revision B0 reaches 1.125 GHz (889 ps) by timing ECO on A0's routed databases.

The ports, registers and stream formats are in the interface specification,
and the arithmetic in the datapath specification. This page gives the
hierarchy, the units and their pipelines, the memories, the clocks, the
floorplan and the budgets derived from them.

Hierarchy
---------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Hardened
   * - Top
     - ``ratline``
     - 1
     - top level
   * - Front end
     - ``frontend``
     - ``u_frontend``
     - yes
   * - Lane
     - ``lane``
     - ``u_lane0`` to ``u_lane3``
     - yes, placed four times

The lane's size parameter ``K`` is a package constant (``ratline_pkg::K``),
so every lane instance is the same hardened block.

Data flow
---------

Samples enter the front end on the west. The front end sends one settings
word and then one R word per tone on the R bus, and one vector word per
received vector on the vector bus. The top steers tone ``t`` to lane
``t mod 4``. Each lane stores its R words, searches each vector, and returns
one LLR word per vector. The top merges the lanes' words back into tone order
and sends them out on the east.

Partition ports
---------------

Every partition input and output is registered next to its pin, the scan
ports aside. Each partition has ``clk``, a synchronous active-low ``rst_n``
driven from a register of the top, ``scan_en``, and ``scan_in`` and
``scan_out`` of 8 bits.

Front end:

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Use
   * - ``in_data``, ``in_user``, ``in_last``
     - 128, 2, 1
     - in
     - Input beat, as on ``s_axis``
   * - ``in_valid``, ``in_ready``
     - 1
     - in, out
     - 
   * - ``cfg_nss_m1``, ``cfg_mod``, ``cfg_scale``, ``cfg_tones_m4``
     - 2, 8, 12, 8
     - in
     - Register fields as they stood at the beat's handshake on ``s_axis``, copied at each PPDU's first column
   * - ``r_data``, ``r_setting``
     - 192, 1
     - out
     - R word, or settings word when ``r_setting`` is high
   * - ``r_valid``, ``r_ready``
     - 1
     - out, in
     - 
   * - ``v_data``, ``v_first``, ``v_last``
     - 128, 1, 1
     - out
     - Vector word. ``v_first`` on the first vector of a PPDU, ``v_last`` on the last vector of a data symbol.
   * - ``v_valid``, ``v_ready``
     - 1
     - out, in
     - 
   * - ``ev_ppdu``, ``ev_error``, ``busy``
     - 1
     - out
     - One-cycle pulses for the counters ``PPDUS`` and ``ERRORS``, and the input stage's share of ``BUSY``

Lane:

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Use
   * - ``r_data``, ``r_setting``
     - 192, 1
     - in
     - Settings word, then the lane's R words in tone order
   * - ``r_valid``, ``r_ready``
     - 1
     - in, out
     - 
   * - ``v_data``, ``v_first``, ``v_last``
     - 128, 1, 1
     - in
     - Vector word and its flags
   * - ``v_valid``, ``v_ready``
     - 1
     - in, out
     - 
   * - ``llr_data``, ``llr_first``, ``llr_last``
     - 192, 1, 1
     - out
     - LLR word and the flags of its vector
   * - ``llr_valid``, ``llr_ready``
     - 1
     - out, in
     - 

A lane writes the R words that follow a settings word to addresses 0, 1, 2
and so on of its R memory. A vector word reads the address in its bits 127
to 120.

Front end
---------

**Input stage.** It applies the input rules of the interface specification,
copies the settings at each PPDU's first column, and counts tones and
symbols. It passes each tone's four columns to the QR and each vector to the
vector buffer, together with a first-of-PPDU flag and the PPDU's
``TONES_M4`` in spare bits of the buffer word. A new PPDU's first column
waits until the QR has taken every column of the previous preamble, so that
the QR always works with the settings copy of its own PPDU.

**Sort.** The column norms are summed as the columns arrive, and the order
is fixed once the fourth column is in.

**QR engine.** It takes one tone every 12 cycles or faster and performs the
sixteen CORDIC angles of the datapath specification, from vectoring
micro-rotations that decide the directions and rotation micro-rotations that
apply them. It writes the angle word and sends the R word. The R word is
scaled by each column's constellation amplitude after the last angle.

**Angle memory.** Four ``fakeram_256x128`` macros. Tone ``t`` is at bank
``t mod 4``, address ``t div 4``. The rotator's reads have priority, and a QR
write that meets a read waits a cycle. The QR writes tone ``t`` of a PPDU
only when the rotator has read every vector of earlier PPDUs, or, once the
rotator has started the last data symbol before this PPDU, when it has passed
tone ``t`` of that symbol.

**Vector buffer.** Four ``fakeram_256x128`` macros forming a 1024-entry FIFO.
Entry ``n`` is at bank ``n mod 4``, address ``(n div 4) mod 256``. Because
``T`` is a multiple of 4, tone ``t`` is always in bank ``t mod 4``. The
rotator's reads have priority, and the input stalls for a cycle when it meets
one.

**Rotator.** It reads a vector once the angle word of its tone is written for
its PPDU and that tone's R word has been accepted at the ``r_`` port, applies
the sixteen angles, and sends the vector word. It sustains one vector every 6
cycles, faster than the lanes' one every ``K`` for ``K >= 8``. It sends a
PPDU's settings word only after every vector of earlier PPDUs has left at the
``v_`` port.

**Outputs.** The R bus carries the settings word and then the R words in
tone order. The vector bus carries vector words in tone order.

Lane
----

**R memory.** One ``fakeram_256x128`` (R word bits 127 to 0) and one
``fakeram_256x64`` (bits 191 to 128) at the same address. A write has
priority over a read, and the read follows a cycle later.

**Vector set-up.** The vector word and its R word are registered, and the
level count of each position is loaded from the settings. Engine A takes the R
word and the level counts with the root, engine B takes them from engine A,
and each engine forms a layer's constants from them (``layer_consts``: the
layer's entries of ``G``, its diagonal and level count) as it loads the layer.
The set-up itself slices the root's first child at layer 8 and that child's
own first child at layer 7, which engine A takes with the root. Both layers
are of position 3, so one diagonal serves both slicings. It is registered two
cycles ahead of the first slicing, and its odd multiples a cycle ahead. The
magnitude and the other constants of each slicing are registered a cycle ahead
of it. Each slicing takes its two slicer stages in consecutive cycles, and the
two slicings overlap by a cycle. The set-up's state register has 4 bits.

.. list-table::
   :header-rows: 1

   * - State
     - Work
     - Next
   * - ``IDLE``
     - ``v_ready`` is high. The vector word is registered as it is taken.
     - ``READ`` when a vector is taken
   * - ``READ``
     - Requests the R memory read at the vector's address
     - ``WAIT`` on the grant
   * - ``WAIT``
     - Waits for the R word, and loads the level counts when it comes
     - ``FORM`` when the word is valid
   * - ``FORM``
     - Registers the diagonal of position 3
     - ``PREP``
   * - ``PREP``
     - Registers the odd multiples, and layer 8's magnitude, sign and
       constants
     - ``ROOT``
   * - ``ROOT``
     - Level stage of layer 8. Registers layer 7's magnitude, sign and
       constants.
     - ``FIRST``
   * - ``FIRST``
     - Metric stage of layer 8 from metric 0, and level stage of layer 7
     - ``CHILD``
   * - ``CHILD``
     - Metric stage of layer 7 from the layer-8 child's metric. Registers
       the root's look-ahead and its head child.
     - ``READY``
   * - ``READY``
     - ``ready`` to engine A
     - ``HELD`` on ``start``
   * - ``HELD``
     - Holds the vector until engine A releases it, then raises ``v_ready``
     - ``IDLE`` on ``release_vector``

**Engines.** Engine A searches layers 8 to 5 and engine B layers 4 to 1.
Each spends exactly ``K`` cycles on a layer, with no bubble between layers,
and the two engines work on consecutive vectors. An engine has ``K`` slots.
Every cycle its selection loop compares the ``K`` slots' head metrics all
against all, takes the winner (lowest index on equal metrics) as the cycle's
survivor, and advances the winner's slot to its next Schnorr-Euchner child.
Survivor ``k`` of a layer is written into slot ``k`` of the next layer's
register set, so the next layer starts in the cycle after the last survivor.

The loop must close in one cycle, so everything that does not depend on the
cycle's winner is prepared a win ahead. Each slot holds its head child and
its next child, each with its metric, symbol and the first child that the
path would have at the next layer (the look-ahead), and the two run states
from which the child after next is formed. On a win the head takes the next
child and the next child takes the better run's front.

A child is formed in the cycle after its slot wins. Both runs' next children
are formed at once, with their metrics and the residuals that their
look-aheads need, and the run to take picks one of them. The look-ahead is
sliced in the following cycle into a register and written to the child a cycle
later. A child can win while its look-ahead is being sliced or before it is
written, and the survivor then takes the look-ahead from the slicer's
register. When the last winner of a layer is such a child, the next layer's
last slot takes its first child from that register in the layer's first
cycle, in the compare as well as in the slot's record. The look-aheads of
each survivor's first two children at the next layer are sliced as the
survivor is built into the next layer's record, and they too are written from
registers a cycle after their slicing.

The last slot's first child can also win the first cycle of a layer before
its own look-ahead exists. That survivor goes to slot 0 of the next layer,
and the builder completes its record with a repair unit of its own, because
the builder's stages are busy with the survivors that follow. The repair
takes five steps, with its own pair of slicer stages (see Slicer below),
and at ``K = 8`` its last write comes two cycles before the next layer
starts.

.. list-table::
   :header-rows: 1

   * - Step
     - Repair work
   * - 1
     - Registers the late look-ahead and its negated distance as they arrive
   * - 2
     - Forms the first two children from the registered look-ahead and writes
       them to the record, and forms the first child's residual
   * - 3
     - Level stage for the first child's look-ahead, and the second child's
       residual
   * - 4
     - Metric stage for the first child's look-ahead, which is written to
       the head, and level stage for the second child's
   * - 5
     - Metric stage for the second child's look-ahead, which is written to
       the next child

Every add and compare on these paths is a parallel-prefix carry tree
(``prefix_adder``), and sums of three or more terms are first reduced to two
by carry-save stages, because a ripple carry of 18 to 21 bits does not fit
in a cycle next to the muxes around it. The tree is Kogge and Stone's: at
each level every bit joins the bit a span below it, the span doubling from
one level to the next. Every node drives two others at most, so no level
waits on a long net.

Engine A's survivors of layer 5 feed builder B, and its other survivors
builder A, so the selects between the two engines' survivor outputs reach
several hundred bits. These selects come straight from flops: the stream
flags and the LLR unit's enable are registered from the schedule a cycle
ahead, the A-to-B select is kept in 12 copies, one for each group of
builder B's inputs, and the source of a survivor's look-ahead (its head,
the slicer's register or one of the builder's early registers) is decoded
into one-hot select flops before the survivor register. The copies carry
``keep``, since synthesis merges equal registers. Decoded after the
survivor register, these selects left placement at -83.1 ps.

Every path carries the partial residuals of the layers below it. When a
survivor enters the next layer's slot, the residuals of the layers below that
layer are updated by shift and add from its symbol. Products of a matrix
entry and a symbol (an odd integer up to 15) use a shift-and-add table
prepared per vector.

**Slicer.** A slicing gives the first child that a path will have at the
next layer (its look-ahead) from the path's magnitude ``m``, sign and metric.
It has two stages, each a module of its own.

.. list-table::
   :header-rows: 1

   * - Stage
     - Module
     - Work
   * - Level
     - ``child_level``
     - Compares ``m`` with the thresholds ``2kr`` for ``k`` from 1 to
       ``M/2 - 1``, gives the level ``u``, and picks the odd multiple
       ``(2u+1)r`` by the top edge of the compares' thermometer code
   * - Metric
     - ``child_metric``
     - Forms the distance and the child's metric on both sides of the odd
       multiple, selects by the distance's sign, and clamps the distance at
       32767

``child_slicer`` joins the two stages in one cycle. In the repair unit and
the root's set-up, a register between the stages holds the level and the odd
multiple with the magnitude and the sign.

.. list-table::
   :header-rows: 1

   * - Place
     - Stages
   * - Engine, one slicer
     - Both in one cycle (``child_slicer``), from registered inputs into the
       look-ahead register
   * - Builder, two slicers for the first two children
     - Both in one cycle (``child_slicer``), into the look-ahead registers
   * - Builder's repair unit
     - Level stage, register, then metric stage in the next cycle. One pair
       of stages serves both children in turn.
   * - Root, in the vector set-up
     - Level stage, register, then metric stage in the next cycle. Layer 7's
       level stage runs in the same cycle as layer 8's metric stage.

The thresholds are even multiples of the diagonal ``r``. ``2r``, ``4r`` and
``8r`` are shifts of ``r``, and ``6r``, ``10r``, ``12r`` and ``14r`` shifts
of the odd multiples ``3r``, ``5r``, ``3r`` and ``7r``. The odd multiples
``3r`` to ``15r`` come from ``odd_multiples``, seven adders on shifted copies
of ``r``. Every slicer takes them from a register that is loaded a cycle
after the diagonal's own register, so that forming them stays off the path
that loads a layer's constants. The engine forms them in the cycle after it
loads a layer's constants, the builder from its first stage's diagonal for
the slicers of its second stage, and the set-up from the diagonal that it
registers a cycle ahead of them.

**LLR unit.** It takes engine B's layer 1 survivors as they leave, one per
cycle in metric order, multiplies each metric by ``SCALE``, and records for
each bit the first path whose bit differs from the first path's. After the
last survivor it forms the 32 LLRs.

**LLR FIFO.** Three words, then the registered ``llr_`` port.

Top
---

**Reset synchronisers.** ``rst_n`` is synchronised in the ``clk`` domain and
``rst_ctrl_n`` in the ``clk_ctrl`` domain, three flops each, in the spine.
The synchronised core reset is registered again to drive each partition's
``rst_n`` and the top's own logic, and reaches the ``clk_ctrl`` domain
through one more flop. The distribution and the merge strip each have their
own copy of that register, loaded from the same synchroniser stage, so that
no reset net crosses the die from the spine to the merge strip. The stream
ports close a cycle ahead of their logic: ``s_axis_tready`` and
``m_axis_tvalid`` also fall on the synchroniser's output, so no beat or word
is taken on the edge that clears what is behind it. The counters and the
busy flag enter reset four cycles after the registered core reset, once the
register port's readies have fallen, and leave it with that reset. In the
``clk_ctrl`` domain the port's readies and valids take the synchronised
control reset, and the registers and the port's held requests take it one
edge later.

**Registers.** The AXI4-Lite slave and the configuration registers are in the
``clk_ctrl`` domain. The counters are in the ``clk`` domain and are read
directly, since the two clocks are timed together.

**Input buffer.** The ``s_axis`` beat is registered at the pins, together
with the register fields (``CONFIG``, ``LLR_SCALE`` and ``TONES``) of the
same cycle, then held in one of three entries, which are written and read in
turn: a one-hot write slot names the entry for the next beat and a one-hot
read slot the oldest, which goes to the front end. A three-bit thermometer
counts the beats held. The front end's ``in_ready`` therefore reaches only
the read slot, the count and ``s_axis_tready``, never an entry's load or its
clock gate, which open on a beat's arrival alone. ``s_axis_tready`` is
registered and takes a beat only while at most one beat is held, or two with
none on its way from the pins, so an arriving beat always finds a free
entry. Beats leave in the order they came, and a beat that finds no older
one waiting reaches the front end in the cycle after it reaches the pin
register. The front end's ``cfg_`` ports take the fields of the entry at the
head, so a first column that waits in the buffer starts its PPDU with the
settings of its own handshake. The fields reach the pin register from the
``clk_ctrl`` domain in one core period.

**Distribution.** The R bus and the vector bus are each one register stage,
with a valid per lane. The R bus register is held in one copy per lane, so
that each copy can be placed at its lane's pins. The stage keeps four credits
per lane. A settings word goes to all four lanes, to each lane once every
credit of that lane is back and the vector stage holds nothing for it. R word
``t`` of a PPDU goes to lane ``t mod 4``. Vector ``t`` goes to lane
``t mod 4`` against a credit, and only once that lane has received the R word
of the vector's address in the current PPDU. A credit returns when the
lane's word leaves its merge register.

**Merge and output.** The merge strip holds one LLR word register per lane.
The output stage takes words from lanes 0, 1, 2, 3 in turn and registers them
on ``m_axis``. A skid register behind the port register holds a word that is
taken while the port stalls, and a word is taken only while the skid register
is empty. ``m_axis_tready`` therefore reaches only the port register, the
skid register's valid and the handshake flop that feeds ``WORDS``, and never
the credits, the merge registers or a clock gate. The skid register adds no
cycle to a word's path, and a word can still leave in every cycle while
``m_axis_tready`` is high. Four credits cover a lane's three-word FIFO and
its merge register, so the lane never holds a word that it cannot place.

**Counters and status.** ``PPDUS`` counts ``ev_ppdu``, ``ERRORS`` counts
``ev_error`` and ``WORDS`` counts output handshakes, each one a cycle after it
happens. ``BUSY`` is set while the input buffer, the front end or the
distribution holds a beat, a word or an open PPDU, while a credit is out, or
while ``m_axis_tvalid`` is high.

Clocks, resets and test
-----------------------

``clk`` is the core clock. ``clk_ctrl`` is half its rate, with rising edges
on every second rising edge of ``clk``, and the two are timed together as
related clocks. Their crossings are ordinary timed paths with one core
period. The chip must keep the skew between the ``clk`` and ``clk_ctrl``
pins within 20 ps either way, and the top's constraints add that skew to
the uncertainty of every crossing (implementation guide, section
Constraints). In scan shift both run at 100 MHz.

All flops have synchronous resets, since no ASAP7 scan flop has an
asynchronous one. Clock gates, SRAMs and synchronisers sit behind the wrapper
modules ``clock_gate``, ``sram_256x128``, ``sram_256x64`` and ``reset_sync``,
which instantiate the kit's cells. A clock gate's enable is the functional
enable or the domain's reset, because a synchronous reset needs an edge to
act. The gates of registers without a reset (the merge registers, the skid
and port data and the copies of the R bus) take the functional enable alone.
Every gate's test enable is ``scan_en``.

Each level has eight scan chains. At the top a chain enters the front end
straight from its ``scan_in`` pin, as the RTL connects it, runs through
lanes 0 to 3, and then through the top's own flops of its height band: from
lane 3's ``scan_out`` pins westward through the lower half of the band and
back eastward through the upper half to its ``scan_out`` pin on the east
edge. Chain 7, the northmost, passes through the ``clk_ctrl`` flops at the
west end of its band, between two lockup latches. ``scan_en``, ``scan_in``
and ``scan_out`` are buffered from their pins and never registered. No chain
ends on a synchroniser's first stage.

The tester changes ``scan_en`` only between shift cycles at 100 MHz, and
leaves at least one 10 ns period between a change and the next clock edge.
``scan_en`` therefore has ten core periods to settle, which the flow's
constraints rely on.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Where
     - Use
     - Size (um)
   * - ``fakeram_256x128``
     - 4
     - front end
     - Angle words, one per tone
     - 16.72 x 84.0
   * - ``fakeram_256x128``
     - 4
     - front end
     - Vector buffer, one symbol
     - 16.72 x 84.0
   * - ``fakeram_256x128``
     - 1 per lane
     - lane
     - R word bits 127 to 0
     - 16.72 x 84.0
   * - ``fakeram_256x64``
     - 1 per lane
     - lane
     - R word bits 191 to 128
     - 16.72 x 42.0

Every SRAM input is driven from a register and every output is registered
before use. The macros' timing rests on a typical-only view with a 10%
derate, so figures that depend on them are estimates. The kit's simulation
model ORs a write into the old word, so simulation uses the project's own
model in ``sim/``.

Size and the choice of K
------------------------

The lane's cells grow with ``K`` (slots, staging and survivor registers) and
with ``K`` squared (the all-pairs comparators). At the first synthesis
(Yosys, ASAP7 LVT at SS, flat, SRAMs as black boxes) the lane had 65,743
cells and 15,271 flops at ``K = 10``, and 58,989 cells and 12,839 flops at
``K = 8``. Every ``K`` from 8 to 14 therefore lies far above the
requirements' estimate of 21,000, and ``K = 8`` is the nearest to it.
``K`` is 8. The most area goes into the slot register sets, which hold a
head and a next child with their look-aheads and the parent path, and into
the staging registers that prepare the next layer's slots.

At ``K = 8`` a lane takes one vector every 32 cycles, and the detector one
every 8 cycles (135 M vectors/s at 1.08 GHz, against 72 M needed). The
lane's worst latency in the lane bench is 81 cycles at ``K = 8``, within the
bound of ``8K + 40`` (104 cycles). The rotator's one vector every 6 cycles
stays faster than the lanes at this ``K``.

The requirements' sizes are estimates, and the front end and the lane came
out about three times larger. The planned sizes are therefore corrected to
the counts at ``K = 8``: sign-off's size check counted 72,742 logic cells in
the lane (slicer-split RTL), and the first synthesis 63,783 cells in the
front end and 4,674 of the top's own. The front end's ten pipelined CORDIC
units take about 41,000 of its cells, because the QR runs six units for one
tone every 12 cycles and the rotator four units for one vector every 6
cycles. The top stays at its estimate. The limits give each level a
``cells`` ceiling of twice its corrected estimate, and sign-off's size
check allows 1.5 times that ceiling on the synthesised netlist.

.. list-table::
   :header-rows: 1

   * - Level
     - Requirements' estimate
     - Planned logic cells
     - Planned routed cells
     - ``cells`` ceiling
   * - Lane
     - about 21,000
     - about 73,000
     - about 119,000, 28,000 of them buffers
     - 146,000
   * - Front end
     - about 23,000
     - about 64,000
     - about 70,000
     - 128,000
   * - Top, own cells
     - about 9,000
     - 9,000
     - about 15,000
     - 18,000
   * - Whole detector
     - about 116,000 placed instances
     - 
     - about 560,000 placed instances
     - 

The routed sizes are those of the levels built at the RTL freeze: the lane
had 119,367 cells with 27,878 buffers (run ``lane_route2``), the front end
70,050 cells (run ``frontend_route4``) and the top 15,178 cells of its own
(run ``clean_signoff``), 562,696 placed instances in all with the lane
counted four times. The whole detector is thus about 4.9 times the
requirements' estimate, which the plan records as a deviation.

Floorplan
---------

Each partition's outline is sized from its routed area at the RTL freeze,
cells, taps and macros, at the specified utilisation: 48% for the lane and
52% for the front end. Utilisation is that of the final routed database,
cells, taps and macros over the core, with filler and decap cells left out.
The implementation guide (section Floorplan) gives the arithmetic and the
placed utilisation that the checks at global placement use.

.. list-table::
   :header-rows: 1

   * - Partition
     - Area at freeze (um2)
     - Die (um)
     - Utilisation at the freeze area
     - Die area in the limits (um2)
   * - Lane
     - 17,275 (run ``lane_route2``)
     - 191.808 x 190.080
     - 48.5%
     - 35,300 to 38,400
   * - Front end
     - 21,731 (run ``frontend_route4``)
     - 168.912 x 253.440, 3:2 portrait
     - 51.9%
     - 41,100 to 44,400

The limits hold each partition's die area to its outline at the specified
utilisation plus or minus two points.

The top's outline follows from the partitions. From west to east it holds a
5 um port strip, the front end, a 20 um spine, the 2 x 2 lane array and a
12 um merge strip, with 8 um channels between neighbours and 8.262 um
between the two lane columns. The die is 641.952 x 403.200 um (run ``ratline_place2``), 1.59
times as wide as tall.

The requirements ask for a top about twice as wide as tall, so the ratio
of 1.6 is a deviation. The plan keeps the front end portrait, because a
landscape front end would bring the ratio to about 1.8 but leave about
58,000 um2 of the top empty above and below it (design review, row C5).
