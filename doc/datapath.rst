Cell data path
==============

The cell data path takes parsed fragments from the ingress FIFO into 64-byte
cells, keeps the cells of every bundle on one chain, and walks the chains to
the egress port. It is built from four units on clk_core (mlfr_header_parse,
mlfr_packer, mlfr_buffer_manager and mlfr_egress) and the egress output stage
on clk_egress. The cell and row formats, the command list and the unit
interfaces are those of the specification (Narcissus-MLFR specification,
sections Cells and rows, Buffer manager commands and Unit interfaces). This
section gives the schedules and rules that the RTL implements.

Header parse
------------

mlfr_header_parse pops at most one FIFO entry per cycle and tracks the frame
position in five states.

======== ================================================================
State    Entry expected
======== ================================================================
IDLE     link byte, with fifo_sof
HEADER1  first header octet (B, E, C, sequence bits 11:8)
HEADER2  second header octet (sequence bits 7:0), cycle 0 of the pipeline
PAYLOAD  payload bytes, up to fifo_eof
DISCARD  bytes of a dropped frame, up to fifo_eof
======== ================================================================

The link byte, ENABLE and the link check are registered in IDLE. A frame
that ends, or is cut by a new sof, before its third byte has been read is a
runt, whatever its link byte. After the third byte the frame is one of the
classes below.

=================== ============================= ===========================
Class               Condition                     Action
=================== ============================= ===========================
disabled            ENABLE was 0 at the link byte dropped, nothing counted
bad link            link byte bits 7:6 not zero   bad_link_frame, dropped
                    or link not below LINKS
control             C set                         payload to lip_*
link down           C clear, lookup_data_ok 0     link_down_drop, dropped
no buffer           C clear, start_ok 0           no_buffer, dropped
data                C clear, start_ok 1           payload to the packer,
                                                  event to the reorder
=================== ============================= ===========================

The link register drives lookup_link from the link byte on, and
lookup_bundle and lookup_data_ok are registered in every cycle, so that cycle 1
takes the link's table entry as it stood in cycle 0. A LINK_CONFIG write, or a
change of the link's up state, that reaches the link table at the end of cycle
0 or later therefore applies from the link's next frame, and one that reaches
it earlier applies to this frame. A link integrity message changes the up
state at the latest at the end of the cycle in which the next frame's first
header octet is read, so it applies to that frame. In cycle 1 the header
register gives, for a data fragment of an enabled link, ``start``. The event
to the reorder is registered at the end of cycle 1 and held until
event_ready. The parser pops the second header
octet of the next frame only when the event register is free, so it stops
at the next header and never in a payload. Payload bytes and the close pulses
(``abort``, ``lip_last`` with ``lip_err``) are registered, so the packer sees
the first byte in cycle 2 at the earliest, after ``start``.

A new sof inside a frame, or ingress_abort, closes the open frame as errored.
A data fragment gets ``abort`` in the cycle after its last byte, a control
frame gets lip_valid with lip_last and lip_err, and count_valid is given with
count_err set. The packer is told of a data fragment at cycle 1, before its
first payload byte is known. A fragment cut by a sof right after its header
is therefore closed with one zero byte and the error flag. Every frame of a
valid link number that reaches its third byte gives one count_valid. Runts
are not counted per link. A one-byte frame (fifo_sof with fifo_eof) that cuts
a runt ends two runts on one pop, and ``runt_pair`` is then given with
``runt_frame``, so that RUNT_FRAMES counts both.

Packer
------

mlfr_packer holds the one open fragment. It takes the head cell at ``start``
from the buffer manager's prefetched free head, in the same cycle. It
assembles payload bytes into a 64-bit word register, byte p of the cell in
lane p mod 8. A completed word is written only when the next byte arrives,
or at the close, so a word that is counted in open_words is never the last
word of its cell. When the 65th byte of a cell arrives, the packer takes a
new cell, writes word 7 and the full cell's row, and puts the byte into word
0 of the new cell. All writes leave the packer from flops, one cycle after
the decision.

============ ================== ========================================== =========
Write        When               Row or word                                Mask
============ ================== ========================================== =========
word         byte 8k + 1 of the word k - 1 of the open cell                all
             cell, k = 1 to 7
full cell    byte 65 of a cell  word 7, and row: next = new cell,          all
                                next_valid 1, count 63, fragment 0
last row     close, step 1      last word, and row: next and next_valid    all
                                from the pending join, count, fragment 1,
                                frame = E, error, and for a one-cell
                                fragment tail = cell and single 1, for a
                                longer one the cell count in the tail
                                field
head row     close, step 2,     tail = last cell, single 0, in the head    28:19
             multi-cell only    cell's row
