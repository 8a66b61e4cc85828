# Prizzi-SIC

Prizzi-SIC is the time-domain self-interference canceller of a subband
full-duplex handset modem. It models the uplink leakage into the paired
receiver from the transmit reference (coarse and fractional delay, a
memory-polynomial PA model fitted by an RLS engine to the observation path,
and a leakage FIR loaded by firmware) and subtracts the estimate from every
receive sample. The block is a flat hard macro on ASAP7 at 983.04 MHz with
four memory macros. The specification is in [doc/](doc/index.rst).

![routed layout](runs/layout.png)

The picture is the routed block of run r14 (netlist of commit 1fb4c49, flow
of d46b3fe): the port pins on the west, north and east edges, the M8/M9
supply mesh over the core and the signal wires on M2 to M7. The memories sit
under the routing on the west and south edges.

## Status

The block is not signed off. The RTL is complete at full size and passes its
testbench, its coverage and mutant checks and the model's tests. Run r14
(netlist of commit 1fb4c49, flow of d46b3fe) is the first to go through
detailed routing, which ended with no violation after seven iterations
(2 h 47 min on 10 threads), and through a whole `signoff run` of its
hand-off views, written from the routed database since the ECO stage did
not finish. Placed timing at SS misses the target of about -50 ps by 37 ps
in r16 and by 97 ps in r18 on the current RTL. RTL freeze is not declared,
because placed timing still calls for RTL changes.

Each figure names the run and commit that made it. The RTL has changed
since r14 (commits 5d20a89 to 08e2def), so r14 was signed off from a
checkout of d46b3fe, whose RTL is that of its netlist but for assertions.
The flow commits after ef470f1 change only documents.

| Target | Specification | Measured | Run and commit |
|---|---|---|---|
| throughput, core cycles per receive sample | at most 16 | 16 | bench `workload`, `signoff run --only bench`, e60af93 |
| RLS update, cycles | at most 256 | 238 (224 off the cap) | same run |
| receive latency, cycles pin to pin | at most 4 | 4 | same run |
| line and branch coverage | 90% | 98.7% and 98.2% | `--only coverage`, 08e2def |
| mutants caught | 85% and 70% | 29 of 30, 18 of 20 | `--only mutants`, 08e2def |
| standard cells | about 52,000 | 117,821 after synthesis | r12, 26d0be5 |
| setup slack at SS after placement | about -50 ps or better | -87.2 ps (r16), -146.9 ps (r18) | r16 721a9e0, r18 ef470f1 |
| setup and hold slack after the clock tree and repair | not negative | SS setup -68.5 ps, FF hold +8.4 ps | r14, netlist of 1fb4c49 |
| setup and hold slack after global routing | not negative | SS setup -101.2 ps, FF hold +5.7 ps, no overflow | r14 |
| setup and hold slack, routed, every corner | not negative | SS setup -74.1 ps on 63 endpoints; SS and TT hold -26.0 and -8.3 ps on one scan input; FF hold met | r14 |
| port registers from the clock mean | within 5% of the period | met at every corner in the routed sign-off; +38.9 ps worst with estimated wires | r14 |
| SLVT share | at most 28% | 26.9% after synthesis | `make check-cells`, r12, 26d0be5 |
| idle power against full load | at most 15% | 4.5% (estimate, synthesised netlist) | `make check-power`, r12, 26d0be5 |
| partial-load power against full load | at most 60% | 55.0% (estimate, same run) | same run |
| die aspect, west to east over height | 1.59 to 1.61 | 1.600 | `signoff` goals, r08 |
| starting utilisation | 52% | 52.0% (53% placed, 57% after the tree) | r12 floorplan, r16 |

The whole `signoff run` of r14 passes lock, placement, size, bench, design,
structure, coverage, crossings, grid, equiv, mutants, macros, gatesim, drc
(72 of 360 windows), goals, routing, lvs, parasitics, corners, power
(65.9 mW in the workload), ir, sdc, constrained and exceptions (routing and
the seven after it report only that their old pending rows can go). It
fails slack (above), electrical (scan_en reaches 16,356 scan-enable pins
without buffers, and 10 ports have no buffer), clocks (one clock pin at
80.9 ps against 60 ps at TT) and rtl (5,676 of 15,848 registers not proved,
with 467 and 351 registers unmatched by name). The run took 53 minutes.
runs/r14-routed.rst has the details and signoff/pending the reasons.

Closed: the specification, reference model, RTL of every unit at full size,
the block testbench with twelve runs, coverage and mutant checks, the
floorplan, grid, placement, clock tree (with the memories and port registers
clocked on the mean), global and detailed routing, extraction, hand-off
and GDS stages of the flow, the constraints of both modes
(`signoff run --early` passes on the placed database), and the project's own
checks of the reset state, power ratios, cell count and SLVT share, scan
shift and clock arrival.

Open: the sign-off of the routed block, the ECO stage (row eco), placed
timing at SS (runs/r09-rtl-pipelining.rst lists the paths), the cell count against the estimate, and RTL freeze. The power
ratios are estimates from the synthesised netlist. Every open item is listed
in [signoff/pending](signoff/pending) with its reason, and
[doc/design_review.rst](doc/design_review.rst) gives the status of every
review finding.

## Building and testing

The test command is

    make ci

It runs the reference model's tests, regenerates the bench vectors and
checks that they equal the committed ones, runs `signoff run signoff/sic.toml
--only lock,design,bench,coverage,mutants`, takes the design through
synthesis, floorplan, grid and global placement (failing on an unconstrained
endpoint, an unmatched constraint, an illegal macro or an unconnected
supply), holds the placement to the floorplan and scan targets, runs
`signoff run --early` on the placed database and runs the four-state reset
simulation.

From a clean checkout of commit 6fea66f with an empty home folder,
`make ci` passed in 30 minutes on 15 cores; the commits after it change only
documents.

`make signoff` rebuilds every result from a clean checkout to the GDS
(clock tree, global and detailed routing, extraction and ECO, hand-off views), runs the whole
`signoff run` and then the project's own checks (`check-floorplan`,
`check-cells`, `check-power`, `check-reset-x`, `check-scan` and
`check-clocks`). Each part runs even when an earlier one fails. At this size
detailed routing alone took 2 h 47 min on 10 threads (r14), and the whole
sign-off run 53 minutes.

Required tools, all on the path: `signoff` (the project's sign-off command),
`yosys` with `read_slang`, `openroad`, `verilator`, `iverilog` and `python3`
with `numpy` and `pytest`. The flow reads the ASAP7 platform in place from
`$FLOW_HOME/platforms/asap7`. `build/` holds every generated file and may be
a link to a cache folder.
