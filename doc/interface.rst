Narcissus-MLFR interface
========================

This manual gives what is seen at the chip's pins and in its registers. A
testbench written from it alone can check the chip. Times are given in cycles
of the clock that samples the port. Structure and timing budgets are in the
specification (Narcissus-MLFR specification).

The chip serves LINKS = 48 links, numbered 0 to 47, and 32 bundles.

Pins
----

=============== ====== ===== ======================================================
Pin             Dir    Width Function
=============== ====== ===== ======================================================
clk             in     1     core clock, 116.64 MHz (8.573 ns), scan shift clock
rst_n           in     1     chip reset, active low
in_clk          in     1     ingress clock, 50 MHz, forwarded by the framer
in_data         in     8     ingress byte
in_valid        in     1     ingress byte valid
in_sof          in     1     first byte of a frame
in_eof          in     1     last byte of a frame
in_err          in     1     frame failed its HDLC check, valid with in_eof
eg_clk          out    1     egress clock, clk divided by 2 (58.32 MHz)
eg_data         out    8     egress byte
eg_valid        out    1     egress byte valid
eg_sof          out    1     first byte of a frame
eg_eof          out    1     last byte of a frame
eg_err          out    1     frame is errored, valid with eg_eof
spi_sclk        in     1     SPI clock, at most 25 MHz
spi_cs_n        in     1     SPI chip select, active low
spi_mosi        in     1     SPI data from the host
spi_miso        out    1     SPI data to the host, driven at all times, 0 outside read data
irq_n           out    1     interrupt, active low, level
test_mode       in     1     0 in operation
scan_en         in     1     0 in operation
scan_in         in     2     scan chain inputs
scan_out        out    2     scan chain outputs
=============== ====== ===== ======================================================

Ingress port
------------

Bytes are sampled on the rising edge of in_clk when in_valid is 1. A frame
starts with a byte that has in_sof set and ends with a byte that has in_eof
set. in_err is read only on the byte that has in_eof set. in_valid can be low
between any two bytes. A byte with in_sof set while a frame is open closes the
open frame as errored and starts a new one.

======== ============================================================
Byte     Contents
======== ============================================================
0        link number in bits 5:0, bits 7:6 zero
1        bit 7 B (first fragment of a frame), bit 6 E (last fragment),
         bit 5 C (control), bits 3:0 sequence number bits 11:8,
         bit 4 ignored
2        sequence number bits 7:0
3 to n   payload, at least one byte
======== ============================================================

A frame with C set is a link integrity message (section Link integrity). A
frame with C clear is a data fragment of the bundle to which its link is
mapped. A frame that ends with in_eof before its fourth byte, or is cut by
in_sof before its third, is a runt. A runt is dropped and counted in
RUNT_FRAMES. A frame cut by in_sof right after its third byte is classed by
its header like any other, and a data fragment then carries one payload byte
of 0 and is closed as errored.
A frame whose link byte has bit 6 or 7 set, or whose link number is not below
LINKS, is dropped and counted in BAD_LINK_FRAMES.

A data fragment is accepted only when its link is enabled in LINK_CONFIG and,
with LIP_ENABLE set, the link is up. Otherwise it is dropped and counted in
LINK_DOWN_DROPS. Every frame of a valid link number except a runt, accepted
or not, is counted in that link's LINK_FRAGMENTS, and one with in_err set
also in its LINK_ERRORS.

The ingress has no flow control. Its FIFO holds 256 bytes, which covers the
worst case in which every stored fragment of the buffer is drained back to
back at the full ingress rate (specification, section Rates). If the FIFO is
full, the bytes up to the end of the current frame are lost, the frame is
closed as errored, FIFO_OVERFLOWS is incremented and INT_STATUS.FIFO_OVERFLOW
is set. The FIFO closes the frame as soon as it has room, with one payload
byte of 0 after the bytes kept; if the next frame's sof comes first, that sof
closes it as above, without the byte of 0. FIFO_HIGH_WATER holds the largest number of bytes that the FIFO held
since it was last cleared.

Reassembly
----------

