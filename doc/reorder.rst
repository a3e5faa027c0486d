Reorder engine
==============

mlfr_reorder puts every bundle's fragments back in sequence order. It keeps
the state of each bundle in one row of the 64x64 bundle memory, three 32-bit
masks of the window in flops, and the window itself in the pair of 512x16
memories. Every fragment header, every drained fragment and every timeout is
one operation through a five-stage pipeline whose update stage changes a
bundle's state in one cycle. The release decision is made in that cycle,
cycle 4 of the core pipeline table in the specification (section Core
pipeline), and release_valid follows in cycle 5. The rules that the engine
implements are those of the interface manual, sections Reassembly, Timeout
and Buffer.

Bundle state
------------

Row b of the bundle memory, for b from 0 to 31, holds the state of bundle b.
Rows 32 to 63 are unused. The row is read and written whole.

====== =============== =====================================================
Bits   Field           Meaning
====== =============== =====================================================
11:0   expected        expected sequence number x
27:12  time            tick count of the last advance, or of the change from
                       nothing pending to something pending
28     hunting         the next fragment sets x
29     in_frame        a frame is open
30     drop_pending    a duplicate or out-of-window fragment was dropped
                       since the last advance
31     linked          the open frame is already released and linked behind
                       the released tail
40:32  frame_head      first cell of the open frame
49:41  frame_tail      last cell of the open frame, or the head cell of the
                       open fragment when bit 50 is set
50     frame_tail_open frame_tail names the open fragment by its head
59:51  released        released tail, the last cell of the last released frame
60     released_open   released names the open fragment by its head
63:61                  zero
====== =============== =====================================================

After reset the engine writes all 32 rows in 32 cycles, hunting, with the
released tail set to the bundle's sentinel cell b, and then raises ready.

The flops below are kept for every bundle. The masks are relative to x. Bit d
stands for sequence number x + d, so bit 0 is set only while the fragment at
x waits in the window to be drained.

================ ======= ====================================================
Flops            Width   Meaning
================ ======= ====================================================
stored           32      slot d holds a fragment
end              32      the stored fragment in slot d has E set
begin            32      the stored fragment in slot d has B set
frame_count      9       fragments in the open frame
resolved         1       the open fragment named in the row has closed
resolved_tail    9       its tail cell
stored_any       1       stored is not zero, for the scan
long_frame       1       frame_count is 56 or more
================ ======= ====================================================

A bundle is ready when bit 0 of its stored mask is set. A bundle has
something pending when in_frame, drop_pending or stored_any is set.

Window
------

A window slot is 16 bits. Slot s of bundle b, with s the low five bits of the
sequence number, is at address {b, s[4:1]} of the even memory when s is even
and of the odd memory when s is odd. Slot validity is held only in the stored
mask, so a drained slot is never cleared.

===== ======= =========================================================
Bits  Field   Meaning
===== ======= =========================================================
8:0   head    first cell of the fragment
9     single  the fragment is one cell
10    end     E
11    begin   B
15:12         zero
===== ======= =========================================================

A fragment stored while it is still arriving is written with single clear.
If it ends as one cell, the cycle after its close writes bit 9 alone through
the write mask.

Update rules
------------

For an event of sequence number s and d = (s - x) mod 4096, the update stage
does the following. A hunting bundle first takes x = s.

================= ======================= ======================================
Case              Condition               Update
================= ======================= ======================================
in order          d = 0                   the fragment is taken in order (below)
stored            1 <= d <= 31, slot free stored, end and begin bit d set from
                                          the event, slot written in cycle 5
duplicate         d >= 2048, or slot d    discard, one drop, drop_pending set
                  already stored
out of window     32 <= d <= 2047         discard, one drop, drop_pending set
================= ======================= ======================================

A fragment f taken in order, from an event or from the window, is handled as
below. The masks then shift down by one, x advances by one and drop_pending
clears. An event in order also sets time to the current tick count. A
drained fragment leaves time alone, because the run counts as one advance
that happened when its trigger arrived.

