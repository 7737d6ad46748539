Barbertonite-PRACH interface
============================

This is what the block shows at its ports and registers, enough to verify it from. Number formats
and the processing behind the reports are in the specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 1.5 GHz (1.6 GHz in the 1.6 GHz grade)
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``reg_clk``
     - in
     - 1
     -
     - Register clock, 200 MHz, asynchronous to ``core_clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - Register port reset, active low
   * - ``ing_tvalid``, ``ing_tdata``, ``ing_tuser``, ``ing_tlast``
     - in
     - 1, 32, 16, 1
     - core
     - Ingest AXI4-Stream
   * - ``ing_tready``
     - out
     - 1
     - core
     - Ingest ready, a register
   * - ``rpt_tvalid``, ``rpt_tdata``, ``rpt_tlast``
     - out
     - 1, 64, 1
     - core
     - Report AXI4-Stream
   * - ``rpt_tready``
     - in
     - 1
     - core
     - Report ready
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 1, 16, 32
     - reg
     - Register request
   * - ``reg_ack``, ``reg_rdata``
     - out
     - 1, 32
     - reg
     - Register acknowledge and read data
   * - ``scan_en``, ``scan_in``
     - in
     - 1, 16
     - both
     - Scan enable and chain inputs (low in function mode)
   * - ``scan_out``
     - out
     - 16
     - both
     - Chain outputs

Ingest
------

A beat is one bin: ``tdata[15:0]`` is I and ``tdata[31:16]`` is Q. ``tuser[3:0]`` is the beam,
``tuser[7:4]`` the symbol and ``tuser[15:8]`` the occasion number. ``tlast`` marks tone 138 of each
beam. An occasion is 26,688 beats: symbols 0 to 11, beams 0 to 15 within a symbol, tones 0 to 138
within a beam.

A beat starts an occasion when its symbol and beam are 0 and it is the first beat after a core
reset or follows a beat with ``tlast``. Within an occasion a beat is in order when its symbol, beam
and occasion number are those expected and its ``tlast`` is set exactly on tone 138. A beat with ``tlast`` on any other tone is
never in order and never starts an occasion. After an occasion's last beat a new start is
expected.

* A beat that breaks the order of an occasion in progress counts one sequence error, and the
  occasion is abandoned. Its half of the buffer is filled again by the next occasion, and the
  long-term statistic keeps no trace of it.
* If that beat is itself a start, it starts the next occasion. Otherwise beats are dropped, without
  further counts, up to the next start.
* Beats before the first start after reset, and between a completed occasion and the next start,
  are dropped without a count.

``ing_tready`` is low while the core is in reset. The combiner holds an occasion's first beat
while both halves of the buffer hold occasions not yet processed, and for up to 9 cycles after
the previous occasion ended or was abandoned, until that occasion's last buffer writes are out.
The ingest pipeline has taken up to 4 more beats by then, so ``ing_tready`` falls within the
occasion's first 8 beats, and only there. From the occasion's ninth beat to its last it stays
high. If an occasion is abandoned while its first beat is held, ``ing_tready`` can stay low until a
half is free, also while the dropped beats and the next occasion's first beat are offered.

Reports
-------

Every report is one 64-bit beat. Each occasion gives its detection reports and then one summary
report with ``tlast`` set, even when nothing was detected. Occasions are reported in the order in
which they arrived. Within one occasion the order of detection reports is free.

.. list-table:: Detection report
   :header-rows: 1

   * - Bits
     - Field
   * - 63
     - 0
   * - 62:56
     - Root index ``r`` (0 to 63)
   * - 55:48
     - Window ``v``
   * - 47:40
     - Timing advance: the peak's offset in the window
   * - 39:32
     - Occasion number
   * - 31:0
     - Metric: the peak value

.. list-table:: Summary report
   :header-rows: 1

   * - Bits
     - Field
   * - 63
     - 1
   * - 62:56
     - 0
   * - 55:48
     - Detection reports of the occasion, saturating at 255
   * - 47:40
     - Kept count ``K``
   * - 39:32
     - Occasion number
   * - 31:0
     - Threshold ``T = THR * K``

``rpt_tdata`` and ``rpt_tlast`` hold while ``rpt_tvalid`` is high and ``rpt_tready`` low.
``rpt_tvalid`` is low while the core is in reset, from the third ``core_clk`` edge after
``core_rst_n`` falls (see Resets). No report is dropped under backpressure: a
stalled report stream stops the lanes.

