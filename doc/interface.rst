Kindia-RTX interface
====================

Kindia-RTX is seen from outside through three 128-bit valid/ready streams on
``core_clk``, a byte-wide configuration ring on ``ring_clk``, two resets and
the scan ports. This page gives every port, field and register, and the
outcome wherever two requests meet on one PSN, count row, path-table row,
replay entry, port or ring register, so that a testbench can be written from it alone. The slice
ports at the end are internal to the block and matter only to its two
levels.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.25 ns
   * - ``ring_clk``
     - in
     - 1
     -
     - configuration ring clock, 10 ns, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``desc_in_valid``, ``desc_in_data``, ``desc_in_ready``
     - in, in, out
     - 1, 128, 1
     - core
     - new-packet descriptors from the QP scheduler
   * - ``fb_in_valid``, ``fb_in_data``, ``fb_in_ready``
     - in, in, out
     - 1, 128, 1
     - core
     - feedback from the receive pipeline
   * - ``tx_out_valid``, ``tx_out_data``, ``tx_out_ready``
     - out, out, in
     - 1, 128, 1
     - core
     - transmit descriptors to the packet builder
   * - ``ring_in_data``, ``ring_in_frame``
     - in
     - 8, 1
     - ring
     - configuration ring input
   * - ``ring_out_data``, ``ring_out_frame``
     - out
     - 8, 1
     - ring
     - configuration ring output
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     - shift
     - scan shift enable, scan mode (both 0 in functional use)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 10, 10
     - shift
     - scan chains (see Scan chains)

A stream transfers a word at a rising edge of ``core_clk`` where both valid
and ready are high. Once valid is high it stays high, with its data
unchanged, until the transfer. The block drives ``desc_in_ready``,
``fb_in_ready`` and ``tx_out_valid`` straight from registers, and
``tx_out_ready`` goes straight into a register.

New-packet descriptor
---------------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 15:0
     - ``qp``
     - queue pair
   * - 24:16
     - ``dest``
     - destination (0 to 511)
   * - 40:25
     - ``handle``
     - buffer handle, returned unchanged
   * - 127:41
     -
     - reserved, ignored

The owning slice is the XOR of the eight two-bit groups of ``qp``:
``slice = qp[1:0] ^ qp[3:2] ^ ... ^ qp[15:14]``. Queue pairs 0, 1, 2 and 3
therefore go to slices 0, 1, 2 and 3.

Transmit descriptor
-------------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 15:0
     - ``qp``
     - from the descriptor
   * - 24:16
     - ``dest``
     - from the descriptor
   * - 40:25
     - ``handle``
     - from the descriptor
   * - 44:41
     - ``path``
     - entropy value chosen for this copy (for ``failed``, the last path used)
   * - 46:45
     - ``slice``
     - slice that owns the packet
   * - 62:47
     - ``psn``
     - slice PSN
   * - 65:63
     - ``retry``
     - 0 for a new packet, n for the n-th replay (for ``failed``, the count reached)
   * - 67:66
     - ``kind``
     - 0 new, 1 replay, 2 failed (retry limit reached, nothing is sent)
   * - 127:68
     -
     - zero

Feedback
--------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 1:0
     - ``type``
     - 0 ACK, 1 SACK, 2 NACK, 3 sample only
   * - 3:2
     - ``slice``
     - slice that owns the PSNs
   * - 19:4
     - ``psn``
     - ACK and NACK: the PSN. SACK: the PSN of bitmap bit 0
   * - 22:20
     - ``retry``
     - NACK: the ``retry`` field of the transmit descriptor of the lost copy
   * - 23
     - ``sample``
     - an RTT and ECN sample is present (any type)
   * - 32:24
     - ``sample_dest``
     - destination of the sample
   * - 36:33
     - ``sample_path``
     - path of the sample
   * - 48:37
     - ``rtt``
     - round-trip time in units of 8 core cycles
   * - 49
     - ``ecn``
     - congestion mark
   * - 63:50
     -
     - reserved, ignored
   * - 127:64
     - ``sack``
     - SACK: bit i acknowledges PSN ``psn + i`` (modulo 2^16). A clear bit says nothing

