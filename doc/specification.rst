Barbertonite-PRACH specification
================================

Barbertonite-PRACH detects PRACH preambles for the 16 receive beams of the radio unit after removing
tones that carry narrowband interference. It is one flat hard macro, ``prach``, with a 1.5 GHz core
clock (``core_clk``) and a 200 MHz register clock (``reg_clk``). Bins enter on the west edge, are
summed over the 12 repetitions into a ping-pong buffer, screened tone by tone, correlated against up
to 64 Zadoff-Chu roots in ``LANES`` correlation lanes (two in this build), and searched for peaks.
Detections leave as 64-bit reports on the east edge. What is seen at the ports and registers is
given in the interface specification; this document describes how the block produces it.

Every number format and rounding point below is normative. The reference model in ``model/``
implements them bit for bit, and the RTL must match it.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - Ingest
     - ``ingest``
     - AXI4-Stream slave with a skid buffer. Checks the TUSER order, counts sequence errors, and
       passes in-order beats to the combiner.
   * - Combiner
     - ``combiner``
     - Coherent sum of the 12 repetitions into the fill half of the buffer, per-tone power sums and
       the long-term statistic in the statistics memory.
   * - Excision
     - ``excision``
     - The one-cycle threshold recursion, the mask and the kept count. Owns the mask memory.
   * - Coherent buffer
     - ``coherent_buffer``
     - The six buffer macros, their port selection and the clock gates of the two halves.
   * - Buffer reader
     - ``buffer_reader``
     - Reads the processed half and sends one tone entry and its mask bit per cycle to every lane.
   * - Lane (x ``LANES``)
     - ``lane``
     - Zadoff-Chu generator, complex multiply with zeroing, 256-point IFFT, power and profile
       accumulation.
   * - Detector
     - ``detector``
     - Threshold scaling, window search, report FIFO and the report output stage.
   * - Sequencer
     - ``sequencer``
     - Half states, configuration snapshots, rounds, frames, the drain, ``lane_run`` and the gate
       enables.
   * - Registers
     - ``reg_port``, ``reg_file``
     - Request/acknowledge port on ``reg_clk``, the handshake into the core, and the register file.

Number formats and arithmetic
-----------------------------

All values are two's complement unless called unsigned. ``>>>`` is an arithmetic shift (a floor
division by a power of two) and ``>>`` a logical shift of an unsigned value. A rounded shift
``rnd(v, s)`` is ``(v + 2**(s-1)) >>> s``. No stage saturates: every width below holds the worst
case of its inputs.

Ingest and combiner
~~~~~~~~~~~~~~~~~~~

* A bin is ``I = tdata[15:0]`` and ``Q = tdata[31:16]``, 16 bits each.
* Coherent entry of beam ``b`` and tone ``t``: the sum of the bin over the 12 symbols, 20 bits for I
  and for Q (exact, since ``12 * 2**15 < 2**19``).
* Bin power: ``p = (I*I + Q*Q) >> 8``, 24 bits unsigned.
* Power sum of tone ``t``: the sum of ``p`` over all 12 symbols and 16 beams of the occasion,
  32 bits unsigned (``192 * 2**23 < 2**31``).
* Long-term statistic of tone ``t``: ``L = P`` for the first completed occasion after a core reset,
  and afterwards ``L' = L - (L >> a) + (P >> a)``, 32 bits unsigned, where ``a`` is the field
  ``stat_shift`` (0 to 7).
* Held statistic: an occasion whose configuration copy has ``stat_hold`` set, and which is not the
  first completed occasion after a core reset, leaves the statistic as it stands: ``L' = L`` for
  every tone. Its power sums, coherent sums, correlation and reports are formed as for any other
  occasion. While no occasion has completed since the core reset, ``stat_hold`` has no effect, so
  the first completed occasion always writes ``L = P`` and excision never reads a statistic that
  has not been written.
* Held pass: an excision pass is held when its occasion holds the statistic by the rule above.
  Each completed excision pass records whether it was held, and ``LAST_EXCISION.held`` reports it
  with the pass's kept count, occasion number and mask slot (interface specification, section
  Register port). A core reset clears it; an abandoned occasion leaves it as it stands.

Excision
~~~~~~~~

The tones of an occasion are screened in order 0 to 138 with its new statistic ``L'``:

* ``S = L'[31:8]``, 24 bits unsigned.
* The threshold ``M`` is 28 bits unsigned and starts each occasion at ``M_init``.
* Tone ``t`` is excised if ``S > (M << m)``, compared at full width, with ``m`` from 0 to 7.
* For a kept tone, ``M <= M - (M >> b) + (S >> b)`` with ``b`` from 0 to 7, and the kept count rises
  by one. Because ``S < 2**24``, ``M`` never leaves 28 bits.
* The mask bit of an excised tone is 1. The kept count is 0 to 139.

Correlation
~~~~~~~~~~~

Root ``r`` (0 to root count - 1) uses the sequence index ``u = root_base + r``, less 138 if that
exceeds 138, so ``u`` is 1 to 138. The conjugate root of tone ``k`` is
``exp(+j*pi*u*k*(k+1)/139)``. It is taken from a table of 139 phases: with
``phi(k) = u*k*(k+1)/2 mod 139``, the coefficient is ``(ZC_C[phi], ZC_S[phi])`` where
``ZC_C[n] = floor(32767*cos(2*pi*n/139) + 0.5)`` and ``ZC_S[n] = floor(32767*sin(2*pi*n/139) + 0.5)``.
In hardware ``phi`` is advanced by ``phi(k+1) = phi(k) + d(k)`` and ``d(k+1) = d(k) + u``, both
modulo 139, from ``phi(0) = 0`` and ``d(0) = u``.

For an entry ``e`` the product is ``y_re = e_I*C - e_Q*S`` and ``y_im = e_I*S + e_Q*C`` (37 bits),
and the IFFT input is ``x = rnd(y, 7)``, 30 bits. An excised tone, and every input position from
139 to 255, gives ``x = 0``.

IFFT
~~~~

The IFFT computes ``X[k] = sum over n of x[n] * exp(+j*2*pi*n*k/256)`` as a radix-2 squared
decimation-in-frequency transform, natural order in and bit-reversed order out. The array ``a``
(256 complex values, stream order) starts as ``x`` and passes through four groups, ``q`` = 64,
16, 4 and 1. In each group, for every block of ``4q`` elements at ``base`` and every ``n`` from 0 to
``q-1``, with ``x_i = a[base + n + i*q]``:

* first butterfly (a delay of ``2q``): ``t0 = x0 + x2``, ``t2 = x0 - x2``, ``t1 = x1 + x3``,
  ``t3 = x1 - x3``;
* second butterfly (a delay of ``q``): ``a[base+n] = t0 + t1``, ``a[base+n+q] = t0 - t1``,
  ``a[base+n+2q] = t2 + j*t3``, ``a[base+n+3q] = t2 - j*t3``.

After groups 1 to 3 (the stages with delays 64, 16 and 4) every element ``a[i]`` is multiplied by
``W**e`` with ``W = exp(+j*2*pi/256)`` and ``e = (i mod q) * K[(i / q) mod 4] * (64 / q)``, where
``K = [0, 2, 1, 3]``. The coefficient is ``(TW_C[e], TW_S[e])`` with
``TW_C[e] = floor(32767*cos(2*pi*e/256) + 0.5)`` and ``TW_S[e]`` likewise with sine, and the
product ``(a_re*C - a_im*S, a_re*S + a_im*C)`` is rounded by ``rnd(., 25)`` after group 1 and by
``rnd(., 15)`` after groups 2 and 3. A zero exponent is multiplied like any other.

.. list-table:: IFFT widths (bits of I and of Q)
   :header-rows: 1

   * - Point
     - Width
     - Storage
   * - Input ``x``
     - 30
     -
   * - After delay 128 and 64 stages
     - 31, 32
     - ``fakeregfile_128x64``, ``fakeregfile_64x64`` (32 + 32)
   * - After the first twiddle
     - 22
     -
   * - After delay 32 and 16 stages
     - 23, 24
     - ``fakeregfile_32x46`` (23 + 23), flip-flops
   * - After the second twiddle
     - 24
     -
   * - After delay 8 and 4 stages
     - 25, 26
     - flip-flops
   * - After the third twiddle
     - 26
     -
   * - Output after delay 2 and 1 stages
     - 27, 28
     - flip-flops

Output position ``p`` holds ``X[bitrev8(p)]``.

Power and profile
~~~~~~~~~~~~~~~~~

* ``X' = rnd(X, 12)``, 17 bits for I and Q.
* Point power ``w = (X'_I*X'_I + X'_Q*X'_Q) >> 5``, 27 bits unsigned.
* Profile point ``k`` of a root is the sum of ``w`` over the 16 beams, 32 bits unsigned.

Detector
~~~~~~~~

* The threshold of an occasion is ``T = THR * K``, 32 bits unsigned, where ``THR`` is the 24-bit
  field ``threshold`` and ``K`` the occasion's kept count.
* The profile of each root is cut into windows of ``2**w`` points, ``w`` = 3 to 8 (field
  ``window_log``), so window ``v`` holds points ``v*2**w`` to ``(v+1)*2**w - 1``.
