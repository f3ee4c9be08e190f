Kindia-RTX specification
========================

Kindia-RTX is the retransmission and replay engine of a 400 Gb/s RDMA NIC.
It takes new-packet descriptors from the QP scheduler, picks one of 16 paths
(entropy values) for each packet, keeps every packet until the receiver
acknowledges it, and sends a lost packet again on a different path after a
NACK or a timeout. It is built in ASAP7 for an 800 MHz core clock and sends
one transmit descriptor per cycle (800 Mpps) when every slice has work.

The block is one top level, ``kindia_rtx``, which we call the spine, and four
copies of one hardened partition, ``rtx_slice``. Each slice owns a quarter of
the queue pairs and does all the per-packet work for them. The spine steers
traffic to the slices, holds the path-quality table that every slice reads,
and merges the four transmit streams. Ports, fields, registers, latency and
the outcome wherever two requests meet are given in the interface document,
and this specification refers to its sections rather than repeating them.

Overview and data flow
----------------------

A new packet goes through the block in six steps:

1. The spine takes the descriptor into a 16-entry steering buffer, so that
   ``desc_in_ready`` comes from a register, and hashes ``qp`` to a slice as
   the interface document describes in section New-packet descriptor. QP
   0x0005, for example, goes to slice 0 (01 xor 01).
2. The spine puts the descriptor on a 41-bit bus shared by the four slices,
   with a valid for the owner, as long as it holds one of that slice's four
   descriptor credits.
3. The slice queues the descriptor, checks that its window has room, gives it
   the next slice PSN and asks the spine for the destination's row of 16
   path-quality scores. At the same time it reads its own 16 outstanding
   counts for that destination.
4. The spine's arbiter grants the request, reads the row from its SRAM or its
   score cache and broadcasts it on a 128-bit response bus.
5. The slice adds each score to its count, takes the least sum, raises that
   path's count, writes the PSN's entry and sends a transmit descriptor back
   to the spine.
6. The spine merges the four transmit streams round-robin onto ``tx_out``.

Feedback arrives from the receive pipeline on the south side. The spine
passes any RTT and ECN sample to the path-table update and steers the message
by its ``slice`` field (a sample-only message reaches no slice). In the slice
an ACK or a SACK block sets bits of the SACK window. Each newly acknowledged
PSN goes to the retire engine, which reads the PSN's entry and lowers its
path's count, and the window base moves up to the first hole. A NACK, or the
timeout scan, queues the PSN for replay. The replay engine reads the entry,
asks for the destination's scores, selects a new path with the old one
masked, moves the count from the old path to the new one, rewrites the entry
and sends a replay descriptor.

Each slice starts transmit operations (new packet, replay or failed report)
at one in four cycles over any long stretch, and replays go first. The limit
is an allowance that the slice earns a cycle at a time, not a fixed slot. A
lone descriptor never waits for its phase, and a slice that fell behind,
for example because a path-quality answer came late, makes up to four starts
back at one every other cycle (section Start allowance and selection).

Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - cells (estimate)
     - cells (synthesized)
     - macros (``WINDOW`` 512)
   * - top (spine)
     - ``kindia_rtx``
     - 1
     - 13,000 of its own
     - 15,456 of its own
     - 2 x fakeram_256x128
   * - partition (slice)
     - ``rtx_slice``
     - ``u_slice0`` to ``u_slice3``
     - 25,000 each
     - 32,237 each
     - 6 x fakeram_256x64, 1 x fakeram7_64x28

The estimates were 113,000 cells and 38 macros in all at the planned window
of 1,024, with eight fakeram_256x64 a slice. The synthesized counts are
those of slice route 3 and top route 3, which both predate the grouped
retire search (section SACK window and retirement). The
parameter ``WINDOW`` sets the number of outstanding packets per slice. It was
planned at 1,024 and may be set from 512 to 2,048 once trial synthesis has
counted the cells. It sets the width of the SACK window and the
replay-pending vector and the number of PSN banks (``WINDOW/256``). The four
count macros do not depend on it, so a slice has ``WINDOW/256 + 5`` macros.
Throughput does not depend on it.

Trial synthesis gave a slice of 31,558 cells at 512, 39,860 at 1,024 and
56,544 at 2,048 (run records, trial synthesis). We set ``WINDOW`` to 512,
the value nearest the 25,000-cell estimate, so a slice has seven macros
(four count macros forming two banks, two PSN banks and the replay queue).
The block then has 30 SRAM macros, 28 in the slices and the spine's two
path-table macros.
The window still covers the round trip at full rate with room to spare: a
slice sends one packet in four cycles, so 512 outstanding packets last 2,048
cycles (2.6 us).

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``
     - ``shift``
     - notes
   * - ``core_clk``
     - 1.25 ns (800 MHz)
     - 10 ns
     - everything except the ring
   * - ``ring_clk``
     - 10 ns (100 MHz)
     - 10 ns
     - ring nodes, asynchronous to ``core_clk``

In mode ``func`` both ``scan_en`` and ``scan_mode`` are 0. In mode ``shift``
both are 1 and every clock runs at 100 MHz. Clock uncertainty is 40 ps for
setup and 8 ps for hold in both modes. Setup is signed off at SS (0.63 V,
100 C) and hold at SS and FF, with 5% OCV on cells and wires and 10% on the
SRAM macros, whose views are typical only.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are asynchronous and active low at the pins.
Each level synchronizes each reset with two flops on the ungated clock of its
domain and uses the result as a synchronous reset, because no ASAP7 scan flop
has an asynchronous reset. In ``scan_mode`` the synchronizer is bypassed and
the pin drives the reset directly. The synchronized reset is a term of every
clock gate's enable, root and fine, so that the logic always gets clock edges
while it is in reset, even when it was idle or came up from a random state.

Core reset alone
   Every queue, pipeline, window, pending bit, count, score and counter of the
   core logic is cleared. The ring registers keep their values and the ring
   keeps passing frames. After the reset ends, the count table (in each slice)
   and the path-quality table (in the spine) are walked to zero, 256 rows with
   both banks in parallel. The core's copy of the configuration returns to
   its reset value during the reset and is reloaded from the ring node by the
   next round of the configuration handshake, which runs continuously
   (section Configuration ring). Only when the walk is done and the
   configuration has arrived (``cfg_loaded``) does a slice return its credits,
   and only then do ``desc_in_ready`` and ``fb_in_ready`` rise.

Ring reset alone
   The ring registers return to their reset values and the ring output sends
   no frame. The core logic and the traffic carry on. The next handshake round
   copies the reset values to the core, so traffic goes on under the default
   configuration. The core also synchronizes ``ring_rst_n`` from the pin and
   ignores the configuration request while it sees the reset. It sees the pin
   fall within three core cycles (3.75 ns), while the ring logic cannot change
   until two ring cycles (20 ns) after it, so a ring reset never tears a word
   that the core is taking.

Both resets
   Each domain behaves as above. The core waits for ``cfg_loaded``, which
   comes after the ring reset has ended and one round has completed.

No port accepts a transfer while the logic behind it is in reset. During a
core reset and the walk, ``desc_in_ready``, ``fb_in_ready`` and
``tx_out_valid`` are low, the spine holds no descriptor or feedback credits,
and a slice sends no path-table request. During a ring reset the node sends
no frame and ignores ring input. The spine and a slice synchronize the same
``core_rst_n`` pin separately, so their resets may end one cycle apart. This
does no harm, because a slice returns its first credit only after its
256-cycle walk, long after the spine has left reset.

The minimum lengths count everything that must be cleared while the pin is
low. The table walks do not add to them, because they run after the reset
ends with the ports not ready.

.. list-table:: Core reset, minimum length
   :header-rows: 1

   * - step
     - time
   * - synchronizer sees the pin (two flops and the sampling edge)
     - 3 core cycles, 3.75 ns
   * - root enable flop samples the reset
     - 1 core cycle, 1.25 ns
   * - the gate passes the next edge, which clears the core
     - 1 core cycle, 1.25 ns
   * - a status handshake open when the reset began finishes on the ring
       side (full request and acknowledge round trip)
     - about 6 ring cycles, 60 ns
   * - the core sees the acknowledge fall (synchronizer)
     - 3 core cycles, 3.75 ns
   * - total
     - about 70 ns
   * - specified minimum
     - **100 ns (80 core cycles)**, with both clocks running