No feedback is cumulative, because queue pairs share a slice's PSN space.
An ACK acknowledges exactly the one PSN it names. Type 3 carries only a
sample and reaches no slice. Feedback must not name a PSN whose transmit
descriptor has not yet been taken from ``tx_out`` (a receiver cannot
produce it), and the block's behaviour for such feedback is not defined.
Feedback must also reach the block before the slice has sent 64,512 more
packets (about 322 us at full rate), since after that the same PSN names a
newer packet.

Slice operation
---------------

Each slice numbers its packets with a 16-bit slice PSN, starting at 0 after
a core reset, and keeps the window from ``base`` (the oldest PSN not yet
retired) to ``next`` (the PSN the next new packet gets). A PSN is in the
window when ``(psn - base) mod 2^16 < (next - base) mod 2^16``. At most
``WINDOW`` (512) PSNs are outstanding, so a new descriptor waits while
``next - base = WINDOW``.

New packet
   The slice takes the path-quality row of ``dest`` (16 scores, 8 bits) and
   its own outstanding counts for ``dest`` (16 counts, 8 bits), forms the 16
   sums ``score + count`` (9 bits), and sends on the path with the least sum,
   the lowest path on a tie. A path whose count is 255 is masked. The count
   of the chosen path rises by one, and the transmit descriptor has kind 0
   and retry 0.

Acknowledgment
   An ACK, or a set bit of a SACK, for a PSN in the window that is not yet
   acknowledged marks it acknowledged, and its path's count falls by one
   some cycles later. That time is free, so a selection may see the count
   before or after the decrement until ``base`` has passed the PSN.
   Each bit of a SACK is judged against the window as the message finds it.
   ``base`` then moves past every acknowledged PSN at its front, but never
   before that PSN's count has fallen, so ``base`` trails the
   acknowledgments by the retirement latency (a few cycles when idle, longer
   after a large SACK burst, at one PSN per cycle at best). Feedback that
   names a PSN acknowledged within that time may find it in the window (no
   effect) or behind ``base`` (stale), and which one is free. A PSN outside
   the window is ignored, and the message is counted as stale (once,
   however many of its PSNs were outside). Such a message counts only as
   stale.

NACK
   A NACK for a PSN in the window that is not acknowledged and has no replay
   pending (the pending bit belongs to the table slot ``psn mod WINDOW``)
   queues a replay, unless its ``retry`` differs from the PSN's
   current retry count, in which case it reports a copy that was already
   replayed and is dropped. The retry is compared when the replay engine
   reads the PSN's entry, and a NACK dropped there never holds the pending
   bit. A replay is pending from its start until its entry is written,
   which can be up to 32 cycles after its descriptor's ``tx_out`` transfer,
   so a NACK of the new copy within that time may be dropped (a receiver
   cannot produce one that early). Every dropped NACK, and every queued
   replay that the engine drops, is counted in ``nack_dropped``.

Timeout
   The timeout scan visits the outstanding PSNs whose first entry write has
   finished and that have no replay pending. Send times are kept in units of
   64 cycles, so a PSN sent (or last replayed) more than (``timeout`` - 1) x
   64 cycles ago can be queued for replay, and one sent ``timeout`` x 64
   cycles ago or more is queued, for every ``timeout`` from 1 to 4,095.
   While the replay queue has room, a PSN is queued at most 4,096 cycles
   later than its deadline, since the scan shares the PSN banks with
   traffic. A PSN whose timeout push still waits in the replay queue can be
   pushed again at each visit. The engine drops each extra push and counts
   it in ``nack_dropped``, and in ``timeouts`` as well where an
   acknowledgment after the push dropped it.

   The scan only runs while the timeout scan enable is set and ``timeout``
   is not zero. Once the core has taken a configuration with the enable
   clear or ``timeout`` zero, no PSN is queued by a timeout until it takes
   one with the enable set and ``timeout`` non-zero, and a PSN that the scan
   read before is judged again under that configuration. Ages are taken
   modulo 524,288 cycles, so a PSN that is still not queued that long after
   its send is then timed as if sent again. That takes a replay queue that
   stays full, or a scan that stays off, for more than 262,000 cycles.