* The peak of a window is its largest point, the lowest index among equal ones. A window whose peak
  is greater than ``T`` gives one detection report with the root, the window, the peak's offset in
  the window (the timing advance) and the peak value (the metric).
* With ``K = 0`` the profile is zero and no window can exceed ``T = 0``.

Memories
--------

No SRAM is trusted after reset. Every accumulation writes its first term instead of adding it, and
no read that feeds a result reaches a word that has not been written since the reset.

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Organisation
   * - Coherent buffer
     - ``fakeram_256x128`` x 6
     - Two halves of three banks. Bank ``j`` of a half holds tones ``9g+3j`` to ``9g+3j+2`` of beam
       ``b`` at address ``16*b + g``, one 40-bit entry (I in the low 20 bits) in each of bits
       ``[39:0]``, ``[79:40]`` and ``[119:80]``. Bits ``[127:120]`` are written as zero.
   * - Statistics
     - ``fakeram_256x128``
     - Four 32-bit fields a word, tone ``t`` in field ``t mod 4`` (field 0 in bits ``[31:0]``).
       Power sums at words 0 to 34, long-term statistic region 0 at words 64 to 98 and region 1 at
       128 to 162.
   * - Masks and kept counts
     - ``fakeram7_64x28``
     - Slot ``s`` (the buffer half) at words ``8*s`` to ``8*s+5``. Word ``i`` (0 to 4) holds the
       mask bits of tones ``28*i`` to ``28*i+27`` in bit order (bit 27 of word 4 is zero). Word 5
       holds the kept count in bits ``[7:0]``.
   * - IFFT delays
     - ``fakeregfile_128x64``, ``fakeregfile_64x64``, ``fakeregfile_32x46``, one each a lane
     - One read and one write every cycle that the lane runs, I in the low half of the word.
   * - Delay profile
     - ``fakeram_256x64``, one a lane
     - Two halves of 128 words, half ``h`` at addresses ``128*h`` to ``128*h+127``. Word ``i`` holds
       point ``i`` in bits ``[31:0]`` and point ``i+128`` in bits ``[63:32]``.

Every macro has its own behavioural model in ``rtl/models``: a read returns the old data, also when
a write to the same address shares the cycle, the read data holds until the next read, and a write
replaces the word.

Port schedules
~~~~~~~~~~~~~~

* The combiner reads the three bank words of a group when the group's first tone arrives and writes
  them back once the group's last tone is added, so each bank sees one read and one write per nine
  beats (four in the last group of a beam). Repetition 0 writes without reading.
* Power sums take one read and one write per four beats. Symbol 0 of beam 0 writes without reading.
* In the last beam of symbol 11 the statistic pass reads the power sum and the current long-term
  region and writes only the spare long-term region, three accesses per four beats. It hands each
  tone's new statistic to the excision unit. The next occasion writes its power sums afresh.
* The profile is read on even and written on odd output positions. Output position ``2i`` and
  ``2i+1`` carry points ``bitrev8(2i)`` and ``bitrev8(2i)+128``, the two points of one word, so one
  read and one write per word suffice. Beam 0 only writes, and its free even positions carry the
  detector's reads of the other half.

Long-term statistic regions
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The statistic pass always reads the current region and writes the spare one. The regions swap, and
the first-occasion flag clears, only when the occasion's last beat is accepted in order. An occasion
that is abandoned, even in its last beam, therefore leaves no trace in the statistic.

An occasion that holds the statistic (section Held statistic above: ``stat_hold`` in its copy and
the first-occasion flag clear when its last beam starts) still reads the current region and hands
``L' = L`` to the excision unit, but writes neither region, and its last beat clears the
first-occasion flag without swapping the regions. No region's content changes, so the next occasion
blends from the same ``L``. The combiner takes the flag's state with the rest of the pass's state at
tone 0 of the last beam; the flag cannot change between then and the occasion's last beat.

The register file takes ``LAST_EXCISION.held`` from the combiner's hold state of the pass in the
cycle in which the excision unit reports the pass complete, together with the pass's other
fields. That state is set at tone 0 of the last beam and stands until tone 0 of the next
occasion's last beam, at least 26,000 beats later, so it is always the completing pass's own. An
abandoned pass reports no completion, and the next occasion sets the state afresh before its own
pass can complete.

Occasion schedule
-----------------

An occasion arrives as 26,688 beats in the order symbol 0 to 11, beam 0 to 15 within a symbol, and
tone 0 to 138 within a beam. The ingest order rules and what happens on a break are given in the
interface specification.

Halves
~~~~~~

Each buffer half is empty, filling, complete or processing. The combiner fills the half that the
sequencer offers. The first occasion after a core reset fills half 0. When the ingest queues an
occasion's first beat, in the core cycle after the port accepted it, the sequencer copies every
register field that affects results, and the half's configuration snapshot takes that copy,
together with the occasion number, when the combiner starts the fill. The first beat can wait for
a half for up to a whole occasion's processing, and the copy waits with it. One copy serves every
first beat that can wait in the ingest pipeline, since that pipeline holds at most five beats and
a later first beat can reach it before an earlier one starts its fill only when the earlier
occasion was broken within them. An abandoned occasion returns its half to empty, and the next occasion fills the same half. After the
last beat is accepted the sequencer offers the other half, and the half becomes complete when its
excision pass ends, with the kept count and final threshold added to its snapshot. The sequencer
processes complete halves in the order in which they were filled, and a half is empty again after
the buffer reader has read its last frame.

Rounds and frames
~~~~~~~~~~~~~~~~~

A frame is 256 cycles for one beam of one root. The buffer reader sends tones 0 to 138 in cycles 0
to 138 and the lanes fill the rest with zeros. All lanes run in lockstep on different roots of the
same beam, so one buffer read serves them all. Lane ``l`` takes roots ``l``, ``l + LANES`` and so
on, and a round of ``LANES`` roots takes 16 frames, beams 0 to 15. A lane whose root index is at or
above the root count idles through the round and reports nothing. An occasion takes
``ceil(root_count / LANES)`` rounds. At 64 roots and two lanes that is 32 rounds, 131,072 cycles.

Rounds write the two profile halves alternately, counted across occasions. The output side of a
lane runs ``LANE_LATENCY`` cycles behind its input side. A round's profile is complete when its
beam 15 has left the IFFT, and the detector reads it during the output side of the next frame that
writes beam 0 of another round, or during a drain frame. Each profile half has a flag that is set
when a round completes in it and cleared when the detector has read it, and the detector reads a
half only while its flag is set.

Drain
~~~~~

When the last round of an occasion has entered the lanes and no complete half waits, the sequencer
sends one drain frame, which writes nothing and whose output side carries the detector's reads,
and then empty frames until the drain frame has left the lanes and the last profile words have
returned. The sequencer stops only at a frame boundary, so with ``LANE_LATENCY`` of 275 the drain is
three frames (768 cycles). A complete half that arrives meanwhile starts at the next frame
boundary. When the next occasion is
ready in time the lanes run back to back and the last round is read during the next occasion's
first round.

Backpressure
~~~~~~~~~~~~

``lane_run`` advances every lane, the buffer reader, the sequencer's frame timing and the
detector's profile reader together. It is registered, and drops only when the report FIFO lacks
room for every report that the pipeline may still produce. A lane's clock gate is enabled while
``lane_run`` is high and the lane has a root in the current round or had one in the previous round,
or while a drain or the reset is active. A stalled pipeline keeps its state exactly, because every
macro read that it consumes is issued only when its capture cycle also runs. A stalled round holds
its buffer half, so the combiner cannot start the next occasion there and ``ing_tready`` falls. No
report and no bin is ever dropped.

The excision loop
-----------------

The recursion runs once per tone and cannot be pipelined. ``S`` enters from a register, and because
it is known a cycle ahead the compare ``S > (M << m)`` is computed as ``(S >> m) > M``, or equal with
a nonzero remainder, with ``S >> m`` and the remainder flag registered beforehand. ``b`` is static
during an occasion and is decoded beforehand into a registered one-hot select, so ``M >> b`` is one
AND-OR level. A 3:2 compressor and one carry-propagate adder form ``M - (M >> b) + (S >> b)``, and the
compare selects between ``M`` and the sum. ``M`` loads ``M_init`` in every idle cycle, so the loop
register has a three-way select (hold, update, load) whose load select is static. The loop is the
path group ``excision_loop`` from ``M`` to ``M``.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Function mode
     - Shift mode
     - Domain
   * - ``core_clk``
     - 1.5 GHz (666.667 ps)
     - 100 MHz
     - Everything but the register port
   * - ``reg_clk``
     - 200 MHz, asynchronous
     - 100 MHz
     - ``reg_port``

The 1.6 GHz grade (release 1.3, sign-off configuration ``prach_1g6``) runs ``core_clk`` at
625 ps, with everything else in this specification unchanged. Its budgets and the changes that
close it are on its own page (Speed grade 1.6 GHz). The budgets below are those of 666.7 ps.

