Seram-RFMT interface
====================

Seram-RFMT takes column batches on a 256-bit AXI4-Stream, formats them as CSV
text and sends the text on a second 256-bit AXI4-Stream. An AHB-Lite slave on
the fabric clock holds the configuration and the counters. This document gives
everything that is visible at the ports and registers. Byte 0 of a stream word
is ``tdata[7:0]``, and bit ``n`` of a field is its bit ``n`` counted from the
least significant bit.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     - 
     - Core clock, 1.0 GHz.
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low. Asserted asynchronously, released through a
       two-flop synchronizer.
   * - ``col_tdata``
     - in
     - 256
     - ``core_clk``
     - Batch beat.
   * - ``col_tvalid``
     - in
     - 1
     - ``core_clk``
     - Beat valid.
   * - ``col_tlast``
     - in
     - 1
     - ``core_clk``
     - Last beat of a batch.
   * - ``col_tready``
     - out
     - 1
     - ``core_clk``
     - Beat accepted in a cycle where ``col_tvalid`` and ``col_tready`` are
       both high. Driven by a register, and held low during a core reset
       by the output of the reset synchronizer.
   * - ``csv_tdata``
     - out
     - 256
     - ``core_clk``
     - CSV bytes, byte 0 first.
   * - ``csv_tkeep``
     - out
     - 32
     - ``core_clk``
     - Valid bytes, contiguous from byte 0. All ones except possibly on the
       last word of a batch.
   * - ``csv_tvalid``
     - out
     - 1
     - ``core_clk``
     - Word valid. Driven by a register, and held low during a core reset
       by the output of the reset synchronizer.
   * - ``csv_tlast``
     - out
     - 1
     - ``core_clk``
     - Last word of a batch.
   * - ``csv_tready``
     - in
     - 1
     - ``core_clk``
     - Word taken in a cycle where ``csv_tvalid`` and ``csv_tready`` are both
       high.
   * - ``hclk``
     - in
     - 1
     - 
     - Fabric clock, 400 MHz, asynchronous to ``core_clk``. It may stop
       between AHB transfers. The core keeps formatting with the
       configuration it holds.
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - Fabric reset, active low, released synchronously to ``hclk``.
   * - ``ahb_hsel``
     - in
     - 1
     - ``hclk``
     - Slave select.
   * - ``ahb_haddr``
     - in
     - 12
     - ``hclk``
     - Byte address inside the block.
   * - ``ahb_htrans``
     - in
     - 2
     - ``hclk``
     - IDLE (0), BUSY (1), NONSEQ (2), SEQ (3).
   * - ``ahb_hwrite``
     - in
     - 1
     - ``hclk``
     - Write when high.
   * - ``ahb_hsize``
     - in
     - 3
     - ``hclk``
     - Only word transfers (2) are legal.
   * - ``ahb_hready``
     - in
     - 1
     - ``hclk``
     - Bus ready: the address phase on the bus is taken in this cycle.
   * - ``ahb_hwdata``
     - in
     - 32
     - ``hclk``
     - Write data, in the data phase.
   * - ``ahb_hrdata``
     - out
     - 32
     - ``hclk``
     - Read data. Driven by a register.
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``hclk``
     - Slave ready. Driven by a register.
   * - ``ahb_hresp``
     - out
     - 1
     - ``hclk``
     - OKAY (0) or ERROR (1). Driven by a register.
   * - ``scan_en``
     - in
     - 1
     - 
     - Scan shift enable. Hold at 0 in functional operation.
   * - ``scan_mode``
     - in
     - 1
     - 
     - Test mode. Hold at 0 in functional operation.
   * - ``scan_in``
     - in
     - 16
     - 
     - Chain inputs. Chains 0 to 14 are on ``core_clk``, chain 15 on ``hclk``.
   * - ``scan_out``
     - out
     - 16
     - 
     - Chain outputs.

