# Prizzi-SIC

Prizzi-SIC is the time-domain self-interference canceller of a subband
full-duplex handset modem. It models the uplink leakage into the paired
receiver from the transmit reference (coarse and fractional delay, a
memory-polynomial PA model fitted by an RLS engine to the observation path,
and a leakage FIR loaded by firmware) and subtracts the estimate from every
receive sample. The block is a flat hard macro on ASAP7 at 983.04 MHz with
four memory macros. The specification is in [doc/](doc/index.rst).

![placed block, cells coloured by unit](runs/layout.png)

The picture is the placed block of run r23: the standard cells coloured by
unit, the four memories on the west and south edges, and the port pins on
the west, north and east edges. Synthesis flattens the design, so only
registers, clock gates and macros keep their unit's name; every other cell
takes the unit of its nearest named neighbours in the netlist.
runs/congestion.png is r23's global-route usage after its repair (tracks
taken by wires and those removed by blockages and layer adjustments, so a
gcell without wires shows 30 to 40%), and runs/routed.png its routed wires
by layer.

## Release 1.1

Release 1.1 is commit da5dcd4, which records run r23. Its design,
flow and check files are those of commit 9bfa19f, and `make signoff` from a
clean checkout of 9bfa19f (run r23, 2 h 47 min on 15 cores) gives SIGNOFF
PASS for `sic` in both modes at every corner, with the project's own checks
passing in the same run. The commits after 9bfa19f empty signoff/pending and
change only records, documents and pictures. `signoff run signoff/sic.toml
--release` on r23's build, with the pending list empty and the record
compared, gives SIGNOFF PASS (28 checks).
The block is signed off. runs/r23-release.rst gives the verdict, the time of
each stage and the log's lines, and runs/signoff.csv the recorded figures.

Release 1.1 differs from release 1.0 (commit f265fa6, run r22,
runs/r22-release.rst) only in the clock tree's port stage: the port
registers sit on branches of their own, balanced to their clock's mean at
every corner, where release 1.0 fed them from taps up their own branches
and met the limit at SS with 1.5 ps to spare.

The RTL is frozen at commit ce19169. The die is 235.008 x 146.880 um
(aspect 1.600), the core 230.688 x 142.560 um, with standard cells on 52.2%
of the core's free area at the floorplan.

| Target | Specification | Measured | Run and commit |
|---|---|---|---|
| throughput, core cycles per receive sample | at most 16 | 16 | bench `workload`, r23, 9bfa19f |
| RLS update, cycles | at most 256 | 238 (224 off the cap) | same run |
| receive latency, cycles pin to pin | at most 4 | 4 | same run |
| line and branch coverage | 90% | 98.7% and 97.9% | r23, 9bfa19f |
| mutants caught | 85% and 70% | 29 of 30, 18 of 20 | r23, 9bfa19f |
| standard cells | 115,000 planned (first estimate 52,000) | 114,421 after synthesis; 129,726 in the final netlist | r23, 9bfa19f; `make check-cells` |
| setup and hold after the tree and repair (placement estimates) | margins 40 ps and 25 ps | SS setup +39.8 ps; hold +27.4/+27.0/+22.2 ps at SS/TT/FF | r23, 9bfa19f |
| setup and hold on the global routes after their repair | setup at least +10 ps, hold met, no overflow | SS setup +9.6 ps, 0.4 ps short; hold +20.4/+19.4/+8.9 ps; no overflow (24.4%) | r23, 9bfa19f |
| setup and hold at sign-off, both modes, three corners | not negative | setup +12.4 ps (func, SS); hold +28.4/+16.8/+7.4 ps at SS/TT/FF | r23, 9bfa19f |
| port registers from the clock mean | within 5% of the period (50.9 ps) | clk 22.2/21.8/20.3 ps at SS/TT/FF; aclk 4.7/2.6/2.7 ps | r23, 9bfa19f |
| slew at SS | at most 320 ps | none over (worst 311.9 ps) | r23, 9bfa19f |
| static IR drop per rail | at most 2% | VDD 1.23% (8.6 mV), VSS 1.45% (10.2 mV) | r23, 9bfa19f |
| SLVT share | at most 28% | 17.7% of 129,726 cells in the final netlist | `make check-cells`, r23 |
| idle power against full load | at most 15% | 12.2% (5.59 of 45.99 mW, TT, simulated on the final netlist with its parasitics) | `make check-power`, r23 |
| partial-load power against full load | at most 60% | 41.9% (19.26 mW) | same run |
| die area (locked goal) | 33,800 to 34,520 um² | 34,518 um² (235.008 x 146.880 um) | `signoff` goals, r23 |
| die aspect, west to east over height | 1.59 to 1.61 | 1.600 | `signoff` goals, r23 |
| starting utilisation | 52% | 52.2% (53% placed, 60% after the tree and hold repair) | r21 and r23 |

