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

## Release 1.4

Release 1.4 is commit a291608. `make signoff SIGNOFF_ARGS=--release` from a
clean checkout of a291608 with an empty home folder (run r27, 3 h 41 min on
15 cores) gives SIGNOFF PASS for `sic` in both modes at every corner under
the release bars, with the locked limits and the record compared, and every
own check passes in the same run, `views-readback` and `views-faults`
included. The block is signed off at 12 taps. runs/r27-release.rst gives the
verdict, the time of each stage and the log's lines. The commits after
a291608 are named under "After release 1.4".

Release 1.4 corrects a fault that only a leakage FIR of 32 taps shows
(design review row L1): the front end compared the tap index at 5 bits, so
at 32 taps a tap write was not held off during a commit and could join it.
The compare is now 6 bits wide, and elaboration stops for a length outside
12 to 32 (`make check-taps-range`). The synthesis netlist at 12 taps is byte
for byte that of release 1.3, and the flow, constraints and hand-off are
release 1.3's. The rebuilt layout equals r26's up to the repair after the
clock tree, which settles mirroring ties differently in every run (see
"Repeatability"), and its sign-off figures are within 2 ps of r26's. The testbench now also runs
at 16 and 32 taps through `signoff run` (`make bench-lengths`; 32 taps in
`make ci`), with a directed case, `tap_holdoff`, that fails on release 1.3's
RTL at 32 taps and passes with the fix (runs/r27-tap-holdoff.rst). It is
also the first whole `make signoff` with the power check's own build limit
(commit c3ac4d2).