The handshake term sets the length. The core-side status holding register
is not reset, so a word that the ring is taking never changes under it, and a
core reset longer than the ring's whole round trip means that the core
cannot load a new word while the ring still acts on the old request. The
extra 30 ns are three ring cycles of margin.

.. list-table:: Ring reset, minimum length
   :header-rows: 1

   * - step
     - time
   * - synchronizer sees the pin (two flops and the sampling edge)
     - 3 ring cycles, 30 ns
   * - one synchronous reset edge clears the ring registers
     - 1 ring cycle, 10 ns
   * - specified minimum
     - **40 ns (4 ring cycles)**, with both clocks running

The ring node has no root gate. Any fine gate in it carries the reset in its
enable like every other one.

After a core reset the block is ready within 600 core cycles, as the
interface document states in section Resets. The path to ready is about 3
cycles for the synchronizer, 256 for the walk, 4 for the slice to return its
credits one per cycle and 2 to cross to the spine, about 265 cycles. The
configuration arrives within about one handshake round (under 100 ns,
80 cycles), inside the walk. After a ring reset the ring takes frames again
4 ring cycles after the pin rises.

Clock gating
------------

Each level has a root clock gate near its clock root, an ICG behind the
``rtx_clock_gate`` wrapper. In a slice the gate (``u_root_gate``) stops the
whole core when the slice is idle. Beside it sits an enable flop on the
ungated clock. At each ungated edge the flop samples the OR of the core
reset, the raw valids at the slice pins (``desc_valid``, ``fb_valid``,
``pq_rsp_valid``, ``tx_credit``), the ring node's wake, the core's busy
signal and the clock-gate override, and the gate passes the following edge
only if it was set. Busy covers every queue, pipeline valid, open request,
table walk, output pulse and a window that is not empty.

What must see a transfer into an idle slice runs on the ungated clock. These
are the valid and credit pin registers, the reset and ring synchronizers and
the enable flop. The data pin registers load only with their incoming valid,
so synthesis puts them behind fine gates of their own. Because the enable
flop takes the raw pin valid, the first gated edge after the pin register
has captured a transfer always reaches the core. The latency budget allows
two cycles for waking.

The spine's root gate works the same way. Its enable takes the core reset,
the valids at the top's input ports, the slices' request and transmit
valids, its own busy terms, the ring wake and the override. The skid buffers
and the spine ends of the slice streams, which load straight from a port,
run on the ungated clock.

Yosys ``clockgate`` adds fine gates to every group of at least eight
registers that share an enable. Each of them replaces the register's hold
path by a gated clock. A register with a reset value therefore needs the
reset in its enable, which the RTL writes as ``valid | rst`` and the like.
The SE pin of every ICG, root and fine, is driven from ``scan_en``. The flow
finds the gates by a cell query after ``clockgate``, because Yosys ties SE to
0 and a chain would otherwise stop at the first closed gate.

The enable of a root gate is timed against the early clock at the gate. The
enable flop is placed beside the gate on the same ungated branch, so both see
nearly the same clock arrival and the path keeps almost a whole cycle.

The clock-gate override (bit 1 of ``control`` in every node) forces the root
gates open and no others. Opening a root gate only adds edges at which no
register changes, which the logic behind it tolerates by design. A fine gate
is different. Yosys removes the hold multiplexer when it makes the gate, so
a forced-open fine gate loads its register's D input on every edge. An idle
descriptor queue entry would then take whatever is on the bus. A hold
multiplexer in the RTL does not help, because synthesis folds it back into
the enable.

Clock trees
-----------

Each level builds its own trees for ``core_clk`` and ``ring_clk``. In a
slice the core tree runs from the port through the root gate to the fine
gates, the registers and the SRAMs, and the ring tree from its port to the
ring node. The top builds the same for the spine's own registers, and a
branch of its own carries each clock from beside the port to the four
slices' clock pins.

Every pin of both trees, buffer, gate and clock pin alike, is held to
85 ps of slew in both modes and at every corner
(``set_max_transition -clock_path`` in each level's constraints). Sign-off
limits the register clock pins to 60 ps at TT. Our clock buffers
(BUFx8, BUFx12 and BUFx16f, LVT) give an edge at SS 1.42 to 1.49 times as
slow as at TT for a 40 ps input over their whole load table, so the same
edge at SS is 60 x 1.42 = 85 ps, and SS is where the trees are slowest. The
inner pins get the same limit because a slow edge inside the tree delays
every register below it. For example, a BUFx12 at SS driving 23 fF is 7 ps
slower with an 80 ps input edge than with a 40 ps one, and 18 ps slower with
a 160 ps one. The limit is 6.8% of the core period.

The tree stage meets the limit as follows:

- The builder places its buffers at most 40 um apart along a branch.
- Each clock port gets a buffer beside its pin, since the constraints drive
  every input with a BUFx2.
- An SRAM whose nearest register leaf is far away (the count SRAMs stand 70
  to 100 um from theirs) gets a buffer beside its clock pin, fed through a
  chain of buffers at most 40 um apart. The chain starts at whichever
  ancestor of that leaf brings the SRAM nearest the registers' mean arrival.
- A net still over 65 ps on the placement estimate is mended from the root
  down. Its driver is sized up, or a driver at its largest size gets a
  chain of buffers towards its far loads, or a copy of itself for half of
  its loads. The slice's estimate takes clock wires at M3's resistance,
  since its routed clock nets read 1.9 times the M5 estimate. The top's
  takes them at M5's, since its tree stage does not converge under the M3
  estimate (Release 1.2, section Trial 5); its routed tree pins read up to
  a third slower than estimated, which the 65 ps target and the ECO's
  splits cover.
- The ECO sizes the drivers of pins over 80 ps on the extracted routes.

Registers are balanced within each level. The fine gates' branches and the
leaf clusters are shifted to within 20 ps (slice) and 30 ps (top) of the
registers' mean arrival at placement, with a delay buffer for an early
group and an earlier tap for a late one. A shift never adds a wire longer
than 40 um.

Across the hierarchy the top aims its registers' mean arrival at that of
the slices' registers, which is the slices' clock-pin arrival plus the
latency in their views. The tree stage does this last, with delay buffers
on whichever side is early and then the size of one of those buffers for
the last few picoseconds. It aims the slices 7 ps before the top, because
routing moved them 2.5 ps later against the top's tree in release 1.2's
first trial, and flat timing reads the slices' registers about 5 ps later
than their views.
Flat timing reports the register that it counts the port budgets from and
the top's own reference register. The two should stand within 5 ps of each
other at SS.

The top's ECO repairs hold with a margin that follows what flat timing
reads worse than the top's timing on the slice views. On the registers
that the slices' outputs load (the merge entries, the path-table request
queues and the merge counters) flat timing read hold at FF up to 14.4 ps
worse in release 1.2's first trial, since their launching registers and
clock-to-output are the slices' own; those registers keep 15 ps. Every
other register read at most 2.5 ps worse and keeps 3 ps. Setup keeps
15 ps, the flat reference's 4.1 ps offset and 10 ps for the ECO's own
reroutes.

Slice units
-----------

Intake
~~~~~~

The intake holds four descriptors, one per credit. An operation starts when
the start allowance allows one and a transmit credit is free. A waiting replay
goes first, and a new descriptor starts only while ``next - base`` is below
``WINDOW``. The descriptor then gets the 16-bit slice PSN ``next``, and
``psn mod WINDOW`` indexes every table. A descriptor waits, and holds its
credit, while the window is full.

Path selection
~~~~~~~~~~~~~~

Selection forms 16 nine-bit sums of score and count and takes the least,
the lowest path on a tie. A path whose count is 255 is masked, so counts
never wrap (16 x 255 is more than any window). A replay also masks the path
it last used. The counts must be the newest row, that is the SRAM data merged
with every earlier operation still in the count pipeline, and operations
finish selection in the order in which they started. Without this, two
packets of one queue pair to one destination could read the same stale row,
both take path 0 at a count of 254, and wrap it.

