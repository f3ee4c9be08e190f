Kindia-RTX design review
========================

The plan was reviewed before any design work, by reviewers who had no part in
it and were given only the requirements and the plan. They worked concrete
cases through it step by step (area and pins against the floorplan, timing
budgets across boundaries and corners, the clock and power plans and the
design's own hazards), recomputed its budgets and reported only faults they
could show with a failing case. Findings R1 to R13 come from that review and
S1 to S6 from a second reading of the plan. Each was settled in the plan,
which is now the specification, and each names the run or model that must
show it. The status column gives the state at commit 7a7227b, where every
testbench run passes at seeds 1 to 3 and both Murphi models pass (run
records and the specification's model-checking results).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 16 8

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - R1
     - A SACK for a PSN arrives between its replay's entry read (path 3) and
       entry write (path 9). The retire engine reads the stale entry and
       decrements path 3 a second time, and path 9 is never decremented.
     - serious
     - A compare table holds the PSNs between a replay's entry read and
       write, and a retirement of such a PSN waits for the write.
     - pipeline model, ``test=replay``
     - fixed, runs pass
   * - R2
     - One queue pair streams to one destination. A late path-table answer
       delays packet A's +1, packet B reads the row before it, both take
       path 0, and at 254 the count wraps.
     - serious
     - Selection takes the newest count row (SRAM data merged with every
       earlier operation in flight), finishes in order and applies the
       255 mask to that row.
     - pipeline model, ``test=hotrow``
     - fixed, runs pass
   * - R3
     - An idle slice's root gate is closed and its ready register holds 1.
       The spine hands over a descriptor that the gated input register never
       captures. Feedback and a ring write are lost the same way.
     - serious
     - Valid and credit pin registers, synchronizers and the enable flop run
       on the ungated clock, data pin registers sit behind fine gates opened
       by the incoming valid, and raw pin valids and the ring wake are enable
       terms. The latency budget allows two cycles for waking (15 of 16 and
       18 of 22).
     - ``test=latency`` from idle, ``test=idle``, ``test=ring`` (write to an
       idle slice)
     - fixed, runs pass
   * - R4
     - Every slice sends to one destination, so its bank is read every cycle
       and an update, which rewrites the whole 128-bit row, never gets a
       cycle. Scores freeze under incast.
     - serious
     - A four-row write-back score cache answers cached rows without the
       bank, takes old rows from the response bus and writes back in free
       cycles. The response bus carries a slice mask.
     - ``test=incast``
     - fixed, runs pass
   * - R5
     - QP A sends PSNs 10 and 12 to destination 1, QP B sends PSN 11 to
       destination 2 and it is lost. A cumulative ACK through 12 retires
       PSN 11 without a replay.
     - serious
     - No feedback is cumulative. An ACK names one PSN and a SACK block sets
       only its own bits.
     - message model, ``test=window``
     - fixed, runs pass
   * - R6
     - A slice reset while idle, or from a random power-up state, computes
       its root enable from flops that read 0, so the synchronous reset gets
       no clock edges. Fine gates from synthesis do the same.
     - serious
     - The synchronized reset is a term of every gate enable, root and fine,
       and the minimum reset length counts the synchronizer, the enable flop
       and the gate.
     - ``test=resets`` from idle, mid-traffic and a random start, and its
       gate-level run on the final netlist
     - fixed, ``test=resets`` passes, also on the synthesized and final
       netlists from three random starts and from all ones (sign-off's gate
       simulation, release 1.2's release run)
   * - R7
     - In shift the root enable flop loads chain data, and a 0 closes the
       gate while ungated flops keep shifting. Yosys ties every ICG's SE
       to 0.
     - serious
     - SE of every ICG is driven from ``scan_en``, found by a cell query
       after ``clockgate``, and ``scan_en`` is left free in the shift
       constraints.
     - scan shift simulation through every chain, CI floorplan and scan
       check
     - fixed, shift simulation passes through every chain of the final
       slice and top (release 1.2's release run)
   * - R8
     - The timeout scan and a repeated NACK both queue one PSN. Both replays
       decrement path 3 and add to two new paths, so one count wraps and
       another never drains. Spread out, each duplicate costs a retry.
     - serious
     - A replay-pending vector drops a second push, and the scan skips
       pending PSNs.
     - message model, pipeline model, ``test=replay``
     - fixed, runs pass
   * - R9
     - ``ring_rst_n`` falls while the core is taking the retry limit, and
       the core keeps a mix of old and default bits.
     - serious
     - The core synchronizes ``ring_rst_n`` from the pin and ignores the
       request while it sees the reset, which is well before the ring logic
       changes.
     - ``test=resets`` (ring reset in each cycle of a ring-to-core
       transfer)
     - fixed, runs pass
   * - R10
     - A send and a retirement on one hot row take four accesses in four
       cycles, so a 64-bit SACK block leaves a backlog that stops the
       window.
     - serious
     - The count write applies a delta to every lane, and retirements gather
       in a pending-delta register per bank that is folded into the next
       write to the row.
     - ``test=incast`` (window progress at full rate)
     - fixed, runs pass
   * - R11
     - With random QP hashes a slice's intake sometimes empties and its start
       is lost, so 800 Mpps has no headroom.
     - moderate
     - Four-entry intake queues. 800 Mpps is specified for load that keeps
       every slice busy, as the requirements derive it. A faster start rate
       was not taken, because it breaks the count bank's budget on a hot row.
     - ``test=workload`` (``FIGURE tx_mpps``), ``test=random``
       (``FIGURE random_mpps``)
     - fixed in release 1.1 (see A1): 800.0 Mpps on the workload, seeds 1
       to 12 (``make rate``)
   * - R12
     - The cell ceiling is twice each level's estimate, and the size check
       allows 1.5 times that, three times the estimate in all.
     - minor
     - None. The ceiling allows for synthesis settings, and the planned size
       is met by setting ``WINDOW`` at trial synthesis and reporting the
       count against the estimate.
     - cell count in the run table at every synthesis (flow run)
     - settled: 31,558 cells a slice at ``WINDOW`` 512
   * - R13
     - A functional workload opens a fine gate only when its register loads,
       so IR is taken below the defined peak. With same-rail bumps 71 um
       apart at about 1.2 W/mm², the top's drop is near 1.9%.
     - serious
     - A clock-gate override that the peak workload sets (root gates only,
       see S6). The IR budget is split 1.9% at the top and 0.5% in a
       partition, and M8 and M9 are sized for the bump spacing.
     - ``signoff`` ir at both levels, ``test=workload``
     - fixed, ``signoff`` ir passes at both levels on ``test=workload``
       (1.78% at the top, 0.427% in the slice, release 1.2's release run)
   * - S1
     - Intake gives PSN 1024 row 0, which still holds long-retired PSN 0.
       Before PSN 1024's entry is written, the timeout scan reads the row and
       queues a replay. It goes out with PSN 0's queue pair and handle, takes
       PSN 0's destination count from 0 to 255 and overwrites the new entry.
     - serious
     - The scan visits only PSNs from the base up to the written pointer,
       the newest PSN whose first entry write has finished.
     - ``test=timeout``, message model
     - fixed, runs pass
   * - S2
     - PSN 100 times out on path 3 and is replayed on path 5. The NACK for
       the path 3 copy then arrives, so the replay masks path 5 and may pick
       the failed path 3. NACKs repeated 25 cycles apart use up the retry
       count of a packet that is being delivered.
     - serious
     - Every transmit descriptor carries its retry count and the NACK returns
       it. The replay engine drops a NACK whose retry differs from the
       entry's.
     - ``test=replay`` (late NACK for an older copy), message model
     - fixed, runs pass
   * - S3
     - Congestion lifts one path's score to 200 against 20. The path never
       wins again, so it gives no samples, and its score stays until a core
       reset. Traffic narrows onto fewer paths over time.
     - moderate
     - Every ``age_period``-th accepted sample also lowers the other scores
       of its row by one (default 16, 0 off).
     - ``test=ring`` (score aging)
     - fixed, runs pass
   * - S4
     - After ``core_rst_n`` alone, the core's copy of the configuration is
       back at its defaults while the ring still shows the programmed values,
       and nothing copies them again.
     - serious
     - The configuration handshake runs continuously and copies the whole
       word each round. After a core reset the ports stay not ready until the
       first word has arrived.
     - ``test=resets`` (configuration after a core reset alone)
     - fixed, runs pass
   * - S5
     - ``core_rst_n`` falls three core cycles before the ring takes a status
       word. The holding register clears as the ring samples it, and the ring
       keeps a mixed value. A reset shorter than the handshake lets the core
       load a new word while the ring still acts on the old request.
     - moderate
     - The status holding register has no reset and is not loaded by a core
       reset. The minimum core reset is 100 ns, longer than the ring's whole
       round trip.
     - ``test=resets`` (core reset in each cycle of a core-to-ring transfer)
     - fixed, runs pass
   * - S6
     - The override forces every fine gate open. Synthesis removed their hold
       paths, so an idle descriptor queue entry loads the bus every cycle,
       and the peak workload corrupts the netlist that must give the power
       and IR figures.
     - serious
     - The override opens the root gates only. Fine gates follow their
       enables in the peak workload.
     - ``test=workload`` on the final netlist, ``signoff`` power and ir
     - fixed, ``signoff`` power and ir pass at both levels on
       ``test=workload`` (release 1.2's release run)

Review of the steering and credit change
----------------------------------------

To reach the peak-load rate we deepened the descriptor steering buffer to 16
entries with oldest-eligible selection, deferred the path table's fill reads,
and gave each slice four op slots and six transmit credits. A reviewer with
no part in the change worked cases through it in the same way.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 16 8

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - A1
     - The rate limit allows no catch-up, so one lost start in the
       workload's 12,000-cycle window already reads 799.9 Mpps. A fill read
       that has waited three cycles, or a forced write-back, still takes a
       grant when every waiting request is on its bank, and the response
       bus never makes the cycle up.
     - serious
     - Not fixed. A trial in which fills and write-backs never cost a
       grant (samples dropped after a 12-cycle wait) lost no grant but still
       read 799.9, 799.7 and 799.7 Mpps at seeds 1 to 3, and its drops broke
       ``test=random``, so it was not kept. A trace of the starts lost
       inside the slices found all four op slots held in most of them, the
       oldest waiting on a path-quality answer more than 12 cycles old.
       Round-robin passes a slice whose head request is held by a bank
       reservation, and at full rate the slice then never wins back the
       turn. A trial arbiter that kept the passed turn raised the mean over
       12 seeds from 799.38 to 799.72 Mpps but reached 800 on no seed, so
       it was not kept either. The other lost starts find the steering
       buffer full (A3). The goal stays at 800.
     - ``test=workload`` (``FIGURE tx_mpps``), ``make rate``
     - fixed in release 1.1 by the start allowance (C1 below): 800.0 Mpps
   * - A2
     - The 16-entry oldest-eligible selection feeds the steering register
       and the credit counters in one cycle. Alone, synthesized and placed
       with RVT cells, the module arrived at 1,203 ps.
     - moderate
     - None yet: the top as a whole, placed at SS, has +104.6 ps of setup
       slack (placement 2). A shallower structure (per-slice queues with an
       age matrix) is the fix if routing takes the margin.
     - placement and routing of the top
     - settled without the fix: the routed top meets setup (+23.3 ps at
       SS, release 1.2's release run)
   * - A3
     - A run of more than about 20 replays on one slice while its
       descriptors keep arriving fills the steering buffer, and the other
       slices then wait as with the skid buffer.
     - moderate
     - The specification states the limit of four intake entries and 16
       buffer places. No change to the rate rules.
     - none yet: no run makes a replay run that long on one slice
     - documented, not tested
   * - A4
     - The interface document still gave four transmit credits and the
       specification's overview a two-entry skid buffer.
     - minor
     - Both documents corrected.
     - documents
     - fixed
   * - A5
     - With every cache way dirty and every grant on the fill's bank, a
       sample reaches the cache 17 cycles after its transfer, not about 12.
     - minor
     - The specification derives 17 cycles. A descriptor taken 16 cycles
       after the sample reads the cache at cycle 23, so the interface rule
       holds.
     - ``test=incast``, ``test=ring``
     - documented


Review of the work-conserving arbiter trial
-------------------------------------------

As a third attempt at the peak-load rate we replaced the path table's
round-robin arbiter with an oldest-head-first arbiter that grants any head
whose bank is free, and let a cache fill wait up to four cycles for a free
bank. The changed specification sections went to one reviewer who had only
the requirements and the specification. The trial raised the best seed to
799.9 Mpps but dropped seed 2 to 779.7, and the review below found two
serious faults, so the change was not adopted and its rows need no test in
the adopted design. The RTL, specification and testbench stay as they were.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 32 16

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - status
   * - B1
     - Every head on one bank and every sample missing the cache: each
       sample then costs a forced write-back and a fill reservation, two
       lost answers in about 12 cycles, and the rate falls to about
       650 Mpps.
     - serious
     - A fill must never take a cycle from a waiting head. After its
       patience the sample is dropped and counted.
     - trial not adopted
   * - B2
     - Samples at cycles 0, 4, 8 and 12 with every way dirty: the fourth
       reaches the cache 24 cycles after its transfer, after a descriptor
       taken 16 cycles after it has read the old row. The stated 22-cycle
       bound leaves out the skid buffer and uses 6 cycles for steps that
       cost 8.
     - serious
     - Derive the bound edge by edge from the transfer, keep the
       reservation when a second sample waits, or drop late samples.
     - trial not adopted
   * - B3
     - Two heads new in one cycle (a merged grant answering two slices)
       give the age matrix contradictory writes: no grant at all
       (deadlock) or two grants on one bus.
     - moderate
     - New heads are younger than every waiting head and ordered by slice
       number among themselves.
     - trial not adopted
   * - B4
     - A read of a row one cycle after its fill was allocated: nothing says
       whether the allocated way answers before the fill data lands, so
       the slice could read the evicted row's scores.
     - moderate
     - A way answers lookups only once its fill is in.
     - trial not adopted
   * - B5
     - The changed throughput section kept the figures of the old arbiter.
     - moderate
     - Figures come from runs of the change.
     - trial not adopted
   * - B6
     - The reason given for four cycles between selections contradicts the
       count table's forwarding.
     - minor
     - Give the real reason.
     - trial not adopted
   * - B7
     - The score cache section says a hit leaves the bank free, while the
       arbiter counts a hit as a use of its bank.
     - minor
     - Reword the section.
     - trial not adopted


Review of the start allowance
-----------------------------

Release 1.1 replaced the slice's one start in any four cycles with a start
allowance of 20 cycles and selections every other cycle, four cycles apart
on one count row (specification, section Start allowance and selection). The
changed sections went to one reviewer who had only the requirements and the
specification, and who worked a replay run on one slice, a full window, an
incast row, samples at their maximum rate, each reset in mid-traffic with a
catch-up pending, the latencies and the peak-load budgets through them. The
latencies (15 and 18 cycles), the sample rule (17 cycles), the per-queue-pair
order, the bank budgets over a long stretch and the resets showed no fault.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 16 8

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - C1
     - Samples at their maximum rate and every slice on its own
       destinations: no answer is shared, so the 200 to 400 grants per
       window that fill reservations cost are never made up, and the block
       would give about 775 to 787 Mpps.
     - serious
     - Not fixed. The allowance recovers starts that a late answer delayed,
       not grants that the bus never made. A fill that never takes a grant
       needs samples to be dropped, which the testbench's score model does
       not allow, and a second answer path is a port change. The
       specification states the dependence on shared rows.
     - ``tests/shared_rows`` measures it on the testbench's workload with
       each row given to one slice: 777.6 to 790.9 Mpps on seeds 1 to 12
       with a sample on every feedback message, 787.7 to 796.3 with the
       workload's own samples
     - open, measured
   * - C2
     - Row X moves from the pending-delta register to the write buffer, an
       op writes X, and an op on X selected four cycles later reads the
       buffer's copy without the first op's increment.
     - moderate
     - No change to the design: an op write replaces the pending-delta copy
       and empties the write buffer of its row, and the specification now
       says so.
     - ``tests/count_row`` (this sequence, and random runs against a
       reference count)
     - documented
   * - C3
     - The pipeline model had one count row and no select pipeline, so it
       could not see the new spacing.
     - moderate
     - The model now has two rows, the select stages and the allowance.
     - ``make model``
     - fixed
   * - C4
     - The interface document still said that a descriptor behind a replay
       starts four or more cycles later, and that one destination's
       operations meet in consecutive cycles.
     - moderate
     - Two or more cycles, and selections on one destination at least four
       cycles apart.
     - documents
     - fixed
   * - C5
     - The count bank's port order was not written down, and a holder read
       that won over a late op write would miss the increment.
     - moderate
     - The specification gives the order: walk, op write, holder read,
       buffer write, pending-row load, flush.
     - ``tests/count_row``
     - documented
   * - C6
     - Four starts in eight cycles with one free transmit credit would
       overrun the merge queue if a start did not take its credit at once.
     - moderate
     - A start takes its credit, as before, and the specification says so.
     - ``test=workload``, ``test=random`` (``tx_out`` held low)
     - documented
   * - C7
     - Two readings of the allowance update (gain before or after the cap)
       give nine or eight starts in 17 cycles.
     - minor
     - The update is given as ``A = min(20, A + 1 - 4s)``.
     - documents
     - fixed
   * - C8
     - "At most four more than n/4" fails at n = 21, where ten starts fit.
     - minor
     - At most four more than ``ceil(n/4)``.
     - documents
     - fixed
   * - C9
     - Nothing said that the allowance refills while the root gate is
       closed, so a burst after idle could be shorter.
     - minor
     - The slice keeps its root gate open until the allowance is full.
     - ``test=idle``, ``test=latency`` from idle
     - documented
   * - C10
     - The interface stated the start bound as if it held at ``tx_out``,
       where one slice's descriptors can leave back to back.
     - minor
     - The bound is stated for starts inside the slice.
     - documents
     - fixed
