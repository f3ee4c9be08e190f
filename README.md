# Kindia-RTX

Kindia-RTX is the retransmission and replay engine of a 400 Gb/s RDMA NIC.
It picks one of 16 paths for every new packet from the destination's path
scores and its own outstanding counts, keeps each packet until the receiver
acknowledges it, and replays it on a different path after a NACK or a
timeout. It is built in ASAP7 for an 800 MHz core clock as a spine
(`kindia_rtx`) and four copies of a hardened slice (`rtx_slice`), and sends
one transmit descriptor per cycle when every slice has work.

![Routed slice: the count, PSN and replay SRAMs on the east side, logic to the west, pins on the west edge](runs/rtx_slice_routed.png)

The routed top (`runs/kindia_rtx_routed.png`) has the four slices around the spine and the two path-table banks at its centre.

The design is **not signed off**. Both levels have been taken to GDS and
through a whole `signoff run`, and the RTL is frozen, but the items in
`signoff/pending` are open. The table says what is met and what is not,
and every figure names its run and commit.

## Targets and results

Slack is at SS for setup and at SS and FF for hold, with 5% OCV derates and
the SDC's uncertainty, on extracted parasitics, as `signoff` reads it.

| target | limit | measured | run and commit | status |
| --- | --- | --- | --- | --- |
| slice setup slack | no negative slack | -2.1 ps on one path-selection register | signoff, slice route 3, 9f7370d | open (signoff/pending) |
| slice hold slack | no negative slack | -1.1 ps at FF on 2 endpoints (no ECO round) | signoff, slice route 3, 9f7370d | open (signoff/pending) |
| slice clocks | slew at TT at most 60 ps, port registers within 62.5 ps of the mean | slew 64.6 ps on 3 pins, port skew 73.7 ps at SS (TT met) | signoff, slice route 3, 9f7370d | open (signoff/pending) |
| slice IR drop at peak load | at most 0.5% (the partition's share) | 1.51% VDD, 1.51% VSS | signoff, slice route 3, 9f7370d | open (signoff/pending) |
| slice DRC, LVS, routing | clean | pass | signoff, slice route 3, 9f7370d | met |
| slice die area | at most 18,000 um2 | 17,646 um2 | signoff, slice route 3, 9f7370d | met |
| top setup slack | no negative slack | +9.3 ps | signoff, top route 3, 23a72aa | met |
| top hold slack | no negative slack | +3.2 ps | signoff, top route 3, 23a72aa | met |
| top clocks | as the slice | slew 110.4 ps at TT on 39 pins, port skew 99.9 ps at SS on 2 registers | signoff, top route 3, 23a72aa | open (signoff/pending) |
| top IR drop at peak load | at most 1.9% (the top's share) | 2.27% VDD, 2.13% VSS | signoff, top route 3, 23a72aa | open (signoff/pending) |
| top DRC, LVS, routing | no class beyond a stock block's | pass | signoff, top route 3, 23a72aa | met |
| top data slew | at most 320 ps | 372 ps on 9 pins | signoff, top route 3, 23a72aa | open (signoff/pending) |
| top die area | at most 91,000 um2 | 88,993 um2 | signoff, top route 3, 23a72aa | met |
| power on the peak-load workload | (figure) | slice 30.7 mW, block 136.7 mW (132.3 mW of it in the slices and path-table SRAMs, whose SRAM figures are estimates) | signoff power, slice route 3 and top route 3 | measured |
| sustained transmit rate, peak-load workload | at least 800 Mpps | 799.6 Mpps | `test=workload`, d909dec | open (signoff/pending) |
| descriptor to transmit latency | at most 16 cycles | 14 | `test=latency`, d909dec | met |
| NACK to replay latency | at most 22 cycles | 17 | `test=latency`, d909dec | met |
| testbench, both levels | every run passes | 12 of 12 runs, seeds 1 to 3 | signoff bench, d909dec | met |
| mutants caught, top | 85% of 30, 70% of 20 in control | 26 of 30, 20 of 20 | signoff mutants, d909dec | met |
| mutants caught, slice | 85% of 30, 70% of 20 in control | 27 of 30, 15 of 20 | signoff mutants, d909dec | met |
| RTL coverage by the testbench | 90% of lines and of branches | top 100% and 99.85%, slice 100% and 99.8% | signoff coverage, d909dec | met |
| Murphi models | no error, under 5 minutes each | both pass (63 s and 19 s) | `make model` | met |
| slice cells (synthesis) | ceiling 50,000 (estimate 25,000) | 32,237 | signoff size, 6de36d6 | under ceiling, 29% over estimate |
| top's own cells (synthesis) | ceiling 26,000 (estimate 13,000) | 15,456 | signoff size, 6de36d6 | under ceiling, 19% over estimate |

## Sign-off status

`make signoff` rebuilds both levels to GDS, runs `signoff run` on each and
then the project's own checks. The last whole runs:

| level | verdict | layout and commit | failed checks |
| --- | --- | --- | --- |
| rtx_slice | SIGNOFF FAIL (26 passed) | slice route 3, 9f7370d | slack and clocks (misses now on the pending list), ir open |
| kindia_rtx | SIGNOFF FAIL (22 passed) | top route 3, 23a72aa | slack and drc only on pending rows that no longer fail, clocks on new misses (now pending), record on the cell area (since recorded), ir, electrical, levels, goals open |

Top route 3 ran on the slice route 3 views with a hold margin of 15 ps,
after four tree-stage runs at 30 ps stopped at the hold-repair buffer
limit (`runs/route_3.rst`). Its IR drop of 2.27% and 2.13% compares with
6.7% per rail on the top route 1 layout. Before commit a5c6786 one feed
point per bump missed the VSS straps' nodes and VSS read 33.8%.

`runs/signoff_runs.rst` has each check's verdict line. The own checks
(`runs/own_checks.rst` for the earlier runs): SLVT share (1.3%) and
utilization pass. Flat timing now tells the 1,834 unloaded drivers apart
from loaded nets without parasitics, and on the slice route 2 and top
route 1 databases it fails only on the slice's setup miss (-5.5 ps). On
those databases the top's scan shift passes on all 12 chains (Verilator,
4 minutes) and the top's four-state reset passes. Clock skew fails against our own bound of
62.5 ps. Idle power and the IR map at 1.25 times peak load still have no
result.

The open work, in order: the tree-stage clock mending at the top (port
skew and clock slew); an ECO that routes clean at both
levels (the slice's stopped on DRT-1231), which the slice's 1 ps hold and
slew misses wait on; the corner around the slice's replay-queue SRAM (IR
1.51% against 0.5%); idle power and the IR map; the spine's grid between the M9 pairs (IR 2.27% against 1.9%); the top's
hand-off views.

## RTL freeze

The RTL is frozen at commit 5dc99db: `rtl/` has not changed since. Later
RTL changes need a reason from a report, a review or a failing test. A
shallower retire-stage mask search (a two-level grouped search, proved
cycle-identical to the old one with eqy and an SBY miter) is ready for the
next slice run; slice route 3 no longer has its path as the worst, so it
is not in `rtl/` yet. A third attempt at the transmit rate, a
work-conserving arbiter in the spine, was not adopted (`signoff/pending`,
and the review in `doc/design_review.rst`).

## Documents

- `doc/specification.rst`: the design, its floorplan, clocking, budgets and
  verification plan
- `doc/interface.rst`: ports, fields, ring registers, resets and the outcome
  where requests meet
- `doc/design_review.rst`: faults found in the plan and the run that covers
  each
- `doc/integration.rst`: what chip integration needs
- `runs/runs.rst`: the table of runs and a record of each

## Building and testing

The project needs the installed tools: `signoff` (the project's sign-off),
Yosys, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout and, for the
models only, rumur (Debian package). The ASAP7 platform files are used in
place from `$FLOW_HOME/platforms/asap7`.

| command | what it does |
| --- | --- |
| `make ci` | the test command: sign-off of the sources, testbench, coverage and mutants at both levels, the slice through global placement, early sign-off of both levels, and the floorplan checks |
| `make bench` | every testbench run on the RTL (`BENCH_SEED=n tb/run.sh` for another seed) |
| `make model` | the Murphi models (not in CI) |
| `make gds` | both levels to GDS, with the slice's views for the top |
| `make signoff` | `make gds`, then `signoff run` on both levels and `make own-checks` |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC by mode of both levels into build/handoff (so far built for the slice only) |
| `make own-checks` | the checks that `signoff` does not make: scan shift through every chain, four-state reset, flat timing, SLVT share, clock-tree slew and skew, utilization, idle power and the IR map at 1.25 times peak load |

`bash .ci/run` installs what CI needs and runs `make ci`.