Replay
   A queued replay whose PSN was acknowledged meanwhile, or that lies behind
   ``base``, is dropped. One whose retry count is at or above
   ``retry_limit`` when its loss is processed is reported once as
   ``failed`` (kind 2, with its last path and retry count) and then retired
   as if acknowledged. Any other is sent again with retry count plus one,
   on the least-sum path with its last path masked as well as full paths.
   Its old path's count falls by one and the new path's rises by one.

   A limit written below a packet's retry count therefore ends the packet at
   its next loss. A packet reported failed is retired in the slice a few
   cycles after its failed report starts, which can be long before the
   report leaves ``tx_out``, so feedback for that PSN from then on finds it
   acknowledged (no effect) or behind ``base`` (stale).

Transmit order
   Replays go before new packets. Inside the slice, operations (new, replay
   or failed) start at one in four cycles over any long stretch, never in
   two consecutive cycles, and at most ``min(ceil(n/2), floor((n + 19)/4))``
   in any ``n`` consecutive cycles, so a slice that was held up makes up to
   four starts back. The four slices share ``tx_out`` round-robin, so the
   block sends one descriptor per cycle when every slice has work. At
   ``tx_out`` only each slice's order is given: one slice's descriptors can
   leave in consecutive cycles, for example from a full merge queue when
   ``tx_out_ready`` rises.

Path-quality table
------------------

The table holds one row of 16 scores for each of the 512 destinations.
A core reset sets every score to 0. A sample turns its round-trip time into
a quality ``q = min(255, rtt >> rtt_shift)``, adds ``ecn_penalty`` when
``ecn`` is set (saturating at 255), and moves the score of
(``sample_dest``, ``sample_path``) towards it:
``score = score + ((q - score) >> gain)`` for ``q >= score``, otherwise
``score = score - ((score - q) >> gain)``, with ``gain`` from the top's
register. On every ``age_period``-th accepted sample (counted over the whole
block, 0 turns this off) every other score of the same row falls by one
where it is above 0, so that a path left unused after congestion is tried
again.

The table accepts at most one sample in four cycles. A sample that arrives
within three cycles of the last accepted one is dropped and counted as a rate
drop. Otherwise a sample that arrives while the update buffer is full is
dropped and counted as a full drop. Its feedback message is handled as usual
in both cases. ``gain``, ``rtt_shift``, ``ecn_penalty`` and the aging turn
are taken when a sample is accepted, and the aging count starts again from
zero each time it reaches ``age_period``. The count goes on while
``age_period`` is 0, wrapping from 255 to 0, and a count that has already
reached a newly written ``age_period`` gives the turn on the next accepted
sample.

The update buffer holds two accepted samples, and the table takes them one at
a time in arrival order. A sample leaves the buffer when its score update
starts. The table keeps four recently updated rows in flops, and a sample to
one of them leaves within two cycles of reaching the head of the buffer. A
sample to any other row first waits for a read of that row from its bank in a
cycle that the slices' row reads leave free. It waits at most three cycles,
after which the slices' reads of that bank are held off, and not at all while
a second sample waits behind it. When all four rows in flops hold updates that
are not yet written back, one of them is written back first, holding off the
slices' reads of its bank for a cycle if need be. The buffer therefore fills
only behind slow updates, and a sample is dropped as a full drop only when the
sample accepted two before it arrived at most 11 cycles earlier. Each sample
reaches the table a fixed number of cycles after its ``fb_in`` transfer, so
these spacings can be counted at ``fb_in``. For example, samples to one
destination row never find the buffer full, while samples every four cycles
to rows of one bank that no recent sample used can, when the slices read that
bank in every cycle.

Latency
-------

Latency is counted in ``core_clk`` cycles from the edge where a transfer on
the input stream is taken to the edge where the resulting ``tx_out``
transfer is taken, with ``tx_out_ready`` held high, every queue empty and
the block idle beforehand (no transfer on any stream for 300 cycles).

.. list-table::
   :header-rows: 1

   * - from
     - to
     - planned
     - measured
     - limit
   * - ``desc_in`` transfer
     - its ``tx_out`` (kind 0)
     - 15
     - 14
     - 16
   * - ``fb_in`` NACK transfer
     - its ``tx_out`` (kind 1)
     - 18
     - 17
     - 22