Each domain has an active-low reset. It asserts asynchronously in a three-stage ``reset_sync`` and
deasserts on the domain's clock. The synchronizer output feeds a two-stage pipelined reset tree,
and the registers behind it reset synchronously, so every flip-flop except the synchronizers and
the register port's request to the core, which the register reset synchronizer clears at once,
maps to a scan flop. Datapath registers have no reset. Every clock gate in front of registers with a
reset has its enable forced on while its part of the reset tree is active.

Floorplan
---------

The block is a 3:2 rectangle, wider than tall, and the data crosses it from west to east. Bins
enter on the west edge into a narrow column that holds the ingest unit, the combiner and the
excision unit. The coherent buffer forms a row along the north edge, the two lanes run east
through the south half, and the detector sends its reports out of the east edge.

Outline
~~~~~~~

We size the core from the synthesized netlist at 62% starting utilization, counting the LEF
area of the standard cells and of the 16 macros. The height is rounded up to whole rows
(0.27 um) and the width to whole sites (0.054 um) at 1.5 times the height. A margin of 1.08 um,
four rows, separates the core from the die edge on every side. Run R2 gave the outline below.

.. list-table:: Outline from run R2
   :header-rows: 1

   * - Item
     - Value
   * - Standard cells, LEF area
     - 12,202.3 um2
   * - Macros, LEF area
     - 12,557.9 um2
   * - Sum over 0.62
     - 39,935.8 um2
   * - Core height, 605 rows
     - 163.350 um
   * - Core width, 4,538 sites
     - 245.052 um
   * - Core area and starting utilization
     - 40,029.2 um2, 61.9%
   * - Die
     - 247.212 x 165.510 um

The die is 0.4% off 3:2 because of the margin, which the floorplan check accepts up to 1%.
Repair, the clock tree and the hold buffers then raise the utilization to 66.1% after
placement and 67.8% after the clock tree (runs R2 and R5).

Macro placement
~~~~~~~~~~~~~~~

Every fakeram has all its pins on its west edge, so a macro placed MY has them on the east
edge. The bottom edge of each macro goes onto the
M4 track pitch (0.048 um) and its pin edge onto the 0.144 um grid that the M3 and M5 tracks
share, so that wires and vias land on every pin.

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Count
     - Place
     - Orientation
   * - ``fakeram_256x128`` (statistics)
     - 16.72 x 84.0
     - 1
     - West end of the north row
     - MY
   * - ``fakeram_256x128`` (buffer)
     - 16.72 x 84.0
     - 6
     - North row, one pair for each bank
     - Half 0 MY, half 1 R0
   * - ``fakeram7_64x28``
     - 14.63 x 6.0
     - 1
     - Under the statistics memory, at the west edge
     - MY
   * - ``fakeregfile_128x64``, ``fakeregfile_64x64``, ``fakeregfile_32x46``
     - 8.36 x 33.6, 8.36 x 28.0, 6.08 x 16.8
     - 2 each
     - Along the outer edge of each lane strip
     - R0
   * - ``fakeram_256x64``
     - 16.72 x 42.0
     - 2
     - East column, lane 1 at the south edge and lane 0 above it
     - R0

The seven ``fakeram_256x128`` are 84 um tall, just over half the core height, so they fit only
as one row along the north edge. The statistics memory is at the west end, mirrored so that its
pins face the first channel, next to the combiner. The buffer banks follow in pairs. Half 0 of
a bank is mirrored and half 1 is not, so the two face a shared channel that holds their port
registers, and neighbouring pairs stand back to back with no gap. With four channels the row is
7 x 16.72 + 4 x 12.96 = 168.9 um long, 69% of the core width. That leaves about 76 um in the
north-east corner for the register port, the register file and the sequencer, above the
detector. Placement puts the buffer reader at the foot of the row (x 53 to 133 um in run R4),
and its broadcast runs west along the row to the lane heads. The mask memory is under the statistics memory, mirrored to face the
excision unit.

Under the row the south half is 79.2 um tall (run R2). Lane 0 takes its north strip and lane 1
its south strip, mirrored about their shared edge. Each strip runs from the west column (13% of
the core width) to the east column (the last 9%), 191 um in run R2. The three delay lines of a
lane stand along the strip's outer edge at 18%, 40% and 58% of the lane's length from its head,
in the order of the IFFT stages that use them. Lane 1's sit on the south edge. Lane 0's hang
under the buffer row with a channel of 8.64 um above them where that still clears lane 1's twin
by a channel. The ``fakeregfile_128x64`` is too tall for that (79.2 - 2 x 33.6 - 8.64 = 3.4 um),
so lane 0's copy goes flush under the row, moved east of any channel mouth because the port
registers in the channels need their way out.

Two ``fakeram_256x64`` with a channel between them (2 x 42 + 8.64 = 92.6 um) do not fit under
the row, so the profile memories stand in the east column beside the detector. Lane 1's is at
the south edge and lane 0's above it, rising past the south half, which is possible because the
buffer row ends well to the west.

.. list-table:: Channels, halos and reserves
   :header-rows: 1

   * - Item
     - Value
     - Reason
   * - Channel between facing macros or a macro and the core edge
     - 8.64 um, or flush
     - Room for the routes to the pins. The floorplan check takes 8 um
   * - Buffer row channel
     - 12.96 um
     - Port registers of two banks and their routes
   * - Halo around every macro
     - 1.08 um
     - No rows, taps or cells at the macro edge
   * - Pin reserve before each SRAM pin edge
     - 4.32 um deep at 40% density
     - Room for the hold buffers that the repair after the clock tree puts at the SRAM inputs,
       which need about 50 ps of hold. We expect up to 8,000 such buffers. The reserve holds
       in global placement only and is removed before legalization
   * - West column and east column
     - 13% and 9% of the core width
     - Ingest, combiner and excision, and the detector

Pins
~~~~

The pins are placed once more after a first global placement without them, so that each goes
where its logic lies, within the span below. Pins on the west and east edges are on M4 and pins on the
south edge on M5, at least two tracks apart.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Span
   * - ``ing_*``
     - West
     - From the south end of the core up to 2 um below the lowest macro at the west edge
   * - ``rpt_*``
     - East
     - The south half of the core height, beside the detector
   * - ``core_clk``
     - South
     - The middle of the edge
   * - ``core_rst_n``, ``scan_en``
     - South
     - 40% to 60% of the core width
   * - ``reg_*``, with ``reg_clk`` and ``reg_rst_n``
     - South
     - 70% to 99% of the core width, under the register port
   * - ``scan_in[i]``, ``scan_out[i]``
     - South
     - Slice ``i`` of 16 equal slices of the core width, under the chain's own flops

Note that the ingest span does not yet work as meant. The statistics and mask memories end up
slightly east of the core edge (10 to 80 nm) after the pin-edge snapping, so the flow finds no macro at
the edge and the ingest pins may spread up the whole west edge, beside both memories.

M7 bands
~~~~~~~~

The chip routes its own buses north to south over the block on M7 and takes a third of the
block's M7 for them. We give it north-south bands that run the full die height, at least four
of them and none wider than 21 um. Between two bands a VDD and a VSS strap on M7 join the M6
straps to the M8 mesh. With one wide band instead, M6 would have to carry the current sideways
under it, and that drop grows with the square of the band's width. The bands are spread evenly
over the part of the core east of 58% of its width, each at the east end of its share, so the
last band ends at the core's east edge. That keeps them off the lane heads and the buffer
reader, whose cells reach x 144 um.

The band width is a third of the die width over four bands, rounded up to the M7 pitch of
0.064 um, and the count rises above four only if that width passes 21 um. The chip sees the die,
so the share is taken of the die width.

.. list-table:: M7 bands from run R11 on (die coordinates)
   :header-rows: 1

   * - Band
     - West edge
     - Width
   * - 0
     - 148.528 um
     - 20.672 um
   * - 1
     - 174.298 um
     - 20.672 um
   * - 2
     - 200.068 um
     - 20.672 um
   * - 3
     - 225.838 um
     - 20.672 um

The four bands add up to 82.688 um, 33.4% of the die width (247.590 um). The block's M7 is
blocked in every band by a routing obstruction from the south to the north edge of the die. No
signal, strap or via stack of the block passes through it, which the own band check confirms on
the routed DEF. Signals never use M8 or M9.

RTL freeze
~~~~~~~~~~

The RTL was frozen after run R9, once the routed block passed the bench, equivalence and the
sign-off's timing checks in function mode, and the outline with it. The core is 245.430 x
163.620 um (4,545 sites by 606 rows), from 12,260.9 um2 of cells and 12,557.9 um2 of macros at
62% in a 3:2 outline, and the die is 247.590 x 165.780 um with a 1.08 um margin on every side.
``core_size`` in the floorplan settings holds these figures. From now on an RTL change needs a
reason from a report, a review finding or a failing test.

Power grid
----------

VDD and VSS run as followpin rails on M1 and M2, straps on M5 and M6, straps on M7 outside the
bands, and a mesh on M8 and M9, which carry no signals. The M9 straps are the block's power
pins. The grid was first drawn for 1.6 W/mm2, but the workload draws 162 mW at SS (sign-off run
S2), which is 4 W/mm2 over the core, and that grid dropped 25% of the supply. The grid below is
sized from a drop budget instead, layer by layer, from the current that each layer carries.

