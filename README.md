# Kindia-RTX

Kindia-RTX is the retransmission and replay engine of a 400 Gb/s RDMA NIC.
It picks one of 16 paths for every new packet from the destination's path
scores and its own outstanding counts, keeps each packet until the receiver
acknowledges it, and replays it on a different path after a NACK or a
timeout. It is built in ASAP7 for an 800 MHz core clock as a spine
(`kindia_rtx`) and four copies of a hardened slice (`rtx_slice`), and sends
one transmit descriptor per cycle when every slice has work.

![Routed top: four slices beside the spine, the two path-table banks down its middle](runs/kindia_rtx_routed.png)

The routed slice is `runs/rtx_slice_routed.png`, and the IR maps of both
rails at both levels at 1.25 times peak load are `runs/*_ir_*.png`, all from
release 1.2's release run.

Release 1.2 is commit 064d14a, and it is signed off. One `make
NUM_THREADS=8 signoff` of that commit in a clean clone with an empty build
folder gave SIGNOFF PASS at both levels, and every own check passed;
`signoff run --release` then passed at both levels (`runs/release_1_2.rst`,
section The release run). Release 1.1 (commit 5452375) still builds from
its own commit.

Release 1.2 repairs three faults of the slice's timeout and replay logic
(commit 21819d0): a timeout near 4,095 that never fired, a lowered retry
limit that let a packet run on until its count wrapped, and a timeout push
made after the scan was disabled. The testbench runs a sequence for each,
which fails on release 1.1's RTL, and a probe checks the timeout scan at
`WINDOW` 512, 1,024 and 2,048. The peak-load workload's samples now move
the path scores, so power and IR are measured with the response bus
switching, and sign-off takes power over the workload's steady state. The
constraints limit clock-path slew to 85 ps, and both levels' trees are
built to it.

The rate of 800 Mpps holds on the testbench's peak-load workload, in which
the slices send to shared destination rows. With each row given to one
slice it measures 778 to 791 Mpps (What is open, first item).

## Targets and results

Every figure below comes from release 1.2's release run on commit 064d14a
(`make NUM_THREADS=8 signoff` from an empty build folder, then `signoff run
--release` at both levels; `runs/release_1_2.rst`, section The release
run), whose layouts and sign-off figures equal those of trial 9. Slack is
at SS for setup and at SS and FF for hold, with 5% OCV derates and the
SDC's uncertainty, on extracted parasitics, as `signoff` reads it. Release
1.1's figures are in `runs/release_1_1.rst`.