Every link is mapped to one of 32 bundles by LINK_CONFIG. The chip keeps for
every bundle an expected sequence number and a window of the 31 sequence
numbers that follow it, and releases the bundle's frames in sequence order.
Sequence numbers count modulo 4096. For a fragment of sequence number s in a
bundle that expects x, with d = (s - x) mod 4096:

============== ================= =============================================
Case           Condition         Outcome
============== ================= =============================================
in order       d = 0             accepted, x advances past it and past every
                                 stored fragment that follows without a gap
stored         1 <= d <= 31      held in the window until x reaches it
duplicate      d >= 2048, or d   dropped, counted in BUNDLE_DROPS
               names a stored
               slot
out of window  32 <= d <= 2047   dropped, counted in BUNDLE_DROPS
============== ================= =============================================

Fragments leave the window in sequence order. A fragment with B set starts a
frame and one with E set ends it. A frame is released once its fragments from
B to E are all in order, and is then sent whole. The payload of a frame is the
payload of its fragments in sequence order. When a fragment without B arrives
in order and no frame is open, it is dropped and counted in BUNDLE_DROPS, and
so is every later one until a B. When a fragment with B arrives in order while
a frame is open, the open frame is dropped (its fragments are counted in
BUNDLE_DROPS) and the new frame starts.

After reset every bundle is hunting, and it is hunting again after a timeout
that finds nothing stored. A hunting bundle takes the sequence number of the
next fragment that arrives as its expected number, and treats that fragment as
in order.

Timeout
~~~~~~~

A bundle's timer starts when the bundle advances, and restarts when the
bundle goes from having nothing pending to having something pending. A bundle
has something pending when it has an open frame, a stored fragment, or a drop
counted since its last advance. When the timer of a bundle with something
pending reaches REORDER_TIMEOUT ticks, the bundle times out.

* If fragments are stored, x moves to the first stored fragment, which is then
  treated as in order. The open frame, if any, is dropped.
* If nothing is stored, the open frame, if any, is dropped and the bundle
  hunts.

Every timeout is counted in BUNDLE_TIMEOUTS and sets INT_STATUS.TIMEOUT. A
fragment dropped by a timeout is counted in BUNDLE_DROPS. Every bundle's timer is checked at
least once every 64 core cycles, and a timeout fires within 70 core cycles of
the timer reaching REORDER_TIMEOUT. A bundle does not time out while it is
releasing a run of stored fragments.

Buffer
~~~~~~

Payload is held in 512 cells of 64 bytes. 32 cells are held at all times, one
per bundle, and 480 are free after reset. FREE_CELLS gives the number of free
cells and MIN_FREE_CELLS the lowest since it was last cleared. A fragment
whose first byte finds no free cell is dropped, counted in NO_BUFFER_DROPS and
sets INT_STATUS.NO_BUFFER. A fragment that runs out of cells part way is cut
there, its frame is sent with eg_err set, and NO_BUFFER_DROPS and
INT_STATUS.NO_BUFFER are also updated. After all traffic has left, FREE_CELLS
reads 480 again.

Egress port
-----------

All egress outputs change on the rising edge of eg_clk and are meant to be
sampled on the next rising edge, also when EGRESS_RESET stops the egress
(section Resets). Only rst_n changes them without an edge. eg_valid marks a
byte. A frame starts with eg_sof and ends with eg_eof. eg_valid can be low
between any two bytes of a frame.

Data frame
~~~~~~~~~~

========= ====================================================================
Byte      Contents
========= ====================================================================
0         bundle number, 0 to 31
1 to n    the frame's payload
========= ====================================================================

eg_err is set on the last byte when any fragment of the frame had in_err set
or was cut for lack of buffer. Every frame sent is counted in BUNDLE_FRAMES.

Acknowledgement frame
~~~~~~~~~~~~~~~~~~~~~

========= ====================================================================
Byte      Contents
========= ====================================================================
0         255
1         link number
2         message type (section Link integrity)
3 to 6    echo field of the message acknowledged, most significant byte first
========= ====================================================================

eg_err is 0 on every acknowledgement. Every acknowledgement is counted in
ACKS_SENT.

