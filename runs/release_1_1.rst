Release 1.1
===========

Release 1.1 is commit 5452375, built by one uninterrupted ``make
NUM_THREADS=8 signoff`` from a clean clone with an empty build folder.
Both levels read SIGNOFF PASS, ``signoff run --release`` passes at both,
and every own check passes (section The release run). It is one revision
of the block for one open item of release 1.0: the sustained transmit rate
on the peak-load workload read 799.6 Mpps against 800 in closure run 9
(``signoff/pending``, three attempts). The slice's start rule changed, and
nothing else in the RTL.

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

Rows that no two slices share
-----------------------------

Design review C1 found that the rate rests on path-quality answers that
serve two slices waiting on one destination row, and estimated 775 to 787
Mpps for traffic without them. ``tests/shared_rows`` measures it. It runs
the locked testbench's workload through the rate probe, unchanged except
that before the first descriptor leaves, each of the workload's 48
destinations is given to one slice (12 each, queue pairs untouched), and,
in the ``max`` cases, a sample rides on every feedback message (the
workload puts one on 60%). The probe fails when a run can't be measured
(a testbench failure, a missing figure, an unparsed line, a row that two
slices used), never on the rate. ``make shared-rows`` runs seeds 1 to 6 of
the first and last columns, and CI runs it; the table comes from
``SHARED_ROWS_CASES="own-max own-bench bench-max bench-bench"
tests/shared_rows/run.sh "1 2 3 4 5 6 7 8 9 10 11 12"`` on the RTL of
release 1.1. Each cell gives Mpps and, in parentheses, idle ``tx_out``
cycles in the window.

.. csv-table:: Workload with own or shared rows, samples on every message or on 60%
   :header: "seed", "own rows, every message", "own rows, 60%", "shared rows, every message", "shared rows, 60% (the workload)"

   1, 786.1 (226), 794.4 (89), 800.0 (0), 800.0 (0)
   2, 788.3 (189), 795.9 (65), 800.0 (0), 800.0 (0)
   3, 793.8 (100), 797.5 (40), 800.0 (0), 800.0 (0)
   4, 788.9 (180), 795.2 (77), 800.0 (0), 800.0 (0)
   5, 791.1 (143), 796.6 (55), 800.0 (0), 800.0 (0)
   6, 792.6 (120), 795.6 (71), 800.0 (0), 800.0 (0)
   7, 790.2 (158), 796.6 (55), 800.0 (0), 800.0 (0)
   8, 774.3 (426), 785.6 (235), 798.6 (22), 800.0 (0)
   9, 787.1 (210), 793.4 (107), 800.0 (0), 800.0 (0)
   10, 791.4 (139), 796.7 (52), 800.0 (0), 800.0 (0)
   11, 788.7 (183), 795.4 (74), 800.0 (0), 800.0 (0)
   12, 787.5 (203), 796.8 (51), 800.0 (0), 800.0 (0)

With own rows no answer is shared, and every idle ``tx_out`` cycle matches
a response-bus cycle in which each waiting request was on a bank that a
score fill had reserved. The block took 0.94 to 0.99 samples in four
cycles with a sample on every message (82 to 572 dropped with the update
buffer full), against 0.85 for the workload. Seed 8, the worst, has 31 of
its 48 rows on bank 1. The workload's own shared rows keep 800.0 on every
seed, and with a sample on every message seed 8 loses 22 cycles. The
margin that the allowance gives therefore covers late answers, not grants
that the bus never makes, and release 1.1 does not change that (What is
open).

Layout trial
------------

The layout was tried on a clean clone of commit ecdad8e with an empty
build folder (``make NUM_THREADS=8 gds handoff``, from 04:39).

