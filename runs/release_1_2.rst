Release 1.2 (in progress)
=========================

Release 1.2 began as one revision of the physical design: a clock-path
slew limit on both levels' trees, fewer hold buffers, and the top's tree
balanced against the slices' clock arrival, with a testbench fix made
alone before any layout run. Three faults in the slice's timeout and
replay logic were then found at the ports, and the release carries their
repairs (section The slice repairs), with the peak-load workload's samples
changed so that power and IR are measured with the response bus
switching. Trials 8 and 9 are the layouts of that RTL. This record grows
with the release; the release run is not made yet.

The testbench's dropped-sample rule
-----------------------------------

The score model of the testbench applied every sample that the rate limit
let through, while the block drops a sample that reaches a full update
buffer (interface document, section Path-quality table). ``test=random``
therefore failed on release 1.1's RTL at seed 11 (``tb/run.sh`` on commit
63aa3a6, ``BENCH_SEED=11``)::

    random     FAIL    0.1 s
        BENCH FAIL: random cycle 1183: tx kind 0 slice 1 psn 172 dest 398 retry 0 path 2: path 2 chosen
        (sum at least 63) but path 0 has sum at most 1 (slice 1 dest 398, sums 1..1 1..2 63..63 0..1 ...)

The exact moment at which the buffer is full cannot be told from the
ports, since it depends on the slices' row reads and on which rows the
score cache holds. The model therefore keeps every intake state that the
interface allows: the rate rule, and a full drop only where the sample
accepted two before arrived at most 11 cycles earlier. Each state holds the
last two acceptance times, the aging count and the counters. Reads of the
block's full-drop counter (ring register 0x14, polled in ``random``,
``timeout`` and the buffer sequence, and read exactly at quiet points)
prune the states, each score is kept as a low and high bound over the
states that remain, and a path check waits until the samples before it are
settled. ``check_counters`` compares the accepted, rate-drop and full-drop
counters against one remaining state. The aging turn and the register
values are taken only on accepted samples.

The interface document gained the facts that such a model needs and that
were not written down: when the update buffer fills (two entries, taken in
order, a cached row within two cycles, any other row within three cycles
of a free bank read), from which the 11-cycle spacing follows, and how the
aging count runs while ``age_period`` is 0. Both were read from the RTL.
The 11 cycles rest on a case analysis and on simulation (the largest gap
seen is 11, on the workload at seed 1). A bounded search on a copy of the
path table found no gap of 12 within 60 cycles, and the unbounded proof did
not finish in 50 minutes, so the bound is not proven.

A directed sequence at the start of ``test=incast`` fills the buffer on
purpose, with samples every four cycles to rows of one bank that no sample
used while every slice reads that bank, checks that the block counted full
drops (19 of 64 on every seed from 1 to 24) and then places two path
choices on a prepared row where the aging turn decides them. It is part of
``test=incast``, and not a run of its own, because sign-off allows twelve
runs. After it the run turns the counter polling off and the timeout scan
on again, as ``test=incast`` had it before.

With the fix, seed 11 passes on the traffic that failed, with the block's
two full drops (cycles 1074 and 1075) in the model. Every run passes at
seed 1, ``test=random`` and ``test=incast`` pass on seeds 1 to 24 (full
drops at random seeds 11, 13, 17 and 20, where the old bench fails all
four), and ``make rate`` reads 800.0 Mpps on seeds 1 to 12. Two mutants
made by hand for the rule were caught: aging that also counts full drops
(two path checks in ``test=incast``), and a buffer that reads full with
one entry (the counter check and path checks in ``test=random``).

Mutants were drawn identically for the bench of commit 5452375 and the new
one, with ``signoff run --only lock,design,bench,mutants``:

.. csv-table:: Surviving mutants, old bench against new
   :header: "level", "bench", "survivors (signoff)", "locked bench alone"

   rtx_slice, 5452375, "6, 23 (all); 97, 101 (control)", same
   rtx_slice, new, "6, 23 (all); 97, 101 (control)", same
   kindia_rtx, 5452375, "10, 13, 17 (all); 15 proved equivalent", "6, 10, 13, 17 (26 of 30); 97 (19 of 20)"
   kindia_rtx, new, "10, 13, 17 (all); 15 proved equivalent", "6, 10, 13, 17 (26 of 30); 97 (19 of 20)"

The new bench is weaker in three places. Inside a counter-read window that
holds a drop, the scores of every sample the rule allows to drop are checked
only within their bounds. The workload run has no counter polling, so past
1,024 open states the model takes every later sample as possibly dropped and
skips the exact counter comparison there (its scores stay 0, so its path
checks are as strong as before). A block that dropped a sample that it
should not, within the 11-cycle window, would not be caught.

Measurements before the change
------------------------------

``runs/clock_measure.rst`` reads release 1.1's layouts: tree pins up to
167.8 ps (count-SRAM clock buffers on a level-2 net 130 um from its driver,
the clock ports driven by the constraints' BUFx2, root gates of size 1,
the slices' branch ending in a 252 um star), the slices' registers 14.4 ps
after the top's by the views and 19.4 ps flat, and the hold buffers by
cause. Short paths hold almost none of them. The slice's come from its
port budgets (1,850: a minimum input delay of 0 counted from the mean
arrival, with no common clock path), from far tree branches (count SRAMs
1,369, status links 457) and from the global route's margin (788). The
top's come from repair margins (2,728 buffers whose paths meet hold without
them), far branches (2,298) and port budgets (1,576).

Changes to the flow
-------------------

Commits a0fe9b0 and 6deaa69 change the constraints and the clock-tree
stage of both levels, and nothing else in the flow:

- Each level's constraints set ``set_max_transition -clock_path 85`` on
  both clocks in both modes (specification, section Clock trees, derives
  the value). Our clock-slew check judges every tree pin against it in each
  mode at SS, TT and FF, and ``make signoff`` fails where one is over.
- The builder places its buffers at most 40 um apart
  (``-distance_between_buffers``), each clock port gets a buffer beside its
  pin, and a level's tree is mended from the root down until no pin reads
  over 65 ps on the placement estimate: a larger driver, a chain of buffers
  towards far loads, or a copy of the driver for half its loads.