Start allowance and selection
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice counts its start allowance ``A`` in cycles, from 0 to 20. An
operation starts only with ``A`` at least four and never in the cycle after
another start, and each edge sets ``A`` to ``min(20, A + 1 - 4s)``, where
``s`` is 1 for a start. A start also takes a transmit credit at once, so the
operations in flight and the slice's merge queue entries never exceed six. A slice that starts
whenever it can therefore starts once in four cycles, as release 1.0 did. A
slice that could not start, because every op slot waited for an answer or
its intake was empty, keeps the allowance it did not spend, and then starts
every other cycle until it has caught up. Twenty cycles keep four missed
starts. The allowance is 20 after reset, and the slice keeps its root gate
open (section Clock gating) until the allowance is back at 20, so it is full
after idle too. A lone descriptor starts at once and the latencies do not
change. In any ``n`` consecutive cycles a slice starts at most
``min(ceil(n/2), floor((n + 19)/4))`` operations, which is at most four
more than ``ceil(n/4)`` and two in any four cycles.

Operations are selected in slot order, at most one every other cycle. An
operation whose destination is that of the operation selected just before it
waits until four cycles after that selection. The reason is the count row.
Selection at edge ``t`` registers the sums at ``t+1`` and the group minima at
``t+2``, the pick loads the transmit register and the write stage at
``t+3``, and the count write in that cycle reaches every row holder at its
end. An operation on the same row selected before ``t+4`` would read the row
without the earlier operation's increment. Operations on different rows do
not meet in the count table, because each holder snoops only its own row
and the pending-delta register and write buffer are per bank and row. An op
write to the row in the pending-delta register replaces that copy and leaves
it clean, and one to the row in the write buffer empties the buffer, since
the written row already holds their decrements. Each count bank serves one
access per cycle in the order walk, op write, holder read, buffer write,
pending-row load and flush, and a read that loses waits for the next cycle,
so an op write always reaches the holders at the end of its own cycle.
Comparing with the last selection alone is enough, because two selections
are at least two cycles apart. One queue pair streaming to one destination
therefore still selects once in four cycles, and catch-up comes from
operations on different destinations.

PSN tracking table
~~~~~~~~~~~~~~~~~~

The table holds one 64-bit entry for each PSN in the window, in
``WINDOW/256`` banks of fakeram_256x64 (two at 512). The bank is the low
PSN bits and the row the rest of ``psn mod WINDOW``.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 63:48
     - queue pair
     - from the descriptor
   * - 47:39
     - destination
     - from the descriptor
   * - 38:23
     - buffer handle
     - from the descriptor
   * - 22:19
     - path
     - path of the copy sent last
   * - 18:6
     - send time
     - in units of 64 cycles, of the copy sent last
   * - 5:3
     - retry count
     - replays sent so far
   * - 2:0
     -
     - zero

Send, replay, retirement and the timeout scan share the banks. Each bank
serves one access per cycle, and when several want the same bank in one
cycle the order is fixed: the entry write of an operation, then the replay
read, then the retirement read, then the scan read. The write always wins
because the op pipeline writes at a fixed cycle. A read that loses waits for
the next cycle, and its data comes in the cycle after its grant. An entry is
reused once the base has passed its PSN, so nothing may read an entry for a
PSN that has left the window, and nothing may read a new PSN's row before its
first write (section Timeout scan).

Outstanding count table
~~~~~~~~~~~~~~~~~~~~~~~

The table holds 512 destinations by 16 counts of 8 bits in four
fakeram_256x64, organized as two banks (bank ``dest[0]``, row ``dest[8:1]``).
Each bank is two macros side by side, paths 0 to 7 and 8 to 15, always
accessed together as one 128-bit row. Each bank is an in-order
read-modify-write pipeline whose write applies a signed delta to each of the
16 lanes. A send is +1 on its path. A replay is -1 on the old path and +1 on
the new one, both in the same row because the destination does not change.
The write always starts from the newest value of its row, which is the SRAM
data merged with every write still in flight, so two operations on one row in
consecutive cycles both count.

Retirements gather their -1s in one pending row per bank. The pending row
holds the newest value of one row with the decrements applied, so it plays
the part of the plan's pending-delta register. It is folded into the next
write to that row, and written on its own in a free cycle of the bank. When
a retirement needs another row, the pending row moves to a one-row write
buffer and the new row is read, so a change of row costs one read and one
write. Under a hot destination a packet then costs two accesses of its bank,
its send's read and write, and a SACK burst for that destination adds none.
Every operation in flight holds its row in a holder register that snoops
every write to its bank, and the newest value of a row is taken from the
pending row, else the write buffer, else the holder.

SACK window and retirement
~~~~~~~~~~~~~~~~~~~~~~~~~~

The SACK window is a ``WINDOW``-bit flop bitmap of acknowledged PSNs from
the base to ``next``. Queue pairs and destinations share one slice PSN space,
so no feedback is cumulative. An ACK sets the one PSN it names. A 64-bit SACK
block may start at any PSN, so it touches two 64-bit words of the bitmap and
sets only the bits that are set in it and lie in the window. Feedback for a
PSN outside the window is dropped and counted once per message (``stale``).

Newly set bits go to the retire queue, which holds two 64-bit blocks. The
retire engine picks the lowest set bit of the head block in each cycle, reads
that PSN's entry and sends a -1 for its path to the decrement queue of its
count bank (four entries each, so that both banks can change rows in
parallel). The lowest-bit search is done in two levels, eight groups of eight
bits, because the linear search of the frozen RTL set the slice's worst path
(-5.5 ps in slice route 2). The group terms carry a keep attribute, since
without it ABC folds the search back into one ripple chain. The grouped search
is cycle-identical to the linear one: ``tests/equiv/retire/run.sh`` proves a
miter of the two copies for all time with abc pdr, and fails on a copy with
the cross-group term of the last-bit test removed. The base moves to the
first clear bit, one PSN per cycle, but never past a PSN whose retirement or
replay is still in flight, because the entry is reused once the base passes
it. A PSN's bitmap and pending bits are cleared when the PSN is allocated,
not when the base passes it, so the two vectors need no reset and the base
never races a clear. Feedback is checked against the window from the base to
the written pointer (section Timeout scan), which differs from the window to
``next`` only for PSNs not yet sent.

Because the base trails the retirements by a few cycles, feedback that
arrives within a few cycles of an acknowledgment of the PSN at the base can
find that PSN still in the window (no effect) or already behind it (counted
as stale). Which one happens depends on timing, so ``stale`` is exact only
for feedback that names PSNs well clear of the base.

Replay-pending vector and compare table
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A second ``WINDOW``-bit flop vector beside the bitmap marks PSNs with a
replay in progress. The feedback stage screens a NACK or a timeout push (in
the window, not acknowledged, no replay pending) and queues it. The replay
engine takes the final decision at its entry read and sets the pending bit
when the replay starts, and the replay's entry write, or its drop, clears
it. A second push of the same PSN is therefore dropped, either at the screen
or at the engine, and counted in ``nack_dropped``. One PSN is never replayed
twice at once, which would decrement its old path twice and add to two new
ones. ``nacks`` and ``timeouts`` count the pushes that start a replay or a failed
report, and those whose replay is dropped only because the PSN was
acknowledged, or left the window, after the push. A NACK that arrives before
the ACK of its PSN therefore counts as queued, as the interface document's
table of requests that meet says.

The feedback stage takes one item per cycle from three sources, in this
order: the retirement of a packet reported failed, a timeout push that has
already waited one cycle, then feedback, with a new timeout push last. The
aged push goes first so that a steady feedback stream cannot hold the scan
off for good. When a NACK and a timeout push name the same PSN, in one
cycle or while the first one's replay is pending, only one of them starts a
replay. The other is dropped at the screen or at the engine, as above, and
counted in ``nack_dropped``.

The compare table is made of the replay engine's registers and the op slots
that carry replays. It covers every replay between its entry read and its
entry write, and a retirement of such a PSN waits for the write, so that it
decrements the new path and not the old one a second time.

Timeout scan
~~~~~~~~~~~~