Order
~~~~~

Frames of one bundle leave in sequence order. Bundles with released frames
are served round robin, one frame each. An owed acknowledgement is sent
before the next data frame starts, and owed acknowledgements are served
round robin over the links. A frame, once started, is never interrupted by
another.

Latency
~~~~~~~

With no other traffic, the rising edge of eg_clk that launches eg_sof of a
frame comes at most 22 core cycles after the rising edge of in_clk that
samples the second header byte of the fragment that completes it, when that
fragment belongs to the frame. The bound is
14 cycles of core latency, up to 6 cycles for the FIFO's pointer
synchronization and its read, and up to 2 cycles for the phase of eg_clk. It
holds whatever the length of the completing fragment and however many stored
fragments follow it.

A frame made only of stored fragments, whose trigger was an in-order fragment
that was itself dropped, is released by the drain of the run behind k stored
fragments dropped ahead of it. It leaves at most 27 + k + 4m + 3p + f core
cycles after the trigger's second header byte, and 3 cycles later when the
trigger spans more than one cell. Here m is the number of dropped fragments
that span more than one cell, p the number of those directly followed by two
or more dropped fragments of one cell, and f is 0 for a frame of one fragment
of at most 8 bytes, 5 for a frame of one single-cell fragment of more bytes
and 9 for any other frame. The bound is the sum of the stages below. Cycle
numbers are those of the core pipeline table in the specification (section
Core pipeline), and the sentinel row read is counted, as when the egress last
sent a frame of another bundle.

======= ======================================================================
Cycles  Stage
======= ======================================================================
up to 1 in_clk edge to the next clk edge (phase of in_clk)
2       write pointer synchronization and the FIFO's head register
5       header parse, event and update of the trigger (cycles 0 to 4)
2       window read of the run's first fragment (cycles 5 and 6)
k       one drain issue for each dropped fragment
3       issue and update of the frame's first fragment
10      released count, egress selection, sentinel row read, and the row and
        first word of the frame's first cell
up to 1 wait for the next rising edge of eg_clk (phase of eg_clk)
3       close of the trigger while the drain runs, which takes the buffer
        manager for its row and for the return of its cell
4m      tail read of each dropped fragment of several cells from its head row,
        before the drain issues it
3p      return of each such fragment that is directly followed by two or more
        of one cell. Its last row is read for the cell count while the drops
        behind it wait in the drop queue and hold up the drain or the frame's
        join, and a join that comes after the egress has read the sentinel row
        costs a second read.
5       start of a frame whose first word is not its last, once the bundle
        byte and three words are queued (part of f)
4       tail read of a first fragment of several cells, or row read of each
        further cell of a frame of several fragments (part of f)
3       new cell, free list refill and second close row of a trigger of
        several cells
======= ======================================================================

Link integrity
--------------

Each link runs a subset of the FRF.16.1 link integrity protocol as the
responding end. The payload of a message frame (C set) is:

========= ====================================================================
Byte      Contents
========= ====================================================================
0         message type
1 to 4    echo field (magic number or time stamp), most significant byte first
========= ====================================================================

Bytes after byte 4 are ignored. A message with fewer than five payload bytes,
with in_err set, or of a type not listed below is dropped and counted in
LIP_ERRORS. The sequence number of a message frame is ignored.

========== ==== =========== ====================== ===========================
Message    Type Link state  Action                 Acknowledgement
========== ==== =========== ====================== ===========================
ADD_LINK   1    down or up  link goes up, hello    ADD_LINK_ACK (2)
                            timer restarts
ADD_LINK   1    disabled    none                   ADD_LINK_REJ (3)
HELLO      4    up          hello timer restarts   HELLO_ACK (5)
HELLO      4    down        counted in LIP_ERRORS  none
REMOVE     6    any enabled link goes down         REMOVE_LINK_ACK (7)
========== ==== =========== ====================== ===========================

