# Prizzi-SIC

Prizzi-SIC is the time-domain self-interference canceller of a subband
full-duplex handset modem. It models the uplink leakage into the paired
receiver from the transmit reference (coarse and fractional delay, a
memory-polynomial PA model fitted by an RLS engine to the observation path,
and a leakage FIR loaded by firmware) and subtracts the estimate from every
receive sample. The block is a flat hard macro on ASAP7 at 983.04 MHz with
four memory macros. The specification is in [doc/](doc/index.rst).

![placed block, cells coloured by unit](runs/layout.png)

The picture is the placed block of run r34 (commit de2e36f): the standard
cells coloured by unit, the four memories on the west and south edges, and
the port pins on the west, north and east edges. Synthesis flattens the
design, so only registers, clock gates and macros keep their unit's name;
every other cell takes the unit of its nearest named neighbours in the
netlist. runs/congestion.png is r34's global-route usage before the repair
on the global routes (tracks taken by wires and those removed by blockages
and layer adjustments, so a gcell without wires shows 30 to 40%), and
runs/routed.png its routed wires by layer.

## Release 1.5, not yet signed off

The design of release 1.5 is commit de2e36f. `make signoff
SIGNOFF_ARGS=--release` from a clean checkout of de2e36f with an empty home
folder (run r34, 3 h 28 min on 15 cores) gives SIGNOFF FAIL on one check:
three register clock pins on one leaf of the RLS engine's clock reach
61.9 ps at TT against the clock slew limit of 60 ps (row `sic:clocks` in
[signoff/pending](signoff/pending)). Every other check of the sign-off
passed, with the record compared, and so did the benches of every length
and every own check but one: the views' readback finds the early output
transition of `scan_out[12]` at the inner point of its table 2.28 ps
optimistic at SS, against its limit of 2.0 ps (row `views-readback`)
(runs/r34-release.rst). The buffer of
that leaf in its faster flavour, the only change that keeps every wire,
brings the pins to 60.7 ps on r34's routed database (run r36-eco), still
over. Release 1.5 is therefore not named, and release 1.4 (commit a291608)
stays the last signed-off release. Commit 4701801 re-tunes a segment of the
bench run `saturation` so that the mutant check catches two mutants that
r34 left (runs/r35-function.rst); it changes no RTL and no flow.

Release 1.5 changes the RTL for four findings and the flow for one:

- The RLS engine's covariance cap (design review rows K1 and M1 to M11).
  A row of P stops growing when its diagonal lies 2^14 above the smallest
  diagonal, and every row once all diagonals pass δ/2, where the update is
  release 1.4's at-cap update with directional forgetting. The division by
  λ is held in a matrix scale g. Release 1.4 held the whole matrix by its
  largest entry, and the intermediate commit c9ffd6d each row at δ/2, which
  kept a regulariser of 2/δ on every weakly excited term for ever: at
  -20 dBFS, s = 4 and δ = 2^8 its coefficient error was 0.437 against 0.036
  for floating-point exponentially weighted RLS, and is now 0.037
  (doc/rls.rst, "Rows at the cap" and "Choice of the cap").
- P is reloaded when a diagonal is at or below zero, as when q is (row M6).
- The AXI valid and ready outputs are low from the first `aclk` edge that
  samples `aresetn` low, so no response to a cancelled request is given
  and no handshake completes at an edge where the front end is reset
  (doc/interface.rst, "AXI reset").
- The RTL's assertions are checked only in functional operation, not in
  shift nor after it until the next core reset, so an RTL simulation of
  shift runs on (doc/integration.rst, "Scan").
- `make signoff` times the clock arrival check on the routed block with its
  extracted parasitics, and the check fails on a routed database given
  without them (doc/checks.rst, "Clock arrival").