late update  after step 1       next and next_valid in the last row        9:0
============ ================== ========================================== =========

The close starts in the cycle after byte_last, abort or a cut. close_valid is
registered from the last close step, in the cycle in which that write reaches
the macro. A join that arrives for the open fragment before step 1 is held in
the pending register and written with the last row. One that arrives later,
up to and including the close_valid cycle, becomes a late update. The packer
keeps ``open_held`` until every late update has been written, so that no
later port B write to that row can overtake it.

When the free list is empty at byte 65, the fragment is cut. The last row is
written with count 63 and the error flag, no_buffer is pulsed, and the
remaining bytes up to byte_last are dropped. A discard or free that names the
open fragment sets a flag. At the close the rows are written as usual and the
packer then returns the whole fragment (head to last cell, with its cell
count) through ``packer_free``. close_valid is still given for a discarded
fragment.

open_active is 1 from the cycle after ``start`` to the last-row write.
open_cell is the cell being filled and open_words the words of it that have
been written.

Buffer manager
--------------

mlfr_buffer_manager instantiates the eight data macros (u_data_0 to
u_data_7) and the descriptor macro (u_descriptor). Each port chooses at most
one access per cycle. The address, data and enable reach the macro through
one select stage from the requesting flops, so the macro samples in the grant
cycle. Read data are registered beside the macro at the next edge, and
answers come two cycles after the grant. For 32 cycles after reset, port A
writes zero rows to cells 0 to 31, which clears next_valid in every initial
sentinel. ``ready`` is then set.

Descriptor port A
~~~~~~~~~~~~~~~~~

======== ================================= ====================================
Priority Access                            Source
======== ================================= ====================================
1        write row                         packer (never waits)
2        splice write, next of the list    packer free, chain walk, egress
         tail                              return, drop, in that order
3        refill read of the list head      free list
4        walk read                         pending list, free that stops at
                                           the open fragment
5        head row read of a discard, count discard, drop of several cells
         read of a dropped chain's last
         row
6        append write, next of the pending free of a closed chain
         list's tail
======== ================================= ====================================

Descriptor port B
~~~~~~~~~~~~~~~~~

======== ================================= ====================================
Priority Access                            Source
======== ================================= ====================================
1        read row                          egress
2        join, cut (masked write), read    reorder
         tail
======== ================================= ====================================

The egress goes first so that a drain cannot hold back the walk of a frame
that has been released. The walker asks for at most one row in three cycles,
so a drain still gets two joins in every three cycles.

A port B access whose row is the row that port A accesses in the same cycle
waits a cycle, and port B stays idle for that cycle. Every port B write is
announced to the egress in the next cycle as ``written_b`` with
``written_b_cell`` and ``written_b_link`` (bits 9:0 of the row as written,
next_valid and next), so that the walker can take a join into a row it holds
without reading it again. Port A writes are announced as ``written_a`` with
``written_a_cell``. A join or cut that names
the open fragment's head while ``open_held`` is 1 takes no port B cycle and
is passed to the packer. One that names the head of the last closed fragment
is applied to its tail. A join whose S is the open fragment's head is
recorded with its row T, the last cell ahead of that fragment, until the head
cell is allocated again. Free, discard and drop take no port B cycle. A free
goes to a one-entry append register, from which it is appended to the
pending list below. A free whose L is the open fragment is appended as the
closed chain from F to the recorded T, and the open fragment is passed to the
packer. A drop, which names a closed
fragment by its first and last cell, and a discard share a two-entry drop
queue. A free, discard or drop whose first cell is the open fragment's head
is passed to the packer, which returns the fragment at its close.
command_ready falls only for a port B command that collides or meets an
egress row read, for a free while the append register is taken, or for a
drop or discard while both drop entries are taken.

================ ===================== =====================================
command_kind     Command               Port B access
================ ===================== =====================================
0                join T, S             row T bits 9:0 = {1, S}
1                read tail H           read row H, tail_valid two cycles
                                       after the grant
2                cut T                 row T bit 9 = 0
3                free F, L             none, appended to the pending list
                                       on port A and walked from there
4                discard H             none, head row read on port A, then
                                       as a drop
5                drop F, F             none, spliced on port A with count 1
6                drop F, L             none, count read from row L on port
                                       A, then spliced
================ ===================== =====================================

Data SRAMs
~~~~~~~~~~

The eight data macros make one access per cycle in all. A packer word write
always wins and an egress word read waits. Because the packer publishes
open_words in the cycle its write request leaves its flops, an egress read of
a newly counted word always falls after the write.

Access budgets
~~~~~~~~~~~~~~