Every input except ``csv_tready``, ``col_tvalid``, ``col_tlast`` and the five
AHB address-phase controls (``ahb_hsel``, ``ahb_htrans``, ``ahb_hready``,
``ahb_hsize``, ``ahb_hwrite``) is captured in a register before any other
logic. ``csv_tready`` enables the output register directly, so that a word is
neither lost nor sent twice when the DMA drops ready for one cycle.
``col_tvalid`` and ``col_tlast`` also feed the ``col_tready`` register, so
that a beat with ``col_tlast`` holds the next beat back until a new batch may
start, wherever the batch ends. The AHB controls feed the ``ahb_hreadyout`` and
``ahb_hresp`` registers directly, because the slave must insert a wait state in
the data phase that follows a read's address phase and no wait state after an
IDLE transfer.

The bounds in this document that count cycles of both clocks hold for
``core_clk`` up to 1.0 GHz and ``hclk`` up to 400 MHz, with ``hclk`` at least
one sixteenth of the ``core_clk`` frequency.

Batch format
------------

A batch is a sequence of beats: one header beat, the null bitmap beats, the
value beats and the heap beats, in that order. ``col_tlast`` is high on the
last beat and on no other. With ``R`` rows, ``C`` columns and ``H`` heap bytes
the batch has exactly ``1 + ceil(C/4) + C * ceil(R/8) + ceil(H/32)`` beats.

Header beat
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Legal values
   * - ``[6:0]``
     - ``ROWS``, row count ``R``
     - 1 to 64
   * - ``[12:8]``
     - ``COLS``, column count ``C``
     - 1 to 24
   * - ``[26:16]``
     - ``HEAP_LEN``, heap length ``H`` in bytes
     - 0 to 1024
   * - ``[64 + 8c +: 3]``
     - ``TYPE`` of column ``c``
     - 0 INT32, 1 DECIMAL, 2 DATE, 3 FP32, 4 STRING
   * - ``[64 + 8c + 4 +: 4]``
     - ``SCALE`` of column ``c``
     - 0 to 9, read for DECIMAL only

All other header bits are ignored, as are the descriptors of columns ``c >= C``.

Null bitmap beats
~~~~~~~~~~~~~~~~~

There are ``ceil(C/4)`` null beats. Null beat ``k`` carries the bitmaps of
columns ``4k`` to ``4k+3``. The bitmap of column ``4k+j`` is ``[64j +: 64]``,
and its bit ``r`` is 1 when row ``r`` of that column is null. Bits of rows
``r >= R`` and of columns ``c >= C`` are ignored.

Value beats
~~~~~~~~~~~

Values come column by column, each column in ``ceil(R/8)`` beats. Beat ``b``
of column ``c`` carries rows ``8b`` to ``8b+7``, row ``8b+i`` in
``[32i +: 32]``. Words of rows ``r >= R`` are padding and are ignored.

A numeric value is a 32-bit word, read as described under Field text. A string
value is a descriptor: bits ``[15:0]`` are the byte offset into the heap and
bits ``[31:16]`` the length in bytes. The value word of a null row is ignored,
whatever it holds.

Heap beats
~~~~~~~~~~

There are ``ceil(H/32)`` heap beats. Heap byte ``n`` is byte ``n mod 32`` of
heap beat ``n / 32``. Bytes beyond ``H`` in the last heap beat are ignored.
A string with offset ``o`` and length ``l`` is heap bytes ``o`` to ``o+l-1``.
Any byte value may appear in a string.

Malformed batches
~~~~~~~~~~~~~~~~~

A batch is malformed when any of these holds:

.. list-table::
   :header-rows: 1

   * - Cause
     - Code
     - Condition
   * - Header
     - 1
     - ``ROWS``, ``COLS`` or ``HEAP_LEN`` out of range, or a column
       ``c < C`` with ``TYPE`` 5, 6 or 7, or a DECIMAL column with ``SCALE``
       above 9.
   * - Short
     - 2
     - ``col_tlast`` arrives before the last beat that the header implies.
   * - Long
     - 3
     - The last beat that the header implies arrives without ``col_tlast``.
   * - Heap
     - 4
     - A string in a row ``r < R`` that is not null has ``offset + length``
       greater than ``HEAP_LEN``.