The model's tests hold the engine to floating-point exponentially weighted
RLS within 1.25 times its coefficient error plus 0.002 through the basis
generator at s = 4, 8 and 12, δ = 2^8 and 2^12 and -10 and -20 dBFS, and at
the port levels of the bench run `rls_fit`; 11 of them fail on the previous
model (runs/r32-model.rst). The claim holds where the diagonals that
floating-point RLS reaches lie within 2^14 of one another and the
observation noise is at least 10^-4 rms, which rows M2 and M3 leave open
with their figures (doc/specification.rst, "Frame timing", and doc/rls.rst,
"Limits"). New bench runs (`axi_reset`, `scan_shift`, `rls_fit`,
`negative_diagonal`, and `cap_rows` by the new rule) each fail on the RTL
before its fix and pass at 12, 16 and 32 taps (runs/r32-bench.rst). The
interface, RLS and datapath documents close six outcomes that they had left
open (the order of a read and a write to one address, the restart in cycle
14, the latching of `RLS_DELTA`, the cycles of `STATUS.rls_busy` and
`rls_reload`, `UPDATE_CYCLES` and a restart against a reload).

At sign-off r34 gives setup +19.4 ps at SS and hold +2.8/+5.4/+3.3 ps at
SS/TT/FF in both modes, 118,167 cells after synthesis (2.8% above the plan)
and 133,786 in the final netlist, 53.8% starting utilisation on the locked
outline, 68.04 mW at TT for the workload with the memories and IR drops of
1.27% and 1.06%. The clock check, now on the extracted parasitics, puts the
mean of `aclk` +17.2 ps from that of `clk` at SS (release 1.4: +22.9 ps on
placement estimates). The table below gives the rest.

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

### Between releases 1.4 and 1.5

Commit c9ffd6d first gave each row of P a cap at δ/2. Its release run r28
failed (runs/r28-release.rst): the floorplan had sized the die from the
grown cell area past the locked die-area goal, one scan input was 2.3 ps
short of hold, the record held release 1.4's figures and the views'
readback found one output transition 2.46 ps optimistic. Commit 674b7b7
holds the outline at release 1.4's and lets the ECO give the driver of an
endpoint short of hold a slower flavour, commits 3a7bd1c and ece7a4f add a
load point at 25 fF and a data transition point at 50 ps to the views'
tables, and run r29 (runs/r29-record.rst) renewed the record in
runs/signoff.csv (commit 3bc01a3). The release run of ece7a4f (r30) ended
with the machine before a verdict, and the cap of c9ffd6d was then found to
miss the tracking rule, so no release was named on it.

Commit 7f9d64e adds `make sizes`, which synthesizes the design at 12, 16 and
32 taps and gives the cells per unit, the size check and the SS setup slack
of each synthesized netlist (the specification's "Size" section, from run
r33-sizes), and commit c138b5d adds `make power-breakdown` and
doc/power.rst, a breakdown of release 1.3's full-load power by unit and kind
with the levers that it points to (run r27-power). Neither target is part
of `make ci` or `make signoff`.

### Earlier releases

Each release is named by a commit. Release 1.4 is commit a291608 (run r27,
runs/r27-release.rst): it corrects a fault that only a leakage FIR of 32
taps shows (row L1), where the front end compared the tap index at 5 bits,
and stops elaboration for a length outside 12 to 32; its synthesis netlist
at 12 taps equals release 1.3's. Release 1.3 is commit 86c0f3a (run r26,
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

The RTL was frozen at commit ce19169. Changes since, each for a finding:
commit b3371e7 holds tap writes off during a commit at 32 taps and stops
elaboration outside 12 to 32 taps (design review row L1, release 1.4), and
release 1.5 changes the RLS engine's cap (rows K1, M1 and M6), the AXI
outputs' reset and the assertions' guard. The die is 235.008 x 146.880 um
(aspect 1.600), the core 230.688 x 142.560 um, with standard cells on 52.2%
of the core's free area at the floorplan in release 1.4 and 53.8% in
release 1.5, where the locked die-area goal holds the outline.

