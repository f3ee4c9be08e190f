Sign-off run of top route 3
===========================

Whole ``signoff run signoff/kindia_rtx.toml`` on the layout of top route 3
(flow of commit 23a72aa, slice route 3 views), before its new misses were
on ``signoff/pending``. Run without ``--record``. Verdict lines:

::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 26 s
  PASS  size         2 of 2 items passed, 28 s
  PASS  grid         7 of 7 items passed, 37 s
  PASS  structure    7 of 7 items passed, 44 s
  PASS  crossings    7 of 7 items passed, 63 s
  PASS  equiv        6 of 6 items passed, 77 s
  PASS  parasitics   3 of 3 items passed, 81 s
  OPEN  electrical   11 of 13 items passed, 82 s
  PASS  design       14 of 14 items passed, 84 s
  FAIL  slack        36 of 37 items passed, 85 s
  PASS  corners      11 of 11 items passed, 88 s
  PASS  bench        16 of 16 items passed, 88 s
  PASS  macros       11 of 11 items passed, 94 s
  PASS  coverage     3 of 3 items passed, 130 s
  PASS  rtl          6 of 6 items passed, 158 s
  PASS  routing      6 of 6 items passed, 174 s
  PASS  constrained  19 of 19 items passed, 286 s
  FAIL  clocks       12 of 16 items passed, 286 s
  PASS  gatesim      24 of 24 items passed, 286 s
  PASS  exceptions   3 of 3 items passed, 298 s
  PASS  sdc          21 of 21 items passed, 310 s
  PASS  power        4 of 4 items passed, 359 s
  OPEN  ir           0 of 2 items passed, 432 s
  PASS  lvs          7 of 7 items passed, 454 s
  PASS  mutants      2 of 2 items passed, 544 s
  FAIL  drc          3 of 4 items passed, 794 s
  OPEN  levels       0 of 1 items passed, 0 s
  OPEN  goals        1 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  FAIL  record       24 of 25 items passed, 0 s
  SIGNOFF FAIL kindia_rtx (not signed off): 22 passed; failed: drc, slack, clocks, record; open: ir, electrical, levels, goals; not applicable: frozen, antenna, rebuilt, faults

Sign-off run of slice route 3
=============================

Whole ``signoff run signoff/rtx_slice.toml`` on the layout of slice route 3
(flow of commit 9f7370d, RTL frozen at 5dc99db), before the new misses were
on ``signoff/pending``. It was run without ``--record``, so runs/signoff.csv
still holds the figures of the runs below. Verdict lines:

::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 29 s
  PASS  size         2 of 2 items passed, 30 s
  PASS  structure    6 of 6 items passed, 38 s
  PASS  grid         7 of 7 items passed, 50 s
  PASS  design       14 of 14 items passed, 73 s
  PASS  crossings    6 of 6 items passed, 75 s
  PASS  bench        16 of 16 items passed, 88 s
  PASS  equiv        6 of 6 items passed, 90 s
  PASS  coverage     3 of 3 items passed, 98 s
  PASS  macros       11 of 11 items passed, 126 s
  PASS  electrical   13 of 13 items passed, 129 s
  PASS  parasitics   3 of 3 items passed, 130 s
  PASS  corners      11 of 11 items passed, 131 s
  FAIL  slack        31 of 36 items passed, 131 s
  PASS  lvs          7 of 7 items passed, 188 s
  PASS  routing      6 of 6 items passed, 316 s
  FAIL  clocks       13 of 17 items passed, 334 s
  PASS  constrained  19 of 19 items passed, 334 s
  PASS  exceptions   3 of 3 items passed, 334 s
  PASS  sdc          21 of 21 items passed, 335 s
  PASS  gatesim      24 of 24 items passed, 458 s
  PASS  drc          3 of 3 items passed, 472 s
  PASS  power        4 of 4 items passed, 519 s
  PASS  mutants      2 of 2 items passed, 523 s
  PASS  rtl          6 of 6 items passed, 560 s
  OPEN  ir           0 of 2 items passed, 584 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       25 of 25 items passed, 0 s
  SIGNOFF FAIL rtx_slice (not signed off): 26 passed; failed: slack, clocks; open: ir; not applicable: frozen, antenna, rebuilt, levels, faults

