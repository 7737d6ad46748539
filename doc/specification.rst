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

Occasion schedule
-----------------

An occasion arrives as 26,688 beats in the order symbol 0 to 11, beam 0 to 15 within a symbol, and
tone 0 to 138 within a beam. The ingest order rules and what happens on a break are given in the
interface specification.

Halves
~~~~~~

Each buffer half is empty, filling, complete or processing. The combiner fills the half that the
sequencer offers. On the occasion's first beat the sequencer copies every register field that
affects results into the half's configuration snapshot, together with the occasion number. An
abandoned occasion returns its half to empty, and the next occasion fills the same half. After the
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

Each domain has an active-low reset. It asserts asynchronously in a three-stage ``reset_sync`` and
deasserts on the domain's clock. The synchronizer output feeds a two-stage pipelined reset tree,
and the registers behind it reset synchronously, so every flip-flop except the synchronizers maps
to a scan flop. Datapath registers have no reset. Every clock gate enable is forced on while its
part of the reset tree is active.

Unit interfaces
---------------

The top ``prach`` (``rtl/prach.sv``) connects the units. Every unit signal is active high and
named from the unit's side. The package ``prach_pkg`` holds the sizes shared between units and the
pipeline latencies that the sequencer needs.