====================== ==================================================
Fragment               Update
====================== ==================================================
B, frame open          the open frame is dropped (free frame_head to
                       frame_tail, frame_count drops), then as below
B and E                the frame is released and linked behind the
                       released tail, f becomes the released tail
B, not E               f opens a frame, frame_count is 1
not B, frame open      f is joined behind frame_tail and becomes it, with
                       E the frame is released and linked
not B, no frame        discard, one drop
====================== ==================================================

After the fragment, the engine looks ahead over the stored run that now
starts at bit 0, up to the first slot that is not stored. If a frame is
open and the first fragment of the run with B or E set has E and not B, the
frame is certain to complete in this run. It is released and linked behind
the released tail at once, and linked is set, so that the fragment with E
later closes the frame without a second release. If that first fragment has
B set, the open frame is certain to be dropped. It is dropped at once, and
the fragment in hand is discarded instead of joined, so that no fragment is
ever joined to a frame that the same run drops. The counts are those of the
interface rules, only counted earlier. Each operation therefore gives at most
one release and at most two commands.

The look-ahead is found in cycle 3 and registered with the masks. For masks
from the flops it is taken over them, and for masks passed on by the update
stage it is that stage's look-ahead over the run one slot further, after an
operation in order, or its own flags, after any other operation. A store or a
timeout that fires changes the masks in another way, and no operation in order
of the same bundle follows it through that bypass.

A stored fragment store or a drop sets time to the current tick count when
the bundle had nothing pending before, so that the timer restarts on the
change from nothing pending to something pending.

A frame is dropped with its frame_count fragments counted. A drop of more
than 63 fragments leaves as several bundle_drop pulses on consecutive cycles,
63 at a time. No operation is issued while an operation on a bundle with
long_frame set is in cycles 3 to 5, or while such a count is still leaving,
so the pulses never collide. Any other operation drops at most 58 fragments.

Timeout
~~~~~~~

A timeout operation fires when, in the update stage, the bundle is not ready,
is not hunting, has something pending, and the tick count minus time is at
least REORDER_TIMEOUT. It counts the timeout and drops the open frame, if
any. If fragments are stored, x moves to the first stored fragment and the
masks shift by the same amount, which leaves the bundle ready for the drain.
Otherwise the bundle hunts. In both cases drop_pending clears and time is set
to the current tick count.

Chains
------

A frame is linked behind the released tail only once it is known to
complete, either when its last fragment comes into order or by the look-ahead
above. The fragments of an open frame are joined to one another but not to
the chain, so the egress never sees a frame that may still be dropped, and a
drop needs no cut. The engine issues no cut command.

A reference to a cell of the chain is a tail cell, except for the fragment
that is still arriving, which is named by its head cell with an open bit. Only
the fragment of the latest event can be open. A close belongs to the fragment
of the event being presented when event_valid is high and close_head equals
event_head, and otherwise to the latest accepted event. A fragment cut by
in_sof closes four core cycles after the sof byte, so its close can come while
the next fragment's event is presented; the two head cells differ, since a
fragment's cells return to the free list only after its close. The engine tracks the open fragment in a record that
holds its head, bundle, window slot, whether it lies in the open frame, and
the cell joined behind it. At its close the engine

* sets resolved and resolved_tail of its bundle, so that the next operation
  of that bundle replaces the open reference in the row with the tail,
* rewrites every queued command that names it by its head to its tail, the
  command at the head of the queue already in the cycle of the close,
* writes the single bit of its window slot when it is stored and one cell.

A stored fragment of more than one cell has its tail read with read tail
before it is drained, since the egress frees every cell of a sent frame but
the last one, and a head cell kept as the released tail could be freed before
the next frame is linked to it.

===================== ================ ===================================
Command               first, second    Issued for
===================== ================ ===================================
join                  T, S             fragment S behind T, T being a tail
                                       or the head of the open fragment
read tail             H                stored fragment of several cells,
                                       before its drain
free                  F, L             dropped frame, L being its last cell
                                       or the head of the open fragment
discard               H                a dropped fragment that is still
                                       open