- An SRAM group far from its register leaf (the slice's count SRAMs) gets a
  chain of its own from the ancestor net that brings it nearest the
  registers' mean, where release 1.1 hung it on a level-2 net 130 um away.
- The slice balances its gates' branches and leaf clusters to 20 ps of the
  mean, as the top did to 30 ps. A late group's earlier tap never adds a
  wire longer than 40 um.
- The top's branch to the slices runs a chain of its own to each slice pin
  instead of a star from one buffer, and the top balances its registers
  against the slices' at the end of the tree stage, with delay buffers and
  then the size of one buffer, aiming 1 ps early.
- On the routed database the ECO mends tree pins over 80 ps by driver size
  only.

Trial 1
-------

Both levels from an empty build folder with ``make NUM_THREADS=8 gds`` on
the flow of commit a0fe9b0 (run from a copy of that commit made before the
testbench fix was completed, whose flow, constraints and settings are the
same), in a clone beside the project.

The slice routed clean and reached GDS. Its hold buffers fell by 39%, from
4,902 to 3,011 (tree stage 2,203, global route 659 more, ECO 149 more), and
its placed cells from 40,336 to 38,490. Setup read +11.5 ps at SS in the
flow's final report. Two faults came from the ECO's new clock-slew step:

- It hung one subtree of ``u_count`` behind a chain of two buffers
  (``clknet_0__30305_ at 81.1 ps, 1 loads of clkbuf_0__30305_ behind 2
  buffers``), which clocked the holder registers 61 ps apart and left
  -14.0 ps of hold at FF on their scan hops, because the ECO's hold repair
  had already timed them.
- Its splits loaded the nets above them with nothing left to mend those in
  the same round. Our clock-slew check failed on the final layout:
  ``clock_slew: FAIL 18 clock pins over the limit, worst rtx_slice.func SS
  clkbuf_0__30307__split0/A 133.3 > 85``, an ICGx1 driving the original
  buffer and its split copy.

On the routed database before the ECO, nine tree pins read 80.2 to 85.6 ps,
each a BUFx16f driving eight clock buffers about 38 um away, which the tree
stage had read at 68 ps. Commit 6deaa69 therefore lets the ECO only size
drivers and builds the trees to 65 ps instead of 70.

The top's tree stage left its registers within -25.9 and +42.0 ps of their
mean (target 30) and balanced the slices to -0.4 ps on both clocks. Its hold
buffers stood at 3,892 after the tree stage and 4,110 after global route,
against 3,768 and 4,453 in release 1.1, so the top gained nothing yet: its
buffers come from the repair margins, which this trial did not change. On
the routed database (before the ECO, at SS):

.. csv-table:: core_clk registers of the slices against the top's own, routed (ps)
   :header: "", "u_slice0", "u_slice1", "u_slice2", "u_slice3", "mean", "spread"

   "release 1.1", +23.4, +18.3, +11.0, +5.0, +14.4, 18.4
   "trial 1", +3.1, -0.7, +6.9, +6.3, +3.9, 7.6

``ring_clk`` read +11.0, +2.7, +13.0 and +9.2 ps. The chains to each pin
took most of the spread away. Routing moved the slices 2.5 ps later against
the top's tree, where release 1.1's tree stage assumed 28 ps earlier, so
commit 109fbac aims them 7 ps early, which also covers the 5 ps that flat
timing reads above the views. Eight tree pins read 80.3 to 95.7 ps, on one
net where a BUFx16f drives fourteen clock buffers about 39 um away.

The top's first ECO round added 1,827 cells and then stopped in detailed
routing::

    Error: fb_in_data[36] 1 pin not visited #guides = 4
    [ERROR DRT-0206] checkConnectivity error.
    Error: eco.tcl, 242 DRT-0206

on the net of a new hold buffer (``hold7442``). The trial ended there, so
the top has no final layout, flat timing or sign-off figures from it.

Trial 2 of the slice
--------------------

The slice alone from an empty build folder on the flow of commit 6deaa69
(from a copy made before the last testbench change, with the same flow,
constraints and settings), ``make NUM_THREADS=8 rtx_slice-gds
rtx_slice-views``. The ECO now only sizes clock drivers, and the trees are
built to 65 ps.

.. csv-table:: Slice, release 1.1 against release 1.2's trials
   :header: "", "release 1.1", "trial 1", "trial 2"

   "hold buffers after the tree stage", "3,963", "2,203", "2,132"
   "hold buffers after global route", "4,889", "2,862", "2,848"
   "hold buffers, final", "4,902", "3,011", "2,860"
   "placed cells", "40,336", "38,490", "38,333"
   "setup at SS, flow's final report (ps)", +7.1, +11.5, +1.4
   "hold at FF, flow's final report (ps)", +4.8, -14.0, +5.1
   "register clock-pin slew, worst (ps)", 37.0, 29.5, 32.3
   "tree pins over 85 ps at SS (own check)", 10, 6, 2
   "worst tree pin at SS (ps)", 164.4, 133.3, 88.3

The hold buffers fell by 42%, short of the aim of half (2,450).
``scripts/hold_buffer_causes.tcl`` on trial 2's final slice at FF shows
where, against release 1.1's classes:

.. csv-table:: Slice hold buffers by class at FF, release 1.1 against trial 2
   :header: "class", "release 1.1", "trial 2", "skew mean (ps), 1.1 / trial 2"

   "port to register (pin registers)", "1,850", "1,409", 25.5 / 10.0
   "SRAM pins, count SRAMs", "1,369", 264, 40.3 / 9.2
   "SRAM pins, PSN SRAMs and replay queue", 331, 280, "19.4, 7.8 / 16.2, 4.2"
   "status links' holding registers", 457, 20, 20.8 / -10.3
   "scan hops (no shortfall)", "about 700", "about 690", 0 to 4
   "all", "4,902", "2,860", ""

The count SRAMs and the status links now share their writers' clock
arrival. What is left is the port budget (1,409: the pin registers' need
is 63.5 ps, of which 35.2 ps is derate on a capture clock path with no
common part, since the input delay counts from the mean arrival) and the
global route's 8 ps hold margin (799 buffers on paths that meet hold
without them), neither of which a tree can change. Hold and
setup are positive in the flow's own final report; sign-off was not run on
this trial. Our clock-slew check still fails, on one net::

    clock_slew: rtx_slice rtx_slice.func SS: 7975 clock pins, core_clk worst 88.3, ring_clk worst 58.4, 2 over the limit
    clock_slew: FAIL 12 clock pins over the limit, worst rtx_slice.func SS clkbuf_3_6_0__30305_/A 88.3 > 85 (core_clk)