The budgets are taken at one header per four cycles (interface manual,
section Ingress port, and the specification's core pipeline) and at the
egress limit of one byte per clk_egress cycle (58.32 MB/s, one byte per two
core cycles). The worst case for every port is a stream of minimum fragments
(one payload byte, one cell, one frame each).

============== ===================================== =========================
Port           Accesses per minimum fragment         Load
============== ===================================== =========================
port A         last-row write, refill read, splice   3 per 4 cycles, 75%
               of the returned frame                 (50% while the allocation
                                                     counter is in use)
port B         join, egress row read                 2 per 4 cycles, 50%
data SRAMs     one word write, one word read         2 per 4 cycles, 50%
============== ===================================== =========================

For long fragments at one FIFO entry per cycle, port A takes one full-cell
row write and one refill read every 64 cycles, and the data SRAMs one write
per 8 cycles and one read per 16. During a drain the reorder issues one join
per cycle, less the cycles that the egress row reads take, so a drain of 31
joins lasts at most about 47 cycles.

Free list
~~~~~~~~~

Free cells come from three places, used in this order: a two-entry front
queue (``free_head`` is its first entry), the allocation counter, which hands
out cells 32 to 511 once after reset, and a linked list through next with its
head, tail and length in flops. The front queue is refilled every cycle from
the counter while it lasts, and then from the list. A refill from a list of
two or more cells reads the head's row on port A and takes the next cell two
cycles later. A list of one cell is emptied without a read.

A splice appends a chain F..L of n cells. On an empty list it only sets head,
tail and length. Otherwise it writes next = F into the tail's row on port A
and moves the tail to L. ``free_cells`` is 480 after reset. It is decremented
at every allocation and increased by n at every splice. The egress and the
packer give n with their returns. Frees and discards from the reorder are
counted by the walk on port A, which reads one row every three cycles.

A free of a closed chain is linked behind a pending list of freed cells that
have not been counted, by a write of next = F into the row of the list's
tail, or on an empty list by setting its head and tail alone. The append
takes one cycle, so a long walk never holds back the frees behind it. When
the walk is idle and the append register empty, it takes the whole pending
list, which then starts empty again, counts its cells up to the tail it took
and splices them to the free list. The append register waits only for port A
cycles that the packer, the splices, the refill, the walk and the drop queue
leave free, so a free never waits for a walk to end.

A drop needs no walk. A drop of one cell moves from its queue into a splice
register with n = 1 in the cycle after it arrives, so drops of one-cell
fragments are spliced at one per cycle. A drop of several cells first reads
row L on port A and takes n from the tail field of that row two cycles
later. A discard reads row H for its tail and single flag and then goes on
as a drop. The drop splice comes last among the splices and waits while the
front queue holds fewer than two cells and the list has a head to take, so
that a run of drops never holds back the refill.

Egress
------

mlfr_egress keeps per bundle a 9-bit released count and a sentinel pointer.
The sentinel of bundle b is cell b after reset. A 32-bit round robin over the
bundles with a non-zero count gives a registered candidate each cycle.

Walk
~~~~

A frame is started by pushing its bundle number into the byte pipeline and
decrementing the count. No data is needed for this. The walker then needs
the sentinel's next. It takes it from the row it already holds when that row
has next_valid set and has not been written since it was read, and otherwise
it reads the row. A row read whose next_valid is 0 is repeated only after a
write notice for that row (written_a, written_b). A port B notice for a row
that the walker holds is a join or a cut, and the walker copies its
next_valid and next from ``written_b_link`` instead of reading the row again.
In every cell of the frame the walker applies these rules:

* A cell that is the open fragment's current cell (open_active and
  open_cell) is read by words only, up to open_words, each word as 8 bytes.
  Its row is read once it has closed.
* A closed cell's row is read. Word 0 is read at the same time, before its
  length is known, and gets its length and end flag from the row when both
  have arrived. A word granted in the cycle in which its row arrives takes
  its length from that row at once. The other words are read once the row
  is known.
* A cell whose row has frame set ends the frame. Any other cell needs
  next_valid before the walker follows next.

eg_err is the OR of the error bit of every row that the frame's walk reads,
which is set only in the last row of a fragment. It is given on the frame's
last byte. Words and the bundle byte pass through a two-stage record pipeline
that matches the two-cycle read latency, so items reach the four-entry item
queue in walk order. Word reads are issued only while the queue, the pipeline
and the held first word together are below four items.

A data frame's bundle byte leaves the queue only when one of these holds:

* the frame's last item is in the queue or is written to it in that cycle,
* the queue is full,
* the walker waits on the open fragment's current cell, or
* the frame was released with the egress idle within three cycles of an
  event of its bundle (``event_valid`` and ``event_ready`` with
  ``event_bundle``, which the egress also receives), so that it holds its
  completing fragment and must meet the interface manual's latency bound.