drop                  H, T             a dropped fragment that has closed,
                                       T being its tail, one cell when
                                       T = H
===================== ================ ===================================

A drop needs no walk in the buffer manager (Cell data path, section Free
list), so the queue moves on at one drop per cycle.

A timeout can drop a frame that contains the open fragment. The engine then
frees the cells from frame_head up to the open fragment, naming its head as
the last cell, which the buffer manager frees at the close, and frees the
cells after it, from the cell joined behind it to frame_tail, as a second
command.

Commands wait in a queue of eight entries. An operation is issued only when
the queue can take two commands from every operation in cycles 3 to 5 and
from itself. Read tail has priority over the queue on the command port.

Pipeline
--------

======== ====== =======================================================
Cycle    Stage  Step
======== ====== =======================================================
2        issue  one operation chosen, bundle row read issued when needed
3        read   row from the memory or a bypass, masks from the flops,
                look-ahead of the run, registered
4        update one-cycle update, release decision, masks and counts
                written into their flops
5        write  row written back, release_valid, bundle_drop and
                bundle_timeout, commands registered for the queue
======== ====== =======================================================

The operations are chosen in the order timeout, drain, event and restart.
An event is accepted only when no operation of its bundle is in cycles 3 or
4 and the bundle is not ready, so that an event never meets a bundle in the
middle of its run. The header parse holds the event meanwhile.

The memory outputs arrive late in the cycle (about 5.2 ns for the 64x64 and
6.3 ns for the 512x16 at the slow corner), so every read is registered with no
more than a bypass select in front.

Bypass
~~~~~~

The row that the update stage uses is the newest of, in this order, the
update stage's own result, the row in the write stage, the row written in
the cycle before, and the memory. An operation whose bundle is in cycles 3, 4
or 5 when it is issued takes its row from a bypass and does not read the
memory. Any other operation reads the memory, and is issued only in a cycle
with no write-back. The masks and counts are flops written at the end of the
update, so they bypass only the update stage's own result.

The write-back is skipped when the update stage holds the same bundle in the
same cycle. Its row then reaches the memory with the newer one, and a dirty
bit carries the pending write along. A drain of a whole run therefore writes
its row once, at the end.

The dirty bit is set when the update changed the row, and stored_any follows
the new stored mask. Both are taken from the operation's outcome, not by
comparing the new row with the old one or the new mask with zero: the row
changes exactly on a fragment in order, a timeout that fires, a store into an
idle row (its time stamp), the first drop (its flag) and a fix of an open tail
or release reference; the mask is non-zero after a fragment in order exactly
when a bit above bit 0 was set, after a store always, and otherwise when it
was non-zero before. The comparisons through the row's multiplexers were the
block's worst setup paths in run r22 (-1.41 ns and -1.21 ns at the slow
corner). ``make reorder-terms`` proves both terms equal to the comparisons
for every register state and input, and ``make reorder-terms-selftest`` sees
the proof fail on two copies with one term changed.

Memory port schedule
~~~~~~~~~~~~~~~~~~~~

================ =========================================================
Port             Use in a cycle, in priority order
================ =========================================================
bundle memory    initialization write, write-back of cycle 5, read of the
                 operation issued in cycle 2, scan read
even, odd window store write of cycle 5 or single bit write after a close,
                 drain read
================ =========================================================

An event takes one read and at most one write. A drained fragment takes no
port cycle of the bundle memory apart from the one write at the end of its
run. At one header per four cycles, two cycles in four are left for the scan.

Drain
~~~~~

An event in order whose run is not empty arms the drain engine with its
bundle, x and the length of the run. Only one bundle is drained at a time. A
bundle left ready by a timeout, or by an event that found the engine busy, is
armed later by a restart operation, which reads its row. The engine reads
the run's slots one per cycle, alternating between the two memories, and
holds two slots registered. Each slot becomes one drain operation, so a run
of one-cell fragments drains at one fragment per cycle, released or dropped
alike. A slot of a fragment of several cells waits for its read tail first.
Drain operations have priority over events, and a timeout of another bundle
takes one cycle from the drain. Events of other bundles are issued in the
cycles in which the drain waits for a tail.