``clkbuf_0__30305_``, a BUFx16f at the root of a fine gate's subtree,
drives eight clock buffers about 40 um away. The tree stage read the net's
worst pin at 60.1 ps and the extracted routes read 88.3 ps, and the ECO
could only leave it, its driver being at the largest size. The placement
estimate takes clock wires at M5's resistance, while the routed clock nets
run about two thirds of their wire on M2 and M3 (wire RC correlation in
``runs/route_5.rst``: clock nets' wire delay 1.9 times global route's
estimate). The flow therefore now estimates clock
wires at M3's resistance in every stage (``flow/load.tcl``). Run on trial
2's placed slice, the tree stage then read that net at 65.2 ps and split
it, with five more of the fine gates' root nets (66.3 to 119.0 ps) and the
gates that drive them, and ended with every tree pin within 65 ps and the
registers within -18.4 and +19.3 ps of the mean. Its hold repair left
2,590 buffers against trial 2's 2,132, and its setup at -0.3 ps with the
stage's 10 ps margin. This change has not been routed yet.

The top ECO's margins, measured
-------------------------------

The top's ECO kept 15 ps of hold margin (18 in its repair, with 3 ps for
its own reroutes) and 30 ps of setup margin on every endpoint, to cover
what flat timing reads worse than the top's timing on the slice views.
``scripts/flat_vs_views.tcl`` reads the top's registers once flat and once
on the views, on trial 1's routed top before its ECO (``route.odb`` and
``route.spef``) with trial 1's final slice, and ``scripts/flat_vs_views.py``
compares them register by register:

.. csv-table:: Hold at FF, flat against the slice views, trial 1's routed top (8,573 registers)
   :header: "registers", "worse flat by over 2 ps", "worst (ps)"

   "merge entries (``u_tx_merge.merge[].entry``)", "1,584 of 3,168", -14.4
   "path-table request queues", "144 of 344", -12.7
   "merge counters and write pointers", "5 of 48", -12.2
   "feedback, descriptor steering and sample registers (input ports)", "194", -2.5
   "every other register", "0 of 3,361", 0.0

Only the registers that the slices' outputs load read much worse flat:
their launching registers are inside the slices, and the views' clock to
output is not the flat one. At SS the flat reference register (the one
that the port budgets count from) stood 4.1 ps after the top's own
(639.3 against 635.2 ps on ``core_clk``), and setup on the top's registers
read at most 4.1 ps worse flat (``tx_sent``, ``tx_out_data``). On
``ring_clk`` the flat reference stood 14.4 ps after the top's (368.4
against 354.0 ps): the slices' ring registers are clocked 5 to 16 ps after
the top's own on the routed layout, though the tree stage balanced them.