A frame whose cells have all closed can still have idle cycles between its
bytes when its cells are short, since the walk takes at least four cycles a
cell and a byte leaves every two cycles.

When the frame's last cell L is reached and the frame's first byte has left
the queue, the frame is moved to a one-entry commit record and the next frame
can start. The record returns S..P (the old sentinel up to the cell before L,
with the frame's cell count) and makes L the bundle's sentinel, once the host
has sampled the frame's first byte.

Throughput
~~~~~~~~~~

The goal is one eg_sof every four core cycles for back-to-back two-byte
frames of one bundle. With p the cycle in which frame k's bundle byte leaves
the queue, the schedule below repeats every four cycles.

====== =====================================================================
Cycle  Step
====== =====================================================================
p      bundle byte of frame k leaves, output register loads it
p + 1  frame k handed to the commit record, frame k + 1 selected, its head
       taken from the held row of k's last cell, bundle byte enters the
       pipeline
p + 2  row read and word 0 read of k + 1's head granted
p + 3  commit of frame k (return and sentinel), its first byte sampled
p + 4  bundle byte of k + 1 in the queue and leaves, row and word 0 arrive,
       the payload item is written
p + 5  k + 1 walked, handed over, frame k + 2 selected
p + 6  payload byte of k + 1 leaves
====== =====================================================================

Each such frame takes one row read on port B, one word read and one return.
A frame whose sentinel row must be read first, as when the bundle changes,
takes three cycles more.

Acknowledgements
~~~~~~~~~~~~~~~~

An owed acknowledgement wins over the next data frame at every frame start.
The link table's ack_pending is 0 in the cycle after ack_take, while it picks
the next owed link, so the egress selects nothing in that cycle.
Once no frame is being walked, the egress pushes the byte 255. When that byte
has left the queue it pushes the six remaining bytes (link, type, echo most
significant byte first) as one item, from ack_link, ack_type and ack_echo.
ack_take is given when the host has sampled the 255. An acknowledgement
whose 255 the egress reset keeps from being popped stays owed and is sent
again.

Output stage
~~~~~~~~~~~~

The item queue and its byte index are on clk_core. eg_data, eg_valid,
eg_sof, eg_eof and eg_err are registers on clk_egress, reset asynchronously
by egress_reset_n, which comes from rst_n alone. In a cycle with egress_phase
set, the core side pops one byte and the output registers load it at the
clk_egress edge that ends the same cycle. The crossing is therefore
synchronous and exact, and it needs no synchronizer. A ready flop on
clk_egress, cleared by egress_reset_n, keeps the core side from popping until
the output stage is out of reset.

EGRESS_RESET clears the output registers synchronously. While the bit is set
no byte is popped, so eg_valid, eg_sof, eg_eof and eg_err load 0, and eg_data
loads 0 in place of the head byte. The bit is a clk_core register and
clk_egress a gated copy of clk_core, so this is an ordinary timed path, and
the outputs change only on clk_egress edges, on which eg_clk rises.

A byte loaded at the end of cycle c stays on the outputs until the next
clk_egress edge, at the end of cycle c + 2, on which the host samples it. No
clear comes earlier, so every byte popped is sampled. Two delay stages on
clk_core follow each byte to that edge. BUNDLE_FRAMES (``bundle_frame``) and
ACKS_SENT (``ack_sent``) count at the sampled last byte.

Egress reset
~~~~~~~~~~~~

The walker sees EGRESS_RESET as the control bit on clk_core. If cycle r is
the first cycle in which the bit is set, the last byte is popped in cycle
r - 1 at the latest and is sampled at the end of cycle r + 1. The rules below
are applied in cycle r + 2 (``reset_start``, the bit delayed by two flops),
once every byte popped before the reset has passed both delay stages. In
cycles r and r + 1 the walker may still hand a frame to the commit record,
and the commit record may commit. A frame in the commit record has had its
first byte popped, so it has always been sampled by cycle r + 2 and is never
put back. An assertion in mlfr_egress checks this at every reset.

============================================ =================================
Frame                                        Action
============================================ =================================
first byte popped, last byte not             egress_abort, the rest of the
                                             frame is walked without words
                                             (waiting on closes and
                                             next_valid), returned as if sent,
                                             L kept as sentinel
first byte not popped (in the walker)        put back: released count
                                             restored, cells kept, sent again
                                             after the reset
acknowledgement whose 255 was not popped     dropped, stays owed
============================================ =================================

While the reset is set, nothing is selected, the record pipeline and item
queue are flushed and no byte is popped. After the reset is cleared, the next
released frame is selected within two cycles. Its first byte reaches the
pins after the record pipeline, well within the interface manual's 16 cycles,
unless the frame cut by the reset is still waiting for a fragment that has
not closed.