The scan walks the outstanding PSNs in the PSN banks' free cycles, skipping
those that are acknowledged or have a replay pending. It reads each entry and
queues a replay when the entry's age, ``(now - send time) mod 8192`` in units
of 64 cycles, is at least ``timeout``, counting it in ``timeouts``. It runs
only while the scan enable is set and ``timeout`` is not zero, and it pauses
while the replay queue is full.

The slice's cycle counter is 19 bits wide, and a send time is its upper 13
bits, so the time base wraps every 524,288 cycles (8,192 units). The send
time is a bit wider than the 12-bit ``timeout`` so that an entry stays
eligible from an age of ``timeout`` up to 8,191 units, which is at least
4,097 units (262,208 cycles) for every ``timeout`` from 1 to 4,095. A visit
once in ``WINDOW`` x 4 cycles (below) therefore always lands in that span.

The enable that the scan obeys is the core's (the scan enable bit, a
non-zero ``timeout`` and the slice ready). An entry is compared two cycles
after its read is issued, and nothing that the scan has read acts once the
enable is 0, because the timeout may be changing with it. While the enable
is 0 the scan offers no push, drops its held push and any read in flight,
and moves its walk back to the oldest PSN not yet judged, which is the held
PSN if there is one and otherwise the oldest read in flight. The walk
resumes from there when the enable is set again, so no PSN is skipped.

The scan visits only PSNs from the base up to the written pointer. The
pointer is the PSN after the newest one whose first entry write has finished,
and it moves in order because sends finish their first write in order. A PSN
is assigned at intake but its entry needs the chosen path, so the write
comes about eight cycles later, or more under contention. Take PSN 512,
assigned at cycle 0 to row 0 of bank 0, which still holds the entry of PSN 0,
retired long ago. Without the pointer the scan could read row 0 at cycle 1,
find PSN 0's old send time and queue a replay. That replay would send PSN
512 with PSN 0's queue pair and handle, decrement PSN 0's destination count
a second time (from 0 to 255, which masks the path) and overwrite PSN 512's
correct entry. With the pointer, PSN 512 is not visited until its entry
holds it.

A PSN is visited at least once every ``WINDOW`` x 4 cycles when the scan gets
one read in four cycles (section Memories and their traffic), which gives the
2,048-cycle lateness at ``WINDOW`` 512, within the 4,096 cycles that the
interface document allows.

Replay queue and engine
~~~~~~~~~~~~~~~~~~~~~~~

The replay queue is a 64 x 28 FIFO in fakeram7_64x28, fed by NACKs and by the
timeout scan. Each entry holds the PSN and a retry count. A NACK's entry
carries the ``retry`` field that the NACK returns, which is the retry count of
the copy that was lost, and a timeout's entry carries the retry count that
the scan read from the PSN's entry. A push into an empty queue can be popped
in the next cycle, and a NACK that finds the queue and the engine empty
reads its PSN entry straight from the feedback stage, which is what keeps
the NACK path at 18 cycles. A full queue withholds feedback credits, so
``fb_in_ready`` can fall, and pauses the scan. Nothing is dropped.

The replay engine pops an entry and reads the PSN's entry. It drops the
replay, and clears the pending bit, when the PSN was acknowledged after it
was queued, when it lies behind the base, or when the queued retry count
differs from the entry's. That last check makes a NACK act only on the copy it
reports. Take PSN 100, sent on path 3 with retry 0, timed out and replayed on
path 5 with retry 1. The NACK for the first copy now arrives with retry 0. The
entry holds retry 1, so the NACK is dropped and counted. Without the check
the engine would mask path 5 and could choose path 3, the path that failed,
and a few repeated NACKs would use up the three-bit retry count of a packet
that is being delivered.

A replay whose retry count is at or above the retry limit when the engine
reads its entry is reported once as failed (kind 2, with its last path and
retry count) and retired as if acknowledged. Any other replay goes through
selection with its old path masked, and its entry is rewritten with the new
path, the send time and the retry count plus one.

Transmit output
~~~~~~~~~~~~~~~

The transmit register sends one descriptor of 66 bits to the spine, once for
each operation. New packets and replays leave at most every other cycle, and
a failed report can leave in the cycle next to another descriptor. Each
descriptor needs a transmit credit, and the slice starts with six, the depth
of its merge queue in the spine. The slice keeps four
op slots, so at most four path-table requests are open at once. The
send-time counter runs on the gated clock and stops only while the root gate
is closed, which happens only with the window empty, so no send time is
ever compared across a stop.

Slice ring node
~~~~~~~~~~~~~~~

The node holds the slice's configuration (scan enable, override, timeout and
retry limit) in the ring domain and copies it to the core continuously. The
status counters, base and next are copied back the same way (section
Configuration ring). The registers are listed in the interface document,
section Configuration ring.

Spine
-----

Steering
~~~~~~~~

Feedback enters through a two-entry skid buffer and descriptors through a
16-entry steering buffer. The steering register drives one shared bus per
stream (41 bits of descriptor, 85 bits of feedback) to all four slices with
a valid for each, and keeps a credit count per slice for each stream. The
counts reset to 0 and rise as the slice returns credits. A feedback message
for a slice without credit waits at the head of its skid buffer. The
descriptor buffer sends, in each cycle, the oldest descriptor whose slice
holds a credit, and the ones behind it move up. A queue pair always hashes
to one slice, so its order is kept. We need the deeper buffer because a
slice that works through a run of replays (they go first) stops taking
descriptors, and with a skid buffer its next descriptor held every other
slice's behind it: the peak-load workload lost a start in about 16 cycles
per slice that way. The buffer holds back only the stalled slice's own
descriptors while it has room, so a slice can lag the others by its four
intake entries and the 16 places of the buffer. A run of more than about 20
replays on one slice while descriptors keep arriving for it fills the buffer,
and the other slices then wait as before. ``desc_in_ready`` or
``fb_in_ready`` falls when its buffer is full. A feedback message that carries a sample also goes to the path-table
update, and a sample-only message (type 3) goes nowhere else.

Path-quality table and arbiter
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table holds 512 destinations by 16 scores of 8 bits in two
fakeram_256x128 (bank ``dest[0]``, row ``dest[8:1]``), one row per
destination. Each slice has a four-entry request queue in the spine. A
round-robin arbiter grants one row per cycle. The grant also answers every
other slice whose oldest request is the same row, and the answer goes out on
one 128-bit response bus to all four slices with a mask of the slices it
answers. Each slice's requests are answered in order and, without contention,
at a fixed latency. A request registered by the slice at edge r is in the
spine's end register at r+1, takes the SRAM at r+2, loads the response
register at r+3 and the slice's pin register at r+4.

Score cache
~~~~~~~~~~~

A four-row write-back cache in flops sits beside the banks. A read that hits
it is answered from the cache with the same latency and leaves the bank free.
Under incast, when every slice sends to one destination, the hot row lives in
the cache. The bank is then free for updates and write-backs, and the scores
of that row keep changing while selection reads them at full rate. A dirty
row is written back in a free cycle of its bank before its place is reused.

Updates
~~~~~~~

A sample becomes a quality ``q = min(255, rtt >> rtt_shift)``, plus
``ecn_penalty`` if marked, and moves its score by an EWMA with gain
``2^-gain`` (interface document, section Path-quality table). The macros have
no write mask, so an update never writes a bank directly. It changes the row
in the cache, first filling a clean way from the bank when the row is not
cached, and leaves it dirty. The table accepts at most one sample in four
cycles. Samples that come sooner are dropped and counted, and so are samples
that arrive while the two-entry update buffer is full. The fill read of an
update waits for a cycle in which no grant uses its bank, and takes the bank
ahead of slice reads only after three cycles of waiting or when another
sample waits behind it. At peak load the response bus must answer one
request per cycle on average, so a grant lost to a fill is made up only by
a grant that answers two slices at once (section Throughput). The bounded wait still puts every accepted sample in the
cache within 17 cycles of its ``fb_in`` transfer. The worst case has every
cache way dirty and every grant on the fill's bank: the sample waits for the
one ahead of it (6 cycles), forces a write-back (1), allocates (2), waits out
the three cycles, fills (2) and updates (3). A descriptor taken 16 cycles
after the sample reaches the spine's request queue 5 cycles later and reads
the cache 2 cycles after that, at cycle 23, so the interface document's rule
holds with 6 cycles to spare.