Commit c667737 therefore sets the ECO's margins from these figures: the
1,797 registers that a slice output reaches through logic (found on the
database's nets) keep 15 ps of hold margin, given as extra hold uncertainty
on their clock pins for the repair alone, and every other register keeps
3 ps; the setup margins become 15 ps (the 4.1 ps offset and the ECO's 10 ps
routing allowance) instead of 30 and 20. Run on trial 1's routed top, the
first ECO round then found 1,110 hold endpoints under their margin and
routed clean in one round, adding 1,111 hold buffers against the 1,827
cells of trial 1's own first round. 1,068 of them went onto scan hops,
whose hold read worse on the extracted routes than at global route, where
trial 1 still estimated clock wires at M5's resistance.

A third attempt at the slice's hold buffers
-------------------------------------------

The largest class left in the slice is the input registers' port budget
(1,409 of trial 2's buffers). A register that an input port loads meets
hold against a minimum input delay of 0 counted from the mean arrival, so
each picosecond that its clock comes earlier is a picosecond of hold that
no buffer gives. The attempt moved each such register up one tree level,
to the net that feeds its leaf buffer, where its setup slack, the hold
slack of the paths that it launches and the port-register window each
kept the gain plus 10 ps to spare. Run at the tree stage on the release
run's placed slice, it moved none of the 645 registers of ``core_clk``:
641 were held by the hold slack of the paths that they launch. On the
release run's slice after the tree stage, of those registers' worst
launched paths at FF 245 are functional paths with under 20 ps of hold
slack and 310 scan hops with under 20 ps, so clocking them earlier would
cost about as many buffers on the paths they launch as it saves on the
paths they capture. The change was not kept.

The first release run
---------------------

``make NUM_THREADS=8 signoff`` of commit c667737 in a clean clone with an
empty build folder, started early in the session. The slice reached its
ECO: the tree stage left 2,590 hold buffers (from the database), every tree
pin within 65 ps on the placement estimate, setup -0.3 ps and hold +4.7 ps
against the stage's margins; global route had no overflow; the detailed
route ended with 0 markers. On the extracted routes before the ECO the
slowest tree pin read 63.6 ps at SS (trial 2: 88.3 ps), so estimating
clock wires at M3's resistance closed the last slow net, and setup read
+5.9 ps and hold -0.9 ps.

The ECO then added 32 cells (28 hold buffers and 4 slew buffers) and
stopped in routing::

    eco: round 1 stopped on DRT-1231 at 1 pins
    eco: round 2 left 151 markers on 101 nets
    eco: every signal net cleared (38854) and routed again
    Error: eco.tcl, 338 eco: 151 markers left after routing every net again

Round 1 found no access point on the SE pin of an untouched scan flop
(``u_core.u_ops.slot_score[2][60]``), whose neighbours were all from
before the ECO, and cleared the wires of its scan-enable net, which round 2
then routed with 151 markers across the die. Routing every net again on
the kept guides left the same 151. On the same repaired database, cleared
of every wire, a new global route and a full detailed route ended with 0
markers in 18 minutes, so commit af8de3b makes that the ECO's last resort.
The same commit stops ``make signoff`` from building the views after a
failed layout: in this run ``make handoff`` had started the failed ECO
again.

The run stopped there, so it is not the release run. Its build folder,
whose stages up to the slice's detailed route depend on nothing that the
fix changed, was resumed on commit db3fb78 as trial 3.

Trial 3
-------

The first release run's build folder, resumed in its clone on commit
db3fb78 and then dd0cf81, ``make NUM_THREADS=8 signoff``. Every stage up to
the slice's detailed route was kept, since none of its inputs changed. It
is not a release run: its build folder was not empty.

The slice's ECO (commit dd0cf81) met the same DRT-1231 and the same 151
markers in its two rounds, and then routed every net of the repaired
database again in a session of its own: 0 markers (the ECO stage took 2,211
s). The new routes gave one broadcast net a detour (``place4273`` to
``place4272``: 107.2 ps of wire, 321.6 ps of slew), and the final report
read setup -25.8 ps and hold +3.9 ps. ``signoff run`` on this slice alone
(own ``--out``)::

    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 11 pins over; worst _33215_/B 0.3425 ns (at most 0.32)
    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.025759 ns (at least 0), u_core.direct_psn[0]$_DFF_P_/QN to stat_nack_dropped[15]$_SDFFE_PP0P_/D
    FAIL  ir           1 of 2 items passed
            fail drop/VDD: 0.60586 % (at most 0.5), 4.24 mV at clkbuf_slew_5 (105.786, 131.49)
    FAIL  record       25 of 26 items passed
            fail setup_slack_ns: -0.025759, recorded as 0.00692 (within 0.025)
    SIGNOFF FAIL rtx_slice (not signed off): 25 passed; failed: ir, slack, electrical, record

The other 25 checks passed, among them clocks, drc, lvs, routing, gatesim,
equiv and mutants (survivors 6, 23, 97, 101, as before). Two fixes follow:

- Setup and slew: a second ECO round on the extracted result. Run alone on
  this slice's ECO output, it inserted one slew buffer on the detoured net
  and 10 hold buffers, resized 2 cells, routed clean in one round and read
  setup +17.4 ps and hold +5.1 ps on its own extraction. The slice takes
  two rounds again (commit fccdb7e).
- IR drop: the worst node is at the slice's top edge, where the chain to
  the two count SRAMs of bank 1 ends in a BUFx16f (``clkbuf_slew_5``) with
  each SRAM's own buffer, also a BUFx16f for one clock pin, stacked beside
  it. Release 1.1 read 0.405% on this rail. The SRAMs' own buffers are now
  the smallest clock buffer, BUFx8 (commit 8496637).

.. csv-table:: Slice, release 1.1 against release 1.2's trials
   :header: "", "release 1.1", "trial 2", "trial 3"

   "hold buffers, final (database)", "4,902", "2,860", "3,140"
   "hold buffers after the tree stage", "3,963", "2,132", "2,590"
   "placed cells", "40,336", "38,333", "38,652"
   "slowest tree pin at SS, own check on the final layout (ps)", 164.4, 88.3, "not run"
   "slowest tree pin at SS before the ECO, flow's report (ps)", "", "", 63.6
   "setup at SS, flow's final report (ps)", +7.1, +1.4, -25.8
   "hold at FF, flow's final report (ps)", +4.8, +5.1, +3.9

Trial 3's hold buffers by path class (``scripts/cell_breakdown.tcl``): input
port to register 1,387, scan hops 707, register to SRAM input and register
422 and 219, register to register 359. The tree stage's 2,590, against
trial 2's 2,132, follow from the clock-wire estimate at M3's resistance:
the stage now reads the leaf wires' delay nearer what routing gives, and
repairs hold against it.

Trial 3 of the top
~~~~~~~~~~~~~~~~~~

The top's stages ran on trial 3's slice views (those of the slice that
failed setup; its views' arcs differ from a repaired slice's by a few
picoseconds at most). Its tree stage was the first at the top with clock
wires estimated at M3's resistance, and it did not hold:

- The first balance put the top's ``core_clk`` registers at 660.2 ps
  against the slices' 658.2, but the group shifts and slew repair that
  follow (483 groups, 188 still beyond 30 ps after a round) moved the top's
  registers 57.8 ps later, and the size trim at the end took back only
  21 ps: the stage ended with the top's registers 36.8 ps after the
  slices'.
- The tree stage's slew repair left 29 tree pins over its 65 ps target,
  the worst a group-shift buffer at 187.2 ps.
- Hold buffers: 5,228 after the tree stage and 5,506 after global route
  (trial 2's top, on the M5 estimate: 3,879 and 4,174; release 1.1: 3,768
  and 4,453). With the top's registers clocked 37 ps after the slices',
  every path from a slice into the top needs that much more hold.

The top was stopped in detailed route, since with that offset its layout
could no longer show the balanced trees that the release aims at. Commit 15fa1fe balances the two sides
again with whole delay buffers at the end of the stage, before the size
trim. On trial 3's placed top it added three delay buffers on the slices'
branch (+7.2 ps) and ended at -0.7 ps after the trim (``ring_clk``
-0.5 ps). The same run still ended its slew repair with 35 tree pins over
65 ps (worst 195.6 ps at ``clkbuf_4_6_0__14642_/A``), with 2,310 clock
buffers (2,188 without the rebalance), and its hold repair, which started
from -113.7 ps at ``u_fb_steer.entry1[83]`` (a scan input) as it had
without the rebalance (-114.3), stopped at -39.9 ps after 5,910 hold
buffers (RSZ-0064), where without the rebalance it had ended at +14.5 ps
with 5,228. The worst paths left are scan hops between transmit port
registers clocked 139 ps apart at FF (``tx_out_data[33]`` at 385.1 ps,
``tx_out_data[38]`` at 524.1 ps), so the port registers' balance and the
group shifts no longer converge at the top under the M3 estimate. The
top's tree is therefore still open: its slew repair, group shifts and port
balance have to converge before the top is routed again.

Trial 4 of the slice
~~~~~~~~~~~~~~~~~~~~

Trial 3's placed slice, from the tree stage on, on commit 8496637 (the
SRAMs' own clock buffers at BUFx8, two ECO rounds), ``make
NUM_THREADS=8 rtx_slice-gds rtx_slice-views`` in a clone of its own. Both
ECO rounds routed clean in one round (47 cells, then none), and the final
report read setup -1.6 ps at SS, hold +5.1 ps at FF, 38,597 placed cells
and 3,071 hold buffers (``scripts/cell_breakdown.tcl``), so setup is 1.6 ps
short in the flow's own reading. ``signoff run`` on this slice alone (own
``--out``) passed 28 checks, among them ir, electrical, clocks, drc, lvs,
routing and record, and failed one::

    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.0033 ns (at least 0), desc_valid to root_enable_q$_DFF_P_/D; 1 of 11549 endpoints miss
    SIGNOFF FAIL rtx_slice (not signed off): 28 passed; failed: slack

So the BUFx8 SRAM clock buffers cleared the IR drop and the second ECO
round the data slew; one input-port path is 3.3 ps short of setup. The IR
figure itself was not read before this record.

Trial 5
~~~~~~~

Stage tests on the databases above, each in a scratch folder of its own:
the top's clock-wire estimate, the group shifts and the ECO's pin swaps.

**Clock wires by layer.** On trial 1's routed top (``route.odb``), the
clock nets' wire lies 16.6% on M2, 31.2% on M3, 14.4% on M4, 30.5% on M5
and 7.3% on M6 and M7 (19,243 um on 973 nets); on trial 4's routed slice,
22.3%, 31.1%, 23.2%, 19.1% and 4.3% (17,846 um on 914 nets). The two
levels route their clocks alike, so the layer mix alone gives no reason to
estimate them differently.

**The top's tree stage under the M5 estimate.** Trial 3's placed top
(``scan.odb``) with trial 4's slice views, ``flow/cts.tcl`` with clock wires
at M5's resistance. The first balance ended within -27.6 and +33.0 ps of
the registers' mean, but the second (after the slices' rebalance) hung
leaf clusters of one fine gate straight onto the gate's output, nine in
one round and seven in the next, since each round reads its gains before
its new loads are added; that net then read 1,011.7 ps of slew. Commit
64275e1 lets a net take one late group a round. With it, the same stage
ended with every tree pin within 65 ps (worst 63.2 ps at
``clkbuf_4_8_0__14642_/A``), the registers within -29.5 and +30.8 ps of
their mean, the port registers within 29.9 ps, and the top's registers
+0.6 ps (``core_clk``) and +0.5 ps (``ring_clk``) from the slices' after
the end-of-stage rebalance (one delay buffer) and the size trim. Its hold
repair stopped with RSZ-0064 at +4.9 ps, short of its 15 ps margin, which
the global-route stage's repair continues, and left 3,872 hold buffers in
the database (counted by name in ``cts.odb``; the resizer's own message
reads 269, so its messages are not used for counts at the top); setup
read +6.8 ps. Under the M3 estimate the same stage had ended with 35 tree
pins over 65 ps and hold at -39.9 ps after 5,910 buffers (above). Commit
95d08d5 therefore estimates the top's clock wires at M5's resistance and
keeps M3's in the slice, where the tree stage converges; the top's routed
tree pins read up to a third slower than the M5 estimate (trial 1), which
its 65 ps target and the ECO's splits of slow drivers have to cover. The
same change run on trial 4's placed slice gave 2,470 hold buffers at the
tree stage, against 2,445.

