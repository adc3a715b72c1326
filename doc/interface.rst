Agraffe-PRS interface specification
===================================

This is what is seen at the ports and software-visible registers of
``prs_top`` and ``prs_beam``. Behaviour behind the registers is in the
specification (doc/specification.rst). All clk-domain timing is in cycles of
``clk``.


Top ``prs_top`` ports
---------------------

``b`` is 0 to 3. Every port is active high unless its name ends in ``_n``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     -
     - north, centre
     - 133 MHz datapath clock
   * - ``rst_n``
     - in
     - 1
     - async
     - north
     - clk-domain reset
   * - ``rx<b>_data``
     - in
     - 28
     - clk
     - south
     - sample, I in 27:14 and Q in 13:0
   * - ``rx<b>_bin``
     - in
     - 8
     - clk
     - south
     - bin index of the sample
   * - ``rx<b>_sof``
     - in
     - 1
     - clk
     - south
     - start of frame, with the frame's first sample (bin 0)
   * - ``rx<b>_valid``
     - in
     - 1
     - clk
     - south
     - a sample is present
   * - ``tx<b>_data``, ``tx<b>_bin``, ``tx<b>_sof``, ``tx<b>_valid``
     - out
     - 28, 8, 1, 1
     - clk
     - south
     - weighted samples, each from the 7th ``clk`` edge after the edge
       that captures it on ``rx``
   * - ``pclk``
     - in
     - 1
     -
     - north
     - 25 MHz APB clock
   * - ``preset_n``
     - in
     - 1
     - async
     - north
     - pclk-domain reset
   * - ``apb_addr``
     - in
     - 16
     - pclk
     - north
     - byte address, bits 1:0 ignored
   * - ``apb_sel``, ``apb_enable``, ``apb_write``
     - in
     - 1 each
     - pclk
     - north
     - APB3 control
   * - ``apb_wdata``
     - in
     - 32
     - pclk
     - north
     - write data
   * - ``apb_rdata``
     - out
     - 32
     - pclk
     - north
     - read data, valid with ``apb_ready``
   * - ``apb_ready``
     - out
     - 1
     - pclk
     - north
     - ends the access phase
   * - ``apb_slverr``
     - out
     - 1
     - pclk
     - north
     - error response, valid with ``apb_ready``
   * - ``tlm_data``
     - out
     - 32
     - clk
     - north
     - carrier report, beam in 31:30
   * - ``tlm_valid``
     - out
     - 1
     - clk
     - north
     - report present
   * - ``tlm_ready``
     - in
     - 1
     - clk
     - north
     - sink accepts; a word moves when both are 1. Once ``tlm_valid`` is
       1, it and ``tlm_data`` stay unchanged until the word moves.
   * - ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``
     - in, in, in, in, out
     - 1 each
     - tck
     - north
     - IEEE 1149.1 TAP; ``tdo`` changes on the falling edge of ``tck``
   * - ``scan_en``
     - in
     - 1
     - static
     - north
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - static
     - north
     - test mode: reset bypass, clock gates open
   * - ``scan_in``, ``scan_out``
     - in, out
     - 14 each
     - per chain
     - north
     - chains 0 to 7 through the partitions, 8 to 11 top clk, 12 pclk, 13
       tck

The spine pins (``rx`` and ``tx``, 304 in all) follow the written pin order
in ``flow/pin_order/prs_top.txt``, beam 0 at the west, each beam's pins under
its partition.

Spine stream rules
~~~~~~~~~~~~~~~~~~

* Every bin of a frame is normally sent once, 0 to 255, but any order,
  repeats, missing bins, valid gaps and a missing ``sof`` are allowed. The
  outcome of each is defined by the specification's per-sample rules.
* ``sof`` counts only with ``valid``.
* ``tx`` carries every valid sample, in order, from the 7th ``clk`` edge
  after the edge that captures it on ``rx``, with ``bin`` and ``sof``
  unchanged, except during reset and BIST when ``tx<b>_valid`` is 0.

Telemetry word
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:30
     - beam
   * - 29
     - over-share flag as set by this close
   * - 28:23
     - carrier ID
   * - 22:0
     - frame sum of the carrier up to this close, ``sum >> 8``, saturated
       to ``0x7F_FFFF``

Reports of one beam leave in the order of their closes. The four beams are
merged round-robin.


