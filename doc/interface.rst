Interface
=========

Malambo-UNB is seen from outside through 40 signal pads: the sample bus from the
transceiver, the host link, and the clock, reset, test and status pins. This page
gives everything that a host or a testbench can observe at those pins. Timing
budgets are in the specification, under Clocks and ports.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Function
   * - ``smp_clk``
     - in
     -
     - Sample clock from the transceiver, 152.3 kHz
   * - ``smp_data[11:0]``
     - in
     - ``smp_clk``, both edges
     - I sample (two's complement) on the rising edge, Q sample on the falling edge
   * - ``hst_clk``
     - in
     -
     - Host link clock, 25 MHz
   * - ``hst_in_data[7:0]``
     - in
     - ``hst_clk``
     - Byte from the host. Scan data in during ``shift`` (chain n on bit n)
   * - ``hst_in_valid``
     - in
     - ``hst_clk``
     - The host offers a byte
   * - ``hst_in_ready``
     - out
     - ``hst_clk``
     - The chip can take a byte
   * - ``hst_out_data[7:0]``
     - out
     - ``hst_clk``
     - Byte to the host. Scan data out during ``shift`` (chain n on bit n)
   * - ``hst_out_valid``
     - out
     - ``hst_clk``
     - The chip offers a byte
   * - ``hst_out_ready``
     - in
     - ``hst_clk``
     - The host can take a byte
   * - ``core_clk``
     - in
     -
     - Core clock, 90 MHz (20 MHz while shifting scan chains)
   * - ``rst_n``
     - in
     - asynchronous
     - Chip reset, active low
   * - ``tst_mode``
     - in
     - static
     - Test mode: every flop on ``core_clk``, reset synchronizers bypassed. 0 in use
   * - ``tst_scan_en``
     - in
     - ``core_clk``
     - Scan shift enable. 0 in use
   * - ``sts_busy``
     - out
     - ``core_clk``
     - A search is running
   * - ``sts_irq``
     - out
     - ``core_clk``
     - A telegram report is waiting to be sent

Every output is driven from a flop through its pad.

Host link
---------

Each direction carries bytes with valid and ready. A byte moves on every rising
edge of ``hst_clk`` at which valid and ready are both high at the pins. The host
may raise ``hst_in_valid`` whenever it likes and must hold the byte until it is
taken. The chip holds ``hst_out_data`` and ``hst_out_valid`` until the byte is
taken.

``hst_in_ready`` is low while any part of the chip behind the port is in reset,
so no byte is taken during a reset or in at least the first two ``hst_clk``
cycles after the host side leaves it. It is also low while the input FIFO is full.

Packets
-------

Bytes are grouped into packets in both directions:

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - Type
   * - 1
     - Length L of the payload, 0 to 255
   * - 2 to L+1
     - Payload
   * - L+2
     - Check byte, chosen so that the 8-bit sum of all L+3 bytes is zero

Multi-byte fields are sent least significant byte first. A host packet takes
effect only after its check byte has arrived and the sum is zero. Host packets
take effect in order: the next packet is read only once the previous one has
acted, so a bank write is in the ring before a one-shot search that follows it
starts.

Framing always follows the length byte. A packet with a wrong check, a length
other than its type's, or an unknown type is read to its end, discarded, and
answered with an error report. A packet is also aborted when, after its first
byte and before its check byte, there have been 256 ``hst_clk`` cycles since
the last byte taken in which ``hst_in_ready`` was high and ``hst_in_valid`` low.
Cycles in which the chip holds ``hst_in_ready`` low neither count nor restart
the count, so backpressure from the chip never aborts a packet. The count
restarts at every byte taken. The next byte
after an abort is read as the type of a new packet.

Host packets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Type
     - Name
     - L
     - Payload
     - Accepted
   * - 0x01
     - Receiver configuration
     - 10
     - see below
     - always
   * - 0x02
     - Pattern write
     - 6
     - word address (2 bytes, 0 to 511), data (4 bytes)
     - idle only
   * - 0x03
     - Bank write
     - 11
     - column (2 bytes, 0 to 2047), bank (1 byte, 0 to 7), data (8 bytes)
     - always
   * - 0x04
     - Bank read
     - 3
     - column (2 bytes), bank (1 byte)
     - always
   * - 0x05
     - Ring clear
     - 0
     -
     - idle only
   * - 0x06
     - Column pointer load
     - 2
     - next column to write (2 bytes)
     - idle only
   * - 0x07
     - One-shot search
     - 2
     - anchor column (2 bytes)
     - receiver disabled and no search running
   * - 0x08
     - Status request
     - 0
     -
     - always
   * - 0x09
     - Receiver reset
     - 0
     -
     - always

The chip is idle when the receiver is disabled, no search is running, the
candidate list is empty, and the demodulator and the Viterbi decoder have no
detection in hand. A packet that arrives outside the state that its type needs is
answered with a busy error and changes nothing. Bits above a field's width are
ignored, so only the low three bits of a bank number count, and a bank data
packet echoes the column and bank as used. A packet with several faults is
answered once, with the first of: check byte, unknown type, length, busy, and
counted once, under that error.

Receiver configuration payload:

.. list-table::
   :header-rows: 1

   * - Byte
     - Bits
     - Field
     - Reset
     - Use
   * - 0
     - 0
     - ``rx_enable``
     - 0
     - Channelizer running and a search after every column
   * - 1 to 3
     - 16:0
     - ``threshold``
     - 0x1FFFF
     - A candidate whose score is above this is a detection
   * - 4
     - 4:0
     - ``pilot_position``
     - 0
     - Symbol index of the first pilot in a burst, 0 to 30
   * - 5
     - 5:0
     - ``pilot_bits``
     - 0
     - Data bits of the six pilots, bit j for pilot j
   * - 6 to 7
     - 10:0
     - ``search_lag``
     - 0
     - Anchor = newest column minus this
   * - 8
     - 3:0
     - ``fft_shift``
     - 8
     - Right shift of the FFT output before 5-bit saturation
   * - 8
     - 6:4
     - ``freq_shift``
     - 1
     - Right shift of the telegram-wide frequency sum before it is added to a
       burst's own
   * - 9
     - 3:0
     - ``clip_level``
     - 0
     - Per-bin clip in the search lanes: I and Q of every bin are saturated to
       the range -``clip_level`` to ``clip_level``, so -16 is clipped too. 0
       turns the clip off
   * - 9
     - 7:4
     - reserved
     - 0
     - Written as zero and ignored

The remaining bit of byte 8 is ignored. ``clip_level`` acts only in the search
lanes, not in the demodulator, and exists from the per-bin clip ECO on. The
frozen design ignores all of byte 9, as if the level were 0.

A configuration packet that changes ``rx_enable`` from 0 to 1 starts the
channelizer with the first sample that reaches the core after the packet has
acted, with an empty column. One that clears it stops the channelizer at once
and drops its partial column. A column is partial until the channelizer asks the
ring to write it, once its last bin has left the transform. A column already
asked for is still written unless a ring clear holds the port, and no search
starts for it. A search already running is finished, and detections already
found are demodulated and reported.
Other fields that change while the receiver runs take effect at the next column
(``fft_shift``), the next search (``threshold``, ``pilot_position``,
``pilot_bits``, ``search_lag``, ``clip_level``) and the next detection taken by
the demodulator (``pilot_position``, ``pilot_bits``, ``freq_shift``). A column,
search or detection in progress keeps the values it started with.

Chip packets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Type
     - Name
     - L
     - Payload
   * - 0x81
     - Telegram report
     - 41
     - anchor (2), pattern (1), offset (1), score (3), frequency sum I (3),
       frequency sum Q (3), CRC good (1: 1 or 0), payload (27)
   * - 0x82
     - Bank data
     - 11
     - column (2), bank (1), data (8)
   * - 0x83
     - Status
     - 20
     - see below
   * - 0x84
     - Error
     - 2
     - error code (1), type byte of the packet in error (1)

Signed fields are sent in two's complement, sign-extended to whole bytes. The
payload is sent in the order that it was decoded, first bit in bit 7 of byte 0.

Error codes:

.. list-table::
   :header-rows: 1

   * - Code
     - Cause
   * - 1
     - Check byte wrong
   * - 2
     - Gap timeout. The type byte is that of the aborted packet
   * - 3
     - Length other than the type's
   * - 4
     - Unknown type
   * - 5
     - Busy: the chip is not in the state that the type needs

Status payload:

.. list-table::
   :header-rows: 1

   * - Bytes
     - Content
   * - 0
     - bit 0 ``rx_enable``, bit 1 search running, bit 2 idle, bits 6:4 candidate
       list entries in use, bits 3 and 7 are 0
   * - 1 to 2
     - column pointer (next column to write)
   * - 3 to 4
     - check errors
   * - 5 to 6
     - gap timeouts
   * - 7 to 8
     - length and type errors
   * - 9 to 10
     - busy refusals
   * - 11 to 12
     - detections taken by the demodulator
   * - 13 to 14
     - detections dropped for a full candidate list
   * - 15 to 16
     - searches skipped because the previous one was still running
   * - 17 to 18
     - telegrams with a bad CRC
   * - 19
     - reserved, 0

Counters are 16 bits, stop at 0xFFFF, and clear only at a chip reset.

Chip packets are never interleaved. Responses to host packets (bank data, status,
error) leave in the order of the host packets that caused them. Telegram reports
go out between packets, and the order between a telegram report and a response
is free. The chip does not answer a successful write, clear, load, search start or
reset.

Spectrogram ring
----------------

The ring is 8 banks of 2048 words of 64 bits. Column c of the spectrogram is word
c in every bank. Bank b holds bins 6b to 6b+5, and bin 6b+i occupies bits
10i+9 to 10i of the word: I in bits 10i+4 to 10i and Q in bits 10i+9 to 10i+5,
both 5-bit two's complement. Bits 63 to 60 are written as zero by the
channelizer and the clear, and as given by a bank write. A ring clear leaves the
column pointer as it is.

The ring has one port. When several requests meet in one cycle, the order is:

.. list-table::
   :header-rows: 1

   * - Priority
     - Request
   * - 1
     - Ring clear (all banks, one word a cycle, 2048 cycles)
   * - 2
     - Column write from the channelizer (all banks at once, once per column)
   * - 3
     - Search read
   * - 4
     - Demodulator read
   * - 5
     - Host bank read or write

A lower request waits, with no limit, so a bank write or read can wait for a
whole search. It is never lost. A bank read returns the word as it stands when
the read is granted, so a read that waits behind a column write to the same word
returns the new column.

Pattern memory
--------------

Pattern memory holds 512 words of 32 bits. Pattern p (0 to 31) uses words 16p to
16p+11. Word 16p+w holds burst 2w in bits 15:0 and burst 2w+1 in bits 31:16.
Words 16p+12 to 16p+15 are not read.

.. list-table::
   :header-rows: 1

   * - Bits of a burst entry
     - Field
   * - 10:0
     - ``distance``: burst symbol 0 lies at column (anchor - distance) mod 2048
   * - 15:11
     - ``base_bin``: bin of the burst at frequency offset 0, 0 to 24

Bins at 48 or above read as zero. Patterns written while the chip is not idle
are refused (busy error), so a queued or running detection always reads the
pattern that found it.

Telegram
--------

A telegram is 24 bursts of 36 symbols, one symbol per spectrogram column and one
bin wide. Symbol n of a burst carries data bit a as the value (1 - 2a) i^n, so
that consecutive symbols always turn by a quarter turn (MSK). Six consecutive
symbols from ``pilot_position`` are pilots with the data bits ``pilot_bits``. The
other 30 symbols of a burst carry code bits: data symbol m (0 to 29, counting
symbols in order and skipping pilots) of burst k carries code bit 24m + k.

The 720 code bits come from a rate 1/3, constraint length 7 convolutional code
with the generators 133, 171 and 165 (octal), giving code bits 3t, 3t+1 and 3t+2
for input bit t. The 240 input bits are 216 payload bits, 16 CRC bits and 8 zero
tail bits, each field first bit first. The CRC is CRC-16 with the polynomial
0x1021, initial value 0xFFFF, no reflection and no final inversion, over the
payload bits.

Clock gating and scan
---------------------

In ``shift`` mode (``tst_mode`` and ``tst_scan_en`` at 1) the eight scan chains
run from ``hst_in_data[n]`` to ``hst_out_data[n]``, clocked by ``core_clk`` at up
to 20 MHz. The chip function is undefined while ``tst_mode`` is 1.