The slice closed. Synthesis gave 32,244 standard cells (release 1.0:
32,410; the synthesis log's 32,251 counts the seven SRAMs too), and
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

The top's 590 more placed cells are hold buffers: 6,714 against 6,083 in
run 9 by the breakdown script (6,713 in the release run), inserted 400 at the tree stage (3,910 in run
9), 685 at global route (439) and 1,599 in the two ECO rounds (1,734). We
did not trace why the tree stage repaired so much less this time. The
slice's synthesized count fell by 166 cells although the change adds a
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

The release run
---------------

The run built commit 5452375 in a clean clone with an empty build folder
and nothing else changed in it: ``make NUM_THREADS=8 signoff``, from 09:29
to 12:20, both levels to GDS, the slice's views, ``make handoff``,
``signoff run`` on each level and ``make own-checks``. It exits 0. ``signoff
run --release`` then ran on both levels in the same clone, each with its
own ``--out`` (from 11:42, while the own checks were running, to 12:40).

The flow repeated the trials. The slice's synthesized netlist and timing
views are those of the trial byte for byte, and so are the top's netlist
and its routed parasitics apart from the date line. Its ECO again routed
clean in one round each time::

    eco: 2229 cells added, 4412 nets routed again
    eco: routed clean in 1 rounds

``make handoff`` passed at both levels, and the top's views that it built
equal the committed ``views/`` (the rebuilt check, below). The sign-off's
record check found the figures of ``runs/signoff.csv`` again at both
levels.

.. list-table::
   :header-rows: 1

   * - level
     - ``signoff run``
     - ``signoff run --release``
   * - rtx_slice
     - SIGNOFF PASS rtx_slice: 29 passed; not applicable: frozen, antenna,
       rebuilt, levels, faults
     - SIGNOFF PASS rtx_slice: 29 passed; not applicable: frozen, antenna,
       rebuilt, levels, faults
   * - kindia_rtx
     - SIGNOFF PASS kindia_rtx: 31 passed; not applicable: frozen, antenna,
       faults
     - SIGNOFF PASS kindia_rtx: 31 passed; not applicable: frozen,
       antenna, faults

Some lines from the top's report::

    goals bench_tx_mpps | 800 (at least 800)
    goals die_area_um2 | 88993 (at most 91000)
    slack setup/func/SS | 0.029164 ns (at least 0), tx_out_ready to tx_sent[15]$_SDFFE_PP0P_/D
    slack hold/func/FF | 0.01658 ns (at least 0), u_tx_merge.merge[3].count[2]$_SDFF_PP0_/QN to u_tx_merge.round_robin[0]$_SDFFE_PP0P_/D
    rebuilt views/kindia_rtx_ff.lib | 0 entries differ from build/handoff/kindia_rtx/kindia_rtx_ff.lib
    levels rtx_slice | build/signoff/rtx_slice/report.json says PASS

At the top the mutants check of the whole run counts ``tests/mutants`` as
well (27 of 30 with one proved equivalent, 20 of 20); the release run
counts the locked testbench alone, 26 of 30 (86.7% against 85%) and 19 of
20. The lock check of both release runs found its 12 locked files
unchanged and no pending row.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - PASS, 12 chains through the top's and the slices' final netlists
   * - four-state reset
     - PASS at both levels, synthesized and final netlists
   * - flat timing
     - PASS, setup +8.5 ps at SS, hold +3.5 ps at FF, func and shift
   * - SLVT share
     - PASS, 997 of 186,425 cells (0.5%) against 28%
   * - clock-tree slew
     - PASS with nothing to judge: no SDC sets a clock-path slew limit.
       Register and macro clock pins read at most 45.4 ps, buffer,
       inverter and gate pins up to 167.8 ps (a slice's count-SRAM clock
       buffer, shift mode at FF)
   * - clock skew (our own bound, 62.5 ps from the mean)
     - PASS at SS, TT and FF, both levels; the flat block at SS spans
       -54.8 to +56.2 ps about its mean of 632.3 ps
   * - utilization
     - PASS, slice 58.0%, top 88.1% (spine 38.9%), no limit set
   * - idle power
     - PASS, idle 4.44 mW is 9.8% of full load 45.45 mW (standard cells,
       TT), limit 15%; SRAMs 43.0 mW (estimate) left out
   * - IR map at 1.25 times peak
     - PASS, VDD 1.22% and VSS 1.32% (the spine's worst node), bumps to
       slice pins plus slice 0.96% and 0.99%, limit 3%

Release 1.0 against release 1.1
-------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (closure run 9)
     - release 1.1 (release run)
   * - workload rate, seed 1
     - 799.6 Mpps
     - 800.0 Mpps
   * - workload rate, seeds 1 to 12 (``make rate``)
     - 798.1 to 799.8
     - 800.0 on each
   * - idle ``tx_out`` cycles in the window, seeds 1 to 12
     - 3 to 31
     - 0
   * - ``test=random`` and ``test=incast`` rate, seed 1
     - 750.7 and 799.8 Mpps
     - 759.2 and 799.8 Mpps
   * - latency, descriptor and NACK
     - 14 and 17 cycles
     - 14 and 17 cycles
   * - slice cells, synthesized and placed
     - 32,410 and 40,433
     - 32,244 and 40,336
   * - top's own cells, synthesized and placed
     - 15,456 and 24,493
     - 15,456 and 25,081
   * - hold buffers, slice and top
     - 4,870 and 6,083
     - 4,902 and 6,713
   * - slice setup at SS, hold at FF
     - +9.0 and +3.7 ps
     - +6.9 and +4.8 ps
   * - top setup at SS, hold at FF
     - +20.3 and +17.7 ps
     - +29.2 and +16.6 ps
   * - flat setup at SS, hold at FF
     - +9.6 and +2.2 ps
     - +8.5 and +3.5 ps
   * - clock-pin slew at TT, slice and top
     - 29.6 and 48.0 ps
     - 33.8 and 39.5 ps
   * - port-register skew at SS, slice and top
     - 34.1 and 33.5 ps
     - 38.9 and 33.8 ps
   * - IR drop at sign-off, slice and top (worse rail)
     - 0.411% and 1.71%
     - 0.405% and 1.53%
   * - power on the workload, slice and block
     - 30.6 and 137.3 mW
     - 30.6 and 137.1 mW
   * - IR map at 1.25 times peak, VDD and VSS (own check)
     - 1.33% and 1.57%
     - 1.22% and 1.32%
   * - idle standard-cell power
     - 10.0% of full load
     - 9.8% of full load
   * - die area, slice and top
     - 17,646 and 88,993 um2
     - 17,646 and 88,993 um2

The top's placed cells grew by 588, all of them hold buffers (6,713
against 6,083), as in the trial above. The slice's placed cells fell by 97
and its synthesized cells by 166.

What is open
------------

- Rows that no two slices share (design review C1). The rate of 800 Mpps
  holds on the testbench's workload, where the four slices send to the
  same 48 destination rows and one path-quality answer often serves two
  slices. ``tests/shared_rows`` (``make shared-rows``, in CI) runs that
  workload with each row given to one slice and measures 774.3 to 793.8
  Mpps on seeds 1 to 12 with a sample on every feedback message, and
  785.6 to 797.5 with the workload's own samples. Every idle ``tx_out``
  cycle there is a response-bus cycle in which each waiting request was
  on a bank that a score fill had reserved. With shared rows and a sample
  on every message, seed 8 reads 798.6 and the other eleven 800.0. The fix
  is a score fill that never takes a cycle from a waiting request, or a
  second answer path, both changes to the spine and the second a port
  change on the slice. Neither is in this release.
- The locked testbench's score model does not drop a sample when the
  update buffer is full, so ``test=random`` fails at seed 11 on this RTL
  (section A bench weakness found on the way). The sign-off's seed passes.
- The Murphi pipeline model runs the allowance at 12 cycles. A copy at 20
  passed once in 295 s, too near the five-minute limit for ``make model``.
- Carried from release 1.0: slew inside the clock trees is read but not
  judged, since no SDC sets a clock-path limit; the hold-buffer counts;
  the surviving mutants (slice 6 and 97, top 10, 13 and 17, each with its
  reason in the release 1.0 record).
