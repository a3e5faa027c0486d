Control and periphery units
===========================

This section describes how the ingress FIFO, the SPI slave, the register file,
the link table and the clock and reset units are built. What they do at the
pins is given in the interface manual (Narcissus-MLFR interface); their ports
are those of the specification (Narcissus-MLFR specification, sections Unit
interfaces and Memories and wrappers).

Clocks
------

mlfr_clocks passes clk straight through as clk_core. clk_ingress and clk_spi
come from mlfr_clock_mux cells that select clk when test_mode is high.

The divide-by-two uses a toggle register on clk_core. Its output is the enable
of the egress clock gate and is also given out as ``egress_phase``, so the gate
passes every clk edge that ends a cycle with the toggle high. The toggle is
reset to 0, so the gate is closed in reset and the first clk_egress edge is the
second clk edge after core_reset_n rises. In test mode the gate is held open
and its test enable follows scan_en.

eg_clk comes from a second toggle register that is reset to 1. It is always the
complement of the divider toggle, so it rises on exactly the clk edges on which
clk_egress rises. A unit bench checks this edge by edge across two resets.

Resets
------

mlfr_reset_sync asserts its output asynchronously when rst_n is low or when its
``domain_reset`` input is high, and releases it through an mlfr_sync on the
domain's clock. With test_mode high the output is rst_n itself and
domain_reset is ignored, so a scanned control bit never resets a domain during
shift.

========================= ================================================ =========================
Reset                     Built from                                       Released
========================= ================================================ =========================
core_reset_n              rst_n                                            second clk_core edge
ingress_reset_n           rst_n, INGRESS_RESET                             second clk_ingress edge
egress_reset_n            rst_n                                            second clk_egress edge
FIFO read side            ingress_reset_n                                  second clk_core edge after
                                                                           ingress_reset_n
SPI hand-off, clk_spi     rst_n                                            second spi_sclk edge
SPI shift logic           rst_n, spi_cs_n (rst_n alone in test mode)       spi_cs_n falling, not
                                                                           synchronized
========================= ================================================ =========================

EGRESS_RESET is not a domain reset. It stops the egress and clears its output
registers synchronously, on clk_egress edges (Cell data path, section Egress
reset), so that the egress outputs change only as eg_clk rises.

The write that clears INGRESS_RESET toggles its request on the spi_sclk edge
of its last bit. The toggle passes the core-side mlfr_sync, the register bus
outputs and the CONTROL register, so CONTROL changes on the fourth clk_core
edge after that bit, 25.7 to 34.3 ns after it. The change releases the
ingress reset synchronizer asynchronously, ingress_reset_n rises on the
second in_clk edge after it, and the write side takes its first byte on the
third. The first in_clk edge after CONTROL changes is the second or the third
after the last bit, as the phases decide, so the first byte taken is on the
fourth or the fifth. The third in_clk edge comes at least 40 ns after the last
bit, 5.7 ns after the latest change of CONTROL, which is the margin for clock
insertion, the reset path and the synchronizer's recovery time.

Ingress FIFO
------------

Depth
~~~~~

The interface manual (section Ingress port) sizes the FIFO for the case in
which every stored fragment of the buffer is drained back to back at the full
ingress rate. At most 480 fragments can be stored, one per free cell. The
header parse waits for the reorder only in cycles in which a drain or timeout
operation is issued instead of its event (Reorder engine, section Drain), or
in which the reorder's command queue has no room for the commands of the
operations in flight. Each drain operation takes one stored fragment out of
the window, whether the fragment is released or dropped.

A released fragment leaves as a join on descriptor port B. A dropped fragment
that has closed leaves as a drop, which the buffer manager splices without a
walk, one per cycle for fragments of one cell, and a fragment that was still
arriving at its operation leaves as a discard, which costs one more row read
(Cell data path, section Free list). A frame dropped by a B, in a run or by an
event, or by a timeout leaves as a free, wherever its chain ends. The buffer
manager links every free behind its pending list in one cycle. A chain that
ends at the fragment still arriving ends at the cell that the join into that
fragment wrote, which the buffer manager keeps, and the fragment itself is
returned by the packer at its close. The walk that counts the pending list
runs on port A in the background, and no command waits for it. A command
waits only for the append register, the drop queue or a port B cycle, each of
which frees within a few cycles, so the command queue takes about one command
a cycle. A fragment of several cells waits for its read tail, and events of
other bundles are issued in those cycles, so it does not hold the header
parse.