The table gives the figures of release 1.5's design (run r34, commit
de2e36f), apart from the function check after 4701801.

| Target | Specification | Measured | Run and commit |
|---|---|---|---|
| throughput, core cycles per receive sample | at most 16 | 16 | bench `workload`, r34, de2e36f |
| RLS update, cycles | at most 256 | 238 | same run |
| receive latency, cycles pin to pin | at most 4 | 4 | same run |
| line and branch coverage | 90% | 98.6% and 97.8% (r34: 97.3% of branches) | r35-function, 4701801 |
| mutants caught | 85% and 70% | 30 of 30, 19 of 20 (r34: 28 of 30) | r35-function, 4701801 |
| standard cells | 115,000 planned (first estimate 52,000) | 118,167 after synthesis (102.8%); 133,786 in the final netlist | r34, de2e36f; `make check-cells` |
| leakage FIR length | 12 to 32 taps | benches pass at 12, 16 and 32 taps; elaboration stops at 11 and 33; 122,821 and 140,656 cells after synthesis at 16 and 32 taps | r34, de2e36f; r33-sizes |
| setup and hold after the tree and repair (placement estimates) | margins 40 ps and 25 ps | SS setup +36.0 ps; hold +26.6/+25.4/+11.6 ps at SS/TT/FF | r34, de2e36f |
| setup and hold on the global routes after their repair | setup at least +10 ps, hold met, no overflow | SS setup +11.6 ps; hold +13.0/+15.9/+10.3 ps; no overflow | r34, de2e36f |
| setup and hold at sign-off, both modes, three corners | not negative | setup +19.4 ps (func, SS); hold +2.8/+5.4/+3.3 ps at SS/TT/FF | r34, de2e36f |
| port registers from the clock mean | within 5% of the period (50.9 ps) | clk 18.2/18.6/18.1 ps at SS/TT/FF; aclk 2.1/1.9/1.9 ps | r34, de2e36f |
| clock slew at the registers, TT | at most 60 ps | missed: 61.9 ps at 3 of 17,029 pins | r34, de2e36f; signoff/pending |
| data slew at SS | at most 320 ps | none over (worst 297.2 ps) | r34, de2e36f |
| static IR drop per rail | at most 2% | VDD 1.27% (8.9 mV), VSS 1.06% (7.45 mV) | r34, de2e36f |
| SLVT share | at most 28% | 18.1% of 133,786 cells in the final netlist | `make check-cells`, r34 |
| idle power against full load | at most 15% | 11.6% (5.52 of 47.40 mW, TT, simulated on the final netlist with its parasitics) | `make check-power`, r34 |
| partial-load power against full load | at most 60% | 40.5% (19.19 mW) | same run |
| `aclk` mean from `clk` mean at the registers, routed | at most 30 ps | +17.2/+17.4/+12.5 ps at SS/TT/FF | `make check-clocks` on `final.spef`, r34 |
| die area (locked goal) | 33,800 to 34,520 um² | 34,518 um² (235.008 x 146.880 um) | `signoff` goals, r34 |
| die aspect, west to east over height | 1.59 to 1.61 | 1.600 | `signoff` goals, r34 |
| starting utilisation | 52% | 53.8% on the locked outline (55.0% placed) | `make check-floorplan`, r34 |
| hand-off timing views against the netlist | within 2.0 ps optimistic and 5.0 ps pessimistic | missed at SS: the early transition of `scan_out[12]` at the inner point 2.28 ps optimistic; otherwise optimistic by at most 0.12 ps on setup and hold, 0.66 ps on arrivals and 1.42 ps on output transitions, pessimistic by at most 2.31 ps; `aclk` within 25.1 ps late and 18.1 ps early of `clk` (FF; 49.1 and 72.5 ps at SS) leaves every path between the clocks with slack | `make views-readback`, r34, de2e36f |
| hand-off views' input capacitance against the netlist's nets | within 0.05 fF | equal to the 0.001 fF that the views give, 185 inputs at both ends of their ranges, both modes and corners | `make views-readback`, r34, de2e36f |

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

