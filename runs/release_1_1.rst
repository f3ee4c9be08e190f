Release 1.1
===========

Release 1.1 is one revision of the block for one open item of release 1.0:
the sustained transmit rate on the peak-load workload read 799.6 Mpps
against 800 in closure run 9 (``signoff/pending``, three attempts). The
slice's start rule changed, and nothing else in the RTL.

Lost cycles on the released design
----------------------------------

We counted every lost cycle on the workload before changing anything. The
probe ``tests/rate`` wraps the locked testbench unchanged, reads the slices,
the steering buffer, the path table and ``tx_out`` by hierarchical
reference, and counts inside the run's own measured window (about 12,740
cycles). ``make rate`` runs it on seeds 1 to 12; the release 1.0 columns
below come from it with ``RATE_DEFINES=+define+RATE_PROBE_FROZEN`` on the
release 1.0 ``rtx_slice_ops.v`` (commit 840b09e).

The columns count cycles. ``tx_out idle`` is what the goal sees. A start
column counts cycles in which a slice could have started (its one-in-four
limit open) but did not, by the reason found in that cycle. The answer
columns count cycles in which the slice's next selection waited on a
path-quality answer older than seven cycles, with the bus answering another
slice or held by a bank reservation. The bus columns count cycles in which
the response bus answered nobody, and cycles in which one answer served more
than one slice. Window full, failed reports and transmit credits cost no
cycle on any seed, and are left out.

.. csv-table:: Release 1.0 RTL (commit 840b09e), workload, seeds 1 to 12
   :header: "seed", "Mpps", "tx_out idle", "slots full", "steering full", "in transit", "none offered", "replay engine", "answer late (bus busy)", "answer late (reserved)", "bus idle (no request)", "bus idle (reserved)", "shared answers"

   1, 799.6, 6, 17, 0, 0, 0, 0, 19, 1, 72, 283, 347
   2, 799.7, 5, 14, 0, 1, 1, 1, 18, 0, 146, 196, 339
   3, 799.8, 3, 10, 0, 0, 0, 0, 11, 1, 104, 207, 304
   4, 799.2, 13, 29, 3, 8, 5, 5, 35, 7, 65, 278, 326
   5, 799.6, 6, 20, 1, 0, 1, 1, 24, 1, 35, 271, 296
   6, 799.6, 7, 19, 0, 3, 2, 2, 29, 0, 70, 242, 302
   7, 799.6, 7, 22, 1, 3, 1, 2, 27, 1, 150, 227, 363
   8, 798.1, 31, 108, 1, 6, 3, 4, 113, 8, 65, 372, 400
   9, 799.4, 9, 32, 0, 0, 0, 0, 32, 2, 85, 293, 369
   10, 799.6, 7, 8, 5, 4, 3, 1, 16, 0, 110, 217, 319
   11, 799.3, 11, 33, 4, 1, 4, 3, 37, 1, 96, 252, 334
   12, 799.1, 14, 21, 10, 10, 5, 5, 34, 2, 49, 294, 328
Almost every lost start follows a late answer. A slice's request that meets
another slice's in one cycle is answered a cycle later, its selection waits,
the op slots fill behind it, and with one start in any four cycles the slot
is lost for good. Seed 8, the worst, has the most reserved-bank cycles (372)
and the most late answers (113). The steering buffer (design review A3)
costs at most 10 cycles on a seed, the merge nothing. The bus is idle with
nothing to answer 35 to 150 cycles a window while slices wait elsewhere, so
the bus itself had room; the slices could not use it.

``test=random`` read 741.2 to 760.7 Mpps on seeds 1 to 12 and
``test=incast`` 799.8 on every seed (its own window). ``test=random`` fails
the locked testbench at seed 7 on this RTL (below, What is open).

The change
----------

Each slice keeps a start allowance of up to 20 cycles: one start spends
four, the allowance gains one a cycle, and no start follows another in the
next cycle. Selections are at most every other cycle, and four cycles apart
on one destination, because the count write of a selection at edge ``t``
reaches the row holders at the end of cycle ``t+3``. The long-run rate
stays one start in four cycles; a slice whose answer came late makes up to
four starts back. The specification (section Start allowance and selection)
and the interface document (sections Transmit order and Where requests
meet) give the rules, and commit ecdad8e is the RTL.