Partition ``prs_beam`` ports
----------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1 each
     - north
     - clock, and the top's synchronized reset
   * - ``in_data``, ``in_bin``, ``in_sof``, ``in_valid``
     - in
     - 28, 8, 1, 1
     - south
     - sample in
   * - ``out_data``, ``out_bin``, ``out_sof``, ``out_valid``
     - out
     - 28, 8, 1, 1
     - south
     - sample out
   * - ``cfg_req``
     - in
     - 1
     - north
     - access request, held until ``cfg_ack``
   * - ``cfg_write``
     - in
     - 1
     - north
     - 1 for write
   * - ``cfg_addr``
     - in
     - 9
     - north
     - word address: 0 to 255 registers, 256 to 511 mask entries
   * - ``cfg_wdata``
     - in
     - 32
     - north
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - north
     - one-cycle pulse, access done
   * - ``cfg_rdata``
     - out
     - 32
     - north
     - read data, valid with ``cfg_ack``
   * - ``plan_valid``
     - in
     - 1
     - north
     - a plan slot is broadcast this cycle
   * - ``plan_slot``
     - in
     - 6
     - north
     - carrier slot
   * - ``plan_share``
     - in
     - 32
     - north
     - licensed share, in levels
   * - ``plan_weight``
     - in
     - 10
     - north
     - over-share weight
   * - ``plan_fresh``
     - in
     - 1
     - north
     - a full broadcast round has passed since the last plan write
   * - ``rpt_valid``, ``rpt_ready``
     - out, in
     - 1 each
     - north
     - report handshake; a report moves when both are 1
   * - ``rpt_data``
     - out
     - 32
     - north
     - report, bits 29:0 as the telemetry word, 31:30 driven 0
   * - ``evt_valid``
     - out
     - 1
     - north
     - an event this cycle, no back-pressure
   * - ``evt_data``
     - out
     - 26
     - north
     - event, see below
   * - ``bist_en``
     - in
     - 1
     - north
     - BIST session; macros' ``*_BIST_EN`` follow one cycle later
   * - ``bist_ram``, ``bist_port``
     - in
     - 2, 1
     - north
     - macro (0 average, 1 mask, 2 weight) and port (0 A, 1 B) under test
   * - ``bist_men``, ``bist_wen``, ``bist_ren``
     - in
     - 1 each
     - north
     - BIST access of the selected macro and port
   * - ``bist_addr``
     - in
     - 8
     - north
     - BIST address
   * - ``bist_data``
     - in
     - 1
     - north
     - background: every bit written, and every bit expected on a read
   * - ``bist_clear``
     - in
     - 1
     - north
     - clears the fail bits
   * - ``bist_fail``
     - out
     - 3
     - north
     - sticky fail bit of each macro (0 average, 1 mask, 2 weight)
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - north
     - scan shift enable and test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - north
     - the partition's 8 clk chains

Configuration bus
~~~~~~~~~~~~~~~~~

