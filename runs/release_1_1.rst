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