| target | limit | measured (release run) | source | status |
| --- | --- | --- | --- | --- |
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed; `--release` SIGNOFF PASS | `signoff run` | met |
| slice setup slack at SS | no negative slack | +13.9 ps | signoff slack | met |
| slice hold slack at SS and FF | no negative slack | +5.0 ps at FF, +11.9 ps at SS | signoff slack | met |
| slice clock-pin slew at TT | at most 60 ps | 26.2 ps | signoff clocks | met |
| slice port-register skew | within 62.5 ps of the mean | 28.3 ps at SS (26.1 at TT, 23.4 at FF) | signoff clocks | met |
| slice data slew | at most 320 ps | 252 ps | signoff electrical | met |
| slice IR drop at peak load | at most 0.5% (the slice's share) | 0.427% VDD, 0.383% VSS | signoff ir | met |
| slice DRC, LVS, routing | clean | pass, 0 router markers | signoff drc, lvs, routing | met |
| slice die area | at most 18,000 um2 | 17,646 um2 | signoff goals | met |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks passed; `--release` SIGNOFF PASS, 31 checks passed | `signoff run` | met |
| top setup slack at SS | no negative slack | +23.3 ps | signoff slack | met |
| top hold slack at SS and FF | no negative slack | +6.2 ps at FF, +19.9 ps at SS | signoff slack | met |
| top clock-pin slew at TT | at most 60 ps | 44.4 ps | signoff clocks | met |
| top port-register skew | within 62.5 ps of the mean | 30.4 ps at SS (27.2 at TT, 25.2 at FF) | signoff clocks | met |
| top data slew | at most 320 ps | 246 ps | signoff electrical | met |
| top IR drop at peak load | at most 1.9% (the top's share) | 1.78% VDD, 1.73% VSS | signoff ir | met |
| top DRC, LVS, routing | no class beyond a stock block's | pass, 0 router markers | signoff drc, lvs, routing | met |
| top die area | at most 91,000 um2 | 88,993 um2 | signoff goals | met |
| top views | committed `views/` equal the built ones | equal (LEF, Liberty at SS, TT, FF; committed from trial 9, dc75810, which the release run rebuilt unchanged) | signoff rebuilt | met |
| sustained transmit rate, peak-load workload | at least 800 Mpps | 800.0 Mpps at seed 1; 800.0 on seeds 1 to 12 with no idle `tx_out` cycle (`make rate`) | signoff goals (bench) | met on the workload; 778 to 791 with no row shared (What is open) |
| descriptor to transmit latency | at most 16 cycles | 14 | signoff bench | met |
| NACK to replay latency | at most 22 cycles | 17 | signoff bench | met |
| power on the peak-load workload | (figure) | slice 33.1 mW, block 151.8 mW, over the workload's steady state with the response bus switching (SRAMs an estimate) | signoff power | measured |
| IR drop at 1.25 times peak, every clock gate open | at most 3% per rail | VDD 1.26%, VSS 1.23% (the spine's worst node); bumps to slice pins plus slice 1.20% and 1.14% | own check | met |
| idle standard-cell power | at most 15% of full load | 5.59 mW, 10.9% of the 51.23 mW full load (standard cells, TT) | own check | met |
| scan shift through every chain | every bit out as sent | 12 chains | own check | met |
| four-state reset | no control output unknown after reset | none unknown, both levels | own check | met |
| flat timing across the hierarchy | no negative slack | setup +13.9 ps at SS, hold +2.4 ps at FF (+19.6 at SS), both modes | own check | met |
| clock-tree slew, every pin of both trees, each mode at SS, TT and FF | at most 85 ps (the constraints' clock-path limit) | worst 75.2 ps at the top (`clkbuf_4_2_0__14642_/A`, SS), 64.2 ps in the slice; 282,474 pin readings in 4 modes x 3 corners | own check | met |
| clock skew at every register (our bound) | within 62.5 ps of the mean | every register of both levels within it at SS, TT and FF (flat block at SS: -35.8 to +44.9 ps) | own check | met |
| SLVT share | at most 28% | 0.5% | own check | met |
| testbench, both levels | every run passes | every run passes, with the repairs' sequences in `test=replay` and `test=timeout` | signoff bench | met |
| mutants caught | 85% of 30, 70% of 20 in control | slice 28 of 30, 18 of 20; top 27 of 30, 19 of 20 | signoff mutants | met; survivors listed in What is open |
| RTL coverage | 90% of lines and of branches | 100% at both levels | signoff coverage | met |
| Murphi models | no error, under 5 minutes each | both pass (62 s and 140 s) | `make model` on the at-or-above retry rule | met |
| slice cells | at most 75,000 in signoff's size check (50,000 planned, estimate 25,000) | 32,479 synthesized, 38,900 placed | signoff size, `scripts/cell_breakdown.tcl` | under the ceiling, 30% over the estimate |
| top's own cells | at most 39,000 in signoff's size check (26,000 planned, estimate 13,000) | 15,456 synthesized, 24,010 placed | signoff size, `scripts/cell_breakdown.tcl` | under the ceiling, 19% over the estimate |

The planned size, as corrected at trial synthesis: `WINDOW` is 512, at the
bottom of its range, so the block has 30 SRAM macros (in each slice six
256x64 and one 64x28, and two 256x128 in the spine), not the 38 of the
plan at 1,024.

## What is open

- The transmit rate rests on answers shared between slices waiting on one
  destination row (design review C1): the response bus loses 200 to 400
  grants a window to score-fill reservations and gets about as many back
  from shared answers. The probe `tests/shared_rows` (`make shared-rows`,
  in CI) runs the workload with each destination row given to one slice:
  777.6 to 790.9 Mpps on seeds 1 to 12 with a sample on every feedback
  message, 787.7 to 796.3 with the workload's own samples. With shared rows
  and a sample on every message it reads 799.9 to 800.0. The requirement's 800
  Mpps therefore holds on the testbench's workload, not for every traffic
  mix that the interface allows. The fix is a score fill that never takes
  a cycle from a waiting request, or a second answer path; neither is in
  release 1.2.
- The Murphi pipeline model runs the start allowance at 12 cycles, not the
  RTL's 20. A copy at 20 passed once, with 526,372 states in 295 s, too
  near the five-minute limit for `make model` to run it.
- Hold buffers: 6,713 at the top and 4,902 in each slice in release 1.1;
  release 1.2 aims at half of each (3,350 and 2,450) and misses both:
  the release run reads 5,423 at the top and 3,065 in the slice
  (`scripts/cell_breakdown.tcl`). Three attempts at the slice are recorded:
  balanced trees and SRAM branches (trial 1), routed-stage changes (trial
  2), and input registers clocked early, which moved none of 645 registers
  because the paths that they launch lack the hold slack to pay for it.
  What remains in the slice is the input ports' budget (1,298 buffers:
  a minimum input delay of 0 counted from the mean arrival, with no
  common clock path) and scan hops (754). At the top the largest
  classes are scan hops (1,728), the slices' outputs (1,219), input ports
  (1,049) and register to register (597). The top's ECO keeps its 15 ps
  hold margin only on the registers that the slices' outputs load, and
  3 ps elsewhere.
- The hierarchy's clock offset, read flat on the release run's routed
  layout (`scripts/flat_vs_views.tcl`, mean late arrival of each part's
  `core_clk` registers): the top's own registers stand 7.0 ps after the
  slices' mean at SS and 10.7 ps at FF, against the tree stage's aim of
  7 ps, and the flat reference 3.8 ps before the top's mean at SS (aim 5
  ps) and 8.9 ps at FF. `ring_clk`: reference 4.1 ps after the top's
  mean at SS. Trial 6 read 24.2 and 17.8 ps at SS. The tree stage has
  balanced the port registers again after its group shifts since then
  (commit da120f1), and no layout between trial 6 and the release run
  was read flat, so what moved the offset is not known.
  The top's clock wires are estimated at M5's resistance (the slice's at
  M3's), since its tree stage does not converge under the M3 estimate.
- Surviving mutants on the repaired RTL: slice 6 and 97 (and 23 and 102,
  proved equivalent by `tests/equiv/count_pend`), top 10, 13 and 17, each
  with its reason in `runs/release_1_0.rst`, and top 91 (control), which
  holds the scan's enable at 1 in `expired`. `tests/equiv/scan_enable`
  proves 91 equivalent at the slice core's ports, with the registers that
  may differ starting at zero (`runs/release_1_2.rst`, section The slice
  repairs). Sign-off's mutants check still counts 23, 102 and 91 as
  survivors.
- The bench checks the timeout scan at `WINDOW` 512 alone. The probe
  `tests/window_timeout` (in CI) checks it at 512, 1,024 and 2,048 on full
  windows with no other traffic, at seven timeouts. With so little traffic
  it passes release 1.1's RTL at 4,088 and 512, a case that failed under
  heavier traffic, so a scan slowed by traffic is not covered at that
  timeout.

## Runs

Release 1.0 (commit 9446229, `runs/release_1_0.rst`) was the first
clean `make signoff` of both levels; its surviving mutants are listed
there. Release 1.1 (commit 5452375, `runs/release_1_1.rst`) is the first
signed off at both levels, after two layout trials of its RTL recorded
there. Release 1.2 (commit 064d14a, `runs/release_1_2.rst`) followed nine
layout trials, and its release run repeated trial 9 exactly. Routes 5 to 7 (`runs/route_5.rst`, `runs/route_7.rst`) were trial
copies that closed clock-pin slew, port-register skew, hold, data slew and
the M4.W.3 markers one class at a time. The closure runs
(`runs/closure_run.rst`) are clean runs of the whole flow, and
`runs/runs.rst` lists every run.

The hand-off views (`make handoff`, run by `make signoff`) are in
build/handoff: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC by
mode of both levels. The top's LEF and Liberty files are committed in
`views/` and the sign-off's rebuilt check compares them with the built
ones. `doc/integration.rst` says how to place and connect the block and
`doc/power_grid.rst` derives the grid.

## RTL

The RTL was frozen at commit 5dc99db. One change followed, with its
reason: the retire stage's entry-mask search became a two-level grouped
search (commit 221134d), after it set the slice's worst path (-5.5 ps in
slice route 2). `tests/equiv/retire/run.sh` proves it cycle-identical to
the old search, and CI runs that proof and its bad case. A third attempt
at the transmit rate, a work-conserving arbiter in the spine, was not
adopted (the review in `doc/design_review.rst`).

Release 1.1 changes `rtl/rtx_slice_ops.v` alone (commit ecdad8e): a start
allowance of 20 cycles in place of one start in any four cycles, and
selections every other cycle, four cycles apart on one destination. Its
reason, the lost cycles counted by cause before and after, the review and
the model are in `runs/release_1_1.rst`, the specification (section Start
allowance and selection) and `doc/design_review.rst` (C1 to C10).

Release 1.2 changes the slice's timeout scan, time counter and replay
engine (commit 21819d0): 13-bit send times (entry bits 18:6, the retry
count at 5:3), a failed report at or above the retry limit, and a scan that
acts on nothing it has read once its enable falls. The three faults, their
failing inputs and the bench's sequences for them are in
`runs/release_1_2.rst` (section The slice repairs).

## Documents

- `doc/specification.rst`: the design, its floorplan, clocking, budgets and
  verification plan
- `doc/interface.rst`: ports, fields, ring registers, resets and the outcome
  where requests meet
- `doc/design_review.rst`: faults found in the plan and the run that covers
  each
- `doc/integration.rst`: what chip integration needs
- `doc/power_grid.rst`: the power grid of each level and its derivation
- `runs/runs.rst`: the table of runs and a record of each

## Building and testing

The project needs the installed tools: `signoff` (the project's sign-off),
Yosys, OpenROAD and OpenSTA, Verilator, Icarus Verilog, SymbiYosys, KLayout and, for the
models only, rumur (Debian package). The ASAP7 platform files are used in
place from `$FLOW_HOME/platforms/asap7`.

| command | what it does |
| --- | --- |
| `make ci` | the test command: sign-off of the sources, testbench, coverage and mutants at both levels, the equivalence proofs in `tests/equiv`, the rate and shared-rows probes, the count-table and send-window benches, the timeout scan at WINDOW 512, 1024 and 2048 (`tests/window_timeout`), the slice through global placement, early sign-off of both levels, and the floorplan checks |
| `make bench` | every testbench run on the RTL (`BENCH_SEED=n tb/run.sh` for another seed) |
| `make model` | the Murphi models (not in CI) |
| `make rate` | the workload on seeds 1 to 12 through a probe around the locked testbench: lost transmit cycles by cause, and a failure unless every seed reads 800.0 Mpps (in CI) |
| `make shared-rows` | the workload with each destination row given to one slice, and with the bench's own rows, seeds 1 to 6: the rate and lost cycles, measured only (in CI) |
| `make gds` | both levels to GDS, with the slice's views for the top |
| `make signoff` | `make gds`, `make handoff`, then `signoff run` on both levels and `make own-checks` |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC by mode of both levels into build/handoff, with checks that they load and agree |
| `make handoff-views` | `make handoff`, then the top's LEF and Liberty copied into `views/` |
| `make rc-correlation` | per-layer wire RC, net delay and hold at FF of global route against the extracted routes, both levels, into build/rc_correlation |
| `make own-checks` | the checks that `signoff` does not make: scan shift through every chain, four-state reset, flat timing, SLVT share, clock-tree slew and skew, utilization, idle power and the IR map at 1.25 times peak load |

`bash .ci/run` installs what CI needs and runs `make ci`.