Scan
~~~~

The scan reads one row in every cycle in which the bundle memory is free,
bundle 0 to 31 in turn. The row is registered in the next cycle and checked
in the one after, against the mask flops, and an expired bundle is marked in
a 32-bit vector. The lowest marked bundle is registered as the timeout
candidate and issued with the highest priority. A marked bundle needs no
further scan read, so the scan never waits for the candidate. At one header
per four cycles every row is read at least once every 64 cycles. The timeout
operation reaches the update stage at most six cycles after the read, so a
timeout fires within 70 cycles of its timer reaching REORDER_TIMEOUT. A
bundle that is draining cannot time out until its run has drained.

Checks
------

The RTL asserts the following during simulation.

============================================ ===================================
Assertion                                    Broken by
============================================ ===================================
a close with event_valid low names the       a close of a fragment without an
latest accepted head                         event
tail_valid only after an accepted read tail  a tail from another client
command queue never overflows                command_ready held low with more
                                             pushes than reserved
no event in the update stage for a ready     an issue rule error
bundle
a drained slot is the one at x               a drain engine error
the registered look-ahead of an operation in a bypass rule error
order matches its masks
an operation that reads no row has a bypass  an issue rule error
a linked frame is never dropped              a look-ahead error
one window write per memory a cycle          a close in the cycle of a store
drops over 63 only from flagged operations   a frame longer than long_frame
                                             allows for
no update during a drop backlog              an issue rule error
============================================ ===================================

Models
------

Two Murphi models, run with rumur by ``make -f model/model.mk model``, check
the protocol and the pipeline. Each must end without error within five
minutes. Each has planted faults, run by ``make -f model/model.mk
model-faults``, which must make it fail.