The measured figures are the worst of ``test=latency``, from idle and warm,
in the whole sign-off runs at commit 6de36d6.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - resource
     - case
     - outcome
   * - same PSN
     - ACK (or a set SACK bit) and NACK for one PSN, in either order
     - feedback to one slice is handled in arrival order. An ACK first makes
       the NACK a drop. A NACK first queues a replay. If the ACK arrives
       before the replay reads the PSN's entry, the replay is dropped and no
       descriptor is sent. If it arrives later, the replay is sent and the
       retirement decrements the new path's count after the replay has
       written it
   * - same PSN
     - ACK and a timeout of one PSN
     - as for a NACK. The scan skips a PSN that is already acknowledged. A
       timeout queued first is dropped at the replay's entry read if the ACK
       has arrived by then, and is otherwise sent, with the retirement
       decrementing the new path
   * - same PSN
     - a second NACK, or a timeout, while a replay is pending
     - dropped (the replay-pending bit is already set) and counted
   * - same PSN
     - a NACK and a timeout in the same cycle
     - the slice takes one of them per cycle, feedback first unless the
       timeout has already waited a cycle. Exactly one replay is sent, and the
       other is dropped and counted in ``nack_dropped``
   * - same PSN
     - a NACK whose ``retry`` is older than the PSN's retry count
     - dropped and counted
   * - same PSN
     - ACK for a PSN that is already acknowledged
     - no effect
   * - slice start
     - a replay (or a failed report) and a new descriptor ready at the same
       start
     - the replay or failed report starts first. The descriptor waits for
       the next start, two or more cycles later
   * - ``tx_out``
     - several slices with a descriptor ready
     - one descriptor per cycle, the slices served round-robin. Each slice's
       descriptors leave in the order it sent them
   * - ``desc_in``
     - descriptors for a slice without a free intake entry
     - they wait in the spine's 16-entry steering buffer while later
       descriptors for other slices pass them. A queue pair's descriptors go
       to one slice and keep their order. With the buffer full,
       ``desc_in_ready`` falls
   * - ``fb_in``
     - feedback for a slice without a free feedback entry
     - it waits at the head of the two-entry skid buffer and holds every
       message behind it, for any slice. With the buffer full,
       ``fb_in_ready`` falls
   * - same count row
     - operations of one slice on one destination started close together
     - every update is applied exactly once, in order. Each selection sees
       the counts left by every operation that started before it. Two
       selections on one destination are at least four cycles apart
   * - same path-table row
     - a slice read and a sample update of that row close together
     - a descriptor taken from ``desc_in`` 16 or more cycles after the
       sample's ``fb_in`` transfer sees the update, unless the sample was
       dropped. For one taken earlier the order is free
   * - same path-table row
     - several slices read one row
     - they may be answered by one read, with the same latency
   * - path-table update
     - two samples within four cycles, or a sample with the update buffer
       full
     - the later sample is dropped and counted (rate drop or full drop).
       Its feedback message is handled as usual
   * - same replay entry
     - push and pop of the replay queue
     - first in, first out per slice. A push into an empty queue can be
       popped in the next cycle
   * - full replay queue
     - NACK or timeout while the 64 entries are used
     - the NACK waits (``fb_in_ready`` can fall) and the scan pauses. Nothing
       is dropped
   * - same ring register
     - a write frame followed by a read frame of one register
     - frames are handled in ring order, so the read returns the written
       value. The core takes the new value within 300 ns

Configuration ring
------------------

The ring passes bytes on ``ring_clk`` through five nodes in order: the top
(hop 0), then slices 0, 1, 2 and 3 (hops 1 to 4), then ``ring_out``. Each
node delays the stream by exactly one ring cycle. A frame is three
consecutive bytes with ``ring_in_frame`` high, and frames are separated by at
least one cycle with ``ring_in_frame`` low (the data of such cycles is
ignored, and nodes send 0).

.. list-table::
   :header-rows: 1

   * - byte
     - bits
     - meaning
   * - 0
     - 7:5
     - ``hop``: 0 addresses the node that sees it
   * - 0
     - 4
     - 1 write, 0 read
   * - 0
     - 3
     - ``done``: set by the node that handled the frame
   * - 0
     - 2:0
     - zero
   * - 1
     - 7:0
     - register address
   * - 2
     - 7:0
     - write data, or read data on the way out

Register bits that the tables below do not name read as 0 and ignore
writes. A node that sees a frame with ``done`` clear and ``hop`` 0 handles it: a
write updates the register (writes to read-only or unused addresses are
ignored), a read replaces byte 2 with the register's value (0 for an unused
address), and it sets ``done``. A node that sees ``done`` clear and ``hop``
above 0 passes the frame on with ``hop`` less one. Frames with ``done`` set
pass unchanged. A frame therefore leaves ``ring_out`` five cycles after it
entered, with ``done`` set if it found its node.