Currents
~~~~~~~~

At 0.63 V the 162 mW are 257 mA for each rail, 6.4 uA/um2 over the core on average, or 16 mA
for each bump site of 2,500 um2. The SRAMs draw 145 mA of it, more than half, at a few points,
and the standard cells the other 112 mA, 2.8 uA/um2 on average and about 1.6 times that over the
lanes. The SRAM currents below are the sign-off's Liberty power (the clock pins' energy) plus the
2 mW that the specification adds for each SRAM.

.. list-table::
   :header-rows: 1

   * - Load
     - Power (mW)
     - Current (mA)
   * - Each IFFT delay-line register file (6)
     - 9.4
     - 15
   * - Each profile memory (2)
     - 5.8
     - 9.2
   * - Mask memory
     - 6.2
     - 9.8
   * - Each buffer bank and the statistics memory (7)
     - 2.4
     - 3.8
   * - Standard cells
     - 70
     - 112

Drop budget
~~~~~~~~~~~

The 3% for each rail (18.9 mV at SS) is shared out as below. A standard cell sees the mesh, the
stack down to M6, the M6 and M5 straps and its own via stack and rails. An SRAM sees the same
mesh and stack, the M6 straps that lead to it, and its own feed in place of the cell rows.

.. list-table::
   :header-rows: 1

   * - Part of the path
     - Budget (mV)
     - Sized by
   * - Bump pad, M9 and M8 mesh
     - 5.0
     - Mesh sheet resistance in each direction of 0.401 x 6.4 / 2.0 = 1.28 ohm/sq. Fed by a pad of
       16 um (an equivalent radius of 9 um) in a cell of 50 um, a uniformly loaded sheet drops
       I x R / 2 pi x (ln(28 / 9) - 0.45) = 2.3 mV at 16 mA, and 3.7 mV at 26 mA where a bump
       also feeds delay lines. A delay line's 15 mA drawn at one point adds about 2 mV more.
   * - M8 down to M6 (vias and M7)
     - 1.0
     - Via arrays of 306 cuts (M8 to M9), 182 cuts (M7 to M8) and 49 cuts (M6 to M7). A
       crossing of M6 and M7 serves 5.4 x 5.4 um2, 0.3 mA over the lanes, so 0.05 mV.
   * - M6 straps
     - 5.5
     - Without M7 in the bands, M6 carries the current of a band half way across it (10.3 um),
       and east of the last band, which ends at the core edge, the whole way (23 um, fed from
       one side). At 0.70 ohm/um and 35 uA/um that is 1.3 mV and 6.4 mV. The profile memories
       sit under a band and send 9.2 mA over eight straps of each rail for up to 13 um, about
       5 mV. West of the bands M7 every 5.4 um leaves M6 spans of 2.7 um (0.2 mV), and one
       more pair ends 1.0 um short of the first band, over the last delay lines.
   * - M5 to M6 vias, M5 straps
     - 1.5
     - Arrays of 16 small cuts (0.74 ohm) where a 0.12 um M5 strap crosses M6, in place of the
       two wide cuts (5.9 ohm) of the first grid. An SRAM has at least eight such crossings.
   * - Via stacks M2 to M5 and the rails
     - 1.5
     - A stack at every crossing of an M5 strap and a row serves 5.4 um of one row, 15 uA, and
       the stack of 20 ohm drops 0.3 mV. The rails drop 0.3 mV between straps.
   * - SRAM feed (M4 rails to M5)
     - 4.0
     - M5 straps of 0.216 um every 1.08 um for each rail over each SRAM, so that no point of a
       0.096 um M4 rail (5.1 ohm/um) is more than 0.54 um from a strap, and two-cut M4 to M5
       vias (5.9 ohm) at every crossing. The sign-off lets an SRAM's current in at one point of
       each rail, so the straps next to that point carry most of it.
   * - Margin
     - 0.4
     - 

A standard cell's path is budgeted at 14.9 mV with the margin, and an SRAM's at 17.4 mV. The
budget spends the whole 3% on the block, so the chip's own drop above the bumps comes on top
(see the integration notes). The standard cells within the 3.24 um pin-edge clearance of an
SRAM are fed by rails that span up to 10.8 um between straps, and read up to 11 mV in the rails
(run R14), which their other parts leave room for.

Layers
~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width (um)
     - Spacing (um)
     - Pitch (um)
   * - M1, M2
     - Followpin rails
     - 0.018
     -
     - One row
   * - M5
     - Vertical straps
     - 0.12
     - 0.072
     - 5.4
   * - M6
     - Horizontal straps
     - 0.544
     - 0.096
     - 5.4
   * - M7
     - Vertical pairs west of the first band, and one pair in each gap between bands
     - 0.544
     - 0.544
     - 5.4 west of the bands
   * - M8
     - Horizontal mesh
     - 2.0
     - 1.2
     - 6.4
   * - M9
     - Vertical mesh and power pins
     - 2.0
     - 1.2
     - 6.4
   * - M5 over macros
     - Joins the macro's M4 rails to M6
     - 0.216
     - 0.072
     - 1.08

The layout rules bar widths that are even multiples of a layer's minimum width on M5 to M7, cap
M6 and M7 at 0.64 um and M8 and M9 at 2.0 um, and ask 1.0 um of space beside a wide M8 or M9
wire, which is where these widths and spacings come from. M7 straps end 1.0 um short of the
first band. Vias join every pair of adjacent grid layers. Above M6 the cut pitch is set (0.078 um
up to M8 and 0.114 um from M8 to M9), because the default via arrays there break the cut spacing
rule, and the wide two-cut M5 to M6 via is not used.

M7 signal usage was 9% at global route before the straps were added, so the straps take tracks
that signals did not need. M6 is the busiest signal layer above M4, and its wider straps take
25% of its tracks in place of 14%.

Within 3.24 um of every SRAM pin edge the M5 straps are cut and the grid vias from M2 up to M6
are removed, and the rails there reach the straps on either side. The router reaches the pins
of the register files by short jogs on M5 and M6 just in front of them, and the straps and the
via pads left it hundreds of spacing faults there.

Static IR drop
~~~~~~~~~~~~~~

Static IR drop is judged at SS with the figures below. The SRAM views carry only clock power, so
the 2 mW added for each SRAM is an estimate, and so is every IR figure that rests on it.

.. list-table::
   :header-rows: 1

   * - Assumption
     - Value
   * - Corner
     - SS, 0.63 V, 100 C
   * - Power of each SRAM
     - Its Liberty clock power and 2 mW
   * - Bumps
     - The chip's bumps at a 50 um pitch for each rail, the first VDD bump at (12.5, 12.5) um
       from the die's lower left corner and the first VSS bump at (37.5, 37.5) um, so 20 VDD
       and 15 VSS bumps land on the block
   * - Bump model
     - A 16 um square landing pad centred on each bump site, touching every M9 strap of its rail
       under it, with source points every 2 um along each such strap
   * - Limit for each rail
     - 3% of the supply, 18.9 mV

The drops of the block and of the chip above it add, so the 3% for each rail is shared between
the two levels. The source points are written from the final DEF by the script that makes the
sign-off's power sources, and the figures are in the runs table.

Clock tree, clock gating and scan
---------------------------------

The ``core_clk`` pin is at the middle of the south edge, and one tree drives every register and
all 22 macro clock pins (one on each fakeram and a read and a write clock on each register
file). The tree uses the LVT buffers ``BUFx4`` to ``BUFx16f``, with ``BUFx16f`` at the root,
clusters of at most 24 sinks and a skew target of 30 ps. The flow sets M5 parasitics for the
clock wire estimate before routing, and the clock is routed on M4 to M7.

The tree builder gives macro clock pins a shallow tree of their own, which would reach them
well before the registers. So before the tree is built we take every SRAM clock pin that shares
its net with registers off that net, and afterwards hang it on the leaf net of the nearest of
those registers. In run R5 that was 15 pins. The other 7 (the six buffer banks and the
statistics memory) are alone behind their clock gates, so the tree reaches them through the
gate.

``reg_clk`` has a small tree of its own near the register port. Port delays are taken against
the mean arrival of each built tree, so the insertion delay cancels at the ports and only the
spread of the port registers around the mean counts. Our clock check holds every sink of
``core_clk``, macro clock pins included, within 60 ps (see Barbertonite-PRACH checks of our own,
Clock skew bound).

.. list-table:: Clock trees in run R5 (SS, placement parasitics)
   :header-rows: 1

   * - Clock
     - Sinks
     - Buffers
     - Latency
     - Skew reported by the tree
   * - ``core_clk``
     - 15,617
     - 725
     - 247 to 262 ps
     - 14.7 ps
   * - ``reg_clk``
     - 94
     - 16
     - 108 to 110 ps
     -

The trunks are not yet routed with double spacing. The flow sets no wider rule for clock nets,
so they are routed with the default width and spacing.

Clock gates
~~~~~~~~~~~