protocol.m models one bundle over two links that deliver in order and skew
against each other: four fragments with sequence numbers 10, 11, 0 and 1 in
a space of 12, a window of three slots, duplicates at d >= 6, B and E from a
sender that frames correctly, fragments of one or two cells, four cells of
which one is the sentinel, one link removal, timeouts at any time while
something is pending, the packer with its pending next, the buffer manager's
commands (a drop frees the cells from its head to the tail it names, and
must name the fragment's last cell), and the egress walk and return. It starts hunting or already in
sequence. It checks that every cell is free or owned exactly once, that no
cell is freed twice or written while free, that a join writes only the last
cell of a fragment that has no successor, that each frame sent is exactly the
fragments B to E in order with the error bit of each, that frames leave in
release order and are released in sequence order until the bundle hunts,
that every accepted fragment is sent or counted as a drop, and that all cells
but the sentinel are free at rest. A state in which something remains to be
done and no rule is enabled is reported as a deadlock.

pipeline.m models the pipeline cycle by cycle for two bundles with a window
of four slots: issue, row assembly with the three bypasses, the update, the
write-back with its skip, the mask flops, the window memory with its store,
the drain engine with its two held slots, the scan with its registered row
and check, and the expired vector. Back-pressure of the command queue and the
wait for a read tail are free choices in every cycle, and events (in order,
stored, out of window, duplicate) and ticks arrive at any cycle. It checks
that every operation in the update stage sees exactly the state that a
reference applying the operations one at a time has produced, that the
memory holds the newest row at rest, and that whenever a bundle is at rest
its counts, time and state equal those of the interface rules applied one
event or timeout at a time with a run taken whole.

======== ===================================== ========== ======== ==========
Model    Run                                   States     Time     Result
======== ===================================== ========== ======== ==========
protocol make model                            20,772,078 184 s    no error
pipeline make model, three events, two ticks   3,568,795  66 s     no error
pipeline four events, one tick, run once       24,565,185 455 s    no error
======== ===================================== ========== ======== ==========

The four-event run of pipeline.m is beyond the five-minute limit, so make
runs three events. Neither model covers the command queue's timing, the
drop pulses over 63, the long_frame rule or the one-cycle delay of the
timeout candidate register. The protocol model treats a close and the
engine's response to it as one step, so the close cycle itself was checked
only by simulation. It also frees a chain when the buffer manager takes its
command, while the buffer manager's drop queue and pending list free it
some cycles later, so these were checked only by simulation too.

================== ======================================= =====================
Planted fault      Effect                                  Reported as
================== ======================================= =====================
protocol FAULT 1   a free names the open fragment by its   cells at rest
                   head at its first end too
protocol FAULT 2   an event is taken as closed because the join writes a free
                   last close has its head cell            cell
protocol FAULT 3   a drop names the fragment's head as its drop names a tail that
                   tail                                    is not the fragment's
                                                           last cell
pipeline FAULT 1   no bypass from the update stage         operation without a
                                                           row source
pipeline FAULT 2   a drained fragment restarts the timer   interface time
pipeline FAULT 3   an event is accepted for a ready bundle interface counts
================== ======================================= =====================

Findings
~~~~~~~~

The models found the counterexamples below, and each was fixed as stated.
The reorder model cases give each as a testbench case.

=============================== ===============================================
Counterexample                  Decision
=============================== ===============================================
a timeout drops a frame whose   the first cell of a free is always a plain
only fragment is still          head cell, and only the last cell of a free
arriving, and its close turns   and the target of a join are rewritten at the
both ends of the free into the  close
tail
the released tail is kept as    the released tail is always a tail cell, a
the head of a fragment of       stored fragment of several cells has its tail
several cells, and the egress   read before its drain, and the close keeps the
frees that head with the sent   tail per bundle in resolved_tail
frame before the next frame is
linked to it
a duplicate's head cell is      a close belongs to the fragment of the event
allocated to the next fragment, being presented when it names that event's
whose event matches the old     head cell, else of the latest accepted one; an
close by head cell              earlier close is never matched to an event by
                                head cell alone
drained fragments each restart  the run counts as one advance at its trigger,
the timer, so a slow drain      and a drained fragment leaves time alone
delays the timeout
=============================== ===============================================

The pipeline model also confirmed that an event has to wait while its bundle
is ready, since an event for the slot just behind a pending run is otherwise
stored instead of taken in order (planted fault 3). The unit testbench found
one more case, a free issued in the very cycle of the close that its open
reference waits for, which led to the rewrite of the command at the head of
the queue in that cycle.

Results
-------

=============================================== ==============================
Measure                                         Result
=============================================== ==============================
cells, yosys to the slow Liberty, flattened     22,067, of which 4,618 flops
worst setup slack before placement, slow corner +1.49 ns, window memory to
(buffered, no wires)                            slot register
release after an event that completes its frame 3 cycles after acceptance, E
with E stored at distances 1 to 31              at every distance tried
drain of 31 stored one-fragment frames          33 releases in 35 cycles
timeout, from expiry at tick resolution         fired within 57 cycles
=============================================== ==============================

The simulation figures come from a unit testbench of mlfr_reorder alone, with
behavioural models of the packer, buffer manager and egress and a reference of
the interface rules, run over ten traffic mixes with several seeds each. That
testbench is not part of the repository, and the top-level testbench is the
one that covers the engine. The cell and timing figures come from a flattened
yosys synthesis and an OpenROAD timing run with buffering but no placement. The mask
flops and their write and read selects make up about half the cells. The
timing figure has no wire load and no clock skew, so the margin will shrink
after placement.

Weaknesses
~~~~~~~~~~

* A frame made only of stored fragments, whose in-order trigger was dropped
  for want of a B, is released by the drain after the fragments dropped
  ahead of it, one cycle later for each, so it leaves later than the 22
  cycles of the interface manual's main bound (section Latency gives its
  own bound).
* The timeout bound is 70 cycles at the full header rate, not the 64 of the
  interface manual, and a bundle cannot time out while it drains.
* A stored fragment of several cells drains more slowly than one of a single
  cell, about five cycles against one in the bench's latency run, because
  its tail is read first and the drain waits for it.
* The engine is about 22,000 cells, well over its share of the chip's
  estimate, most of it in the per-bundle masks.