**The slice's setup miss.** Trial 4's ``eco.odb`` with ``eco.spef`` (the
second ECO round's input) reads ``desc_valid`` into ``root_enable_q`` at
+0.73 ps at SS; its ``final.odb`` with ``final.spef`` reads -3.30 ps,
sign-off's figure. The second round had swapped the late input of
``_56993_`` (OR4x2) from C to A, and its repair read +16.3 ps after the
swap, but once routed and extracted the cell is 2.4 ps slower through A and
the reference register 1.45 ps later: the swapped nets' extracted
parasitics no longer match their pins. The same repair without pin swaps
sizes ``input4762`` up and moves ``_56999_`` to SLVT, and reads +11.0 ps.
Commit cf44a0a leaves pin swaps out of the ECO's setup repair.

Trial 6
-------

``make NUM_THREADS=8 signoff`` of commit cf44a0a in a clean clone with an
empty build folder, from 03:26 to 07:48 (the own checks ran on after the
top's signoff run, alongside the runs below); it exits 2. It was started as the
release run, but the committed top views were still release 1.1's, so the
top's ``rebuilt`` check could not pass, and flat timing failed; it is
recorded as a trial. Two own checks failed, flat timing and clock skew,
both at the top (below).

The slice's placement repeated trial 3's: its tree stage ended with the same
2,470 hold buffers as the stage test on trial 3's placement. Both ECO
rounds routed clean in one round (47 cells, then one), and the flow's final
report read setup +13.6 ps and hold +5.1 ps. The top's tree stage ended
with every tree pin within 65 ps but one at 66.5 ps (``clkbuf_group_233/A``,
a group-shift buffer 97 um from its driver), its registers +1.5 ps from the
slices' after the trim, and hold at -7.7 ps short of its margin; its routed
database read setup +28.4 ps and hold -3.0 ps before the ECO. The first ECO
round split two slow leaf drivers, moved 94 late port registers up a level,
added 1,325 hold buffers and routed clean in its second route round (the
first stopped on DRT-1231 at one pin); the second ECO round added 19.

.. list-table:: Sign-off of trial 6
   :header-rows: 1

   * - level
     - ``signoff run`` (in ``make signoff``)
     - ``signoff run --release`` (own ``--out``, after the views below)
   * - rtx_slice
     - SIGNOFF PASS rtx_slice: 29 passed; not applicable: frozen, antenna,
       rebuilt, levels, faults
     - SIGNOFF PASS rtx_slice: 29 passed; not applicable: frozen, antenna,
       rebuilt, levels, faults
   * - kindia_rtx
     - SIGNOFF FAIL kindia_rtx (not signed off): 30 passed; failed: rebuilt;
       not applicable: frozen, antenna, faults
     - SIGNOFF PASS kindia_rtx: 31 passed; not applicable: frozen, antenna,
       faults

The top failed ``rebuilt`` alone: its Liberty models differed from the
committed ones (the LEF was equal). Commit 3d27dc4 commits the models that
this run built, and the top's rows of ``runs/signoff.csv`` from a ``signoff
run --record`` on the same build (own ``--out``); ``signoff run --release``
of the top on that commit, on the same build, then passed. The slice's rows
come from a ``--record`` run on the same build as well (eba2979), and the
slice's ``--release`` run after it passed. These ``--release`` verdicts are
on trial 6's build, not on a release run.

Own checks on trial 6: scan shift PASS (12 chains), four-state reset PASS,
SLVT share PASS (0.6%), idle power PASS (5.785 mW, 12.2% of the
47.405 mW full load of the standard cells at TT; release 1.1: 9.8%), the
IR map at 1.25 times peak PASS (VDD 1.14%, VSS 1.20% against 3%), and
the clock-slew check PASS, which now judges
every tree pin against the constraints' 85 ps in both modes at SS, TT and
FF (283,866 pin readings): worst 84.7 ps at the top's
``clkbuf_4_2_0__14642_/A`` at SS, 84.6 ps in the slice
(``clkbuf_3_6_0__30309_/A``). Flat timing failed::

    flat_result: func SS setup wns 15.5 tns 0.0
    flat_result: func SS hold wns 9.3 tns 0.0
    flat_result: func FF hold wns -9.6 tns -40.3
    flat_timing: FAIL func FF hold WNS -9.6 ps; shift FF hold WNS -9.6 ps

The clock-skew check failed at the top, read flat::

    clock_skew: kindia_rtx SS core_clk: 25253 registers, latency 616.8 to 786.3 ps (mean 650.2), skew 169.5 ps, [...] 235 outside mean +-62.5 ps
    clock_skew:   u_path_table.response_way[0]$_DFFE_PP_/CLK 786.3 ps, +136.1 from the mean
    clock_skew:   fb_valid[2]$_SDFF_PP0_/CLK 765.7 ps, +115.5 from the mean
    clock_skew: FAIL kindia_rtx SS core_clk 235 registers beyond +-62.5 ps; kindia_rtx TT core_clk 166 registers beyond +-62.5 ps; kindia_rtx FF core_clk 63 registers beyond +-62.5 ps

The slice passed it (52.4 ps of skew at SS, none outside), and so did
``ring_clk`` at the top. The late registers are groups that the top's tree
stage left beyond its 30 ps target (its last balance: 8 groups, registers
up to +67.3 ps of the mean on placement estimates), which routing made
later still. The utilization check passed (slice 57.4%, top 88.1%, spine
39.0%).

On trial 6's ``cts.odb`` (placement estimates, SS) the late groups all
hang at the ends of the spine, below chains of the tree stage's slew
buffers that run north and south from the spine's centre: for example
``clkbuf_leaf_17_core_gclk_regs`` (35 registers, ``fb_data``, +94.5 to
+100.0 ps) sits at (151, 14) um behind ``clkbuf_1_0_0_core_gclk_regs``
at (183, 141) through six BUFx16f stages at 25 to 30 ps each, and the
``u_path_table`` response registers (+102.7 ps) and ``tx_sent`` (+77.2 to
+80.5 ps) likewise. No net further up such a chain saves the two buffers
that a late group's move needs, and the balance only delays early groups
towards the mean, so these stay late. A fix has to aim the registers
near the centre at the far ends' arrival (delay the many, since the few
cannot be made earlier) or shorten the chains; neither is made yet.

The failing flat path is ``tx_out_ready`` into ``tx_sent[3]``, a top port
register clocked at 437.6 ps at FF, 53 ps after the top's mean, where the
flat reference register (``u_slice2/u_core.u_count.holder_data[2][48]``)
stands 13 ps before the top's mean. On the routed top the port registers
stood up to 90.6 ps late at SS (``fb_data``, ``fb_valid`` behind
``clkbuf_group_233``), though the tree stage had balanced them to within
36.1 ps: the group shifts that follow that balance moved them. Commit
da120f1 balances the port registers again after the last group shifts.

The hierarchy on the routed layout, read flat with
``scripts/flat_vs_views.tcl`` (late arrival, mean of each part's
``core_clk`` registers):

.. csv-table:: Clock arrival, flat, trial 6 (ps)
   :header: "corner", "top's own", "u_slice0", "u_slice1", "u_slice2", "u_slice3", "flat reference"

   "SS", 670.6, 644.4, 642.2, 651.6, 647.3, 652.8
   "FF", 412.7, 395.4, 393.5, 400.6, 396.4, 399.5

The tree stage left the top's registers +1.5 ps from its aim, the slices'
arrival plus 7 ps; on the routed layout read flat they stand 24.2 ps after
the slices' mean at SS, so routing and the flat reading moved the top's
tree 15.7 ps later than the slices' branch (trial 1: 2.5 ps the other way,
before its ECO). The flat reference stands 17.8 ps before the top's mean
at SS (item 5 asks 5 ps); ``ring_clk``: top 417.8 ps, slices 420.0 to
431.6, reference 424.5. The aim (``clock_branch_routed_gain``) is not
changed on this one reading, since two trials disagree by 18 ps.