A drain therefore holds the header parse for at most 480 cycles, or 4.12 us,
during which the ingress delivers at most 206 bytes at 50 MHz. The next power
of two, 256 entries, leaves 50 entries for the pointer synchronization and the
header parse's own pipeline.

The bench's throughput run measures FIFO_HIGH_WATER at the full ingress rate
with in_valid high throughout. It reads 58 bytes for eight runs of 31 stored
fragments without B, each dropped with its trigger, followed by 150 frames of
another link, 105 bytes for fifteen such runs (465 stored fragments and 15
triggers, the worst case that the buffer allows beside the frames), 1 byte for
four runs of 31 two-cell fragments, 1 byte for an open frame of 300 fragments
and five of one dropped by B fragments back to back, 1 byte for 400 four-byte
frames behind the timeouts of five bundles during the walk of a dropped frame
of 450 cells, four of those frees ending at the fragment still arriving, and
89 bytes for eight released runs of 31 one-byte frames. The cases run reads 124 bytes for sixteen
released runs of 26 fragments, the highest fill of any run.

Structure
~~~~~~~~~

Each entry holds the byte, sof, eof and err (err is stored only with eof).
The array is 256 rows of 11 flops. Every row has its own mlfr_clock_gate on
clk_ingress, enabled by the write and the row's address, which removes an
enable multiplexer from each of the 2,816 storage flops. A byte is written on
the in_clk edge that samples it, so the write pointer moves on that same edge.

The pointers are 9-bit binary counters with Gray copies, and each Gray pointer
crosses through an mlfr_sync. The write side compares its next Gray pointer
with the synchronized read pointer for full. The read side loads a head
register from the array whenever the array is not empty and the head is free
or popped, so fifo_data comes from flops. The head register is qualified data:
its load enable follows from the synchronized write pointer.

The pointer sent back to the write side counts popped entries, not entries
moved into the head register, so the FIFO holds exactly 256 bytes, head
register included. ``fifo_level`` is the synchronized write pointer less the
pop pointer, registered.

Overflow
~~~~~~~~

A byte that finds the FIFO full is lost and starts an overflow, and every
following byte is dropped until the next sof. If entries of the frame are
already in the FIFO, one entry with eof and err set closes it as soon as there
is room. When the next sof arrives before that entry has been written, the sof
byte is written instead, and the header parse closes the open frame as errored
on the new sof, as the ingress port rules require. An sof byte that is lost
while dropping starts another overflowed frame.

Each overflow toggles a register on clk_ingress. The toggle crosses through an
mlfr_sync, and a change of the synchronized value gives one ``fifo_overflow``
pulse on clk_core. A toggle state lasts at least one in_clk period, which is
longer than a core period, so no overflow is missed.

Reset sequencing
~~~~~~~~~~~~~~~~

ingress_reset_n clears the write pointer, the write-side state and the
write side's synchronizer at once. The same signal asserts the read-side reset
asynchronously through a reset synchronizer on clk_core, which clears the read
pointers, the head register's valid flag and the read side's synchronizers.
Both pointers are therefore zero together, and the read side is released two
core cycles after the write side, so neither side ever samples a pointer that
jumps. ``ingress_abort`` is a one-cycle pulse on the rising edge of
INGRESS_RESET, suppressed in test mode. ``ingress_in_reset`` is high while the
read side is in reset and until the first clk_core edge after its release; it
feeds STATUS bit 1.

SPI slave
---------

Shift logic
~~~~~~~~~~~

A 5-bit counter counts the rising edges of a transaction. It runs from 0 to 31
and then from 16 to 31 again, so every word of a burst sees the same counts.