Open: the RLS engine meets the specification's tracking rule only where
the diagonals that floating-point RLS reaches lie within 2^14 of one
another and the observation noise is at least 10^-4 rms (design review rows
M2 and M3; with the basis gains at 0 and a strong fifth-order term at
-20 dBFS the engine has 0.185 against 0.143 for floating point, limit 0.180,
and below 10^-4 rms of noise its error stays near 0.006, run r33-limits).
After a 20 dB step of the transmit level P can be left not positive definite
for some updates without a reload (row M5: 8, 40 and 77 of 300 checked
updates at s = 4, 8 and 12). C5 (a single tone at s = 11 and 12 leaves q at
2.1 and 3.6 times its floor) has no fix, and K2 (the excited rows lose bits
while unexcited rows hold the shared exponent) is accepted, since the
24-bit shared format of the covariance is kept; under a single tone at
s = 12 and δ = 2^12 the engine reloads P 5 times in 10,000 updates.
The clock slew at TT, the views' output transition at the inner point and
the tracking rule stand in [signoff/pending](signoff/pending) (rows
`sic:clocks`, `views-readback` and `rls-tracking`).
Setup on the global routes after their repair was +11.6 ps in r34, above
the +10 ps that the flow aims for before detailed routing. Coverage, mutants and the netlist
simulations run at 12 taps only, and no layout of 16 or 32 taps has been
built; at 32 taps the `collisions` run's read just past the last tap word
lands on the first coefficient word, so no unmapped word of the tap page is
read at that length. `reset_min,reset_cycles` is not among the runs at 16
and 32 taps. Two runs of one commit do not give the same layout (see
"Repeatability"). [doc/design_review.rst](doc/design_review.rst) gives the
state of every review finding. No bench run reaches a diagonal exactly at
the row limit of the cap, and some RLS branches (the lz = -1 read shift,
the rounding carries of q, γ and c, pass E saturation) are not reached
(doc/verification.rst, "Not covered").

Weaknesses found and listed: from a random or all-ones start the RTL
simulation stops on an assertion before the first reset, since the flops
that enable the assertions are not reset (the netlists pass from such
starts); 7 of 51,991 equivalence points rest on 20,000 random cycles (r34);
mutant 90 survives (argued in doc/verification.rst). The timing views are judged at five points of their tables, and
between grid points the output transitions are up to 2.28 ps (r34) from the
netlist's at the inner point; OpenSTA's handling of clock gates in shift and
of output loads on nets with parasitics is worked round in the views and
the readback (doc/integration.rst, "Readback"). `duplicates` finds 140
pairs: the RTL's repeated pipeline shapes, which stay as frozen, the port
hookup that the bench and the four-state reset simulation both declare, the
shift-mode scan-enable setting and the kit's library list, which the view
generator and the readback each keep so that the check does not run the
generator's code, the power breakdown's leakage step and the clock check,
which read the corner libraries alike, the range check and the power check,
which open with the same tool tests, the cap study, which repeats the
model's update with switches for its variants and checks that its variant
with the model's settings gives the model's P and w exactly, and the ECO's
procedures for a faster and a slower flavour and for slew and hold
violators. These were left apart so that no sign-off check or flow step
changes during a release run; nothing that this round added repeats
another part (`duplicates --change`).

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
minutes and of 3463f26 in 16.4, and of 17327b7 in 20.3, each at low
priority beside a layout run, and of 172a10f (the code and tests of this
README's head) in 18.2 minutes on the idle machine, within the aim of 20 or
at it.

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
did. In run r34 it took 3 h 28 min on 15 cores (detailed routing 72 minutes,
the checks side by side 59), and in run r27 3 h 41 min: the tools, model, bench,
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