Score aging
~~~~~~~~~~~

Scores change only through samples, and an unused path produces none. A
path whose score rose during congestion could therefore stay out of use for
good. For example, a score of 200 on path 3 against 20 on the others loses
even when every outstanding packet of a slice goes to that destination.
With 1,024 of them, twice our window, the other 15 paths hold about 69 each
(a sum of 89). On every
``age_period``-th accepted sample, counted over the whole block, the update
also lowers every other score of its row by one where it is above 0. With
samples for one destination every four cycles and the default period of 16,
path 3 loses one step every 64 cycles and is back near 20 after about
11,500 cycles (14 us). It then carries traffic again and is sampled.
``age_period`` of 0 turns aging off.

Transmit merge
~~~~~~~~~~~~~~

Each slice has a six-entry merge queue in the spine, filled from its
transmit register and returning a credit per entry freed. A round-robin
arbiter takes one descriptor per cycle from the queues into a skid buffer
that drives ``tx_out_valid`` and ``tx_out_data`` from registers and takes
``tx_out_ready`` straight into a register.

Top ring node
~~~~~~~~~~~~~

The top node (hop 0) holds the gain, ECN penalty, RTT shift, aging period
and the top's override, and its status counters count samples and sent
descriptors. It copies them across in the same way as a slice node.

Configuration ring
------------------

The ring passes bytes on ``ring_clk`` from ``ring_in`` through the top node
and slices 0 to 3 to ``ring_out``, one ring cycle per node. Frames and
registers are defined in the interface document, section Configuration ring.

Each node moves its whole configuration word to the core by a four-phase
request and acknowledge handshake, and the core's status word to the ring the
same way. In each direction the sender loads a holding register and raises
its request. The receiver synchronizes the request with two flops, takes the
whole word and raises its acknowledge, which the sender synchronizes in turn
before dropping the request. A round takes about six cycles of each clock
(about 68 ns). Both directions run continuously, a new round starting as soon
as the last one ends.

Configuration
   Because every round copies the whole configuration, the core gets the
   ring's values again after a core reset alone. ``cfg_loaded`` rises with
   the first word taken after the core reset, and the traffic ports stay not
   ready until it has. A ring write reaches the core within two rounds (about
   140 ns), inside the 300 ns that the interface document gives. A round that
   changes the word wakes the core for one cycle, and rounds that repeat it
   leave an idle slice's root gate closed.

Status
   The core-side status holding register has no reset, and a core reset
   does not load it. A word that the ring is taking therefore stays put
   through a core reset, and the minimum core reset (section Resets) is
   longer than the ring's whole round, so the core cannot load a new word
   while the ring still acts on the old request. The ring cannot see a core
   reset in time to protect itself, since it needs two ring cycles to
   synchronize it.

Every path between the clocks ends in a two-flop synchronizer or in a word
held stable by the handshake. These paths are bounded to one core period
(1.25 ns) with ``set_max_delay -ignore_clock_latency``, which is shorter than
the synchronizer's delay on the request, and hold is not checked on them.

Memories and their traffic at peak load
---------------------------------------

Peak load is full-rate transmit with half of it NACK replays, full-rate
feedback and the timeout scan running. Per slice and per four cycles that is
one transmit operation (on average half a new packet and half a replay) and
one feedback message. In steady state one PSN retires for each new packet.
Every macro is single-port, so a bank offers four accesses in four cycles.

.. list-table:: Accesses per four cycles at peak load
   :header-rows: 1

   * - table
     - slots
     - new packet
     - replay
     - retirement
     - other
     - peak total
   * - PSN table, 2 banks at ``WINDOW`` 512 (per slice)
     - 8
     - 1 write
     - 1 read, 1 write
     - 1 read
     - scan reads in free slots
     - 2 of 8, and at least 1 scan read
   * - count table, 2 banks (per slice)
     - 8
     - 1 read, 1 write
     - 1 read, 1 write
     - folded, or 1 read and 1 write
     - walk after reset
     - 2 to 3 of 8
   * - replay queue (per slice)
     - 4
     -
     - 1 push, 1 pop
     -
     -
     - 1 of 4
   * - path-quality table, 2 banks (spine)
     - 8
     - 1 read
     - 1 read
     -
     - update: 0 or 1 read, 1 write-back
     - 4 reads and up to 2 for the update, 6 of 8

The peak totals take half an operation of each kind over a long stretch.
A slice that catches up, or starts with a full allowance, runs at most nine
operations in 17 cycles at one every other cycle. Its count bank then
carries an op write and a holder read in every two cycles when all nine go
to one bank, and retirement loads and flushes wait for the burst to end. The
average rates, and with them the peak-load power, do not change. The PSN table's
retirement read counts half a retirement per four cycles, one per new packet.
The count table needs two accesses per operation and two more when a
retirement flushes the pending delta to another row. A hot destination puts
everything on one count bank, where the folded retirements keep it at two
accesses of four. In the spine the four slices together make four reads in
four cycles, and the response bus carries one answer per cycle, so it is
fully used at peak. Incast puts all reads on one row, which the cache answers
without the bank.

Throughput
----------

Each slice starts one transmit operation in four cycles over any long
stretch, so four slices give one per cycle, or 800 Mpps at 800 MHz. The block
reaches it when the offered load keeps every slice busy, which means that
each slice has a descriptor in its intake or a replay queued, a free transmit
credit and room in its window, and ``tx_out_ready`` is high. Queue pairs that
rotate over the four slices do this.

At that load every stage from intake to ``tx_out`` runs at its capacity on
average: the slices' starts, the path-quality response bus at one answer a
cycle and the merge at one descriptor a cycle. In release 1.0 a slice could
start at most once in any four cycles, so a start that came late was lost
for good. We counted the lost cycles on the workload with a probe around the
testbench (``make rate``, runs table, release 1.1 record). On 12 seeds the
release 1.0 RTL left ``tx_out`` idle 3 to 31 cycles of the 12,700-cycle
window (798.1 to 799.8 Mpps). Almost every lost start followed a path-quality
answer that came a cycle or more late, because the response bus was
answering another slice. The selection then waited, the op slots filled
behind it, and the next start slipped. The steering buffer cost a few
cycles on some seeds and the merge none.

The start allowance (section Start allowance and selection) keeps the
long-run rate and removes the loss. A slice whose answer came late keeps the
starts it missed and makes them up at one every other cycle, and its
requests wait in the spine's queue, so the response bus is rarely idle for
want of a request. The bus still loses 200 to 400 cycles a window in which
every waiting head is on a bank that a score fill has reserved, and it gains
about as many from answers shared by slices waiting on one row. The rate therefore
rests on those shared answers. Traffic in which the slices never share a
destination row gets none. The probe ``tests/shared_rows`` (``make
shared-rows``) runs the testbench's workload with each of its 48 rows given
to one slice. With a sample on every feedback message (about 0.97 accepted
in four cycles) it reads 777.6 to 790.9 Mpps on seeds 1 to 12, and with the
workload's own samples 787.7 to 796.3. In every run the idle ``tx_out``
cycles match the bus cycles lost to a reserved bank to within five. With
shared rows and a sample on every message it reads 799.9 to 800.0. Removing the loss needs a fill that never takes a cycle from a waiting head
or a second answer path, and neither is in this release. With the
allowance, the workload reads 800.0 Mpps on seeds 1 to 24 with no idle
``tx_out`` cycle in the window, and random QP hashes give 747 to 784 Mpps on
the seeds of 1 to 12 that pass (741 to 761 before), since a slice left idle
by the hash can now catch up. The allowance of 20 cycles is the smallest that we measured with no
lost cycle on seeds 1 to 12, and seeds 13 to 24 were run only after it was
chosen.

Latency
-------

Latency without contention is counted as the interface document defines it
in section Latency. Each row below is a register stage of one core cycle.
The first register loads at the edge of the input transfer, so with 15
stages the ``tx_out`` register drives ``tx_out_valid`` high for the edge 15
cycles after it.