.. csv-table:: Release 1.1 against trial 6
   :header: "", "release 1.1", "trial 6"

   "slice hold buffers (``scripts/cell_breakdown.tcl``)", "4,902", "3,068"
   "slice placed cells", "40,336", "38,596"
   "slice setup at SS, hold at FF (signoff, ps)", "+6.9, +4.8", "+13.3, +5.1"
   "slice worst tree pin at SS, own check (ps)", 164.4, 84.6
   "slice port-register skew (signoff, ps)", 38.9, 25.5
   "slice IR drop (signoff)", "0.405%", "0.419%"
   "slice power (signoff, mW)", 30.6, 30.9
   "top hold buffers", "6,713", "6,269"
   "top placed cells", "25,081", "24,822"
   "top setup at SS, hold at FF (signoff, ps)", "+29.2, +16.6", "+28.9, +5.7"
   "top worst tree pin at SS, own check (ps)", 167.8, 84.7
   "top port-register skew (signoff, ps)", 42.2, 56.1
   "top IR drop (signoff)", "1.50%", "1.52%"
   "top power (signoff, mW)", 137.1, 139.4
   "flat setup at SS, hold at FF (own check, ps)", "+8.5, +3.5", "+15.5, -9.6"

The top's hold buffers by class (``scripts/cell_breakdown.tcl`` on the final
database): scan hops 1,716, slice outputs to registers 1,093, register to
register 921, input ports to registers 906, registers to SRAM inputs 875,
registers and input ports to registers 412, the rest 346. The tree stage
left 4,651 in the database, global route 274 more, the ECO 1,344 more. The
aim (3,350 at the top, 2,450 in the slice) is missed at both levels.