Register port
-------------

The register port is a four-phase handshake on ``reg_clk``. The host raises ``reg_req`` with
``reg_write``, ``reg_addr`` and, for a write, ``reg_wdata``, and holds them until ``reg_ack`` rises.
For a read, ``reg_rdata`` is valid while ``reg_ack`` is high. The host then lowers ``reg_req``, and
the block lowers ``reg_ack``. A new request may start once ``reg_ack`` is low.

Addresses are byte addresses of 32-bit registers, and bits 1:0 are ignored. A read of an unused
address returns 0 and a write to it is ignored; both are acknowledged. Bits not listed read as 0.

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Field
     - Reset
     - Access
   * - 0x0000
     - ``CAPABILITY``
     - 7:0, 15:8
     - ``lanes``, ``version``
     - ``LANES``, 3
     - RO
   * - 0x0004
     - ``EXCISION_CONFIG``
     - 2:0, 6:4, 10:8, 12
     - ``m``, ``b``, ``stat_shift``, ``stat_hold``
     - 2, 3, 3, 0
     - RW
   * - 0x0008
     - ``THRESHOLD_INIT``
     - 27:0
     - ``M_init``
     - 0x0100000
     - RW
   * - 0x000C
     - ``ROOT_CONFIG``
     - 6:0, 15:8
     - ``root_count``, ``root_base``
     - 64, 1
     - RW
   * - 0x0010
     - ``DETECTOR_CONFIG``
     - 3:0
     - ``window_log``
     - 8
     - RW
   * - 0x0014
     - ``DETECTOR_THRESHOLD``
     - 23:0
     - ``threshold`` (``THR``)
     - 0x000100
     - RW
   * - 0x0020
     - ``SEQUENCE_ERRORS``
     - 15:0
     - Sequence errors, saturating at 0xFFFF
     - 0
     - RO, a write clears
   * - 0x0024
     - ``OCCASION_COUNT``
     - 15:0
     - Summary reports transferred on the report stream, wrapping
     - 0
     - RO
   * - 0x0028
     - ``LAST_EXCISION``
     - 7:0, 15:8, 16, 17
     - Kept count, occasion number, mask slot and ``held`` of the last completed excision pass
     - 0
     - RO
   * - 0x002C
     - ``LAST_THRESHOLD``
     - 27:0
     - Final ``M`` of the last completed excision pass
     - 0
     - RO
   * - 0x0100 to 0x013C
     - ``MASK``
     - 27:0
     - Mask memory: slot ``s`` word ``i`` (0 to 5) at ``0x100 + 0x20*s + 4*i``
     - 0
     - RO

Writes clamp to the legal range: ``root_count`` 1 to 64, ``root_base`` 1 to 138 and
``window_log`` 3 to 8. A write of a value outside the range stores its nearest legal value, and a
read returns what was stored. A ``MASK`` word of a slot that no excision pass has completed since
the core reset reads 0, as do words 6 and 7 of each slot. A pass abandoned in its last beam may
leave its words in its slot until the next pass there completes.

``stat_hold`` holds the long-term statistic. An occasion whose copy of the field is 1 screens its
tones against the statistic as it stands (``S = L[31:8]``) and leaves it unchanged; its power sums,
correlation and reports are formed as usual (specification, section Number formats and arithmetic,
Held statistic). The field has no effect until an occasion has completed since the core reset, so
the first completed occasion always writes the statistic. Like every configuration field it is
copied at each occasion's first beat, so a write during an occasion applies from the next
occasion's first beat; an abandoned occasion leaves no trace whatever its value; a core reset clears
it. ``version`` 2 is the block with ``stat_hold``; in version 1 bit 12 reads 0 and its writes are
ignored. Bits 3, 7, 11 and 31:13 of ``EXCISION_CONFIG`` read 0.

``held`` (``LAST_EXCISION`` bit 17) tells the host whether the last completed excision pass
screened its tones against a held statistic: it is 1 when that pass's occasion had ``stat_hold``
set in its copy and was not the first completed occasion after a core reset (specification,
section Held statistic), and 0 otherwise. It loads in the same core cycle as the register's other
fields, so a read returns all four fields of one pass. An abandoned occasion leaves it unchanged,
as it leaves the other fields, and a core reset clears it. ``version`` 3 is the block with
``held``; in versions 1 and 2 bit 17 reads 0, and version 3 behaves otherwise as version 2.