.. list-table::
   :header-rows: 1

   * - stage
     - registers
     - descriptor to transmit
     - NACK to replay
   * - spine input
     - steering buffer, steering register
     - 2
     - 2
   * - slice input
     - pin register, wake from idle (allowance)
     - 1 + 2
     - 1 + 2
   * - replay start
     - NACK decode, replay-queue bypass, PSN entry read
     -
     - 3
   * - path-quality read
     - request register, spine end register and grant, SRAM, response
       register, slice pin register
     - 5
     - 5
   * - selection
     - sums, least sum (count row read in parallel)
     - 2
     - 2
   * - transmit
     - slice transmit register, merge register, ``tx_out`` register
     - 3
     - 3
   * - total
     -
     - **15** (limit 16)
     - **18** (limit 22)

A NACK starts at the PSN's entry, because its destination is there, so the
path-quality request comes after the entry read. Within the total, a slice
must load its transmit register at most 10 edges after its pin register
takes a descriptor, and 13 after it takes a NACK. The spine's share is two
stages in, the four edges of a path-quality answer and two stages out.

``test=latency`` measured at most 14 cycles from descriptor to transmit and
17 from NACK to replay, from idle and warm, in the whole sign-off runs at
commit 6de36d6.

Floorplan
---------

The die is a rectangle with a vertical spine in the middle and two slices on
each side. ``u_slice0`` is north-west, ``u_slice1`` north-east, ``u_slice2``
south-west and ``u_slice3`` south-east. The west copies are mirrored (MY), so
every slice has its pins on the edge that faces the spine.

The first outline comes from the cell estimate and the macro areas. The
average cell area assumes about 4,000 scan flops per slice (SDFHx1,
0.36 um²), over half of them the SACK window and the replay-pending vector,
and about 21,000 gates averaging 0.10 um².

.. list-table:: Slice area
   :header-rows: 1

   * - item
     - count
     - um² each
     - um²
   * - standard cells (estimate)
     - 25,000
     - 0.141
     - 3,530
   * - fakeram_256x64 (16.72 x 42.0 um), at the planned ``WINDOW`` of 1,024
     - 8
     - 702.2
     - 5,618
   * - fakeram7_64x28 (14.63 x 6.0 um)
     - 1
     - 87.8
     - 88
   * - total
     -
     -
     - 9,236
   * - core at 53% utilization
     -
     -
     - 17,430, about 132 x 132 um

The spine holds 13,000 cells (1,830 um²) and two fakeram_256x128 (16.72 x
84.0 um, 2,809 um² together). It is about 50 um wide, which puts its
utilization near 34%. The width is set by the buses rather than the cells.
About 420 signals cross the die's horizontal centre line inside the spine
(feedback going north, descriptors going south, the south slices' transmit
streams and the path-quality response), against about 1,800 vertical tracks
on M5 and M7 in 50 um before straps. With a 12 um channel between the north
and south slices, the die is about 132 + 50 + 132 = 314 um wide and
132 + 12 + 132 = 276 um tall (0.087 mm²). Trial synthesis sets the real
figures, and the outline is redrawn from its cell count.

The floorplan scripts draw the built outline from the synthesized netlist at
``WINDOW`` 512. A slice's core is the square that puts its synthesized cells
and its seven macros at 53% utilization, rounded up to whole sites and rows,
which gives a core of 130.68 um and a die of 132.84 um square (17,646.5 um²)
with its 1.08 um margin. The top takes its outline from the slice abstract.
Two slices and the 50 um spine give a die 317.844 um wide. The north slices
sit a whole number of 0.192 um steps (the common grid of the M4 and M6
tracks) above the south ones, so that the slice pins stay on the top's
tracks, and the channel between them comes out at 11.9 um. The die is then
317.844 x 279.99 um (88,993 um²).

Inside a slice (drawn as the east copy) the four count macros stand in a row
along the north edge and the PSN macros (two at ``WINDOW`` 512) along the
south edge, each row flush with the core's east edge, with the logic band
between them, widest next to the spine. The replay queue macro stands in the
south row just west of the PSN pair, 4 um (two halos) from it, with its pins
towards the logic band. Macros are R0 or MY only, in facing pairs, so that
every macro's pin edge (M4, on its left side in R0) opens onto a channel of
about 12 um that leads into the logic band. A count bank is one facing pair.
The count row is then 4 x 16.72 + 2 x 12 um, about 91 um of the 132 um
edge, which leaves about 40 um beside the spine for logic. The south row is
shorter, 2 x 16.72 + 12 + 4 + 14.63 um, about 64 um.

The spine stacks its two path-table macros at its centre, the lower one
2.16 um below the upper (a whole number of M4 tracks and rows, because
abutted banks broke M4 spacing at the upper bank's first pin), so the stack
takes 170.2 um of the 279.99 um die height. The arbiter, cache and response
registers sit beside their pins. Descriptor, transmit and ring logic is
north of them and feedback logic south, each under its own pins.

.. list-table:: Pins
   :header-rows: 1

   * - level
     - edge
     - groups (pins)
     - layers
   * - top
     - north, centred on the spine
     - ``desc_in`` (130), ``tx_out`` (130), ring (18), clocks and resets (4)
     - M5, M7
   * - top
     - south, centred on the spine
     - ``fb_in`` (130), scan (22)
     - M5, M7
   * - slice
     - spine-facing edge
     - north end ``desc``, ``tx``, ring with its clock and reset (131),
       middle path table, core clock and reset, scan (147), south end ``fb``
       (87)
     - M4, M6

The top's pins are 0.16 um apart, alternately on M5 and M7, in name order.
The 282 north pins take 45 um of the spine's 50 um (x from 136.35 to
181.36 um), with a pin every 0.32 um on each layer, which is every fifth M7
track. The 152 south pins take 24 um. The scan ports sit on the south edge
with ``fb_in``, west to east in name order. A slice's pins are 0.192 um
apart, alternately on M4 and M6, so its 365 pins take about 70 um of its
132 um edge.

Partitions route on M1 to M6 and the top on M1 to M7. M8 and M9 carry only
power.

Power grid and IR drop
----------------------

The partition grid has M1 and M2 rails, M5 pairs every 5.4 um over the whole
core, which also pick up the macros' M4 supply stripes, and M6 pairs every
10.8 um that are the partition's supply pins. The M6 pitch is twice the
kit's, which leaves the buses between the pins and the logic band nine
tenths of the M6 tracks. The first grid kept M5 out of the macro channels,
which left the channel cells fed only from the channel's mouth, and slice
route 2 read its worst drop (4.92%) at the north end of a channel. Two M5
pairs at the core pitch now run through each 12 um channel, taking about 8
of its 93 M5 tracks, and an M3 pair down the middle of each channel reaches
M6 at every M6 strap. The replay-queue SRAM is only 6 um tall, so a single M6
pair crosses it, and it drew 10.6 mV at peak in slice route 3 through the
few M5 crossings of that pair. It has its own M5 pairs at 1.08 um, a fifth of
the core pitch, from commit 873d098. The M6 pins are cut into pieces of one
M6 pitch, because the top's grid analysis feeds a block's current into the
middle of each pin shape.

The top grid has M1 and M2 rails and M5 and M6 pairs in the spine, M7 pairs
every 10.8 um over the whole die that land on the partitions' M6 pins, then
M8 and M9 fed from the bump array. M8 and M9 carry no signals, so since
commit 8f051c0 they are pairs of 1.9 um straps every 12.5 um, four pairs a
bump pitch, close to the deck's 2 um width limit. One pair of each layer
stays under every bump.

The bumps form a VDD and VSS checkerboard at 50 um pitch, centred on the
die, which takes six columns and five rows (30 sites, 15 a rail). Same-rail
bumps are then 100 um apart along a row or a column and 71 um apart on the
diagonal, and the M8 and M9 straps are sized for that spacing. The IR runs
take the M9 straps of each rail under each bump pad as the source points,
over the whole pad. The kit has no bump view, so the 16 um pad is an
estimate. The grid, its connections and the measured drops are given in
the power grid document.