``cfg_req`` rises with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` stable
and stays high until the partition returns ``cfg_ack`` for one cycle. It
falls in the cycle after ``cfg_ack`` and stays low for at least one cycle.
The partition registers the bus at its ports and holds ``cfg_ack`` back
while it is in reset or sweeping. A register access is acknowledged 2
cycles after ``cfg_req`` rises, a mask write 3 cycles and a mask read 5
cycles after. The top does not depend on these counts. Writes to read-only
or unused registers are ignored and reads of unused registers return 0.

Event word
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 25
     - over share
   * - 24
     - run over mask
   * - 23:18
     - carrier ID from the mask entry
   * - 17:10
     - bin
   * - 9:0
     - new weight

Memory BIST timing
~~~~~~~~~~~~~~~~~~

A BIST access given on ``bist_men`` (with ``bist_wen`` or ``bist_ren``,
``bist_addr`` and ``bist_data``) reaches the macro's BIST pins through one
register stage. Read data is captured and compared two cycles after that, so
the collar needs no handshake. ``bist_ram`` and ``bist_port`` stay constant
during a March run.


Register map
------------

APB byte addresses. Registers are 32 bits; unlisted bits read 0. An access
to an address outside every window ends with ``apb_slverr`` and does
nothing. In the top window, unused offsets read 0, and writes to them and
to read-only registers are ignored without ``apb_slverr``.

.. list-table::
   :header-rows: 1

   * - Address
     - Window
   * - ``0x0000`` to ``0x00FF``
     - top registers
   * - ``0x1000`` to ``0x17FF``
     - carrier plan, entry ``e`` at ``0x1000 + 8e`` (low word) and
       ``+ 4`` (high word)
   * - ``0x2000`` to ``0x27FF``
     - event log, entry ``e`` at ``0x2000 + 8e`` and ``+ 4``
   * - ``0x4000 + 0x800 b``, ``b`` 0 to 3
     - beam ``b``: registers at ``+ 4r`` for ``r`` 0 to 255, mask entry of
       bin ``n`` at ``+ 0x400 + 4n``

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - ``0x00``
     - ``ID``
     - RO
     - ``0x5052_5301``
     - design identifier and version
   * - ``0x04``
     - ``STATUS``
     - RO
     - 0
     - 0: sweep done; 1: ``plan_fresh``; 2: BIST running; 3: BIST done;
       7:4: beam ``b`` active
   * - ``0x08``
     - ``LOG_CTRL``
     - RW
     - 0
     - 0: freeze
   * - ``0x0C``
     - ``LOG_STATUS``
     - RO
     - 0
     - 7:0: write pointer (next entry to be written); 31:16: wraps,
       saturating at ``0xFFFF``
   * - ``0x10 + 4b``
     - ``EVT_DROPS<b>``
     - RW
     - 0
     - 15:0: events of beam ``b`` dropped, saturating; any write clears
   * - ``0x20``
     - ``CYCLE``
     - RO
     - 0
     - the clk cycle counter that stamps log entries

Carrier-plan entry
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - low
     - 31:0
     - licensed share, in levels
   * - high
     - 9:0
     - over-share weight; bits 31:10 are stored and read back

Writing the low word only loads the staging register. Writing the high word
commits ``{high, staging}`` to the entry in one cycle. Reading the low word
returns the stored low word and latches the entry's high word; reading the
high word returns the latched value. The plan and the log each have their
own latch, 0 after ``rst_n``, and a high-word read returns it whatever
entry it names. The staging register keeps its value after a commit.

Event-log entry
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - low
     - 31:30
     - beam
   * - low
     - 25:0
     - event word
   * - high
     - 31:0
     - ``CYCLE`` at the write

Reading the low word latches the high word of the same entry, which a read
of the high word then returns, as for the plan. The log is read-only. A
write to its window is ignored without ``apb_slverr``.

Beam registers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - ``0x00``
     - ``CTRL``
     - RW
     - 0
     - 0: enable, taken at a start of frame
   * - ``0x04``
     - ``STATUS``
     - RO
     - 0
     - 0: active; 1: sweep done; 2: tracking (a start of frame has passed
       since the sweep); 3: BIST session
   * - ``0x08``
     - ``AVG_SHIFT``
     - RW
     - 3
     - 2:0: averaging shift ``k``
   * - ``0x0C``
     - ``ATTEN``
     - RW
     - ``0x080``
     - 9:0: weight of a bin over its mask
   * - ``0x10``
     - ``HOLD``
     - RW
     - 4
     - 5:0: frames a suppressed weight is held
   * - ``0x14``
     - ``RELEASE``
     - RW
     - ``0x040``
     - 9:0: weight step per frame on release
   * - ``0x18``
     - ``RPT_DROPS``
     - RW
     - 0
     - 15:0: reports dropped, saturating; any write clears
   * - ``0x1C``
     - ``PARAM``
     - RO
     - ``N_CARRIERS``
     - 5:0: carriers per beam

Mask entry (``0x400 + 4n``): bit 31 configured, bit 30 blank, bits 29:24
carrier ID, bits 23:0 threshold in levels. All 32 bits read back as written.


Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Configuration write to a mask entry in the cycle the datapath reads
       the same bin
     - The write is performed; that sample uses the new entry.
   * - Configuration write to a mask entry a cycle or more after the
       datapath's read of the bin
     - The sample in flight uses the old entry; later samples the new one.
   * - A bin index repeated within the read-modify-write distance
     - The later sample sees the earlier one's average, weight and hold
       (forwarding); the result equals sequential processing.
   * - Configuration access during the sweep
     - Held without ``cfg_ack`` (``apb_ready`` low) until the sweep ends,
       then performed.
   * - Plan broadcast and APB on the plan SRAM in one cycle
     - APB wins; the broadcast reads the same entry a cycle later, so the
       round is one cycle longer.
   * - Plan write just after the broadcast passed its slot
     - ``plan_fresh`` falls with the write; a beam that is idle becomes
       active only at a start of frame after a full round.
   * - Event-log write and APB read in one cycle
     - APB wins; the event waits one cycle in its queue.
   * - Event arriving at a full queue or a frozen log
     - Dropped and counted in ``EVT_DROPS<b>``.
   * - Telemetry back-pressure
     - Reports wait in the partitions' queues of ``N_CARRIERS`` entries;
       a report that finds its queue full is dropped and counted in the
       beam's ``RPT_DROPS``.
   * - APB access while the clk side is in reset or sweeping
     - ``apb_ready`` stays low; the access is performed after the sweep.
   * - APB access to the plan, log or beam windows during BIST
     - Ends with ``apb_slverr``, nothing done.
   * - Enable written while idle, then plan written
     - The beam becomes active at the first start of frame at which
       ``plan_fresh`` is 1.


JTAG TAP
--------

Standard 1149.1 state machine, 4-bit instruction register, ``tdo`` driven on
the falling edge of ``tck``. After ``trst_n`` or Test-Logic-Reset the
instruction is ``IDCODE``. Test-Logic-Reset entered through TMS keeps the
BIST start bit, and only ``trst_n`` clears it.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - ``IDCODE``
     - ``0001``
     - 32 bits, ``0x1A9F_0001``
   * - ``BIST``
     - ``1000``
     - 18 bits, below
   * - ``BYPASS``
     - ``1111`` and every unused code
     - 1 bit, captures 0

BIST register (captured in Capture-DR, bit 0 shifted out first, bit 0 taken
in Update-DR):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - start: write 1 to start; captures the value last written
   * - 1
     - running
   * - 2
     - done
   * - 3
     - pass: done and no fail bit set
   * - 17:4
     - fail per SRAM: beam ``b`` average ``4 + 3b``, mask ``5 + 3b``,
       weight ``6 + 3b``; plan 16, log 17