When requests meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A configuration write during an occasion
     - The fields are copied when the port accepts each occasion's first beat. A write
       acknowledged before that beat is accepted applies to the occasion. A write requested after
       that beat is accepted applies to the next occasion. A write requested before it and
       acknowledged after it applies to either, with all its fields. The occasion keeps its copy
       while its first beat waits for a half, and through excision, the lanes and the detector.
   * - A read of a live counter or status register
     - Returns the value of the core cycle in which the read is performed.
   * - A write to ``SEQUENCE_ERRORS`` in the cycle of a sequence error
     - The clear wins and that error is not counted.
   * - A ``MASK`` read while an excision pass writes the same slot
     - The mask memory serves the excision pass first and the read waits. The order between the
       read and the pass's writes is free, so a word may be old or new.
   * - A register access while the core is in reset
     - It is not acknowledged until the core reset has ended, and is then performed once.
   * - A register access in progress when ``core_rst_n`` falls
     - It may be performed before the reset takes effect, so a write may be cleared by the reset
       although its acknowledge comes after it.
   * - ``reg_rst_n`` asserted during an access
     - The access may or may not take effect in the core, and is never acknowledged. After the
       reset the port takes no request until the core has lowered its acknowledge.
   * - Backpressure on ``rpt_tready`` across an occasion boundary
     - The lanes stop when the report FIFO lacks room. Every report of the earlier occasion, and its
       summary, is sent before any of the next occasion, each with its own kept count and threshold.
   * - Both halves full
     - The next occasion's first beat waits until a half is free, and ``ing_tready`` falls within
       that occasion's first 8 beats (section Ingest). No beat is lost.

Resets
------

A reset of one domain alone clears that domain. While the core is in reset ``ing_tready`` and
``rpt_tvalid`` are low, and register requests wait. ``ing_tready`` is low from the third
``core_clk`` edge after ``core_rst_n`` falls, and beats taken before that edge are lost with their
occasion. It rises within seven ``core_clk`` edges after ``core_rst_n`` rises. The long-term statistic, the masks, the
profiles and every occasion in progress are lost, and the first occasion after the reset writes the
statistic without blending. While the register port is in reset ``reg_ack`` is low. A core reset
does not disturb the register port, and a register port reset does not disturb the core.

The register port withdraws its request to the core as soon as ``reg_rst_n`` falls, and the rest of
the port, ``reg_ack`` included, is cleared at the third rising edge of ``reg_clk`` after that. A
core reset that overlaps a register reset therefore ends with no request from the port, whatever
state the port powered up in, and a request that stands across a core reset alone is performed
once after it. At power-up ``reg_rst_n`` must fall before ``core_rst_n`` rises: a core reset that
ends before the port's first reset begins can meet a request that the port powered up holding.

A core reset reaches the report stream at the third rising edge of ``core_clk`` after
``core_rst_n`` falls, since the synchronizer asserts at once and the reset then passes two reset
tree stages. Up to that edge the stream runs on, so up to three reports can still be transferred.
From that edge ``rpt_tvalid`` is low. ``rpt_tdata`` and ``rpt_tlast`` are free while
``rpt_tvalid`` is low.

Every report that the block holds when a core reset takes effect is discarded: the reports in the
report FIFO and the output stage, the one being offered included, and the detections and summary
of an occasion still being searched. No report from before the reset is sent after it. An occasion
whose first reports were transferred before the reset therefore never sends its summary, and the
host should drop the reports received since the last ``tlast``. After the reset ``rpt_tvalid``
stays low until the first report of the first occasion that starts after the reset.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - Reset
     - Minimum length
     - Reason
   * - ``core_rst_n``
     - 8 ``core_clk`` cycles
     - Three synchronizer stages, two reset tree stages, the clock gates and the output stages
   * - ``reg_rst_n``
     - 8 ``reg_clk`` cycles
     - Three synchronizer stages, two reset tree stages and the handshake registers

An access may start in the first ``reg_clk`` cycle after ``reg_rst_n`` rises. An ingest beat
offered in the first ``core_clk`` cycle after ``core_rst_n`` rises is taken once ``ing_tready`` is
high.
