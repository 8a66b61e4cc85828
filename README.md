# Prizzi-SIC

Prizzi-SIC is the time-domain self-interference canceller of a subband
full-duplex handset modem. It models the uplink leakage into the paired
receiver from the transmit reference (coarse and fractional delay, a
memory-polynomial PA model fitted by an RLS engine to the observation path,
and a leakage FIR loaded by firmware) and subtracts the estimate from every
receive sample. The block is a flat hard macro on ASAP7 at 983.04 MHz with
four memory macros; the specification is in [doc/](doc/index.rst).

![placed layout](runs/layout.png)

## Status

Figures below name the run that made them and the commit of the design.

| Target | Specification | Measured | Run |
|---|---|---|---|
| throughput, core cycles per receive sample | at most 16 | 16 | bench `workload`, signoff `--only bench`, commit cf2b2c9 |
| RLS update, cycles | at most 256 | 238 | bench `workload`, same run |
| receive latency, cycles pin to pin | at most 4 | 4 | bench `workload`, same run |
| standard cells | about 52,000 | 146,524 at 16 taps, 145,154 instances at 12 | first synthesis, runs/ |

What is closed and what is open is listed in [signoff/pending](signoff/pending)
and in the sections below.

## Building and testing

The test command is

    make ci

It runs the reference model's tests, regenerates the bench vectors and
checks that they equal the committed ones, runs `signoff run signoff/sic.toml
--only lock,design,bench,mutants`, takes the design through synthesis,
floorplan, grid and global placement, runs `signoff run --early` on the
placed database and holds the placement to the floorplan and scan targets.

Required tools, all on the path: `signoff` (the project's sign-off command),
`yosys` with `read_slang`, `openroad`, `verilator`, `iverilog`, and `python3`
with `numpy` and `pytest`. The flow reads the ASAP7 platform in place from
`$FLOW_HOME/platforms/asap7`.
