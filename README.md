# Prizzi-SIC

Prizzi-SIC is the time-domain self-interference canceller of a subband
full-duplex handset modem. It models the uplink leakage into the paired
receiver from the transmit reference (coarse and fractional delay, a
memory-polynomial PA model fitted by an RLS engine to the observation path,
and a leakage FIR loaded by firmware) and subtracts the estimate from every
receive sample. The block is a flat hard macro on ASAP7 at 983.04 MHz with
four memory macros. The specification is in [doc/](doc/index.rst).

![placed block, cells coloured by unit](runs/layout.png)

The picture is the placed block of run r24: the standard cells coloured by
unit, the four memories on the west and south edges, and the port pins on
the west, north and east edges. Synthesis flattens the design, so only
registers, clock gates and macros keep their unit's name; every other cell
takes the unit of its nearest named neighbours in the netlist.
runs/congestion.png is r24's global-route usage before the repair on the
global routes (tracks taken by wires and those removed by blockages and
layer adjustments, so a gcell without wires shows 30 to 40%), and
runs/routed.png its routed wires by layer.

## Release 1.3

Release 1.3 is commit 86c0f3a. `make signoff SIGNOFF_ARGS=--release` from a
clean checkout of 86c0f3a with an empty home folder (run r26, 3 h 51 min on
15 cores) gives SIGNOFF PASS for `sic` in both modes at every corner under
the release bars, with the locked limits and the record compared, and every
own check passes in the same run: `views-readback` and `views-faults`
included. The block is signed off. runs/r26-release.rst gives the verdict,
the time of each stage and the log's lines. The commits after 86c0f3a are
named under "After release 1.3".