Sign-off runs at 6de36d6
========================

Whole ``signoff run`` on both levels at commit 6de36d6, on the layouts of
slice route 2 and top route 1. Each miss is a row in ``signoff/pending``,
so both verdicts read OPEN. Verdict lines and one line for each check:

::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 40 s
  PASS  size         2 of 2 items passed, 40 s
  PASS  structure    6 of 6 items passed, 46 s
  PASS  grid         7 of 7 items passed, 57 s
  PASS  crossings    6 of 6 items passed, 95 s
  PASS  equiv        6 of 6 items passed, 115 s
  PASS  design       14 of 14 items passed, 119 s
  PASS  bench        16 of 16 items passed, 124 s
  PASS  electrical   13 of 13 items passed, 126 s
  PASS  parasitics   3 of 3 items passed, 126 s
  OPEN  slack        35 of 36 items passed, 129 s
  PASS  macros       11 of 11 items passed, 132 s
  PASS  corners      11 of 11 items passed, 132 s
  PASS  coverage     3 of 3 items passed, 138 s
  PASS  lvs          7 of 7 items passed, 238 s
  PASS  exceptions   3 of 3 items passed, 401 s
  OPEN  clocks       14 of 16 items passed, 402 s
  PASS  constrained  19 of 19 items passed, 402 s
  PASS  sdc          21 of 21 items passed, 402 s
  PASS  routing      6 of 6 items passed, 535 s
  PASS  power        4 of 4 items passed, 604 s
  PASS  drc          3 of 3 items passed, 616 s
  PASS  gatesim      24 of 24 items passed, 626 s
  PASS  mutants      2 of 2 items passed, 678 s
  OPEN  ir           0 of 2 items passed, 681 s
  PASS  rtl          6 of 6 items passed, 699 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  N/A   goals        no [[goal]] has a bound
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       23 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN rtx_slice (not signed off): 24 passed; open: ir, slack, clocks; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 23 s
  PASS  size         2 of 2 items passed, 27 s
  PASS  grid         7 of 7 items passed, 39 s
  PASS  structure    7 of 7 items passed, 40 s
  PASS  crossings    7 of 7 items passed, 63 s
  PASS  equiv        6 of 6 items passed, 63 s
  PASS  parasitics   3 of 3 items passed, 79 s
  OPEN  electrical   11 of 13 items passed, 80 s
  PASS  corners      11 of 11 items passed, 81 s
  OPEN  slack        35 of 36 items passed, 82 s
  PASS  design       14 of 14 items passed, 87 s
  PASS  bench        16 of 16 items passed, 90 s
  PASS  macros       11 of 11 items passed, 92 s
  PASS  coverage     3 of 3 items passed, 138 s
  PASS  routing      6 of 6 items passed, 190 s
  PASS  gatesim      24 of 24 items passed, 276 s
  OPEN  clocks       13 of 16 items passed, 283 s
  PASS  constrained  19 of 19 items passed, 294 s
  PASS  exceptions   3 of 3 items passed, 303 s
  PASS  sdc          21 of 21 items passed, 306 s
  PASS  rtl          6 of 6 items passed, 330 s
  PASS  power        4 of 4 items passed, 376 s
  PASS  lvs          7 of 7 items passed, 465 s
  OPEN  ir           0 of 2 items passed, 468 s
  PASS  mutants      2 of 2 items passed, 634 s
  OPEN  drc          3 of 4 items passed, 921 s
  OPEN  levels       0 of 1 items passed, 0 s
  OPEN  goals        0 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       23 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN kindia_rtx (not signed off): 22 passed; open: ir, drc, slack, clocks, electrical, levels, goals; not applicable: frozen, antenna, rebuilt, faults, record