========= ==================================================================
Count     Action
========= ==================================================================
0         bit 7 of the command byte, the read flag, is kept
15        the address is complete; a read sends its first request
23        a read loads the shift register, whose top bit drives spi_miso,
          and requests the next word at the next address
31        a write sends its word; later words use the next address
========= ==================================================================

spi_miso is the top bit of a 16-bit shift register that is loaded and shifted
on rising spi_sclk edges and holds 0 outside read data. spi_miso_en is a
register set on every rising edge and cleared by the reset. A word cut short
by spi_cs_n is never requested, so it is left unwritten.

Hand-off
~~~~~~~~

Each request toggles a register on clk_spi, with the write flag, the address
and the write data held in registers beside it. They change only on counts 15,
23 and 31, at least eight spi_sclk periods apart. On clk_core the toggle passes
an mlfr_sync; a change loads the held values into the register bus outputs and
raises ``register_request`` for one cycle. For a read, the core captures
``register_read_data`` on the cycle after the request into a hold register and
toggles an acknowledge register at the same edge. The acknowledge passes an
mlfr_sync on clk_spi, and its change loads the hold register into a read
buffer, from which the shift register loads on count 23.

The hand-off flops on clk_core are reset by core_reset_n and those on clk_spi
by rst_n through mlfr_reset_sync, never by spi_cs_n. A request that is still
in flight when spi_cs_n rises is therefore completed, and an acknowledge that
arrives after a transaction has ended only reloads the read buffer.

Timing budget
~~~~~~~~~~~~~

========================================== ============ =====================
Step                                       Core cycles  At 116.64 MHz
========================================== ============ =====================
request toggle to first synchronizer stage at most 1    8.6 ns
second stage                               1            8.6 ns
register_request and address registered    1            8.6 ns
read data registered in mlfr_registers     1            8.6 ns
hold register and acknowledge toggle       1            8.6 ns
total after edge 15                        at most 5    42.9 ns
========================================== ============ =====================

At 25 MHz edge 16 comes 40 ns and edge 17 80 ns after edge 15, so the
acknowledge is in the first stage on edge 17 at the latest, in the second on
edge 18, and the read buffer is loaded on edge 19. The shift register needs it
by edge 22, so the core could take up to 200 ns, less setup, against the 42.9
ns it needs: a margin of about 157 ns. Later words of a burst are requested on
count 23 and needed 16 edges later. A bench with a host model at the manual's
timing records the first-word buffer load on edge 19 at the latest, still
passes with the core clock slowed 4.5 times, and fails at 5.5 times.

Register file
-------------

Every event input is registered once before use, which keeps the other units'
pulse logic out of the counter paths. Counters and status bits are updated
from the registered events, so a W1C write and an event that meet in one cycle
leave the bit set, and a counter never misses an event, as a write never
touches a counter.

The eight global counters each have their own incrementer. RUNT_FRAMES adds
2 when ``runt_pair`` comes with ``runt_frame``, since a one-byte frame can end
a runt on the same pop as its own. Each per-bundle
array (BUNDLE_FRAMES, BUNDLE_DROPS, BUNDLE_TIMEOUTS) has one adder that reads
the indexed counter and writes it back in the same cycle, so an array takes one
event per cycle; BUNDLE_DROPS adds bundle_drop_count.

Read data is registered: the value of the addressed register is captured at
the end of the request cycle and presented in the next one. Addresses 0x100
to 0x1FF are passed to the link table unregistered, and its registered read
data is selected in the cycle after the request.

================ ===========================================================
Register         Implementation
================ ===========================================================
STATUS           READY from the core units, bit 1 from the FIFO's read-side
                 reset, bit 2 from EGRESS_RESET or egress_reset_n
FIFO_HIGH_WATER  a write loads the current fifo_level, which is the largest
                 value held since the clear
MIN_FREE_CELLS   a write loads FREE_CELLS
TICK_DIVIDER     the prescaler restarts when its count reaches or passes the
                 divider, so lowering the divider never stalls the tick