The hand-off views are measured on the routed netlist with its parasitics
and the block's derates, by mode (functional and scan shift) and corner (SS
and FF), with a late view for setup and an early view for hold. Each arc is
a table over the transitions at the pins and the output load, and the views
carry pin limits, supply pins, the outline's area, each input's capacitance
as a range (whose lower end OpenSTA uses for early paths) and the skew that
the parent may leave between the `clk` and `aclk` pins. doc/integration.rst
gives the parent's rules. `make views-readback` judges every arc and every
input's capacitance against the netlist (pins and extracted wire, 0.05 fF
either way), and times the worst of every path between the two clocks'
registers with `aclk` moved by each allowance. `make views-faults`, a part
of `make signoff`, puts four faults into copies of the views (a view written
without derates, a hold table lowered by 5 ps, an allowance widened by
10 ps, an input's capacitance halved) and requires the readback to fail on
each. The view sessions run two at a time.

### After release 1.4

Commits 73d1bb2, 2eb3bc3 and c9ffd6d correct the RLS engine's covariance cap
(design review row K1). Release 1.4 decided one cap for the whole matrix
from its largest entry, so a basis term held at zero put nearly every update
at the cap, where nothing was divided by λ, and the excited directions lost
their exponential weighting. Each row now has a cap of its own at δ/2, the
division by λ is held in a matrix scale g, and directional forgetting acts
only with every row at the cap, where the update is release 1.4's at-cap
update (doc/rls.rst, "Update arithmetic" and "Choice of the cap"). Every
update takes 238 cycles. The model's new tests hold the engine to
floating-point exponentially weighted RLS within 1.25 times its coefficient
error plus 0.002 at s = 4, 8 and 12 and δ = 2^8 and 2^12, and fail on
release 1.4's model (runs/r28-model.rst). The bench has a directed case,
`cap_rows`, with rows at and below the cap and mixed entries at 12, 16 and
32 taps, bit-exact, which fails on release 1.4's RTL (runs/r28-bench.rst).
The change was reviewed before the RTL was built (rows K2 to K12). It adds
2,829 cells (117,250 after synthesis at 12 taps, 2.0% over the plan; run
r28-sizes).

`make signoff SIGNOFF_ARGS=--release` of c9ffd6d (run r28) failed, so c9ffd6d
is not a release (runs/r28-release.rst). The floorplan had sized the die
from the grown cell area past the locked die-area goal, one scan input was
2.3 ps short of hold on the extracted wires, the record still held
release 1.4's figures, and the views' readback found one output transition
2.46 ps optimistic at the inner point of its table. Commit 674b7b7 holds the
outline at release 1.4's (starting utilisation 53.0%) and lets the ECO give
the driver of an endpoint short of hold a slower flavour, which keeps every
wire, and commits 3a7bd1c and ece7a4f add a load point at 25 fF to the
views' output tables (with a data transition point at 50 ps, since the
views' sweep steps the two indexes together; with them the readback of
r28's layout passes, at 1.83 ps). Everything else passed in r28,
with setup +23.7 ps at SS. A sign-off run of 674b7b7 from a clean checkout
with the record written (run r29, runs/r29-record.rst) then gave SIGNOFF PASS
with 28 checks: setup +21.9 ps and hold +3.9/+5.9/+6.3 ps at SS/TT/FF, the
die at 34,518 um², 132,892 cells in the final netlist. Its record is in
runs/signoff.csv since commit 3bc01a3. The release run of ece7a4f (r30,
`make signoff SIGNOFF_ARGS=--release` from a clean checkout) had started
when this was written, and its result is not recorded here. Release 1.5 has
not been signed off yet.

Commit 7f9d64e adds `make sizes`, which synthesizes the design at 12, 16 and
32 taps and gives the cells per unit, the size check and the SS setup slack
of each synthesized netlist (the specification's "Size" section, now from
run r28-sizes). Commit c138b5d adds `make power-breakdown` and
doc/power.rst, a breakdown of release 1.3's full-load power by unit and kind
with the levers that it points to (run r27-power). Neither target is part
of `make ci` or `make signoff`.

### Earlier releases

Each release is named by a commit. Release 1.3 is commit 86c0f3a (run r26,
runs/r26-release.rst): it brought the stricter readback of the views, with
the input capacitances and the exact skew part. Release 1.2 is commit 308f68d (run r24,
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
the same in r22 to r27 (r27's RTL differs from r26's only at 32 taps). Placement gave one of two databases, which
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
r25 to r27 went the same way: placement gave r23's database, the tree and
port stages gave r24's, and the repair after the tree gave a database of
its own each time; the routed setup at SS was +21.8, +21.4 and +21.6 ps,
against +10.2 in r24 (runs/r27-release.rst).

The RTL was frozen at commit ce19169. Two changes followed, each for a
finding: commit b3371e7 holds tap writes off during a commit at 32 taps and
stops elaboration outside 12 to 32 taps (design review row L1, release 1.4),
and commit c9ffd6d gives the RLS engine a covariance cap for each row (row
K1, after release 1.4). The die is 235.008 x 146.880 um (aspect 1.600), the
core 230.688 x 142.560 um, with standard cells on 52.2% of the core's free
area at the floorplan in release 1.4 and 53.0% with the RTL of c9ffd6d.

The table gives release 1.4's figures (run r27, commit a291608).

| Target | Specification | Measured | Run and commit |
|---|---|---|---|
| throughput, core cycles per receive sample | at most 16 | 16 | bench `workload`, r27, a291608 |
| RLS update, cycles | at most 256 | 238 (224 off the cap) | same run |
| receive latency, cycles pin to pin | at most 4 | 4 | same run |
| line and branch coverage | 90% | 98.7% and 97.9% | r27, a291608 |
| mutants caught | 85% and 70% | 29 of 30, 18 of 20 | r27, a291608 |
| standard cells | 115,000 planned (first estimate 52,000) | 114,421 after synthesis; 129,726 in the final netlist | r27, a291608; `make check-cells` |
| leakage FIR length | 12 to 32 taps | benches pass at 12, 16 and 32 taps; elaboration stops at 11 and 33; 119,637 and 136,788 cells after synthesis at 16 and 32 taps | r27, a291608; r27-sizes |
| setup and hold after the tree and repair (placement estimates) | margins 40 ps and 25 ps | SS setup +39.8 ps; hold +27.4/+27.0/+22.2 ps at SS/TT/FF | r27, a291608 |
| setup and hold on the global routes after their repair | setup at least +10 ps, hold met, no overflow | SS setup +9.4 ps, 0.6 ps short; hold +20.3/+19.4/+8.9 ps; no overflow | r27, a291608 |
| setup and hold at sign-off, both modes, three corners | not negative | setup +21.6 ps (func, SS); hold +26.2/+17.6/+7.9 ps at SS/TT/FF | r27, a291608 |
| port registers from the clock mean | within 5% of the period (50.9 ps) | clk 23.5/22.6/21.0 ps at SS/TT/FF; aclk 5.2/2.8/2.6 ps | r27, a291608 |
| slew at SS | at most 320 ps | none over (worst 313.2 ps) | r27, a291608 |
| static IR drop per rail | at most 2% | VDD 1.23% (8.6 mV), VSS 1.45% (10.2 mV) | r27, a291608 |
| SLVT share | at most 28% | 17.7% of 129,726 cells in the final netlist | `make check-cells`, r27 |
| idle power against full load | at most 15% | 12.2% (5.59 of 45.99 mW, TT, simulated on the final netlist with its parasitics) | `make check-power`, r27 |
| partial-load power against full load | at most 60% | 41.9% (19.26 mW) | same run |
| die area (locked goal) | 33,800 to 34,520 um² | 34,518 um² (235.008 x 146.880 um) | `signoff` goals, r27 |
| die aspect, west to east over height | 1.59 to 1.61 | 1.600 | `signoff` goals, r27 |
| starting utilisation | 52% | 52.2% (53% placed, 60% after the tree and hold repair) | r21 and r23 |
| hand-off timing views against the netlist | within 2.0 ps optimistic and 5.0 ps pessimistic | optimistic by at most 0.10 ps on setup and hold, 0.91 ps on arrivals and 1.73 ps on output transitions; pessimistic by at most 1.73 ps; `aclk` within 16.8 ps late and 29.8 ps early of `clk` (FF; 30.7 and 77.0 ps at SS) leaves every path between the clocks with slack | `make views-readback`, r27, a291608 |
| hand-off views' input capacitance against the netlist's nets | within 0.05 fF | equal to the 0.001 fF that the views give, 185 inputs at both ends of their ranges, both modes and corners | `make views-readback`, r27, a291608 |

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
the project's own checks of the reset state, power ratios on the routed
netlist, cell count and SLVT share, scan shift and clock arrival, the
leakage FIR's length range (benches at 12, 16 and 32 taps, the range check,
synthesis of each length in the specification's "Size" section) and a
breakdown of the full-load power with its levers
([doc/power.rst](doc/power.rst)).

Open: release 1.5. The head's RTL (the covariance cap of c9ffd6d) has not
yet passed a clean-checkout `make signoff SIGNOFF_ARGS=--release`; r28
failed as described under "After release 1.4", and the fixes of 674b7b7 and
a renewed record are not yet through a release run. Nothing stands in
[signoff/pending](signoff/pending). Setup on the global
routes after their repair was +9.4 ps in r25 to r27 (+9.6 ps in r23 and
r24), 0.6 ps short of the +10 ps that the flow aims for before detailed
routing; the routed block reached +21.6 ps in r27 (r24: +10.2 ps).
Coverage, mutants and the netlist simulations run at 12 taps only, and no
layout of 16 or 32 taps has been built; at 32 taps the `collisions` run's
read just past the last tap word lands on the first coefficient word, so no
unmapped word of the tap page is read at that length.
Two runs of one commit do not give the same layout (see
"Repeatability"). [doc/design_review.rst](doc/design_review.rst) gives the
state of every review finding. C5 (a single tone at s = 11 and 12 leaves the
covariance's q at 2.1 and 3.6 times its floor) has no fix, and K2 (the
excited rows lose bits while unexcited rows hold the shared exponent at the
cap; at δ = 2^12, s = 8 and four excited terms q is 6.5 times its floor
against 4.1 in floating point) is accepted, since the 24-bit shared format
of the covariance is kept. Under a single tone at s = 12 and δ = 2^12 the
engine reloads P about once in 2,000 updates (release 1.4: once in 1,250).
No bench run reaches a diagonal exactly at the row limit of the cap, and
some RLS branches (the lz = -1 read shift, the rounding carries of q, γ and
c, pass E saturation) are not reached (doc/verification.rst, "Not
covered").

Weaknesses found and listed: from a random or all-ones start the RTL
simulation stops on an assertion before the first reset, since the flops
that enable the assertions are not reset (the netlists pass from such
starts); 7 of 49,965 equivalence points rest on 20,000 random cycles;
mutant 90 survives (argued in doc/verification.rst; 29 and 103 are killed
since 2eb3bc3). The timing
views are judged at five points of their tables, and between grid points the
output transitions are up to 1.73 ps (r27) from the netlist's at the inner point
(2.46 ps in r28 before the point at 25 fF, 1.83 ps after);
OpenSTA's handling of clock gates in shift and of output loads on nets with
parasitics is worked round in the views and the readback
(doc/integration.rst, "Readback"). `duplicates` finds the RTL's repeated
pipeline shapes, which stay as frozen, the port hookup that the bench and the
four-state reset simulation both declare, and the shift-mode scan-enable
setting and the kit's library list, which the view generator and the
readback each keep, so that the check does not run the generator's code.
The power breakdown's leakage step reads the corner libraries as the clock
check does, and the range check and the power check open with the same
tool tests; these were left apart so that no sign-off check changes after
release 1.4. The cap study (model/cap_study.py) repeats the model's update
with switches for the variants it compares, and checks that its variant with
the model's settings gives the model's P and w exactly. The ECO's procedures
for a faster and a slower flavour, and for slew and hold violators, have the
same shape; they were left apart so that the flow of the release candidate
ece7a4f does not change during its run (144 pairs in all, 137 at release
1.4).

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

From a clean checkout of commit a291608 with an empty home folder, `bash
.ci/run` (which calls `make ci`) passed in 23.4 minutes on 15 cores, at low
priority beside the first part of run r27, and from a clean checkout of
c138b5d in 22.9 minutes beside r27's detailed routing and checks. On the
idle machine a clean checkout of 31694a4 passed in 22.1 minutes, against
21 minutes for df48108 before the range check and the 32-tap bench were
added. Clean checkouts of c9ffd6d and fa6aea4 passed in 15.8 and 15.1
minutes and of 3463f26 in 16.4, each at low priority beside a layout run,
within the aim of 20.

`make signoff` rebuilds every result from a clean checkout and needs nothing
installed beyond the tools below, since it starts with `make tools`. It runs
the model, bench and mutant checks, the range check, the case files and
benches of 16 and 32 taps (`make cases-lengths-check bench-lengths`),
builds the layout to the GDS (clock tree and its repair, global routing and the repair on its routes, detailed
routing, extraction and ECO), and then runs side by side, three at a time,
the whole `signoff run`, the hand-off views with their readback
(`views-readback`), the faults put into copies of the views
(`views-noderate`, then `views-faults` once the readback has ended) and the
project's own checks (`check-floorplan`, `check-cells`, `check-power`,
`check-reset-x`, `check-scan` and `check-clocks`), each with its log in
`signoff-parts/` of the build folder.
Each part runs even when an earlier one fails, and the target fails if any
did. In run r27 it took 3 h 41 min on 15 cores: the tools, model, bench,
length and mutant checks 9 minutes, synthesis to placement 14, the tree,
the port branches and their repair 32, the global routes and their repair
15, detailed routing 74 on 12 threads (40.4 GB at its peak, so nothing heavy
should run beside it), extraction, ECO and GDS 14, and the checks side by
side 64: the views two sessions at a time and their readback 58, the
sign-off run 30, the power check 39 (its testbench build 27), the view
without derates 18 and the faults 6. In run r25 the views ran four sessions at a time and the power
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
