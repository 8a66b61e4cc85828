# Prizzi-SIC

Prizzi-SIC is the time-domain self-interference canceller of a subband
full-duplex handset modem. It models the uplink leakage into the paired
receiver from the transmit reference (coarse and fractional delay, a
memory-polynomial PA model fitted by an RLS engine to the observation path,
and a leakage FIR loaded by firmware) and subtracts the estimate from every
receive sample. The block is a flat hard macro on ASAP7 at 983.04 MHz with
four memory macros. The specification is in [doc/](doc/index.rst).

![placed layout](runs/layout.png)

The picture is the placed block of run r05 (netlist of commit 02b3643): the two rings at
the west edge, the covariance banks on the south edge, the M8/M9 mesh over
the core.

## Status

The block is not signed off. The RTL is complete at full size and passes its
testbench, its mutant check and the model's tests; the layout has reached
placement only, and misses the clock there by more than a period.

| Target | Specification | Measured | Run and commit |
|---|---|---|---|
| throughput, core cycles per receive sample | at most 16 | 16 | bench `workload`, `signoff run --only bench`, 0814dcb |
| RLS update, cycles | at most 256 | 238 (224 off the cap) | same run |
| receive latency, cycles pin to pin | at most 4 | 4 | same run |
| mutants caught | 85% and 70% | 28 of 30, 19 of 20 | `--only mutants`, f1d97d2 |
| standard cells | about 52,000 | 112,882 after synthesis | r07, 897c00f |
| setup slack at SS after placement | about -50 ps or better | -1133 ps | r07, 897c00f |
| hold slack at FF after placement | not negative | -11 ps | r07, 897c00f |
| SLVT share | at most 28% | 11.4% after synthesis | r05, 02b3643 |
| idle power against full load | at most 15% | 5.1% (estimate, synthesised netlist) | `make check-power`, 1be807a RTL before the reset change |
| partial-load power against full load | at most 60% | 51.8% (estimate, same run) | same run |
| die aspect, west to east over height | 1.59 to 1.61 | 1.600 | r07 floorplan |
| starting utilisation | 52% | 52.0% | r07 floorplan |

Closed: the specification, reference model, RTL of every unit at full size,
the block testbench with eleven runs (`signoff run --only lock,design,bench`
passes), the mutant check, the floorplan, grid and placement flow, the
constraints of both modes (`signoff run --early` passes on the placed
database), and the project's own checks of the reset state, power ratios,
cell count and SLVT share.

Open, with figures in [signoff/pending](signoff/pending) and
[runs/](runs/runs.csv): placed timing (long paths per unit are listed in
`runs/`), the cell count against the estimate, clock trees, routing, GDS,
the whole sign-off run, gate-level simulation, the scan shift simulation and
the skew report. [doc/design_review.rst](doc/design_review.rst) gives the
status of every review finding.

## Building and testing

The test command is

    make ci

It runs the reference model's tests, regenerates the bench vectors and
checks that they equal the committed ones, runs `signoff run signoff/sic.toml
--only lock,design,bench,mutants`, takes the design through synthesis,
floorplan, grid and global placement (failing on an unconstrained endpoint,
an unmatched constraint, an illegal macro or an unconnected supply), holds
the placement to the floorplan and scan targets, runs `signoff run --early` on
the placed database and runs the four-state reset simulation. From a clean
checkout of commit 897c00f it passed in 44 minutes on 15 cores.

Required tools, all on the path: `signoff` (the project's sign-off command),
`yosys` with `read_slang`, `openroad`, `verilator`, `iverilog` and `python3`
with `numpy` and `pytest`. The flow reads the ASAP7 platform in place from
`$FLOW_HOME/platforms/asap7`. `build/` holds every generated file and may be
a link to a cache folder.