Release 1.3 has the design, flow and constraints of releases 1.1 and 1.2
and the hand-off of release 1.2 with a stricter check. The timing views are
measured on the routed netlist with its parasitics and the block's derates,
by mode (functional and scan shift) and corner (SS and FF), with a late view
for setup and an early view for hold. Each arc is a table over the
transitions at the pins and the output load, and the views carry pin
limits, supply pins, the outline's area, each input's capacitance as a
range (whose lower end OpenSTA uses for early paths) and the skew that the
parent may leave between the `clk` and `aclk` pins. doc/integration.rst
gives the parent's rules. `make views-readback` judges every arc and every
input's capacitance against the netlist (pins and extracted wire, 0.05 fF
either way), and times the worst of every path between the two clocks'
registers with `aclk` moved by each allowance. `make views-faults`, a part
of `make signoff`, puts four faults into copies of the views (a view written
without derates, a hold table lowered by 5 ps, an allowance widened by
10 ps, an input's capacitance halved) and requires the readback to fail on
each. The view sessions run two at a time.

### After release 1.3

Commit c3ac4d2 gives the power check's gate-level testbench build a time
limit of its own (60 minutes, against 30 for each simulation) and four
compile jobs: in r26 the build took 1,744 s of its 1,800 s beside the
sign-off run and two view sessions, and in r25 it was stopped at that limit
beside four. Run alone on r26's final netlist, the check passed with the new
settings and gave the run's figures (see runs/r26-release.rst). No whole
`make signoff` of that commit has run, so it is not a release. The other
commits after 86c0f3a change only records and documents.

### Earlier releases

Each release is named by a commit. Release 1.2 is commit 308f68d (run r24,
runs/r24-release.rst): it brought the hand-off views above, judged without
the input capacitances and with the skew part reading the 200 worst
endpoints. Commit a8df18a added the stricter readback; its run r25 gave
SIGNOFF PASS and passed the readback and the faults, but the power check's
testbench build was stopped at its 30-minute limit beside four view
sessions, so it is not a release (runs/r25-release.rst). Release 1.1 is
commit da5dcd4 (design files of 9bfa19f, run r23, runs/r23-release.rst),
and release 1.0 is commit f265fa6 (run r22, runs/r22-release.rst). Release
1.1 differs from release 1.0 only in the clock tree's port stage, which
gives the port registers branches of their own. No release has a tag in
this repository.

### Repeatability

Two runs of one commit at the same thread counts do not give the same
layout. scripts/compare_builds.sh compares the stamp and the output of each
stage in two build folders. Synthesis, floorplan and grid were byte for byte
the same in r22 to r26. Placement gave one of two databases, which
differ only in the orientation of one cell (`_141997_`, an `OA22x2`, R180 or
MX at the same site), and the clock tree stage gave the same database from
either. The port stage repeated exactly from equal input. The repair after
the tree did not: from r23's port stage, a second run and r24 each gave a
database of their own, again differing only in orientations (`_141997_`, and
a column of six clock delay buffers, `delaybuf_143_clk` to
`delaybuf_148_clk`, flipped as a group). The detailed placer's mirroring pass
(`optimize_mirroring`) left the same wire length in each run (527,796 um
after the tree's repair, to 0.1 um), so the cells that differ are ones whose
flip leaves it unchanged, and the pass settles such ties differently from
run to run. A
flipped cell moves its pins, so the parasitics estimated from there on
differ, the repairs choose other cells, and every later stage differs. The
cause inside the placer was not traced. Timing after the tree's repair and
on the global routes agreed with r23's to 0.1 ps, and the routed figures of
r24 differ from r23's as the table in runs/r24-release.rst shows. Runs
r25 and r26 went the same way: placement gave r23's database, the tree and
port stages gave r24's, and the repair after the tree gave a database of
its own each time; the routed setup at SS was +21.8 and +21.4 ps, against
+10.2 in r24 (runs/r26-release.rst).

The RTL is frozen at commit ce19169, with one change since: commit b3371e7
holds tap writes off during a commit at 32 taps and stops elaboration
outside 12 to 32 taps (design review row L1). The synthesis netlist at 12
taps is byte for byte that of release 1.3. The die is 235.008 x 146.880 um
(aspect 1.600), the core 230.688 x 142.560 um, with standard cells on 52.2%
of the core's free area at the floorplan.

| Target | Specification | Measured | Run and commit |
|---|---|---|---|
| throughput, core cycles per receive sample | at most 16 | 16 | bench `workload`, r26, 86c0f3a |
| RLS update, cycles | at most 256 | 238 (224 off the cap) | same run |
| receive latency, cycles pin to pin | at most 4 | 4 | same run |
| line and branch coverage | 90% | 98.7% and 97.9% | r26, 86c0f3a |
| mutants caught | 85% and 70% | 29 of 30, 18 of 20 | r26, 86c0f3a |
| standard cells | 115,000 planned (first estimate 52,000) | 114,421 after synthesis; 129,726 in the final netlist | r26, 86c0f3a; `make check-cells` |
| setup and hold after the tree and repair (placement estimates) | margins 40 ps and 25 ps | SS setup +39.8 ps; hold +27.4/+27.0/+22.2 ps at SS/TT/FF | r26, 86c0f3a |
| setup and hold on the global routes after their repair | setup at least +10 ps, hold met, no overflow | SS setup +9.4 ps, 0.6 ps short; hold +20.3/+19.4/+8.9 ps; no overflow | r26, 86c0f3a |
| setup and hold at sign-off, both modes, three corners | not negative | setup +21.4 ps (func, SS); hold +28.0/+16.7/+7.3 ps at SS/TT/FF | r26, 86c0f3a |
| port registers from the clock mean | within 5% of the period (50.9 ps) | clk 23.0/22.2/20.8 ps at SS/TT/FF; aclk 5.0/2.5/2.9 ps | r26, 86c0f3a |
| slew at SS | at most 320 ps | none over (worst 313.2 ps) | r26, 86c0f3a |
| static IR drop per rail | at most 2% | VDD 1.23% (8.6 mV), VSS 1.45% (10.2 mV) | r26, 86c0f3a |
| SLVT share | at most 28% | 17.7% of 129,726 cells in the final netlist | `make check-cells`, r26 |
| idle power against full load | at most 15% | 12.2% (5.59 of 45.99 mW, TT, simulated on the final netlist with its parasitics) | `make check-power`, r26 |
| partial-load power against full load | at most 60% | 41.9% (19.26 mW) | same run |
| die area (locked goal) | 33,800 to 34,520 um² | 34,518 um² (235.008 x 146.880 um) | `signoff` goals, r26 |
| die aspect, west to east over height | 1.59 to 1.61 | 1.600 | `signoff` goals, r26 |
| starting utilisation | 52% | 52.2% (53% placed, 60% after the tree and hold repair) | r21 and r23 |
| hand-off timing views against the netlist | within 2.0 ps optimistic and 5.0 ps pessimistic | optimistic by at most 0.10 ps on setup and hold, 0.90 ps on arrivals and 1.73 ps on output transitions; pessimistic by at most 1.73 ps; `aclk` within 17.2 ps late and 29.2 ps early of `clk` (FF; 30.5 and 74.7 ps at SS) leaves every path between the clocks with slack | `make views-readback`, r26, 86c0f3a |
| hand-off views' input capacitance against the netlist's nets | within 0.05 fF | equal to the 0.001 fF that the views give, 185 inputs at both ends of their ranges, both modes and corners | `make views-readback`, r26, 86c0f3a |

Closed: the specification with the planned size and its derivation, the
reference model, the RTL of every unit at full size and its freeze, the block
testbench (twelve runs, with each reset at its minimum length in every cycle
of a register transfer), coverage and mutant checks, the floorplan, grid,
placement, clock tree with the port registers on branches of their own,
hold and setup repair with margins after the tree and on the global routes,
global and detailed routing, extraction, an ECO that keeps every wire, the
sign-off of the block, the hand-off views and their readback (`make views`,
`make views-readback`: GDS, LEF, Liberty by mode and corner with early and
late arcs, netlist, SPEF, SDC; integration notes with the parent's rules and
the `clk` to `aclk` skew allowance in
[doc/integration.rst](doc/integration.rst)), the constraints of both modes,
and the project's own checks of the reset state, power ratios on the routed
netlist, cell count and SLVT share, scan shift and clock arrival.

Open: nothing in [signoff/pending](signoff/pending). The power check's new
build limit (after release 1.3) has had no whole `make signoff`. Setup on
the global routes after their repair was +9.4 ps in r25 and r26 (+9.6 ps in
r23 and r24), 0.6 ps short of the +10 ps that the flow aims for before
detailed routing; the routed block reached +21.4 ps in r26 (r24: +10.2 ps).
Two runs of one commit do not give the same layout (see
"Repeatability"). [doc/design_review.rst](doc/design_review.rst) gives the
state of every review finding; C5 (a single tone at s = 12 leaves the
covariance's q at about five times its floor) has no fix in this revision.

Weaknesses found and listed: from a random or all-ones start the RTL
simulation stops on an assertion before the first reset, since the flops
that enable the assertions are not reset (the netlists pass from such
starts); 7 of 49,965 equivalence points rest on 20,000 random cycles;
mutants 29, 90 and 103 survive (argued in doc/verification.rst). The timing
views are judged at five points of their tables, and between grid points the
output transitions are up to 1.73 ps (r26) from the netlist's at the inner point;
OpenSTA's handling of clock gates in shift and of output loads on nets with
parasitics is worked round in the views and the readback
(doc/integration.rst, "Readback"). `duplicates` finds the RTL's repeated
pipeline shapes, which stay as frozen, the port hookup that the bench and the
four-state reset simulation both declare, and the shift-mode scan-enable
setting and the kit's library list, which the view generator and the
readback each keep, so that the check does not run the generator's code.

## Building and testing

The test command is

    make ci

It checks that the tools are on the path and installs `numpy` and `pytest`
where `python3` lacks them (`make tools`), runs the reference model's tests,
regenerates the bench vectors and checks that they equal the committed ones,
runs `signoff run signoff/sic.toml --only
lock,design,bench,coverage,mutants`, checks that elaboration stops at 11 and
33 taps and not at 12 or 32 (`make check-taps-range`), runs the bench at 32
taps (`make bench-taps32`), takes the design through synthesis,
floorplan, grid and global placement (failing on an unconstrained endpoint,
an unmatched constraint, an illegal macro or an unconnected supply), holds
the placement to the floorplan and scan targets, runs `signoff run --early`
on the placed database and runs the four-state reset simulation.

From a clean checkout of commit 86c0f3a with an empty home folder, `bash
.ci/run` (which calls `make ci`) passed in 24 minutes on 15 cores, at low
priority beside the first half hour of run r26, and from a clean checkout
of df48108 in 21 minutes on the idle machine.

`make signoff` rebuilds every result from a clean checkout and needs nothing
installed beyond the tools below, since it starts with `make tools`. It runs
the model, bench and mutant checks, the range check, the case files and
benches of 16 and 32 taps (`make cases-lengths-check bench-lengths`), builds the layout to the GDS (clock tree
and its repair, global routing and the repair on its routes, detailed
routing, extraction and ECO), and then runs side by side, three at a time,
the whole `signoff run`, the hand-off views with their readback
(`views-readback`), the faults put into copies of the views
(`views-noderate`, then `views-faults` once the readback has ended) and the
project's own checks (`check-floorplan`, `check-cells`, `check-power`,
`check-reset-x`, `check-scan` and `check-clocks`), each with its log in
`signoff-parts/` of the build folder.
Each part runs even when an earlier one fails, and the target fails if any
did. In run r26 it took 3 h 51 min on 15 cores: the tools, model, bench
and mutant checks 6 minutes, synthesis to placement 15, the tree, the port
branches and their repair 33, the global routes and their repair 16,
detailed routing 82 on 12 threads (40.1 GB at its peak, so nothing heavy
should run beside it), extraction, ECO and GDS 13, and the checks side by
side 66: the views two sessions at a time (29 to 30 minutes for the first
two, 21 for the other two) and their readback 60, the sign-off run 29, the
power check 41 (its testbench build 29), the view without derates 18 and the
faults 6. In run r25 the views ran four sessions at a time and the power
check's build beside them was stopped at its limit.

`make views-faults` puts four faults into copies of the views (a view
written without derates, a hold table lowered by 5 ps, an allowance widened
by 10 ps, an input's capacitance halved) and requires the readback to fail
on each. It builds the func SS view without derates that the first fault
needs (`make views-noderate`, in `views-noderate/` of the build folder), and
`make signoff` runs it once the readback has passed or failed.

Required tools, all on the path: `signoff` (the project's sign-off command),
`yosys` with `read_slang`, `openroad`, `sta`, `verilator`, `iverilog`,
`klayout` and `python3` (with `pip`, from which `make tools` takes `numpy`
and `pytest`). The flow reads the ASAP7 platform in place from
`$FLOW_HOME/platforms/asap7`. `build/` holds every generated file and may be
a link to a cache folder.