.. list-table:: IR budget per rail
   :header-rows: 1

   * - share
     - at 1.25 x peak
     - at peak
   * - whole block (the specification's limit)
     - 3.0%
     - 2.4%
   * - top, bumps to partition pins
     -
     - 1.9%
   * - partition, pins to cells
     -
     - 0.5%

Static drop is linear in current, so 3% at 1.25 times peak is 2.4% at peak.
The drops of the two levels add, so they share that figure. The top gets
most of it because its current comes in through bumps 71 um apart, and at
the planning density of about 1.2 W/mm² its drop is near 1.9%. Each level's
``signoff`` ir check holds its share. Both levels were over their shares in
their last measured runs (slice route 3 at 1.51% and top route 3 at 2.27%,
VDD at peak), and the grids of commits 873d098 and 8f051c0 have not been
measured yet.

Timing budgets
--------------

A register-to-register path has 1.25 ns less 40 ps of uncertainty, from
which the 5% OCV derate is taken, about 1.15 ns of nominal delay. Placed
slack at SS with scan flops, clock gates, OCV and uncertainty must be within
5% of the period (-62 ps) by the end of the trial netlist, and at or above
zero at sign-off.

.. list-table:: Top port budgets (``func``)
   :header-rows: 1

   * - interface
     - outside the block
     - inside
   * - ``desc_in_*``
     - 560 ps
     - 690 ps
   * - ``fb_in_*``
     - 625 ps
     - 625 ps
   * - ``tx_out_*``
     - 500 ps
     - 750 ps
   * - ``ring_in_*``, ``ring_out_*``
     - 5 ns
     - 5 ns
   * - ``scan_in`` and ``scan_out`` even bits (``core_clk`` chains),
       ``scan_en``, ``scan_mode``
     - 625 ps
     - 625 ps
   * - ``scan_in`` and ``scan_out`` odd bits (``ring_clk`` chains), and
       ``scan_en`` and ``scan_mode`` against ``ring_clk``
     - 5 ns
     - 5 ns
   * - ``core_rst_n``, ``ring_rst_n`` (asynchronous)
     -
     - 1.25 ns from the pin to the first synchronizer stage

In ``shift`` every port, the functional ones included, keeps half the
10 ns shift period (5 ns) outside the block, because the tester holds the
functional ports through shift, and each reset pin is bounded by 5 ns to
every register of its domain, since ``scan_mode`` bypasses the
synchronizers. Each budget applies to the interface's signals in both
directions, and port budgets are set from the mean clock arrival. Every
input goes straight into a register and every output comes from one.

A partition keeps at most 35% of the period on its port paths. Its port
budgets are therefore 0.65 x 1.25 ns, 812.5 ps outside the slice, which
leaves 437.5 ps inside (uncertainty and OCV included) for a buffer and the
pin register. The same split applies to the 10 ns ring and shift periods,
6.5 ns outside and 3.5 ns inside. Every slice port has its register beside
its pin and the spine has one at its end, so each crossing is one
flop-to-flop cycle.

.. list-table:: Slice port budgets (``func``)
   :header-rows: 1

   * - ports
     - outside the slice
     - inside
   * - ``desc_valid``, ``desc_data``, ``fb_valid``, ``fb_data``,
       ``pq_rsp_valid``, ``pq_rsp_data``, ``tx_credit`` (in)
     - 812.5 ps
     - 437.5 ps
   * - ``desc_credit``, ``fb_credit``, ``pq_req_valid``, ``pq_req_dest``,
       ``tx_valid``, ``tx_data`` (out)
     - 812.5 ps
     - 437.5 ps
   * - ``scan_in[0]``, ``scan_out[0]`` (``core_clk`` chain), ``scan_en``,
       ``scan_mode``
     - 812.5 ps
     - 437.5 ps
   * - ``ring_in_*``, ``ring_out_*``, ``scan_in[1]``, ``scan_out[1]``
       (``ring_clk`` chain), and ``scan_en`` and ``scan_mode`` against
       ``ring_clk``
     - 6.5 ns
     - 3.5 ns
   * - ``core_rst_n``, ``ring_rst_n`` (asynchronous)
     -
     - 437.5 ps from the pin to the first synchronizer stage

In ``shift`` every slice port keeps 6.5 ns outside and 3.5 ns inside, and
each reset pin is bounded by 1.75 ns, 35% of the top's 5 ns, to every
register of its domain.

The response bus is the hardest crossing, because it fans 128 bits out from
the response register at the spine's centre to the middle of each slice's
edge, about 70 um north and south. Hold repair in the slice's own run keeps
5 ps of margin above the 8 ps uncertainty, in the clock-tree stage and in
the ECO, because flat timing reads hold inside a slice 4 to 6 ps worse than
the slice alone. SLVT cells are used only where timing needs them, at most
28% of all cells.

Power budget
------------

Peak load is full-rate transmit with half of it NACK replays, full-rate
feedback, the timeout scan running and every root clock gate forced open by
the override (the workload run sets it in every node). Fine gates follow
their enables, for the reason given in section Clock gating. Idle is no
traffic with hosts up and the ring quiet, and idle standard-cell power must
be at most 15% of the peak figure. Both figures come from the testbench's
activity on the final netlist. Peak is the ``signoff`` power check on
``test=workload``, which gave 136.7 mW for the block in top route 3. That
counts each slice at the 30.7 mW of slice route 3, and the spine with its
path-table SRAMs at 14.0 mW. Idle is the project's own check, which compares
``test=idle`` with ``test=workload`` on the final netlists, and it has not
given a figure yet.

.. list-table:: Macro power (estimates)
   :header-rows: 1

   * - macro
     - estimate each
     - count
     - mW
   * - fakeram_256x64
     - 1.5 mW
     - 24 (six a slice)
     - 36.0
   * - fakeram_256x128
     - 2.5 mW
     - 2
     - 5.0
   * - fakeram7_64x28
     - 0.5 mW
     - 4 (one a slice)
     - 2.0
   * - total
     -
     - 30
     - 43.0

These are the specification's per-macro estimates, used for IR analysis
because the SRAM views are abstract and typical only. A slice carries
6 x 1.5 + 0.5 = 9.5 mW of them and the spine 2 x 2.5 = 5 mW. The
``signoff`` power check adds each estimate to the power that the kit's
Liberty gives the macro, while the project's own IR map uses the estimate
alone, so the two read different SRAM currents. Standard-cell power is set
by the workload run.

At idle the root gates are closed. What still toggles is the clock tree up
to the root gates, the ungated pin registers, synchronizers and enable flops,
and the ring nodes at 100 MHz, whose configuration rounds keep running but
wake the core only when the word changes. The idle limit depends on the root
gates sitting near each partition's clock root.

Verification plan
-----------------

Reference model
   A transaction-level Python model of the block implements this
   specification and the interface document: hashing, selection with its
   masks and ties, the window, retirement, replay with the retry check, the
   written pointer, the path-quality update with the rate rule and aging, the
   ring registers and the resets. It gives the expected transmit descriptors,
   counts and register values that the testbench checks.

Message model
   A small Murphi model of one slice's protocol, with new packets, a network
   that loses, reorders and repeats messages, ACK, SACK, NACK, timeout,
   replay and window reuse. A message that a state does not expect is an
   error. Table operations are atomic here.

Pipeline model
   A small Murphi model of the slice pipeline, cycle by cycle, with all its
   tables and only the stalls and bypasses that this specification states:
   the count-table read-modify-write with its forwarding and pending delta,
   and the PSN table shared by send, retirement, scan and replay, with the
   window advance.

Both models run under ``make model``, outside CI, at the smallest size at
which requests collide (for the message model, a window of two PSNs with PSN
numbers reused, two queue pairs, two paths and a short retry limit). A model
that runs past five minutes is cut down, and its entry under Model-checking
results says what it leaves out. The models check ownership (an entry
belongs to one live packet, at most one replay of a PSN is queued), data
(counts equal the unretired packets on each path, a transmitted descriptor
carries its own packet's fields), order (feedback is handled in arrival
order, count updates apply once and in order) and deadlock. Each
counterexample becomes a directed test in the run that covers its unit.

The self-checking top-level testbench is written from this specification and
the interface document by an author other than the RTL's, checks every
transmit descriptor and ring read against the reference model, and has a
watchdog in every run.

.. list-table:: Testbench runs
   :header-rows: 1

   * - run
     - covers
   * - ``test=workload``
     - peak load with the override set in every node, queue pairs rotating
       over the slices and destinations over both path-table banks. Prints
       ``FIGURE tx_mpps`` from the steady state (at least 800) and gives the
       peak activity
   * - ``test=latency``
     - descriptor-to-transmit at most 16 cycles and NACK-to-replay at most 22,
       asserted from idle and warm
   * - ``test=resets``
     - each reset alone in mid-traffic and both together, at the minimum
       lengths, from a random start, an access in the first cycle after each
       reset ends, the ring reset in each cycle of a ring-to-core transfer,
       the core reset in each cycle of a core-to-ring transfer, and the
       configuration after a core reset alone
   * - ``test=window``
     - window full, SACK blocks at every alignment, interleaved queue pairs
       with one lost packet, stale feedback, and SACK blocks 1 to 63 PSNs
       behind slice 0's base with one set bit at each position (counted as
       stale over the ring)
   * - ``test=replay``
     - repeated NACKs, a NACK racing a timeout, a SACK in each cycle of a
       replay of one PSN, a late NACK for an older copy, a repeated NACK
       whose entry read meets the first replay in each of the four op slots
       of slice 0, the retry limit and the failed report, a full replay
       queue, and three packets a slice NACKed to retry 3 under a limit of 7
       with the limit then set to 1, so that the next loss of each ends in
       one failed report at retry 3
   * - ``test=incast``
     - every slice to one destination with SACK bursts and samples: rate,
       window progress, and accepted samples changing later selections
   * - ``test=hotrow``
     - one queue pair to one destination at full rate, with paths and counts
       checked against the reference model
   * - ``test=ring``
     - every register of every node, a ring write to an idle slice, the
       effect of each setting, score aging
   * - ``test=random``
     - random QP hashes, printing ``FIGURE random_mpps``
   * - ``test=idle``
     - no traffic with hosts up (the idle power window), then a transfer from
       idle
   * - ``test=model``
     - directed vectors from the reference model
   * - ``test=timeout``
     - timeout replays, and a new PSN never replayed from the previous
       packet's entry. Then slice 0 with a full window and no feedback at a
       timeout of 4,095, every packet replayed within 4,352 cycles of its
       deadline (the 4,096 allowed before it is queued, and 256 for the
       replay queue). Last, slice 3's scan disabled and its timeout set to 1
       in frames that the core takes as one word, over two frame gaps and 16
       phases against the packet's send, with no timeout replay

