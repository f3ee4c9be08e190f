# Kindia-RTX

Kindia-RTX is the retransmission and replay engine of a 400 Gb/s RDMA NIC.
It picks one of 16 paths for every new packet from the destination's path
scores and its own outstanding counts, keeps each packet until the receiver
acknowledges it, and replays it on a different path after a NACK or a
timeout. It is built in ASAP7 for an 800 MHz core clock as a spine
(`kindia_rtx`) and four copies of a hardened slice (`rtx_slice`), and sends
one transmit descriptor per cycle when every slice has work.

![Top level after placement: four slices around the spine, the two path-table macros at its centre](runs/kindia_rtx_placed.png)

The design is **not signed off**. The status below says what is closed and
what is open, and every figure names its run and commit.

## Targets and results

Figures at SS are with 5% OCV derates and the SDC's 40 ps setup uncertainty.
Placement figures are on ideal clocks, before the clock tree.

| target | limit | measured | run and commit | status |
| --- | --- | --- | --- | --- |
| placed setup slack at SS, slice (trial netlist) | WNS no worse than -62 ps | +4.8 ps | placement 2, ff3c8e4 | met |
| placed setup slack at SS, top (trial netlist) | WNS no worse than -62 ps | +104.6 ps | placement 2, ff3c8e4 | met |
| sustained transmit rate, peak-load workload | at least 800 Mpps | 799.6 Mpps | `test=workload`, 7a7227b | open (signoff/pending) |
| descriptor to transmit latency | at most 16 cycles | 14 | `test=latency`, 7a7227b | met |
| NACK to replay latency | at most 22 cycles | 17 | `test=latency`, 7a7227b | met |
| testbench, both levels | every run passes | 12 of 12 runs, seeds 1 to 3 | signoff bench, f8f936a | met |
| mutants caught, top | 85% of 30, 70% of 20 in control | 26 of 30, 20 of 20 | signoff mutants, 96ce05a | met |
| mutants caught, slice | 85% of 30, 70% of 20 in control | 25 of 30, 15 of 20 | signoff mutants, f8f936a | open (signoff/pending) |
| RTL coverage by the testbench, top | 90% of lines and of branches | 100% of lines, 99.9% of branches | signoff coverage, ec760dd | met |
| Murphi models | no error, under 5 minutes each | both pass (63 s and 19 s) | `make model` | met |
| slice cells | ceiling 50,000 (estimate 25,000) | 33,030 at `WINDOW` 512 | placement 2 synthesis, ff3c8e4 | under ceiling, 32% over estimate |
| top's own cells | ceiling 26,000 (estimate 13,000) | 15,462 | placement 2 synthesis, ff3c8e4 | under ceiling, 19% over estimate |
| slice utilization | starts at 53% | 54.7% | placement 2, ff3c8e4 | met |
| SLVT share of all cells | at most 28% | 0.3% of placed cells | placement 2, ff3c8e4 | met at placement |
| routed slice, setup at SS and hold at SS and FF (flow's final report) | no negative slack | WNS -124.6 ps, hold -2.4 ps, 0 router markers | slice route 1, 59dd67f | open |
| routed top | no negative slack | not routed yet | | open |
| static IR drop per rail at 1.25 times peak | at most 3% (1.9% top, 0.5% partition at peak) | not run | | open |
| idle standard-cell power | at most 15% of full load | not run | | open |
| scan shift through every chain | no bit lost | both slice chains pass; the ten top chains pass on a scan-stitched placed top, not yet on a final layout | own check, 59dd67f flow | open at the top |
| DRC, LVS, antennas, whole `signoff run` | SIGNOFF PASS at both levels | not run | | open |

The design is at the trial netlist: full RTL, models and testbench, placed at
both levels within the timing target, with the slice also taken through
scan, clock tree and routing. The RTL is not frozen. Open items: the
throughput goal (a few lost starts in 12,000 cycles), the slice's mutant
score, the routed slice's setup, the routed top, and every sign-off check
after placement. `signoff/pending` lists the misses that CI sees. The
project's own checks (`make own-checks`: scan shift, four-state reset,
flat timing, SLVT share, clock slew) stand beside `signoff` for what it does
not measure.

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
| `make ci` | the test command: sign-off of the sources and testbench at both levels, the slice through global placement, early sign-off of both levels, and the floorplan checks |
| `make bench` | every testbench run on the RTL |
| `make model` | the Murphi models (not in CI) |
| `make place` | both levels through placement, with reports in `build/<level>/reports/` |

`bash .ci/run` installs what CI needs and runs `make ci`.