We tried the limit at 12, 16 and 20 cycles, and a spine change that lets
heads on the other bank go first while a score fill waits (so that the fill
does not reserve its bank). With 12 alone, seeds 8 and 9 still lost 11 and
7 cycles; with the spine change, 12 lost 3 at seed 8 and 16 lost 1. At 20
no seed of 1 to 12 lost a cycle, with or without the spine change, so the
spine is unchanged. Seeds 13 to 24 were run only after 20 was chosen, and
read 800.0 with no idle cycle.

.. csv-table:: Release 1.1 RTL (commit ecdad8e), workload, seeds 1 to 12
   :header: "seed", "Mpps", "tx_out idle", "slots full", "steering full", "in transit", "none offered", "replay engine", "answer late (bus busy)", "answer late (reserved)", "bus idle (no request)", "bus idle (reserved)", "shared answers"

   1, 800.0, 0, 1, 0, 0, 0, 0, 489, 16, 45, 291, 333
   2, 800.0, 0, 0, 0, 4, 2, 3, 412, 10, 21, 270, 287
   3, 800.0, 0, 0, 0, 0, 0, 0, 287, 14, 42, 223, 262
   4, 800.0, 0, 3, 3, 2, 1, 2, 444, 18, 88, 267, 351
   5, 800.0, 0, 0, 0, 0, 0, 0, 340, 11, 2, 259, 261
   6, 800.0, 0, 0, 0, 0, 0, 0, 338, 11, 5, 271, 274
   7, 800.0, 0, 0, 0, 0, 0, 0, 310, 9, 2, 264, 266
   8, 800.0, 0, 6, 1, 0, 0, 2, 1086, 55, 11, 419, 421
   9, 800.0, 0, 0, 0, 0, 0, 0, 508, 23, 10, 303, 311
   10, 800.0, 0, 0, 0, 0, 0, 0, 362, 9, 1, 278, 273
   11, 800.0, 0, 8, 0, 0, 0, 0, 495, 14, 12, 281, 285
   12, 800.0, 0, 0, 0, 0, 0, 0, 445, 19, 1, 261, 259
With the allowance the answer columns grow, since a slice now has requests
waiting much more often, but they no longer cost output cycles. The bus is
rarely idle for want of a request, and it still loses 223 to 419 cycles to
reserved banks, about as many as answers shared between slices give back
(design review C1: without shared rows the rate would fall short).

``test=random`` reads 746.6 to 783.6 Mpps on the seeds of 1 to 12 that pass
and fails at seed 11; ``test=incast`` reads 799.8 on every seed.

Bench gate
----------

On commit ecdad8e the locked testbench passes all twelve runs at seed 1,
and the workload reads ``FIGURE tx_mpps 800.0`` (``tb/run.sh``, and
``signoff run --only lock,design,bench,mutants,coverage`` at both levels,
below). ``make rate`` passes seeds 1 to 12 at 800.0, and fails on the
release 1.0 RTL with 798.1 to 799.8 on every seed.

Mutants and coverage
--------------------