Each gate is an ``ICGx2_ASAP7_75t_L`` behind the ``clock_gate`` wrapper, with its test enable on
``scan_en``, so every gate is open in shift mode. The gates of the lanes, the buffer halves and
the statistics memory have their enables forced on while their part of the reset tree is
active, because a synchronous reset behind a closed gate would never act.

The other gates stop register banks that hold their value most of the time. They were added
because the clock pins of these banks were among the largest register loads in the power report
of the workload run. Each is enabled by exactly the condition under which its bank loaded before,
so the bank loads in the same cycles, and none of these banks has a reset.

.. list-table::
   :header-rows: 1

   * - Gate
     - Stops
     - Enable
   * - ``g_lane[l].u_gate``
     - Lane ``l``
     - The lane has a root in this round or the previous one, or a drain runs, or lane reset
   * - ``u_buffer.g_half[h].u_gate``
     - The three banks of buffer half ``h``
     - A read or fill of the half, or buffer reset
   * - ``u_combiner.u_stats_gate``
     - The statistics memory
     - A statistics access, or combiner reset
   * - ``u_detector.u_fifo.g_entry[e].u_gate``
     - Report FIFO entry ``e`` (65 flops)
     - A push to entry ``e``
   * - ``u_reader.u_group_gate``
     - The group register of the buffer reader (360 flops)
     - A run cycle with a group capture pending
   * - ``u_combiner.g_capture[j].u_gate``
     - The read word of coherent buffer bank ``j`` (120 flops)
     - Bank ``j`` read data in the next cycle (``capture_flag[j]``)
   * - ``u_combiner.g_bank[b].g_entry[e].u_gate``
     - Coherent sum entry ``e`` of bank ``b`` (40 flops)
     - A sum for that entry, or the last tone (138) for an entry that the last group leaves unused
   * - ``u_combiner.u_ps_capture_gate``, ``u_lt_capture_gate``
     - The power sum and long-term read words (128 flops each)
     - Statistics memory read data for that word (``ps_capture_now``, ``lt_capture_now``)
   * - ``u_combiner.g_hold[f].u_ps_gate``, ``u_lt_gate``
     - Field ``f`` of the power sum and statistic holding registers (32 flops each)
     - A power sum or statistic for field ``f``
   * - ``u_combiner.u_write_data_gate``
     - The assembled statistics word and its address (136 flops)
     - The end of a power sum or statistic group
   * - ``u_combiner.u_stats_wdata_gate``
     - The statistics memory write data (128 flops)
     - A statistics write issued

Scan
~~~~

The RTL carries ``scan_en``, ``scan_in`` and ``scan_out`` with the outputs tied low, and the
flow builds the chains. After the power grid every ``DFFHQN`` is replaced by the ``SDFH`` of its
size and Vt (15,682 flops in run R2). Only the six stages of the two reset synchronizers and the
register port's request to the core (``u_reg_port.core_request``), whose flops have an
asynchronous set or clear, and the clock gates stay outside the chains.

After global placement the flops are cut into 16 slices of equal count from west to east, one
chain to a slice. A chain climbs north through the west half of its slice and comes back south
through the east half, so it starts and ends near its own pins. The three stages of each
``sync_bit`` stay together and in order, so no chain ends on a synchronizer's first stage.
Where a chain holds ``reg_clk`` flops they come first, followed by a lockup latch
(``DLLx1_ASAP7_75t_L``) clocked like the last of them, and then the ``core_clk`` flops. Run R2
gave chains of 980 and 981 flops with two lockup latches, in chains 8 and 9.

``scan_en`` drives every scan enable pin and every gate's test enable, and it is buffered by the
flow's electrical repair like any other high-fanout net. Function-mode timing leaves
``scan_en`` free in the flow, so that the shift paths also get hold repair at the core clock.
Shift mode runs both clocks at 100 MHz with 2.0 ns at every port.

Reset lengths
~~~~~~~~~~~~~

The minimum reset lengths of the interface specification (Resets) count one cycle for every
register stage that the reset passes. We count the synchronizer at its full depth although its
set is asynchronous, so that the length does not rely on the set acting before the first clock
edge.

.. list-table:: Minimum length of ``core_rst_n``
   :header-rows: 1

   * - Stage
     - Cycles
   * - ``reset_sync``, three stages
     - 3
   * - Reset tree, trunk and branch registers
     - 2
   * - Clock gate opened by the forced enable
     - 1
   * - Output stages (ingest skid buffer and the two-entry report stage)
     - 2
   * - Total
     - 8

``reg_rst_n`` takes the same count, with the handshake registers of the register port in place
of the gate and output stages.

Timing ECO
----------

Two ECO stages follow detailed routing, each on extracted parasitics. The hold ECO runs in a
session with FF alone, because the port budgets count from the mean clock arrival, which a
session with both corners takes at SS, and so reads input port hold up to 10 ps better than the
sign-off at FF. It repairs hold to 5 ps. The setup ECO then runs at SS and FF in both modes and
repairs setup to 28 ps, because the flow's extraction reads the excision loop about 5 ps worse
than the sign-off, and it mends the paths where hold buffers took setup slack. Only new and
resized cells move, and only their nets are routed again. In run R19 the hold ECO added 319
buffers and the setup ECO resized 18 cells, and the sign-off read setup +28.4 ps and hold
+9.2 ps.

Spare cells
-----------

Release 1.1 adds clusters of spare cells to the routed database, so that a later fix can be made
by changing metal alone. The ECO stage ``eco_spares`` follows the functional change, whose
database has no fill, and places the spares in free sites. No cell of the start moves, and the
spares connect only to nets of their own, every one named ``spare_*``. A cell is named by its
cluster's grid row and column and its role (``spare_r3c2_nand0``). The router may move the wires
of nearby nets while it routes the tie nets (226 start nets in run E2, five of them clock leaf
nets), so timing is taken again after the stage.

Grid
~~~~