A malformed batch is dropped whole: none of its text appears on the CSV
stream. ``DROPPED`` counts it, ``ERROR.DROP`` is set and ``ERROR.CAUSE`` takes
its code. Where several causes apply, the lowest code is reported. The block
keeps accepting beats (``col_tready`` follows the normal rules) and discards
them up to and including the next beat with ``col_tlast``. The beat after that
is a header. For cause 2 the beat with ``col_tlast`` ends the batch, so the
next beat is a header. Null rows and padding rows are exempt from the heap
check, so any value may be left in their slots.

CSV output
----------

Each batch gives ``R`` lines of text, one per row. Each field is followed by
the delimiter (``DELIM``, a comma after reset), except the last field of a
row, which is followed by the terminator: LF (0x0A), or CR LF (0x0D 0x0A) when
``CTRL.CRLF`` is set.

The text of a batch fills 32-byte words from byte 0. The last word of a batch
has ``csv_tlast`` high and ``csv_tkeep`` set for the bytes it holds (all 32
when the text is a multiple of 32 bytes). Every other word is full. The next
batch starts in a new word. Batches leave in the order in which they arrived.

Field text
~~~~~~~~~~

A null field is empty: the delimiter or terminator follows directly.

.. list-table::
   :header-rows: 1

   * - Type
     - Text
   * - INT32
     - The two's complement value in decimal, with a leading ``-`` when
       negative and no leading zeros (``-2147483648``, ``0``, ``42``).
   * - DECIMAL(9,s)
     - The two's complement value ``v`` divided by ``10^s``, with exactly
       ``s`` fraction digits after a ``.`` when ``s > 0``, at least one
       integer digit, and ``-`` when ``v < 0`` (``v = -5, s = 3`` gives
       ``-0.005``). Every 32-bit value is accepted, including those of ten
       digits.
   * - DATE
     - The signed day count since 1970-01-01 in the proleptic Gregorian
       calendar, as ``YYYY-MM-DD``. The range is 0000-01-01 (-719528) to
       9999-12-31 (2932896). A day count outside it is printed as a signed
       decimal integer, as for INT32, so that it cannot be read as a date.
   * - FP32
     - The IEEE 754 single value as C's ``printf("%.9g")`` prints it with
       the GNU C library: nine significant digits rounded half to even on the
       exact binary value, fixed notation for decimal exponents from -4 to 8
       and ``d.ddde+XX`` otherwise, trailing zeros and a trailing point
       removed, an exponent of at least two digits. Zero prints as ``0`` or
       ``-0`` and infinities as ``inf`` or ``-inf``. Every NaN prints as
       ``nan``, whatever its sign and payload, quiet or signalling.
       Subnormals are exact (``1.40129846e-45``).
   * - STRING
     - The string's bytes enclosed in double quotes, with each double quote
       inside doubled (RFC 4180). An empty string is ``""``. Bytes are copied
       unchanged, including delimiters, CR and LF.

No numeric field is longer than 15 characters.

The NaN rule departs from the C library, which prints ``-nan`` when the sign
bit is set. IEEE 754 gives the sign of a NaN no meaning, and a CSV reader
should see one spelling for every NaN. Releases 1.0 to 1.2 follow the C
library and print a NaN with its sign bit set as ``-nan``. Release 1.3 and
later print it as ``nan``. Every other value of every type prints as in
release 1.2.

Flow control and throughput
---------------------------

``col_tready`` is low while the core is in reset, until the core has received
its configuration after reset, while ``CTRL.ENABLE`` is 0 between batches, and
while both staging sets hold batches that are still being formatted. It can
also drop inside a batch, for up to 8 cycles at a time, while the block writes
the staging memories (null bitmaps, heap bytes and string checks). The block never needs
``col_tvalid`` to stay high.

``csv_tready`` may drop at any time for any number of cycles. Once
``csv_tvalid`` is high, the word and ``csv_tvalid`` stay unchanged until it is
taken.