Types 2, 3, 5 and 7 are acknowledgements that this chip never asks for, so
they are counted in LIP_ERRORS. A link that is up and receives no HELLO or
ADD_LINK for HELLO_TIMEOUT slow ticks goes down and sets
INT_STATUS.LINK_DOWN. A slow tick is 1024 ticks. Every message that is not
dropped sets INT_STATUS.LIP. A link owes at most one acknowledgement. A new
message on a link that still owes one replaces it. With LIP_ENABLE clear no
message is acted on or acknowledged, and an enabled link carries data.
Disabling a link in LINK_CONFIG takes it down. Only a hello timeout sets
INT_STATUS.LINK_DOWN. An acknowledgement already owed is still sent when
LIP_ENABLE is cleared or its link is disabled.

SPI
---

The SPI port is a mode 0 slave. spi_mosi and spi_cs_n are sampled on the
rising edge of spi_sclk, most significant bit first. A transaction starts
when spi_cs_n falls and ends when it rises. spi_cs_n must be high for at least
one spi_sclk period between transactions.

========= =================== ================================================
Byte      Write               Read
========= =================== ================================================
0         bit 7 is 0, bits    bit 7 is 1, bits 3:0 address bits 11:8,
          3:0 address bits    bits 6:4 zero
          11:8
1         address bits 7:0    address bits 7:0
2         data bits 15:8      turnaround, ignored
3         data bits 7:0       data bits 15:8 on spi_miso
4 and on  further words at    further words at the next addresses, two bytes
          the next addresses  each
========= =================== ================================================

