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

## Release 1.2

Release 1.2 is commit 308f68d. `make signoff
SIGNOFF_ARGS=--release` from a clean checkout of 308f68d with an empty home
folder (run r24, 3 h 26 min on 15 cores) gives SIGNOFF PASS for `sic` in both
modes at every corner under the release bars, with the locked limits and
the record compared, and every own check passes in the same run,
`views-readback` with its new judgements included. The commits after
308f68d change only records and documents. The block is signed off.
runs/r24-release.rst gives the verdict, the time of each stage and the log's
lines.

Release 1.2 has the design, flow and constraints of release 1.1 and a new
hand-off. The timing views are measured on the routed netlist with its
parasitics and the block's derates, by mode (functional and scan shift) and corner (SS and FF),
with a late view for setup and an early view for hold. Each arc is a table
over the transitions at the pins and the output load, and the views carry
pin limits, supply pins, the outline's area and the skew that the parent may
leave between the `clk` and `aclk` pins. doc/integration.rst gives the
parent's rules, and `make views-readback` judges every arc against the
netlist. `make signoff` now installs the model's Python packages itself
(`make tools`) and runs the checks of the routed block side by side.

### After release 1.2

Commit a8df18a strengthens the readback and the views without touching the
design, the flow up to the final database or the constraints: the readback
also compares every input's capacitance with the netlist's net (pins and
wire, 0.05 fF either way), its skew part times the worst of every path
between the two clocks' registers instead of looking through the 200 worst
paths, the views give each input's capacitance as a range, whose lower end
OpenSTA uses for early paths, and `make views-faults` (now a part of `make
signoff`) puts a fourth fault, a halved input capacitance, into the views.
Run r25, `make signoff SIGNOFF_ARGS=--release` from a clean checkout of
a8df18a, gave SIGNOFF PASS with 29 checks (lock and record compared), and
`views-readback`, `views-faults` and every own check but one passed; the
power check's gate-level testbench was stopped at its 30-minute build limit,
because that commit ran four view sessions at a time beside it. `make
signoff` therefore failed (exit status 2 after 4 h 21 min), and a8df18a is
not a release. Run alone on r25's build afterwards, the power check passed
(idle 12.2% and partial load 41.9% of full load, as in r24), outside `make
signoff`. Commit 3e0bbc8 runs
the view sessions two at a time and makes the views' stamps by a static
pattern rule, since with a plain pattern rule make remade every view on each
call (r25's fault part rebuilt all eight, byte for byte equal to those
judged). No whole `make signoff` of it has run yet, so the next release
waits for one.

Earlier releases, each named by the commit that records its run: release
1.1 is commit da5dcd4 (design files of 9bfa19f, run r23,
runs/r23-release.rst), and release 1.0 is commit f265fa6 (run r22,
runs/r22-release.rst). Release 1.1 differs from release 1.0 only in the
clock tree's port stage, which gives the port registers branches of their
own. No release has a tag in this repository.

### Repeatability

Two runs of one commit at the same thread counts do not give the same
layout. scripts/compare_builds.sh compares the stamp and the output of each
stage in two build folders. Synthesis, floorplan and grid were byte for byte
the same in r22, r23 and r24. Placement gave one of two databases, which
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
r24 differ from r23's as the table in runs/r24-release.rst shows.

The RTL is frozen at commit ce19169. The die is 235.008 x 146.880 um
(aspect 1.600), the core 230.688 x 142.560 um, with standard cells on 52.2%
of the core's free area at the floorplan.