With ``NUM_LANES`` = 2, a batch of 16 rows or more whose fields are numeric
and at most nine characters long leaves at one row every ``ceil(C / 2)``
cycles when ``csv_tready`` is high, so a 12-column row takes six cycles. The
rate of other lane counts is not specified. The rate holds from a batch's
first word to its last. Back to back, a batch can take up to 3 cycles more.

The string lane gives 16 bytes of quoted text a cycle, so a string field of
``t`` bytes of text, quotes included, takes at most ``ceil(t / 16) + 1``
cycles.

Registers
---------

The registers are 32 bits wide, at word addresses in a 4 KB window. Only word
transfers (``ahb_hsize`` = 2) are legal. Reads of unmapped addresses return 0,
and writes to them and to read-only registers are ignored with an OKAY
response. Bits outside the listed fields read as 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``CTRL``
     - RW
     - 0x0000_0001
     - ``[0]`` ENABLE: accept new batches. ``[1]`` CRLF: terminate rows
       with CR LF instead of LF.
   * - 0x004
     - ``DELIM``
     - RW
     - 0x0000_002C
     - ``[7:0]`` delimiter byte.
   * - 0x008
     - ``STATUS``
     - RO
     - 0x0000_0000
     - ``[0]`` READY: the core is out of reset and holds a configuration.
       ``[1]`` IDLE: no batch is being received or formatted and no CSV word
       is waiting. It shows the block up to 8 ``core_clk`` cycles before the
       cycle of the snapshot.
   * - 0x00C
     - ``ERROR``
     - RW1C, RO
     - 0x0000_0000
     - ``[0]`` DROP (RW1C): a batch was dropped since the bit was last
       cleared. ``[6:4]`` CAUSE (RO): code of the last dropped batch, 0 after a
       core reset until the next drop.
   * - 0x010
     - ``BATCHES``
     - RO
     - 0
     - Well-formed batches accepted.
   * - 0x014
     - ``DROPPED``
     - RO
     - 0
     - Malformed batches dropped.
   * - 0x018
     - ``ROWS``
     - RO
     - 0
     - Rows of well-formed batches accepted.
   * - 0x01C
     - ``WORDS``
     - RO
     - 0
     - CSV words sent.
   * - 0x020
     - ``INFO``
     - RO
     - 0x5246_000N
     - ``[3:0]`` ``NUM_LANES``. ``[31:16]`` 0x5246.

The counters wrap at 2^32 and are cleared only by a core reset. A batch
counts in ``BATCHES`` and ``ROWS``, and a malformed batch in ``DROPPED``,
within 16 ``core_clk`` cycles after its last beat, or for cause 1 its header
and for cause 3 the last beat that the header implies.

``STATUS``, ``CAUSE`` and the counters are a snapshot that the core sends
continuously. All of them come from the same core clock cycle, and a snapshot
is at most 64 ``core_clk`` cycles plus 8 ``hclk`` cycles old when it is read.
A read never counts a CSV word taken, or a batch whose last beat is accepted,
less than 4 ``core_clk`` cycles plus 4 ``hclk`` cycles before the end of its
data phase, and at the rated clocks less than 6 ``hclk`` cycles before. After
``hresetn``, ``STATUS``, ``CAUSE`` and the counters read 0 until the first
snapshot arrives, within 64 ``core_clk`` cycles plus 8 ``hclk`` cycles.

``DROP`` is set when a snapshot shows a ``DROPPED`` count that differs from
the one before. The first snapshot after ``hresetn`` only sets the reference,
so a drop less than 64 ``core_clk`` cycles plus 8 ``hclk`` cycles after the
release of ``hresetn`` may leave ``DROP`` clear. The snapshot that follows a
core reset sets ``DROP`` if ``DROPPED`` was not 0.