irq_n            registered, low while a bit is set in both INT_STATUS and
                 INT_MASK
================ ===========================================================

``slow_tick`` is raised together with every 1024th tick since reset.

TICK_DIVIDER, REORDER_TIMEOUT, HELLO_TIMEOUT, FIFO_HIGH_WATER, MIN_FREE_CELLS,
the tick counter behind ``slow_tick``, each global counter and each per-bundle
counter have their own mlfr_clock_gate on clk_core, 110 in all. A gate is
enabled by the register's write decode, its load condition or the counter's
registered event, so these flops carry no enable multiplexer. CONTROL and
INT_MASK, four and six flops, and the flops that change every cycle are clocked
directly. Every gate takes scan_en as its test enable.

The asynchronous reset clears a gated flop without a clock. In RTL simulation,
however, a gated flop sees no clock edge while its gate is closed, so it is
reset only by a falling edge of reset_n; a unit bench must start with reset_n
high and then drop it, as the reset synchronizers do on the chip. The same holds
for the link table.

Link table
----------

Each link has flops for LINK_CONFIG (enable, bundle), the up state, the owed
flag with a 2-bit acknowledgement code and the 32-bit echo field, the 8-bit
hello timer and the LINK_FRAGMENTS and LINK_ERRORS counters. The lookup port is
a multiplexer of these flops. Frame counts are registered and added with one
shared adder per counter array.

Each link has five mlfr_clock_gate cells: for LINK_CONFIG (6 flops), the hello
timer (8), the acknowledgement code with the echo field (34), LINK_FRAGMENTS and
LINK_ERRORS (16 each). Each is enabled by the decode of the write, the applied
message, the scan step or the counted frame that loads it. The up state and the
owed flag, which several events set and clear, are clocked directly. In the
parser the echo shift register and the link and completeness captured with the
last byte are gated as well, so the table has 5 x LINKS + 2 gates, all with
scan_en as test enable. The deepest enable is that of the timer and
acknowledgement gates: it includes the message decision, which reads the up
flag of the message's link, and must meet the gate's setup to the rising
clk_core edge.

Message parser
~~~~~~~~~~~~~~

The parser counts the payload bytes of a message up to five, keeps the class
of byte 0 and shifts bytes 1 to 4 into an echo register. The cycle after the
last byte, the message is decided against the link's state and applied.

=========== ========================== ========================= ==============
Message     Link state                 Action                    Ack type
=========== ========================== ========================= ==============
ADD_LINK    enabled                    up, timer to 0            2
ADD_LINK    disabled                   none                      3
HELLO       up                         timer to 0                5
HELLO       down or disabled           LIP_ERRORS                none
REMOVE      any                        down                      7
other type  any                        LIP_ERRORS                none
short, err  any                        LIP_ERRORS                none
=========== ========================== ========================= ==============

A message that is not dropped sets the owed flag, replacing an owed
acknowledgement, and gives ``lip_message``. A dropped one gives ``lip_error``.
With LIP_ENABLE clear, messages are neither acted on nor counted, and the hello
timers stand still.

Hello timer
~~~~~~~~~~~

A slow tick starts a scan that visits one link per cycle, LINKS cycles in all.
For a link that is up the timer is incremented, saturating at 255, and the link
goes down with a ``link_down`` pulse once the timer reaches HELLO_TIMEOUT. A
message applied to the same link in that cycle, or a LINK_CONFIG write that
disables it, takes precedence over the scan. A write of LINK_CONFIG with
ENABLE clear takes the link down. The timer of a down link keeps its value
until the next ADD_LINK.

Acknowledgements
~~~~~~~~~~~~~~~~

A selection register holds the link whose acknowledgement is presented. When
it is empty it loads the first owed link at or above a pointer, or else the
first owed link, and ``ack_pending`` is its valid flag. ``ack_take`` clears the
link's owed flag, unless a new message sets it in the same cycle, and moves the
pointer to the next link. One cycle passes between a take and the next
presentation.