``signoff run --only lock,design,bench,mutants,coverage`` on commit ecdad8e
passes at both levels with 100% of lines and branches. The slice's
survivors are those of release 1.0 (6, 23, 97 and 101, with 23 and 101
proved equivalent by ``tests/equiv/count_pend``). At the top two new
mutants survived, 6 (bit 6 of slice 0's allocation decoder stuck at 1) and
97 (a timeout push that has waited a cycle goes behind feedback). Release
1.0's ``test=timeout`` caught both only through the bench's random reply
delays, which the 1.1 start timing moved. ``tests/mutants`` is a
ports-only bench of the top with two runs written from the specification:
every acknowledged PSN must leave the window (``prompt_ack`` catches 6),
and a timeout must be reported within the interface's bound under steady
feedback (``steady_feedback`` catches 97). It is an ``[[extra_bench]]`` of
the top and runs in CI; with it the top's survivors are 10, 13 and 17, as
in release 1.0. ``signoff run --release`` counts the locked bench alone,
which catches 26 of 30 and 19 of 20 at the top, above the bars.

A bench weakness found on the way
---------------------------------

``test=random`` fails the locked testbench at seed 7 on the release 1.0
RTL and at seed 11 on 1.1, on choices of path that the bench calls wrong.
A probe of both levels showed the RTL right: in each failing run the block
dropped a sample because the update buffer was full (one at seed 7, two at
seed 11, none on any passing seed), which the interface document allows
(section Path-quality table), while the bench's score model applies every
sample that the rate limit lets through. From that sample on, the bench
counts the aging turn one ahead of the block and ages other rows, so its
expected sums differ by one step. The locked bench passes at seed 1, the
seed that the sign-off runs, and it stays as it is; the miss is listed in
the README.

Layout trial
------------

The layout was tried on a clean clone of commit ecdad8e with an empty
build folder (``make NUM_THREADS=8 gds handoff``, from 04:39).

The slice closed. Synthesis gave 32,251 cells (release 1.0: 32,410), and
the final database 40,336 placed standard cells (40,433), of them 4,902
hold buffers (4,870) and 753 clock buffers (748); global route read +0.7 ps of setup (release 1.0: -6.5), the
detailed route and the ECO's one round left no marker. A whole
``signoff run`` of the slice on that build read::

    SIGNOFF PASS rtx_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

(the clone stood outside the project folder, so the lock check had nothing
to compare, and ``--record`` wrote the figures). Setup +6.9 ps at SS, hold
+4.8 ps at FF and +6.2 ps at SS, clock-pin slew 33.8 ps at TT, port skew
38.9 ps, data slew 255 ps, IR drop 0.405% VDD and 0.401% VSS, power 30.59
mW, mutants 28 of 30 and 18 of 20. ``runs/signoff.csv`` holds these slice
figures.

The top did not close. Its tree stage inserted 400 hold buffers (3,910 in
closure run 9) and global route 685 (439), and the routed top read -12.3
ps of hold at FF, 23 of its 30 misses at ``u_tx_merge`` skid registers,
whose clock arrived 69 ps after that of the merge entries feeding their
scan inputs. The ECO then put 1,565 hold buffers (1,700 in run 9) at the
ECO's 18 ps margin, most of them in the north end of the spine, between
``u_tx_merge``, ``u_desc_steer`` and the ring node. From the ECO log::

    eco: 2229 cells added, 4406 nets routed again
    [ERROR DRT-1231] Pin u_desc_steer.entry_data\[3\]\[32\]$_DFF_P_/D does not have access point
    eco: round 1 stopped on DRT-1231 at 1 pins
    eco: round 2 left 323 markers on 377 nets
    eco: every signal net cleared (25152) and routed again

The full route came back with the same 323 markers (177 shorts and 91
end-of-line keep-outs on M2 and M3, in x 140 to 180 um and y 240 to 270
um), and so did a second try that built fresh global routes before it, so
the markers follow the ECO's placement, not its guides. Of the cells at the
markers 284 are ECO buffers and 305 older cells.

The ECO's legalizer had packed the new buffers against the pins of the
spine's logic. With every new cell keeping one free site on each side while
it is legalized (``eco_cell_padding``, set for the top only, commit
016d130), the same ECO on the same routed top routed clean in its first
round, and so did its second round (36 cells). From the logs::

    eco: 2229 cells added, 4406 nets routed again
    eco: routed clean in 1 rounds
    eco: 36 cells added, 78 nets routed again
    eco: routed clean in 1 rounds

The second round read the first round's result at -10.4 ps of setup at SS
on ``tx_out_ready`` to ``tx_sent[15]``, the path that the top's 20 ps ECO
margin is for, and two threshold swaps took it to +21.6 ps. The final top
has 25,083 placed standard cells (24,493 in closure run 9), of them 6,714
hold buffers and 801 clock buffers, from the same 15,456 synthesized cells.
The slice was not built again for this: its ECO does not read the setting.
``make handoff`` then passed, and ``views/`` holds its top timing models.

A whole ``signoff run`` of the top on that build, with the views copied
into the clone, read::

    SIGNOFF FAIL kindia_rtx (not signed off): 28 passed; failed: goals; not applicable: lock, frozen, antenna, faults, record
    fail pending/bench_tx_mpps: nothing fails under the pending row kindia_rtx:goals:bench_tx_mpps: remove the row

The goals check passed the transmit rate (800 against at least 800) and the
die area (88,993 um2); it failed only because the clone, at commit ecdad8e,
still carried the rate's ``signoff/pending`` row, which main removed in
commit 212da87. Setup +18.0 ps at SS (``desc_in_valid`` to a clock gate's
enable), hold +16.5 ps at FF, clock-pin slew 39.5 ps at TT, port skew 42.1
ps, data slew 244 ps, IR drop 1.50% VDD and 1.53% VSS against 1.9%, block
power 137.1 mW (SRAMs an estimate), DRC and LVS pass, no router marker,
mutants 26 of 30 and 19 of 20 on the locked bench. ``--record`` wrote both
levels' figures, which ``runs/signoff.csv`` now holds.

.. list-table:: Release 1.0 (closure run 9) against the release 1.1 trial
   :header-rows: 1

   * - figure
     - closure run 9
     - 1.1 trial
   * - workload rate, seed 1
     - 799.6 Mpps
     - 800.0 Mpps
   * - workload rate, seeds 1 to 12
     - 798.1 to 799.8
     - 800.0 on each
   * - ``test=random`` rate, seed 1
     - 750.7 Mpps
     - 759.2 Mpps
   * - latency, descriptor and NACK
     - 14 and 17 cycles
     - 14 and 17 cycles
   * - slice cells, synthesized and placed
     - 32,410 and 40,433
     - 32,251 and 40,336
   * - top's own cells, synthesized and placed
     - 15,456 and 24,493
     - 15,456 and 25,083
   * - slice setup and hold (FF)
     - +9.0 and +3.7 ps
     - +6.9 and +4.8 ps
   * - top setup and hold (FF)
     - +20.3 and +17.7 ps
     - +18.0 and +16.5 ps
   * - IR drop, slice and top (worse rail)
     - 0.411% and 1.71%
     - 0.405% and 1.53%
   * - power, slice and block
     - 30.6 and 137.3 mW
     - 30.6 and 137.1 mW
   * - die area, top
     - 88,993 um2
     - 88,993 um2

The top's 590 more placed cells are hold buffers: 6,714 against 6,083 in
run 9 by the breakdown script, inserted 400 at the tree stage (3,910 in run
9), 685 at global route (439) and 1,599 in the two ECO rounds (1,734). We
did not trace why the tree stage repaired so much less this time. The
slice's synthesized count fell by 159 cells although the change adds a
9-bit register and its compare; we did not trace where synthesis saved
them.

Own checks on the trial
-----------------------

``make own-checks`` on that build passed the scan shift (12 chains), the
four-state reset and the SLVT share (0.5%), and failed flat timing::

    flat_result: func SS setup wns -0.1 tns -0.1
    flat_result: func FF hold wns 3.4 tns 0.0
    flat_timing: FAIL func SS setup WNS -0.1 ps

The path is ``desc_in_valid`` into the spine's root clock-gate enable, the
top's worst setup path at sign-off, where it read +18.0 ps. Flat timing
counts the port budgets from the register nearest the mean arrival of all
registers, the slices' included, and on this build that reference stood
18.1 ps later than the top's own, against 9 to 11 ps in closure runs 6 to 9.
The top's ECO kept 20 ps of setup for that offset. The remaining own checks
were stopped when the next trial began to rewrite the build.

The top's ECO now keeps 30 ps of setup (``eco_setup_margin``, commit
below), so that the port paths keep that offset and a few picoseconds more
in hand. On the same routed top (only the two ECO rounds and what follows
were run again) both rounds routed clean in one round, and the second
mended its 56 setup endpoints to +31.3 ps by its own analysis.
``signoff run --only placement,routing,power,slack,clocks,electrical,rebuilt
--record`` then passed all seven: setup +29.2 ps at SS (``tx_out_ready`` to
``tx_sent[15]``), hold +16.6 ps at FF, clock-pin slew 39.5 ps, port skew
33.8 ps, 137.1 mW, 25,081 placed cells, and flat timing passed::

    flat_result: func SS setup wns 8.5 tns 0.0
    flat_result: func FF hold wns 3.5 tns 0.0
    flat_timing: PASS every mode and corner without negative slack

``views/`` and the top's rows of ``runs/signoff.csv`` come from this last
trial. On it ``make own-checks`` passed the scan shift (12 chains), the
four-state reset, flat timing and the SLVT share (997 of 186,425 cells,
0.5%); the clock-slew, clock-skew, utilization, idle-power and IR-map
checks were still running when this record was written and are not
recorded. The whole sign-off of both levels was not run again on it.

What is still to run
--------------------

Release 1.1 is declared only from one clean ``make NUM_THREADS=8 signoff``
of a commit that holds these views and records, with SIGNOFF PASS at both
levels, every own check passing, and ``signoff run --release`` at both
levels. None of that has run. The trials above ran in one clone whose
stamps were renewed by hand between them, so that only the stages that a
change reaches ran again, and a clean run is the first to build the top
with the padding and the 30 ps margin from synthesis on.