| Target | Specification | Measured | Run and commit |
|---|---|---|---|
| throughput, core cycles per receive sample | at most 16 | 16 | bench `workload`, r24, 308f68d |
| RLS update, cycles | at most 256 | 238 (224 off the cap) | same run |
| receive latency, cycles pin to pin | at most 4 | 4 | same run |
| line and branch coverage | 90% | 98.7% and 97.9% | r24, 308f68d |
| mutants caught | 85% and 70% | 29 of 30, 18 of 20 | r24, 308f68d |
| standard cells | 115,000 planned (first estimate 52,000) | 114,421 after synthesis; 129,726 in the final netlist | r24, 308f68d; `make check-cells` |
| setup and hold after the tree and repair (placement estimates) | margins 40 ps and 25 ps | SS setup +39.8 ps; hold +27.4/+27.0/+22.2 ps at SS/TT/FF | r24, 308f68d |
| setup and hold on the global routes after their repair | setup at least +10 ps, hold met, no overflow | SS setup +9.6 ps, 0.4 ps short; hold +20.4/+19.4/+8.9 ps; no overflow | r24, 308f68d |
| setup and hold at sign-off, both modes, three corners | not negative | setup +10.2 ps (func, SS); hold +27.4/+16.2/+7.0 ps at SS/TT/FF | r24, 308f68d |
| port registers from the clock mean | within 5% of the period (50.9 ps) | clk 22.2/21.6/20.1 ps at SS/TT/FF; aclk 4.8/2.6/2.8 ps | r24, 308f68d |
| slew at SS | at most 320 ps | none over (worst 311.2 ps) | r24, 308f68d |
| static IR drop per rail | at most 2% | VDD 1.23% (8.6 mV), VSS 1.45% (10.2 mV) | r24, 308f68d |
| SLVT share | at most 28% | 17.7% of 129,726 cells in the final netlist | `make check-cells`, r24 |
| idle power against full load | at most 15% | 12.2% (5.59 of 45.99 mW, TT, simulated on the final netlist with its parasitics) | `make check-power`, r24 |
| partial-load power against full load | at most 60% | 41.9% (19.26 mW) | same run |
| die area (locked goal) | 33,800 to 34,520 um² | 34,518 um² (235.008 x 146.880 um) | `signoff` goals, r24 |
| die aspect, west to east over height | 1.59 to 1.61 | 1.600 | `signoff` goals, r24 |
| starting utilisation | 52% | 52.2% (53% placed, 60% after the tree and hold repair) | r21 and r23 |
| hand-off timing views against the netlist | within 2.0 ps optimistic and 5.0 ps pessimistic | optimistic by at most 0.10 ps on setup and hold, 0.91 ps on arrivals and 1.74 ps on output transitions; pessimistic by at most 1.73 ps; `aclk` within 16.5 ps late and 29.9 ps early of `clk` leaves every path between the clocks with slack | `make views-readback`, r24 |
| hand-off views' input capacitance against the netlist's nets | within 0.05 fF | equal to the 0.001 fF that the views give, 185 inputs at both ends of their ranges, both modes and corners | `make views-readback`, r25, a8df18a |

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

Open: nothing in [signoff/pending](signoff/pending). The readback of
commit a8df18a and later (input capacitances, every path between the
clocks, a fourth fault) is not yet in a release: its run r25 failed `make
signoff` on the power check's time-out (see "After release 1.2"). Setup on the global
routes after their repair was +9.6 ps in r23 and r24, 0.4 ps short of the
+10 ps that the flow aims for before detailed routing; the routed block
reached +10.2 ps (r23: +12.4 ps). Two runs of one commit do not give the same layout (see
"Repeatability"). [doc/design_review.rst](doc/design_review.rst) gives the
state of every review finding; C5 (a single tone at s = 12 leaves the
covariance's q at about five times its floor) has no fix in this revision.

Weaknesses found and listed: from a random or all-ones start the RTL
simulation stops on an assertion before the first reset, since the flops
that enable the assertions are not reset (the netlists pass from such
starts); 7 of 49,965 equivalence points rest on 20,000 random cycles;
mutants 29, 90 and 103 survive (argued in doc/verification.rst). The timing
views are judged at five points of their tables, and between grid points the
output transitions are up to 1.74 ps from the netlist's at the inner point;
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
lock,design,bench,coverage,mutants`, takes the design through synthesis,
floorplan, grid and global placement (failing on an unconstrained endpoint,
an unmatched constraint, an illegal macro or an unconnected supply), holds
the placement to the floorplan and scan targets, runs `signoff run --early`
on the placed database and runs the four-state reset simulation.

From a clean checkout of commit 308f68d with an empty home folder, `bash
.ci/run` (which calls `make ci`) passed in 24 minutes on 15 cores, at low
priority beside the first half hour of run r24 (17 minutes for da5dcd4 on
the idle machine).

`make signoff` rebuilds every result from a clean checkout and needs nothing
installed beyond the tools below, since it starts with `make tools`. It runs
the model, bench and mutant checks, builds the layout to the GDS (clock tree
and its repair, global routing and the repair on its routes, detailed
routing, extraction and ECO), and then runs side by side, three at a time,
the whole `signoff run`, the hand-off views with their readback
(`views-readback`), the faults put into copies of the views
(`views-noderate`, then `views-faults` once the readback has ended) and the
project's own checks (`check-floorplan`, `check-cells`, `check-power`,
`check-reset-x`, `check-scan` and `check-clocks`), each with its log in
`signoff-parts/` of the build folder.
Each part runs even when an earlier one fails, and the target fails if any
did. In run r24 it took 3 h 26 min on 15 cores: the tools, model, bench
and mutant checks 7 minutes, synthesis to placement 11, the tree, the port
branches and their repair 32, the global routes and their repair 16,
detailed routing 70 on 12 threads (39.8 GB at its peak, so nothing heavy
should run beside it), extraction, ECO and GDS 13, and the checks side by
side 58, of which the views and their readback took all 58 (four sessions of
17 to 21 minutes and the readback), the sign-off run 27 and the own checks
38. In run r25 (commit a8df18a) the views ran four sessions at a time, 31
to 32 minutes each, and the power check's testbench build beside them was
stopped at its limit (see "After release 1.2"); later commits run two at a
time.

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