A write takes effect when its last data bit has been sampled. A
transaction that ends part way through a word leaves that word unwritten.
For a read, the chip takes the register's value once the address is complete
(for further words, once the previous word's first bit is out), so the value
read is a snapshot of one moment. Counting rising edges of a transaction from
0, the chip samples spi_mosi bit k of the transaction on edge k. On a read,
the host samples data bit 15 of the first word on edge 24 and the following
bits on the following edges. The chip drives each bit from the rising edge
before the one on which it is sampled, so spi_miso changes on rising edges.
spi_miso is a point-to-point output: it is driven while the chip is
powered, also while spi_cs_n is high, and is 0 outside read data. The chip
is therefore the only device on its spi_miso line; a host with several
devices on one MISO line needs a buffer or multiplexer on the board.

Registers
---------

Registers are 16 bits wide. Bits not listed read 0 and ignore writes. Writes
to read-only registers and reads of unlisted addresses have no effect and
return 0. Counters count up by one for each event, wrap at their width, and
are cleared only by reset. When events and a write meet in one cycle, every
event is still counted, and a W1C write never clears a status bit that is set
in the same cycle.

============= ================= ===== ===== ==========================================
Address       Name              Reset Type  Contents
============= ================= ===== ===== ==========================================
0x000         ID                4D46  RO    chip identifier
0x001         VERSION           LINKS RO    bits 7:0 LINKS, bits 15:8 revision (1)
0x002         CONTROL           0000  RW    bit 0 ENABLE, bit 1 LIP_ENABLE, bit 2
                                            INGRESS_RESET, bit 3 EGRESS_RESET
0x003         STATUS            --    RO    bit 0 READY, bit 1 ingress in reset,
                                            bit 2 egress in reset
0x004         FREE_CELLS        480   RO    free cells, 0 to 480
0x005         INT_STATUS        0000  W1C   bit 0 LINK_DOWN, bit 1 LIP, bit 2 TIMEOUT,
                                            bit 3 NO_BUFFER, bit 4 FIFO_OVERFLOW,
                                            bit 5 BAD_FRAME (runt or bad link)
0x006         INT_MASK          0000  RW    same bits, 1 enables irq_n
0x007         TICK_DIVIDER      11663 RW    a tick every TICK_DIVIDER + 1 core cycles
0x008         REORDER_TIMEOUT   100   RW    bits 14:0, ticks
0x009         HELLO_TIMEOUT     98    RW    bits 7:0, slow ticks
0x00A         FIFO_HIGH_WATER   0     RO    bits 8:0, a write clears it
0x00B         MIN_FREE_CELLS    480   RO    a write sets it to FREE_CELLS
0x010         RUNT_FRAMES       0     RO    counter
0x011         BAD_LINK_FRAMES   0     RO    counter
0x012         FIFO_OVERFLOWS    0     RO    counter
0x013         NO_BUFFER_DROPS   0     RO    counter
0x014         LIP_ERRORS        0     RO    counter
0x015         EGRESS_ABORTS     0     RO    counter
0x016         ACKS_SENT         0     RO    counter
0x017         LINK_DOWN_DROPS   0     RO    counter
0x100 + l     LINK_CONFIG       0000  RW    bit 15 ENABLE, bits 4:0 bundle
0x140 + l     LINK_STATUS       0000  RO    bit 0 UP, bit 1 acknowledgement owed,
                                            bits 15:8 hello timer
0x180 + l     LINK_FRAGMENTS    0     RO    counter
0x1C0 + l     LINK_ERRORS       0     RO    counter
0x200 + b     BUNDLE_FRAMES     0     RO    counter, frames sent
0x220 + b     BUNDLE_DROPS      0     RO    counter, fragments dropped
0x240 + b     BUNDLE_TIMEOUTS   0     RO    counter
============= ================= ===== ===== ==========================================

l is a link number below LINKS and b a bundle number. With ENABLE clear every
ingress frame is dropped uncounted after the FIFO. irq_n is low while any bit
of INT_STATUS and INT_MASK is set in both.

Resets
------

Every reset clears what it covers and nothing else, and no port takes a
transfer while the logic behind it is in reset.

=============== =================== ================================ ==============
Reset           Covers              Effect                           Minimum length
=============== =================== ================================ ==============
rst_n low       the whole chip      all state to its reset value,    100 ns
                                    all frames lost
INGRESS_RESET   ingress FIFO and    bytes not taken, FIFO emptied,   two SPI writes
                the open fragment   the fragment in progress is      (set, clear)
                                    closed as errored, a frame with
                                    fewer than three bytes read is
                                    dropped uncounted
EGRESS_RESET    egress output       egress outputs 0, the frame in   two SPI writes
                                    flight is aborted and counted in (set, clear)
                                    EGRESS_ABORTS, frames released
                                    and not yet started are kept
spi_cs_n high   SPI shift logic     the transaction in progress      one spi_sclk
                                    ends                             period
=============== =================== ================================ ==============

rst_n is asserted asynchronously. After it rises, the chip takes ingress bytes
from the fourth rising edge of in_clk, a SPI transaction that starts at least
200 ns later, and sends frames as soon as they are released. READY in STATUS
is set at most 64 core cycles after rst_n rises, and frames that arrive earlier wait
in the FIFO. After INGRESS_RESET is cleared, bytes are taken from the fifth
in_clk rising edge after the spi_sclk edge that samples the clearing write's
last bit. Bytes on the first three of those edges are not taken, and whether a
byte on the fourth is taken depends on the phases of in_clk and clk against
spi_sclk. The clear reaches CONTROL through the SPI hand-off 25.7 to 34.3 ns
after the last bit, and the FIFO takes its first byte on the third in_clk edge
after that, since the release passes a two-flop synchronizer on in_clk. After
EGRESS_RESET is cleared,
the next released frame starts within 16 core cycles.

EGRESS_RESET takes effect on the clk edge on which CONTROL changes, the fourth
rising edge of clk after the spi_sclk edge that samples the setting write's
last bit. Every byte launched on a rising edge of eg_clk up to and including
that clk edge is held until the next rising edge of eg_clk, so the host
samples it. On that next rising edge all egress outputs go to 0, and they stay
0 until the reset is cleared. A frame whose eg_sof was launched and whose
eg_eof was not is aborted. It is counted in EGRESS_ABORTS, in neither
BUNDLE_FRAMES nor ACKS_SENT, and is not sent again. A data frame whose eg_sof
was not launched is sent whole after the reset, and an acknowledgement whose
first byte was not launched stays owed.

With test_mode high the chip is in test. Every register is then reset by
rst_n alone, and INGRESS_RESET and spi_cs_n reset nothing. EGRESS_RESET acts
on clock edges alone in both modes.