Closed: the specification with the planned size and its derivation, the
reference model, the RTL of every unit at full size and its freeze, the block
testbench (twelve runs, with each reset at its minimum length in every cycle
of a register transfer), coverage and mutant checks, the floorplan, grid,
placement, clock tree with the port registers on branches of their own,
hold and setup repair with margins after the tree and
on the global routes, global and detailed routing, extraction, an ECO that
keeps every wire, the sign-off of the block, the hand-off views and their
readback (`make views`, `make views-readback`: GDS, LEF, Liberty at SS and
FF, netlist, SPEF, SDC; integration notes in
[doc/integration.rst](doc/integration.rst)), the constraints of both modes,
and the project's own checks of the reset state, power ratios on the routed
netlist, cell count and SLVT share, scan shift and clock arrival.

Open: nothing in [signoff/pending](signoff/pending). Setup on the global
routes after their repair was +9.6 ps in r23, 0.4 ps short of the +10 ps
that the flow aims for before detailed routing; the routed block reached
+12.4 ps.
[doc/design_review.rst](doc/design_review.rst) gives the state of every
review finding; C5 (a single tone at s = 12 leaves the covariance's q at
about five times its floor) has no fix in this revision.

Weaknesses found and listed: from a random or all-ones start the RTL
simulation stops on an assertion before the first reset, since the flops
that enable the assertions are not reset (the netlists pass from such
starts); 7 of 49,965 equivalence points rest on 20,000 random cycles;
mutants 29, 90 and 103 survive (argued in doc/verification.rst); the hand-off
Liberty views are up to 46.7 ps optimistic on input setup and hold once the
parent applies 5% derates (doc/integration.rst). `duplicates` finds 130 pairs of repeated
lines, nearly all inside the frozen RTL (the units' pipeline shapes), which
stays as frozen; the bench and the four-state reset simulation declare the
same port hookup, which was kept apart so that the release commit's benches
are the ones its run used.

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

From a clean checkout of commit da5dcd4 with an empty home folder, `bash
.ci/run` (which calls `make ci`) passed in 17 minutes on 15 cores (16 for
9bfa19f, at low priority beside the first half hour of run r23).

`make signoff` rebuilds every result from a clean checkout to the GDS (clock
tree and its repair, global routing and the repair on its routes, detailed
routing, extraction and ECO, hand-off views), runs the whole `signoff run`,
reads the hand-off views back (`views-readback`) and then runs the project's
own checks (`check-floorplan`, `check-cells`, `check-power`,
`check-reset-x`, `check-scan` and `check-clocks`). Each part runs even when an
earlier one fails. In run r23 it took 2 h 47 min on 15 cores: the model,
bench and mutant checks 4 minutes, synthesis to placement 10, the tree, the
port branches and their repair 23, the global routes and their repair 11,
detailed routing 57 on 12 threads (40.0 GB at its peak, so nothing heavy
should run beside it), extraction, ECO and GDS 9, the sign-off run 20, the
views and their readback 9, and the own checks 23, most of it in
`check-power`.

Required tools, all on the path: `signoff` (the project's sign-off command),
`yosys` with `read_slang`, `openroad`, `verilator`, `iverilog` and `python3`
with `numpy` and `pytest`. The flow reads the ASAP7 platform in place from
`$FLOW_HOME/platforms/asap7`. `build/` holds every generated file and may be
a link to a cache folder.