A fix that takes a spare into a path adds a route from the net to the spare and one back. We
allow that detour 33 ps, 5% of the 666.7 ps period and about one gate delay at SS. An x1 driver
at SS adds 5.1 ps for each fF of load (``INVx1`` LVT, rising), and an M2 or M3 route carries a
mean 0.169 fF and 41.3 ohm per um (the platform's layer RC). A detour of two routes of length
``L`` then costs ``2 * (5.1 * 0.169 * L + 0.0413 * 0.169 * L**2 / 2)`` ps, which reaches 33 ps
at ``L`` = 18 um. Every logic cell must therefore lie within 18 um of Manhattan route from a
cluster.

A cluster stands at the centre of each cell of a grid over the core, and the farthest point of a
grid cell is one pitch from its centre. The pitch is at most 17 um, which leaves 1 um for the
spread of the cluster about its point. Over the 245.43 by 163.62 um core that gives 15 columns
and 10 rows of 16.36 um. A cluster is gathered within 3 um of its grid point. Where the point
falls on a macro, its halo or the pin reserve in front of an SRAM pin edge, the cluster moves to
the nearest point within half a pitch where it fits, and where there is none it is left out. The
M7 bands block only M7, so they do not limit where a spare can stand, but a fix that wires a spare
across a band must stay below M7 there. The stage stops with an error if any logic cell is
farther than 18 um from a cluster.

Cell mix
~~~~~~~~

Every cell is LVT and of the x1 or x2 size. Each cluster holds these 19 cells.

.. list-table::
   :header-rows: 1

   * - Cell
     - Per cluster
     - Use
   * - ``INVx1_ASAP7_75t_L``
     - 2
     - Inverter, also the select inverter of the mux
   * - ``INVx2_ASAP7_75t_L``
     - 1
     - Inverter for a larger load
   * - ``BUFx2_ASAP7_75t_L``
     - 2
     - Buffer or delay
   * - ``NAND2x1_ASAP7_75t_L``
     - 2
     - NAND2
   * - ``NOR2x1_ASAP7_75t_L``
     - 2
     - NOR2
   * - ``AOI21x1_ASAP7_75t_L``
     - 1
     - AOI21
   * - ``OAI21x1_ASAP7_75t_L``
     - 1
     - OAI21
   * - ``XOR2x1_ASAP7_75t_L``
     - 1
     - XOR2, or XNOR2 with an inverter
   * - ``AO22x1_ASAP7_75t_L``
     - 1
     - 2:1 mux, with an inverter on the select (the kit has no MUX2 cell)
   * - ``AND2x2_ASAP7_75t_L``
     - 2
     - Synchronous reset gate in front of each flop's D
   * - ``SDFHx1_ASAP7_75t_L``
     - 2
     - Scan flop
   * - ``TIELOx1_ASAP7_75t_L``
     - 2
     - Tie for the inputs, each driving about half of them

Every input is tied low and every output is left open, except that each flop takes D from its own
AND2. The kit has no scan flop with a reset pin, so a spare flop with reset is the ``SDFHx1`` and
the AND2 in front of it, which is how synthesis builds the design's own synchronous resets. A fix
puts the data on the AND2's ``A`` and the nearest reset branch of the domain, active low, on its
``B``. A flop without reset takes its data on D directly, and its AND2 is then one more spare
gate.

.. list-table:: Spare cells in run E2
   :header-rows: 1

   * - Figure
     - Value
   * - Clusters
     - 128 (22 grid points on macros left out)
   * - Cells
     - 2,432
   * - Area
     - 278.07 um2 (2.17 um2 for each cluster)
   * - Widest cluster
     - 5.94 um
   * - Farthest logic cell from a cluster
     - 16.96 um
   * - Leakage at SS
     - 22.81 uW (178.2 nW for each cluster)

The leakage is each cell's Liberty value (SS LVT library, 0.63 V, 100 C) in the state that its
ties give, with every input low. A flop's stored value is unknown, so it counts as the mean of its
two states (21.6 and 27.5 nW). The flops make up 28% of it, and the ``XOR2``, ``BUFx2`` and
``AND2`` cells most of the rest.

Spare flops
~~~~~~~~~~~

The spare flops are not clocked and not scanned. ``CLK``, ``SE`` and ``SI`` are tied low, so the
clock tree, its loads and skew, the 16 scan chains and the clock power of release 1.0 stay exactly
as they are. A fix that uses a flop moves ``CLK`` to the nearest leaf net of its clock, as the
functional ECO does for its new registers, and must then time the leaf again. The flop stays out
of the chains unless the fix also restitches one, which costs scan coverage of that flop only.

Clocking the spares from the nearest leaf at once would make a later fix smaller, but every one of
the 256 clock pins would load a leaf net now, each such net would be routed again, and the skew
would move on a tree that release 1.0 has closed. We prefer to pay that on the one leaf that a fix
needs.

Sign-off
~~~~~~~~

The structure check passes with the spares in place and no ``[[allow]]`` entry for them (run E2).
The frozen comparison of release 1.1 keeps placement, pins, pin order, outline and the clock tree. The clock
tree item counts every spare flop as an added register (256 changes), although none is on a clock
net, so its ``[frozen]`` section needs ``except = ["spare_*"]`` with that reason. The name matches
only the spares, since the stage stops if a cell or net of the start already starts with
``spare_``. The other items find no change.

The constrained check passes as well (run E2) and finds no register clock pin without a clock,
so the tied clock pins need no entry either. The flow's own ``check_setup`` does list the 256 tied
clock pins as unclocked register pins, and that listing is expected.

Spares in use
~~~~~~~~~~~~~

Release 1.2 takes 12 spares in three clusters beside the register file for ``LAST_EXCISION.held``
and ``CAPABILITY.version`` 3, and one buffer near the combiner for the repair (runs M4 and M6). The mapped data cone of the new register already holds the
reset, so the flop's AND2 takes that one net on both inputs and acts as a buffer.

.. list-table::
   :header-rows: 1

   * - Cluster
     - Cells used
     - Use
   * - ``spare_r3c8``
     - ``flop1``, ``rst1``, ``nand1``, ``nor1``, ``inv0``, ``inv1``, ``inv2``, ``mux2``
     - ``last_held`` and its reset gate, its output inverted, ``pass_hold & ~reset`` for its
       cone, the held term of ``rdata[17]``, the version term of ``rdata[8]``
   * - ``spare_r2c8``
     - ``nor1``, ``inv1``, ``mux2``
     - the rest of ``rdata[17]``'s term and its OR, the decode inverter of ``rdata[8]``
   * - ``spare_r3c7``
     - ``mux2``
     - ``last_held``'s data mux
   * - ``spare_r5c1``
     - ``buf0``
     - the repair's buffer on the 150 um ``pass_hold`` route to ``spare_r3c8_nand1``

.. list-table:: Spares left after release 1.2
   :header-rows: 1

   * - Cell
     - Placed
     - Used
     - Left
   * - ``INVx1_ASAP7_75t_L``
     - 256
     - 3
     - 253
   * - ``INVx2_ASAP7_75t_L``
     - 128
     - 1
     - 127
   * - ``BUFx2_ASAP7_75t_L``
     - 256
     - 1
     - 255
   * - ``NAND2x1_ASAP7_75t_L``
     - 256
     - 1
     - 255
   * - ``NOR2x1_ASAP7_75t_L``
     - 256
     - 2
     - 254
   * - ``AOI21x1_ASAP7_75t_L``, ``OAI21x1_ASAP7_75t_L``, ``XOR2x1_ASAP7_75t_L``
     - 128 each
     - 0
     - 128 each
   * - ``AO22x1_ASAP7_75t_L``
     - 128
     - 3
     - 125
   * - ``AND2x2_ASAP7_75t_L``
     - 256
     - 1
     - 255
   * - ``SDFHx1_ASAP7_75t_L``
     - 256
     - 1
     - 255

Cluster ``spare_r3c8`` has only ``buf0``, ``buf1``, ``nand0``, ``nor0``, ``aoi21``, ``oai21``,
``xor2``, ``flop0`` and ``rst0`` left, with no inverter, and ``spare_r2c8`` lacks its ``mux2``,
so a later fix in the register file reaches one cluster further. The ties of all four clusters still
drive the unused inputs.

Vt and sizing
-------------

LVT is the base library for registers, clock buffers and logic. Synthesis and every repair
step may also choose SLVT, and they do so only where LVT misses the clock. The SLVT share must
stay at or below 32% of the cells, and our cell check measures it at every placement. The
excision loop is the path most likely to need SLVT. The flow does not force it there, and the
loop has come out as a mix of LVT and SLVT cells with positive slack so far (+46.8 ps after the
clock tree in run R5). Every multiplier is split into registered partial products so that it
closes in LVT. RVT is not used, except in release 1.5.1, whose layout moves cells with slack to RVT
(Power and area recovery at 1.5 GHz). Cells without a scan twin (``DFFHQx4``, ``DFFLQx4``) and the
fractional drive sizes (``xp`` and ``x1p``) are barred from synthesis, from repair and from the
clock tree.

.. list-table:: SLVT share
   :header-rows: 1

   * - Run and stage
     - SLVT share
   * - R1, synthesis
     - 8.5%
   * - R2, placement
     - 9.2%
   * - R4, placement with setup repair
     - 12.4%
   * - R5, after the clock tree
     - 8.8%

Logic in a cycle
~~~~~~~~~~~~~~~~

We aim every pipeline stage at about 527 ps of logic at nominal SS delay. The figures for the
scan flop are those of an SS LVT ``SDFHx1`` in the placed timing reports.

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - ``core_clk`` period
     - 666.7
   * - Setup uncertainty
     - -20
   * - Setup time of the capturing flop
     - about -28
   * - Clock-to-output of the launching flop
     - about -65
   * - Left for logic and wire, with the 5% late derate
     - 552
   * - Left at nominal delay, 552 / 1.05
     - 527

At 30 to 40 ps for an SS LVT gate that is about 12 levels, so a 32-bit adder takes a stage of
its own. The SRAM views are typical only, and their clock-to-output of about 220 ps gets a 10%
derate, so SRAM read data is registered with little or no logic in front of the register.

Port budgets
~~~~~~~~~~~~

Every port delay is taken against the mean clock arrival, so the time inside the block is the
period less the external delay and the setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Ports
     - Period
     - External
     - Inside
     - What the inside time holds
   * - ``ing_*`` inputs
     - 666.7 ps
     - 270 ps
     - 377 ps
     - Input buffer, wire and the setup of the capture register next to the pin, about
       350 ps after setup
   * - ``ing_tready``
     - 666.7 ps
     - 270 ps
     - 377 ps
     - Clock-to-output of its register and the wire to the pin
   * - ``rpt_*`` outputs
     - 666.7 ps
     - 365 ps
     - 282 ps
     - Clock-to-output of the report output stage and the wire to the pin, about 280 ps
   * - ``rpt_tready``
     - 666.7 ps
     - 365 ps
     - 282 ps
     - The advance of the two-entry output stage, which acts in the same cycle, so the stage
       sits next to the east edge and keeps its fanout small
   * - ``reg_*``
     - 5.0 ns
     - 2.0 ns
     - 2.98 ns
     - Register next to the pin. The budget is loose
   * - Every port in shift mode
     - 10 ns
     - 2.0 ns
     - 7.98 ns
     - Scan pins and the rest

Lane count
~~~~~~~~~~

The lane count ``LANES`` (1 to 3) is the sizing parameter, and it is set to the value whose
synthesis comes nearest 80,000 cells. ``LANES`` = 2 gave 81,886 cells in run R1. The estimates
for one and three lanes were about 51,000 and 107,000 cells, and one lane later gave 47,816 (run
D1, the one-lane derivative below). Three lanes would also need 22 rounds for 64 roots (90,112
cycles, 3.1% over a third of 262,144), which misses the throughput goal. The block uses two
lanes, the default of ``LANES`` where the define ``PRACH_LANES`` is not given.

One-lane derivative
-------------------

The derivative ``prach_1lane`` is the block with one correlation lane at 1.5 GHz, for radio units
whose PRACH period leaves about 175 us for an occasion. Its RTL is the tree's with ``LANES`` = 1,
and everything else is the block's: function (``CAPABILITY.version`` 3, reporting one lane),
modes, corners, OCV, uncertainty, port budgets, the 667 ps core clock, the register and shift
clocks, 16 scan chains, clock gating, the SLVT cap, the drop limit and the layer use. It has its
own outline, floorplan, pins and views, so it does not drop into the block's place in the chip.

Lane count by define
~~~~~~~~~~~~~~~~~~~~

The top takes the default of ``LANES`` from the define ``PRACH_LANES`` and uses 2 where it is not
defined. The derivative's design file (``design_1lane.json``) names ``PRACH_LANES=1``, and its
synthesis, equivalence check and testbench runs read their defines from that file. The two-lane
netlist is unchanged by the define: synthesis of the tree at 625 ps gives release 1.3's netlist
byte for byte.

An occasion of 16 beams against 64 roots takes 64 rounds of 4,096 cycles at one lane, 262,144
cycles or 174.8 us at 666.7 ps. With one lane the lane is active in every round, so the sequencer's
branches for an idle lane are never taken.

Outline
~~~~~~~

We size the core by the block's rule (Floorplan, Outline) from the first synthesis at one lane
(run D1): 47,816 cells, of which 12 macros.

.. list-table:: Outline from run D1
   :header-rows: 1

   * - Item
     - Value
   * - Standard cells, LEF area
     - 7,315.1 um2 (47,804 cells)
   * - Macros, LEF area
     - 11,238.5 um2 (12 macros)
   * - Sum over 0.62
     - 29,925.1 um2
   * - Core height, 524 rows
     - 141.480 um
   * - Core width, 3,930 sites
     - 212.220 um
   * - Core area and starting utilization
     - 30,024.9 um2, 61.8%
   * - Die
     - 214.380 x 143.640 um, 30,793.5 um2

The core is exactly 3:2, since 524 rows at 1.5 times their height are a whole 3,930 sites. We count
the sites in whole numbers, because the product in floating point lands just above 3,930 and
rounds up to one site more. The die is 0.5% off 3:2 because of the margin. The derivative's RTL is frozen with this outline,
and ``core_size`` in its settings holds it.

Regions
~~~~~~~

The standard-cell area of one lane is the difference between the two-lane and the one-lane
syntheses at 666.7 ps: 12,073.3 minus 7,315.1 um2 of Liberty area, so 4,758 um2 for the lane
and 2,557 um2 for the rest. Only registers keep their unit's name in the flat netlist, so the rest
is shared among the units by their register area. These are estimates, since the gates between
registers follow their registers' share.

.. list-table:: Regions of the derivative (run D1, estimates)
   :header-rows: 1

   * - Region
     - Units
     - Cells
     - At 62%
     - Place
   * - West column
     - Ingest, combiner, excision
     - 1,254 um2
     - 2,023 um2
     - x 0 to 31.8 um under the statistics and mask memories, 57.5 um tall, and the first channel
   * - Buffer reader
     - ``u_reader``
     - 209 um2
     - 337 um2
     - The foot of the buffer row
   * - Lane
     - ``g_lane[0].u_lane`` and its three register files (617 um2)
     - 4,758 um2
     - 8,291 um2
     - The south band from x 31.8 um to the east edge, 180.4 um by 57.5 um
   * - East column
     - Detector, register port, register file, sequencer, and the profile memory (702 um2)
     - 1,088 um2
     - 2,457 um2
     - x 168.9 to 212.3 um above the south band, 43.4 by 84 um

The lane and the reader fill 83% of the south band at 62%, and the east column 67% of its area,
so both have room for repair and the hold buffers.

Floorplan
~~~~~~~~~

The data still flows west to east. The buffer row keeps the block's order along the north edge:
the statistics memory at the west end (MY), then the three bank pairs with the four 12.96 um
channels, 7 x 16.72 + 4 x 12.96 = 168.9 um, 80% of the core width. That leaves the south band
57.5 um tall under the row and an east column of 43.4 um beside it. The mask memory stands under
the statistics memory at the west edge (MY).

The one lane takes the whole south band east of the west column (``west_column`` 0.15, 31.8 um),
under the buffer reader and under the east column, and runs to the core's east edge. Its three
register files stand on the south edge (R0) at 12%, 28% and 42% of the lane's length from its
head (x 53.5, 82.3 and 107.6 um), in the order of the IFFT stages that use them. In the block
they stood 34, 76 and 111 um from the lane head in a strip 39.6 um tall. The band is 1.45 times
as tall, so the same stages lie about 1.45 times closer to the head (24, 52 and 76 um), and the
last register file ends 16 um west of the first M7 band. The profile memory (``fakeram_256x64``) stands in the east
column 8.64 um east of the buffer row's end, on the south band's upper edge, mirrored so that its
pins face the detector between it and the east edge. The register port, register file and
sequencer take the east column north of it.

.. list-table:: Macros of the derivative
   :header-rows: 1

   * - Macro
     - Count
     - Place
     - Orientation
   * - ``fakeram_256x128`` (statistics)
     - 1
     - West end of the north row
     - MY
   * - ``fakeram_256x128`` (buffer)
     - 6
     - North row, one pair for each bank
     - Half 0 MY, half 1 R0
   * - ``fakeram7_64x28``
     - 1
     - Under the statistics memory, at the west edge
     - MY
   * - ``fakeregfile_128x64``, ``fakeregfile_64x64``, ``fakeregfile_32x46``
     - 1 each
     - South edge at 12%, 28% and 42% of the lane's length
     - R0
   * - ``fakeram_256x64``
     - 1
     - East column, 8.64 um east of the row, on the south band's upper edge
     - MY

Pins
~~~~

The pins keep the block's edges. Ingest pins are on the west edge, the reports on the east edge,
and the clocks, resets, register port and scan on the south edge, with ``core_clk`` in the middle.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Span
   * - ``ing_*`` (51 pins)
     - West
     - One group in order, inside 26 um to 48 um from the core's south edge
   * - ``rpt_*``
     - East
     - The south band's upper edge to the top of the profile memory (57.5 to 99.5 um), beside the
       detector
   * - ``core_clk``
     - South
     - The middle of the edge
   * - ``core_rst_n``, ``scan_en``
     - South
     - 40% to 60% of the core width
   * - ``reg_*``, with ``reg_clk`` and ``reg_rst_n``
     - South
     - 70% to 99% of the core width
   * - ``scan_in[i]``, ``scan_out[i]``
     - South
     - Slice ``i`` of 16 equal slices of the core width

The ingest pins are kept together by the pin placer's group rule, which places them side by side
in port order within the span. The 51 pins take about 5 um. The span ends 3.5 um under the mask
memory and takes the rows where the first placement put the ingest registers (y 37 to 47 um, run
D2), so that the skid buffer's first registers stand beside the pins. The floorplan check fails when an ingest pin leaves the west edge, when the group is longer
than 10 um, when it leaves the span, or when the median of the ingest registers lies outside the
span. The order of the pins within the group is not checked.

M7 bands
~~~~~~~~

The bands follow the block's rule on the derivative's die: a third of 214.380 um over four bands
is 17.92 um each (71.68 um, 33.4%), spread evenly over the core east of 59.25% of its width, so
the first band starts at x 130.5 um on the die, east of the last register file and the lane head.
Each gap between bands is 3.7 um and holds one M7 pair, centred in the gap so that it keeps 1 um
from both bands. Four bands with such gaps need 82.6 um, so they cannot start further east than
this, and the first band may cover the east end of the buffer reader, which reached x 144 um in
the block. The first placement reports the reader's extent against the first band.

Power grid and drop
~~~~~~~~~~~~~~~~~~~

The grid is the 1.6 GHz grade's: followpin rails on M1 and M2, M5 and M6 straps, M7 pairs every
2.7 um west of the bands (over the three register files from the start) and one pair in each gap,
and the M8 and M9 mesh whose M9 straps are the power pins. The workload should draw about 100 mW,
the block's 157.8 mW less one lane's share and four SRAMs, which is about 3.3 W/mm2 over the core.

The bumps are the chip's, 16 um pads at a 50 um pitch for each rail, written from the
derivative's own final DEF at both alignments that the integration notes allow. As stated, VDD
bumps land at x 12.5 to 212.5 um and y 12.5, 62.5 and 112.5 um (15 sites) and VSS bumps at x 37.5
to 187.5 um and y 37.5, 87.5 and 137.5 um (12 sites). Shifted by half a pitch, the two arrays swap
places. A pad that lies partly off the die counts only with the straps under it.

Clock tree, scan, hold and spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These follow the 1.6 GHz grade. The ``core_clk`` pin is in the middle of the south edge. The
10,858 registers of run D1, less the six synchronizer stages, are stitched into 16 chains of about
680 flops after global placement and ordered by clock leaf once the tree stands. Hold is repaired
at SS and FF, and a final FF pass follows the setup repair on the routed database. Spare clusters
follow release 1.1's rule (Spare cells, Grid) on a grid over this core: 13 columns of 16.32 um and
9 rows of 15.72 um, 117 points, of which those on a macro move or are left out.

Constraints and bench
~~~~~~~~~~~~~~~~~~~~~

The derivative uses the block's function and shift constraints as they are. They name ports, the
two clocks and the excision unit's threshold registers, and no object of a lane, so nothing in them
depends on the lane count. The sign-off's constraint checks confirm at one lane that every object
that they name exists.

The testbench reads the lane count from ``CAPABILITY`` and scales every cycle limit that waits on
the lanes with it, so that each such limit at two lanes is what it was and each at one lane is
doubled. Limits that do not depend on the lanes (register handshakes, reset lengths, settling
waits) stay as they are. At one lane the workload run measures ``occasion_cycles`` as the interval
between the summaries of back-to-back occasions, 262,143 cycles in run B1 (one cycle under the 64
rounds, since one summary leaves a cycle behind a detection of its last round), and reports
``lanes`` 1, which the derivative's goals hold to exactly one lane. The goals allow 264,765 lane
cycles and 176,511 ns, 1% above the 64 rounds.

Power and area recovery at 1.5 GHz
----------------------------------

Release 1.5.1, under the sign-off configuration ``prach_lp``, is the 1.5 GHz block again, laid
out afresh to recover the area and power that release 1.2's layout spends on hold buffers and
fast cells. Its netlist is the synthesis of the tree's RTL with release 1.2's report output and
SDF stages (``eco/release-1.5.1.rtl.patch``, synthesized in ``build/rel151`` from the copy that
``design_lp.json`` reads), so its function, register map and report format are the tree's.
Release 1.5 laid out release 1.2's own netlist the same way. Everything that the 1.5 GHz limits hold
stays: the 667 ps core clock, modes, corners, OCV, uncertainty, port budgets, the SLVT cap, the
drop limit, 16 scan chains and clock gating. It keeps release 1.2's outline, floorplan settings,
pins (taken from release 1.0's layout, as releases 1.1 and 1.2 keep them), M7 bands, M8
obstructions and M9 power pins, so that its LEF equals release 1.2's and it drops into release
1.2's place in the chip, with the 1.6 GHz grade's M7 pairs and release 1.1's spare clusters. The
limits add three goals: exactly two lanes, cell area at most 14,250 um2 and workload power at most
156.5 mW at SS. The project's own bar on hold buffers is 3,000, counted by cause with the count of
run H1 (``scripts/hold_buffers.py``). The 1.6 GHz grade's register copies in the report output
and SDF stages are left out, since they add about 3,600 cells that 667 ps does not need (run G1).

What changes follows from release 1.2's layout read by cause (run L0): 8,558 hold buffers of
which the hops need 2,699 at 0 ps, 3,564 on hops that need none, memory hops clocked 14 ps late
after CRPR, and no RVT cell.

Libraries
~~~~~~~~~

RVT joins LVT and SLVT in every layout stage and check of release 1.5.1 (the make variable
``FLOW_VTS``, which ``flow/settings/common.tcl`` turns into the LEF and Liberty lists); synthesis
gives the netlist LVT and SLVT only. The flavours of a cell share its size and pin shapes,
so RVT saves leakage and internal power, not area. The repairs of the placement and the tree may
choose RVT wherever a path has slack, and the fillers of all three flavours fill the rows.

Clock tree
~~~~~~~~~~

The scan chains are ordered by clock leaf once the tree stands, as in the 1.6 GHz grade. Each
SRAM clock pin hangs on the register tree behind its own buffer (Clock tree, clock gating and
scan), and each such buffer is fed one tree level higher, up to three levels, while its clock pins
arrive later than the earliest register that writes the memory (``sram_clock_lead`` 0 ps, at SS on
estimated wires). A move that would bring the memory more than 25 ps ahead of the mean register
arrival goes back, since the skew over every sink must stay within the sign-off's port-register
window of 30 ps either side of the mean, and the block's rule that feeds an early SRAM buffer one
leaf later stays on. A tree level is 35 to 50 ps, more than the window between the earliest
writer and the early limit, so an SRAM buffer that is still late after the levels is fed from the
level above through one step buffer, the slowest of BUFx2, BUFx3, BUFx4 and BUFx5 that lands
it inside the window, and stays where it was if none does (``sram_clock_step_cells``). In run L3
one of the ten buffers moved a level, and nine went through a BUFx2 or BUFx4 step, landing at 226
to 242 ps against earliest writers at 240 to 249 ps (``cts.sram_clocks.txt``). A memory's clock-to-output is about 218 ps, so the read paths lose
nothing; the write paths are a register and one gate, and setup at SS stays met through every
later stage.

Hold margins
~~~~~~~~~~~~

Hold is repaired on the routed and extracted database at FF to 2 ps, in both modes, and before
routing only as far as the estimates' error asks. The errors were measured end by end with
``scripts/hold_estimate_error.tcl``, which times one routed database at FF on the placement
estimate, on the global route estimate, on the flow's extraction and, where given, on the
sign-off's own parasitics, over the ends within 20 ps of a hold miss:

.. list-table:: Hold slack error at FF, ps (better view less estimate)
   :header-rows: 1

   * - Layout and view
     - Ends
     - 1%
     - Median
     - 99%
   * - Release 1.4 (D3), flow extraction against the sign-off's
     - 7,168
     - -0.99
     - -0.27
     - +0.04
   * - Release 1.4 (D3), placement estimate
     - 7,085
     - -1.77
     - -0.05
     - +1.77
   * - Release 1.4 (D3), global route estimate
     - 7,118
     - -1.34
     - +0.07
     - +1.57
   * - Release 1.3 (S8), placement estimate
     - 10,841
     - -1.90
     - -0.07
     - +2.13
   * - Release 1.3 (S8), global route estimate
     - 11,031
     - -1.64
     - +0.07
     - +3.10
   * - Release 1.5 (run L1, function mode), placement estimate
     - 2,788
     - -2.84
     - -0.16
     - +3.68
   * - Release 1.5 (run L1, function mode), global route estimate
     - 2,990
     - -2.70
     - 0.00
     - +4.90

* The routed repairs (``eco_hold``, ``eco_hold_final``) aim at 2 ps: twice the 1% quantile of the
  sign-off against the flow's extraction, so that an end that the flow leaves at its margin meets
  hold at sign-off. Release 1.2's 5 ps had no such ground.
* A repair on an estimate to margin m leaves an end at m plus the error once routed. The repairs
  before routing therefore aim at 2 ps less the 99% quantile of their estimate's error, so that
  they add no buffer that the routed repair would not: 0 ps on placement and -1 ps on global
  routes, from the two earlier layouts (2 - 2.13, 2 - 3.10, rounded to whole ps). A negative
  margin repairs only ends that miss by more. What the estimates leave short, the routed repair
  at FF takes.
* Once any end lies under its margin, the router's hold repair pads every end near the margin
  as well. On release 1.5.1's netlist that added 622 buffers for 20 ends under -1 ps on the
  global routes, and 978 for 41 ends under 2 ps after routing (run L3). The global route's repair
  and the routed hold ECOs therefore take only the ends under their margins
  (``route_hold_scope`` and ``eco_hold_scope`` set to ``missed``).
* The sign-off times the ports from the mean clock arrival of each corner, and at FF it read the
  ingest ports up to 14 ps under the flow's figure, and five SRAM write pins up to 5 ps under it
  (run L3). The first routed hold ECO, at FF alone, therefore lowers the core clock's minimum
  input delays by 20 ps (``eco_port_hold_margin``) and gives the SRAMs' clock pins 14 ps of hold
  uncertainty, the constraints' 8 ps and 6 (``eco_sram_hold_uncertainty``), for its repair
  alone.

Repairs and the last stage
~~~~~~~~~~~~~~~~~~~~~~~~~~

The global route's setup repair changes the cells of failing paths alone
(``route_setup_scope failing``), since the tree's repair has sized every cell for slack and area
already. The routed ECOs are the 1.6 GHz grade's: hold at FF alone, setup at SS and FF to 12 ps,
hold again at SS and FF. Then a last stage, ``recover``, gives the slack that is left to power
(``flow/vt_recover.tcl``): in passes at falling thresholds from 150 to 20 ps, every logic cell and
register whose worst setup slack over both corners and modes lies above the threshold goes one
flavour slower (SLVT to LVT, LVT to RVT), and a swapped cell that then lies under 12 ps, the setup
ECO's margin, goes back. The clock tree, clock gates, spares and dont-touch cells stay. A swap
keeps the cell's size and wires, so nothing moves and nothing is routed again. Slower cells only
lengthen paths, so hold is judged at FF afterwards and repaired to the margin where the recovery
took an end below it. The stage counts its swaps by class in ``recover.classes.txt``.

The ingest capture registers are clocked after the mean arrival that the input delays count
from, so their hops from the ports ask for hold buffers. Clocking them earlier moves that onto
their hops into the skid buffer (review row LP-3), so they and their first downstream stage would
move together or not at all, and the change would stay only if the buffers on both hops fell at FF
in both modes. In release 1.5 the pin registers feed 290 registers, and moving both stages 30 ps
earlier would take 237 ends beyond them under the hold margin (run L2), so they stay as they
are, and release 1.5.1 holds the ports by the margin above instead.

Unit interfaces
---------------

The top ``prach`` (``rtl/prach.sv``) connects the units. Every unit signal is active high and
named from the unit's side. The package ``prach_pkg`` holds the sizes shared between units and the
pipeline latencies that the sequencer needs.