Multi-byte registers are separate bytes to the ring. A 16-bit status
count can change between the reads of its two bytes, so software reads the
high byte again to check it. The two bytes of ``timeout`` reach the core in
separate transfers, so the timeout scan is disabled while ``timeout`` is
changed.

Configuration written on the ring reaches the core logic within 300 ns,
because each node copies its whole configuration to the core by a request
and acknowledge handshake that runs continuously. Status registers are
copied back the same way and are at most 300 ns old when read.

Top node registers (hop 0):

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - meaning
   * - 0x00
     - ``id``
     - RO
     - 0x54
     - node kind (top)
   * - 0x01
     - ``control``
     - RW
     - 0x00
     - bit 1: clock-gate override (opens the top's root clock gate)
   * - 0x02
     - ``gain``
     - RW
     - 0x02
     - bits 2:0: EWMA gain shift
   * - 0x03
     - ``ecn_penalty``
     - RW
     - 0x40
     - added to the quality of a marked sample
   * - 0x04
     - ``rtt_shift``
     - RW
     - 0x00
     - bits 2:0: quality is ``rtt >> rtt_shift``
   * - 0x05
     - ``age_period``
     - RW
     - 0x10
     - score aging period in accepted samples, 0 off
   * - 0x10, 0x11
     - ``samples_accepted``
     - RO
     - 0
     - low and high byte of a 16-bit wrapping count
   * - 0x12, 0x13
     - ``samples_dropped_rate``
     - RO
     - 0
     - samples dropped by the one-in-four rule
   * - 0x14, 0x15
     - ``samples_dropped_full``
     - RO
     - 0
     - samples dropped with the update buffer full
   * - 0x16, 0x17
     - ``tx_sent``
     - RO
     - 0
     - transmit descriptors sent on ``tx_out``

Slice node registers (hops 1 to 4):

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - meaning
   * - 0x00
     - ``id``
     - RO
     - 0x53
     - node kind (slice)
   * - 0x01
     - ``control``
     - RW
     - 0x01
     - bit 0: timeout scan enable. Bit 1: clock-gate override (opens the
       slice's root clock gate)
   * - 0x02, 0x03
     - ``timeout``
     - RW
     - 0x80, 0x00
     - 12-bit timeout in units of 64 cycles (bits 7:0, then 11:8 in bits 3:0)
   * - 0x04
     - ``retry_limit``
     - RW
     - 0x03
     - bits 2:0: replays allowed before a packet is reported failed
   * - 0x10, 0x11
     - ``sent_new``
     - RO
     - 0
     - new packets sent (16-bit wrapping counts from here on)
   * - 0x12, 0x13
     - ``sent_replay``
     - RO
     - 0
     - replays sent
   * - 0x14, 0x15
     - ``timeouts``
     - RO
     - 0
     - replays queued by the timeout scan
   * - 0x16, 0x17
     - ``nacks``
     - RO
     - 0
     - replays queued by NACKs
   * - 0x18, 0x19
     - ``failed``
     - RO
     - 0
     - packets reported failed
   * - 0x1a, 0x1b
     - ``stale``
     - RO
     - 0
     - feedback messages naming a PSN outside the window
   * - 0x1c, 0x1d
     - ``nack_dropped``
     - RO
     - 0
     - NACKs and timeouts dropped (pending, acknowledged or old retry)
   * - 0x1e, 0x1f
     - ``base``
     - RO
     - 0
     - window base PSN
   * - 0x20, 0x21
     - ``next``
     - RO
     - 0
     - next PSN

Resets
------

Both resets are asynchronous at the pins and active low. Each level
synchronizes each one locally and acts on it synchronously.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - what it clears
     - after it ends
   * - ``core_rst_n``
     - 100 ns (80 core cycles), with both clocks running
     - every queue, window, count, score and counter in the core logic.
       The ring registers keep their values
     - the count and path tables are walked to zero (256 cycles), the
       configuration is reloaded from the ring nodes, and only then do
       ``desc_in_ready`` and ``fb_in_ready`` rise. The block is ready within
       600 core cycles
   * - ``ring_rst_n``
     - 40 ns (4 ring cycles), with both clocks running
     - the ring registers return to their reset values. The core logic and
       traffic carry on
     - the reset values are copied to the core by the next handshake, so
       traffic goes on under default configuration. The ring takes a frame
       that starts at the fifth ring edge after the reset ends, or later

Because each reset passes a two-flop synchronizer, its effect starts two or
three edges of its own clock after the pin falls and ends two or three edges
after the pin rises. From then on, while ``core_rst_n`` is low,
``desc_in_ready``, ``fb_in_ready`` and ``tx_out_valid`` are low, and while
``ring_rst_n`` is low, ``ring_out_frame`` is low and ring input is ignored. The core ignores a configuration transfer
while it sees ``ring_rst_n`` low, so a ring reset never tears a word it is
taking.

Scan chains
-----------

``scan_en`` and ``scan_mode`` are 0 in functional use. In shift mode both
are 1, every clock runs at 100 MHz, and each chain shifts from its
``scan_in`` bit to its ``scan_out`` bit. Chain flops are ASAP7 SDFH cells,
whose QN output inverts the data at each stage, so a chain with an odd
number of flops delivers every bit inverted. The lengths below come from the
chain lists of the final stage of both levels in release 1.2's release
run, which trace each chain through the netlist. Every chain has an odd length.

.. list-table::
   :header-rows: 1

   * - bit
     - chain
     - flops
     - ``scan_out`` against ``scan_in``
   * - 0
     - top, ``core_clk``
     - 4,011
     - inverted
   * - 1
     - top, ``ring_clk``
     - 141
     - inverted
   * - 2, 4, 6, 8
     - slices 0 to 3, ``core_clk``
     - 5,305 each
     - inverted
   * - 3, 5, 7, 9
     - slices 0 to 3, ``ring_clk``
     - 209 each
     - inverted

Slice ports
-----------

These connect the spine to each slice. Every slice port has a register
beside its pin inside the slice, and the spine has one at its end, so each
crossing is one flop-to-flop cycle. Descriptor, feedback and transmit
streams use credits in place of ready, because a ready signal could not
make the round trip in one cycle.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``core_clk``, ``ring_clk``, ``core_rst_n``, ``ring_rst_n``
     - in
     - 1 each
     - clocks and raw resets, as at the top
   * - ``desc_valid``, ``desc_data``
     - in
     - 1, 41
     - descriptor bits 40:0. The data bus is shared by all four slices
   * - ``desc_credit``
     - out
     - 1
     - one-cycle pulse for each intake entry freed
   * - ``fb_valid``, ``fb_data``
     - in
     - 1, 85
     - ``{sack[63:0], retry[2:0], psn[15:0], type[1:0]}``, shared by all slices
   * - ``fb_credit``
     - out
     - 1
     - one-cycle pulse for each feedback entry freed
   * - ``pq_req_valid``, ``pq_req_dest``
     - out
     - 1, 9
     - path-quality row request
   * - ``pq_rsp_valid``, ``pq_rsp_data``
     - in
     - 1, 128
     - answer to the oldest open request, scores of path p in bits
       8p+7:8p. The data bus is shared by all four slices
   * - ``tx_valid``, ``tx_data``
     - out
     - 1, 66
     - ``{kind[1:0], retry[2:0], psn[15:0], path[3:0], handle[15:0], dest[8:0], qp[15:0]}``
   * - ``tx_credit``
     - in
     - 1
     - one-cycle pulse for each merge-queue entry freed
   * - ``ring_in_data``, ``ring_in_frame``, ``ring_out_data``, ``ring_out_frame``
     - in, in, out, out
     - 8, 1, 8, 1
     - ring, as at the top
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2, 2
     - bit 0 the ``core_clk`` chain, bit 1 the ``ring_clk`` chain

Credit rules:

- ``desc`` and ``fb``: the spine resets its credit counts to 0. Once a
  slice is ready after a core reset it returns one credit for each of its
  four intake entries and four feedback entries, and then one for each entry
  it frees. The spine sends to a slice only while it holds a credit.
- ``tx``: the slice resets its credit count to 6, the depth of its merge
  queue in the spine, and the spine returns one for each entry it frees.
- ``pq``: a slice has at most four requests open. The spine keeps a
  four-entry request queue per slice and answers each slice's requests in
  order, a fixed number of cycles after each grant. A failed report makes
  none.