``signoff`` is the sign-off tool. It runs these on the RTL and on the
netlists, with coverage and mutants, and makes the equivalence, crossing,
timing, layout, power, IR, DRC and LVS checks. The project's own scripts add
a scan shift simulation through every chain, a short four-state simulation
in which no control output is unknown after reset, flat timing across the
hierarchy, and the targets that ``signoff`` does not measure.

Model-checking results
----------------------

Both models run under ``make model`` with rumur 2025.02.02 (Debian package
``rumur``), compiled with ``-O2 -mcx16`` and checked with four threads and a
limit of 300 s each. They are not part of CI.

.. list-table::
   :header-rows: 1

   * - model
     - size
     - states
     - time
     - result
   * - messages
     - window 2, PSN space 4, 2 paths, retry limit 1, 2 messages in flight
     - 4,039,092
     - 62 s
     - no error, every cover reached, empty window reachable from every state
   * - pipeline
     - window 2, 3 paths, counts saturating at 1 in 2-bit lanes, retry limit 1, two count rows
       (one per bank), start allowance of 12 cycles, the select pipeline at its full depth
     - 262,084
     - 140 s
     - no error, every cover reached, empty window reachable from every state

The messages model checks ownership of each table slot, that a replay
carries its own packet's handle and never reads an unwritten entry, that no
PSN is retired before some copy of it was delivered, at most one queued
replay per slot, that a packet is reported failed only after its last copy
was reported lost, the path counts, and deadlock. The pipeline model checks
the count rows against the PSN table with the pending decrements applied,
saturation and underflow, the compare-table wait, the replay-pending bit,
that the base never passes a PSN in flight, and that the scan reads only
written entries. Since release 1.1 it also steps the start allowance and the
selection spacing as the RTL does, with no forwarding from the two select
stages, and its covers show two selections two cycles apart on different
rows, an operation held for the count write on its row, and a start on a
part-spent allowance. A copy without the same-row wait fails "no count past
the mask" within 249 states: two descriptors for one destination start two
cycles apart, both read the row before the first one's write and take the
same path. ``tests/count_row`` turns that case into a unit test of the count
table, and the testbench's ``test=hotrow`` fails on an RTL copy without the
wait (run record of release 1.1).

The pipeline model holds the start allowance to 12 cycles so that it stays
under five minutes. A copy at the RTL's 20 cycles passed once with 526,372
states in 295 s, too near the limit for ``make model`` to run it.

Larger models ran past the limit undecided and were cut down to these sizes
(messages at retry limit 2 and pipeline at window 3 both passed 280 s; the
pipeline at retry limit 2 and the allowance at 20 cycles ran past 300 s,
and at 16 cycles it passed in about four minutes). The models leave out
path scores and the path table, more than two destinations and one PSN bank,
queue pairs, send times (a timeout may fire at any time for an eligible
PSN), the order and latency of path-table answers (scores may come in any
cycle), the change of the pending-delta row and the write buffer, credits
and op slots, counters, the ring, resets, clock gating and scan. Liveness is checked as reachability of
an empty window, not as a fairness property.

Each model was also run on one-line faults in scratch copies: a missing
retry compare, a NACK that ignores the pending bit, a scan over unwritten
PSNs, a cumulative ACK, a disabled timeout, PSN reuse with old messages in
flight, a retirement that ignores the compare table or looks it up after the
stage move, missing forwarding, a row read that misses later writes, a scan
that ignores the pending bit, a dropped replay that keeps its pending bit,
and a stalled retirement. The checker reported every one.

What the models made us decide:

- Feedback must reach the slice within 64,512 slice PSNs of the packet it
  names (about 322 us at full rate), since a PSN is told apart from a newer
  one only by the window check. The interface document states this.
- The NACK's retry is compared with the entry at the replay's entry read,
  and the pending bit is set only when a replay starts, so a NACK dropped
  there never holds the pending bit. A current NACK queued behind a stale one
  is replayed.
- The pending bit belongs to the table slot (``psn mod WINDOW``).
- A NACK sets no pending bit, so a NACK and a timeout push of one PSN can
  both be queued. The engine drops the second, as the interface document's
  table of requests that meet says, whichever of them the feedback stage
  takes first (section Replay-pending vector and compare table).
- The compare table is looked up on the state at the start of the cycle.
  Deriving it from stage valid bits after the stages move misses a replay
  passing from selection to its write.
- Selection takes the row read at the start with every later write merged,
  the write in progress forwarded and the pending decrements applied.
- A packet reported failed is retired like an acknowledged one.

Every counterexample that the plan gave where it was silent is a testbench
case:

.. list-table::
   :header-rows: 1

   * - case
     - failing sequence in the model
     - testbench
   * - C1 (R1)
     - the ACK of PSN 0 arrives as its replay reads the entry, and the
       retirement reads the old path while the replay moves to its write
     - ``test=replay``: an ACK in each cycle of a replay, then path choices
       checked against the reference model
   * - C2 (R8)
     - a NACK and the scan push one PSN in the same cycle
     - ``test=replay``: a NACK swept over the timeout deadline, exactly one
       replay
   * - C3 (second review, stale NACK)
     - a late NACK of copy 0 arrives after the timeout replay, and at retry
       limit 1 a packet still on its way is reported failed
     - ``test=replay``: late NACKs with an old retry are dropped and counted
   * - C4 (second review, scan before the first write)
     - the scan reads PSN 0's entry in the first cycle after reset
     - ``test=timeout``: a late path-table answer for the first packet after
       reset and after the window wraps
   * - C5 (R5)
     - an ACK of PSN 1 retires lost PSN 0 of another queue pair
     - ``test=window``: interleaved queue pairs with one lost packet
   * - C6 (R2)
     - two selections on consecutive cycles both take a path at its limit
     - ``test=hotrow`` and ``test=incast``: path choices checked against the
       reference model