AHB-Lite timing
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Transfer
     - Data phase
   * - IDLE or BUSY, or ``ahb_hsel`` low
     - No wait state, OKAY.
   * - Write, word
     - No wait state, OKAY. The register takes the data one cycle after the
       data phase.
   * - Read, word
     - One wait state, OKAY. A read whose address phase is in the data
       phase of a write gets two wait states and returns the written value.
       After a write with an ERROR response it gets one.
   * - Any transfer with ``ahb_hsize`` other than 2
     - Two-cycle ERROR response. A write is not performed.

An address phase is taken when ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` are high.

Configuration
~~~~~~~~~~~~~

``CTRL`` and ``DELIM`` are sent to the core continuously, both in one
transfer. A header beat is accepted at a ``core_clk`` edge only if the
configuration that the core held at the edge before has ENABLE 1, and the
batch takes CRLF and DELIM from that same configuration and keeps them to its
end. A change therefore never splits a batch, and a batch never takes values
that reached the core together with ENABLE 0. A write reaches the core within
64 ``core_clk`` cycles plus 8 ``hclk`` cycles after its data phase. For a
header accepted earlier than that, either value may apply. Clearing ENABLE
stops the block after the batch being received. Batches already received are
still formatted.

Resets
------

Each clock domain has its own reset. The ports of a domain accept nothing
while it is in reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles and 4 ``hclk`` cycles, both clocks running
     - Every batch in the block is lost. ``col_tready`` and ``csv_tvalid``
       fall when ``core_rst_n`` is asserted, without waiting for a
       ``core_clk`` edge, so they are low at every ``core_clk`` edge until
       the release, also when the reset is asserted at power-up. The
       counters are cleared. After release, ``col_tready`` rises once the
       core has received the configuration, within 64 ``core_clk`` cycles
       plus 8 ``hclk`` cycles. It is low at least at the first eight
       rising ``core_clk`` edges after the release. The first beat accepted after the release is
       a header, so the column-stream master starts again with a whole
       batch.
   * - ``hresetn``
     - 4 ``hclk`` cycles and 16 ``core_clk`` cycles, both clocks running
     - ``CTRL``, ``DELIM`` and ``ERROR`` take their reset values, which are
       then sent to the core. The core keeps formatting. ``ahb_hreadyout``
       is high, ``ahb_hresp`` is OKAY and ``ahb_hrdata`` is 0 during the
       reset. A transfer in the first cycle after release is taken.

The minimum lengths cover the reset synchronizer and tree of the core
(four ``core_clk`` cycles) and the other domain's two-flop synchronizer and
capture (three cycles of its clock). A transfer that the other domain started
before the reset can still be pending when the reset ends, so after its own
reset each side discards the first configuration or snapshot that it receives.
The core uses only a configuration loaded after the release of
``core_rst_n``, so a write made during a core reset applies to the first batch
after it. A read returns only a snapshot loaded after the release of
``hresetn``. A reset of one domain alone never leaves the other holding a mix
of old and new configuration or counter bits.

Outcomes of meeting requests
----------------------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - AHB write to ``CTRL`` or ``DELIM`` during a batch
     - The batch keeps the values it started with. The next header after the
       write reaches the core takes the new ones.
   * - Header offered while a write that clears ENABLE reaches the core
     - The header is either accepted under the configuration before the
       write, or it waits until ENABLE is written 1 again and takes the
       configuration held then.
   * - Two writes in a row to ``CTRL`` or ``DELIM``
     - The core ends with the second value. It may or may not see the first.
   * - Both staging sets hold batches
     - ``col_tready`` stays low until the older batch has been formatted and
       its heap read, then the next batch is taken.
   * - Read of a counter during a core reset
     - Returns the last snapshot, which may hold the values from before the
       reset or zeros. The read itself completes normally.
   * - Write of 1 to ``ERROR.DROP`` in the cycle that a new drop is seen
     - The bit stays set.
   * - Core reset during a batch
     - The batch is lost, and so is any text not yet sent. A word on the
       CSV port is withdrawn (``csv_tvalid`` falls at the assertion, without
       a transfer).
   * - ``hresetn`` during a configuration transfer
     - The core keeps a whole configuration, old or new, never a mix.