Trial 7 of the top
~~~~~~~~~~~~~~~~~~

Trial 6's build folder copied (its signoff and own-check folders left
out), the top's stages from the tree stage on run one by one with the
Makefile's settings on commit da120f1, on trial 6's slice views (the slice
was not built again). The port registers' second balance, after the last
group shifts, moved 76 registers up a level and branched 41, and left them
within 57.5 ps of the mean (placement estimates; target 56). The tree stage
ended with hold at +13.4 ps (trial 6: -7.7 ps) and 4,560 hold buffers in
the database (4,651), setup -5.6 ps as before, and the top's registers
+1.2 ps from their aim; global route then read setup +12.8 ps and hold
+15.0 ps with 4,769 hold buffers (trial 6: +10.0, +14.2, 4,925). The late
groups at the spine's ends are unchanged by this commit.

Routed, before the ECO, the top read setup +23.4 ps and hold -0.5 ps, with
eight tree pins over 80 ps (worst ``clkbuf_4_2_0__14642_/A`` at 91.1 ps,
over the 85 ps limit). The first ECO round split two slow leaf drivers,
moved 37 port registers up a level (worst then 74.5 ps from the mean on
the extracted routes: routing moved the port registers at the spine's ends
late again), added 1,114 hold buffers (trial 6: 1,325) and routed clean in
one round. The second round added 26 hold buffers; its route stopped on
DRT-1231 at one pin, left 7 markers on 4 nets in its second route round,
and was routing every net again in a session of its own when this record
was written, so trial 7 has no final layout, flat timing or sign-off
figures here.

The slice repairs
-----------------

Three faults were shown at the block's ports at ``WINDOW`` 512, each with a
failing input, and each is mended in commit 21819d0:

- **Timeouts near 4,095 never fired.** The scan took a PSN's age as
  ``now - sent`` on 12-bit send times (units of 64 cycles), so a PSN was
  eligible only while its age lay between ``timeout`` and 4,095, a span of
  4,096 - ``timeout`` units. The scan visits a PSN about once in
  ``WINDOW`` cycles when idle, so above about 4,064 units a visit could
  step over the whole span and the packet was never replayed. Send times
  are now 13 bits (entry bits 18:6, the retry count moves to 5:3, the
  slice's time counter is 19 bits), so an entry stays expired for at least
  4,097 units at any ``timeout``.
- **A lowered retry limit let a packet run on.** The replay engine failed
  a packet only when its count equalled ``retry_limit``, so after the
  limit was written below a packet's count the packet was replayed until
  its 3-bit count wrapped. It now fails at or above the limit.
- **A scan read made before the enable fell was pushed with the new
  timeout.** The enable gated only the scan's reads, and an entry read one
  cycle before the core took ``control`` = 0 and ``timeout`` = 1 in one word
  was judged two cycles later against the new timeout and pushed. Nothing
  that the scan has read acts once the enable is 0: no push is offered, the
  held push and the reads in flight are dropped, and the walk goes back to
  the oldest PSN not yet judged.

The testbench gained a sequence for each, written by an author other than
the RTL's from the failing inputs, and the score model, the reference
model and both Murphi models now fail a packet at or above the limit in
force. Sign-off allows a bench twelve runs, so the sequences end existing
runs: the lowered limit ends ``test=replay``, and the high timeout (4,095
on a full window of slice 0) and the scan disable (slice 3, two frame gaps
by 16 phases) end ``test=timeout``. Gate simulation repeats every run from
four starts on two netlists, and the first version of these sequences
(timeouts of 4,095, 4,094, 4,088 and 6, and 256 scan-disable trials, 1.5
million cycles in all) kept the slice's gate simulation running past nine
minutes, so they were cut to 4,095 alone and 32 trials. On the released
RTL (``BENCH_RTL`` set to commit cb3c73e's ``rtl/``) both runs fail (the
figures below are from the longer version)::

    replay     FAIL    0.7 s
        BENCH FAIL: replay cycle 93394: tx kind 1 slice 0 psn 336 dest 150 retry 4 path 0: retry beyond the retry limit
    timeout    FAIL    8.4 s
        BENCH FAIL: timeout cycle 335235: timeout 4095: 399 of 512 packets never replayed, 4756 cycles after the last deadline
        BENCH FAIL: timeout cycle 606587: timeout 4094: 354 of 512 packets never replayed, 4756 cycles after the last deadline
        BENCH FAIL: timeout cycle 892107: gap 1 offset 1: psn 2357 replayed after the scan was disabled

On the repaired RTL every run passes at seed 1 (12 of 12, ``test=timeout``
11.3 s), ``test=random`` passes on seeds 1 to 24, and ``make model`` passes
(4,039,092 states in 62 s and 262,084 in 140 s). As separate runs before
they were folded in, the high-timeout sequence replayed every packet at
4,095 within 405 cycles of its deadline and the lowered-limit sequence
gave 36 replays and 12 failed reports, none at retry 0. Only ``WINDOW`` 512
was simulated. The ``enable`` term of the scan's ``expired`` is redundant
with the gates behind it (the hold register and the walk give way to the
enable first, and the push is gated), so the top's mutant 91, which holds
it at 1, survives; that follows from reading the code and is not proved.

The peak-load workload
----------------------

``test=workload`` sent samples with an RTT of 0 to 3 and no ECN mark under
a ``gain`` of 2 and an ``rtt_shift`` of 0, so the EWMA step was 0, every
score stayed 0 and every path-table answer was 128 zero bits: the response
bus, the slices' response registers and the score operands of the path
sums never switched, and the block's peak-load power and both IR figures
were below peak by an unmeasured amount. The run now sets ``rtt_shift`` to
4, sends RTTs over 0 to 4,095 (qualities 0 to 255) with an ECN mark on
10% of samples, at the same mix and rate, and sets known scores (gain 0,
samples six cycles apart) before its closing probe, so that check stays
exact. ``FIGURE scored_answers`` counts the answers that carried a nonzero
score: 12,730 of 12,730 at seed 1 (0 before). A probe outside the
repository counted 666,753 response-bus bit toggles in the window (52.4 a
cycle; 0 before). ``make rate`` still reads 800.0 Mpps on seeds 1 to 12.

Sign-off's power had no window, so it averaged the whole run, drain and
probe included. Both levels' ``[power]`` now take the steady state that the
run prints (``workload_start_ns`` to ``workload_end_ns``, 4,704.4 to
20,616.9 ns), as the own idle-power and IR-map checks already did.

Trial 8
-------

The layouts of commit 21819d0 (the repaired RTL) from a clean clone with an
empty build folder: ``make NUM_THREADS=8 gds rtx_slice-views`` and ``make
NUM_THREADS=8 handoff``, 15:50 to 17:23. Then ``make NUM_THREADS=8
signoff`` on commit 863646c in the same clone and build folder, which
rebuilt no stage (the later commits change the testbench, documents,
sign-off's power window and the top's committed models only), ran both
``signoff`` runs and the own checks, 17:25 to 18:30.

The slice's stages took 43 minutes and the top's 47. The top's tree stage
left its ``core_clk`` groups within -28.7 to +35.1 ps of the mean on
placement estimates, and on the routed database (before the ECO, read with
its extracted parasitics) every group stood within +45.4 ps: the late
groups at the spine's ends of trials 6 and 7 did not appear. The ECO's
first round left the port registers within 34.3 ps of the mean.

.. list-table:: Sign-off of trial 8 (``make signoff``)
   :header-rows: 1

   * - level
     - verdict
   * - rtx_slice
     - SIGNOFF FAIL rtx_slice (not signed off): 28 passed; failed: record
   * - kindia_rtx
     - SIGNOFF FAIL kindia_rtx (not signed off): 29 passed; failed: levels,
       record

``record`` failed on the new figures (slice power 33.06 mW against
30.90 recorded, wire 289,534 um against 282,331, and the new
``bench_scored_answers``; top power 151.76 mW against 139.44), and the
top's ``levels`` on the slice's failed report. The slice's rows were
renewed by ``signoff run --record`` on the same build (5957c5f). The top's
``rebuilt`` passed against the models committed from this trial's hand-off
(863646c). This run's bench had the first twelve runs without the repairs'
sequences, which were folded in after it.

Own checks: scan shift, four-state reset, flat timing (setup +13.9 ps at
SS, hold +3.1 ps at FF), SLVT share (0.5%), clock skew (every register of
both levels within 62.5 ps of its mean at SS, TT and FF), utilization,
idle power (10.9%) and the IR map (VDD 1.25%, VSS 1.17%) passed. The clock
slew check failed at the top::

    clock_slew:   clkbuf_group_72/A 87.4 > 85 (core_clk)
    clock_slew:   clkbuf_group_57/A 87.4 > 85 (core_clk)
    clock_slew:   clkbuf_group_205/A 87.0 > 85 (core_clk)
    clock_slew: FAIL 6 clock pins over the limit, worst kindia_rtx.func SS clkbuf_group_72/A 87.4 > 85 (core_clk)

All three are inputs of group buffers on ``clknet_1_0_0_core_clk``, which
a BUFx16f, the largest clock buffer, drives to 11 loads up to 37 um away at
the spine's centre. The tree stage had them within its 65 ps target on
placement estimates; the ECO read them at 87.4 ps on the extracted routes
but could only size a tree driver on a routed database, so it left them.
Commit edfdaaf lets the ECO's first round split such a driver as it
already split slow leaf drivers: a copy beside the far half of its loads,
on the same input net, so the second round reads the split nets
extracted. The split is made in ``flow/eco.tcl``, so the tree stage's
inputs, and with them both levels' trees, stay as they were.

Trial 9
-------

Trial 8's build folder copied (its sign-off and own-check folders left
out) into a clean clone of commit edfdaaf, then ``make NUM_THREADS=8 gds
rtx_slice-views`` and ``make NUM_THREADS=8 handoff``, 18:25 to 18:47. The
slice's ECO rounds ran again and gave a database identical to trial 8's
(the same ``eco.odb``, byte for byte), so its views and the top's stages up
to routing were not rebuilt; the top's ECO rounds and final stages ran
again. The first round split ``clkbuf_1_0_0_core_clk``, and the second
round read no tree pin over 80 ps on the extracted routes (worst
``clkbuf_4_2_0__14642_/A`` at 75.2 ps) and the port registers within
31.1 ps of the mean. The two rounds added 1,057 and 29 hold buffers. The
flow's final report reads setup +18.8 ps and hold +6.2 ps at the top.

Sign-off and own checks on commit dc75810 in the same clone (the
testbench with the repairs' sequences, and the top models from this
trial's hand-off): ``signoff run`` of the slice, ``signoff run --record``
of the top, then ``make own-checks``.
