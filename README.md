# Prizzi-SIC

Prizzi-SIC is the time-domain self-interference canceller of a subband
full-duplex handset modem. It models the uplink leakage into the paired
receiver from the transmit reference (coarse and fractional delay, a
memory-polynomial PA model fitted by an RLS engine to the observation path,
and a leakage FIR loaded by firmware) and subtracts the estimate from every
receive sample. The block is a flat hard macro on ASAP7 at 983.04 MHz with
four memory macros. The specification is in [doc/](doc/index.rst).

![placed block, cells coloured by unit](runs/layout.png)

The picture is the placed block of run r40 (commit 0f6802a): the standard
cells coloured by unit, the four memories on the west and south edges, and
the port pins on the west, north and east edges. Synthesis flattens the
design, so only registers, clock gates and macros keep their unit's name;
every other cell takes the unit of its nearest named neighbours in the
netlist. runs/congestion.png is r40's global-route usage before the repair
on the global routes (tracks taken by wires and those removed by blockages
and layer adjustments, so a gcell without wires shows 30 to 40%), and
runs/routed.png its routed wires by layer. `make pictures BUILD=<build
folder>` (mk/pictures.mk) draws the three from that run's databases.

## Release 1.5

Release 1.5 is commit 0f6802a. `make signoff SIGNOFF_ARGS=--release` from a
clean checkout of 0f6802a with an empty home folder (run r40, 3 h 14 min on 15
cores) gives SIGNOFF PASS in both modes at every corner, and every own check
passes, the views' readback and the faults put into the views among them
(runs/r40-release.rst). The one row left in
[signoff/pending](signoff/pending) is the RLS engine's tracking rule (row
`rls-tracking`), which the model's tests judge (see "Open" below).

Release 1.5 changes the RTL for four findings and the flow for three:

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
- The clock tree stage moves a register further than 35 um from its leaf
  buffer, or with an estimated clock transition over 48 ps at TT, to a new
  buffer beside it, so that no register clock pin passes the sign-off's
  60 ps at TT (run r34 had three at 61.9 ps; doc/implementation.rst,
  "Clocking").
- The timing views' tables take load points at 26.5 and 28.5 fF and data
  transition points at 90 and 110 ps, so that an output transition between
  grid points follows the netlist's within the readback's 2.0 ps (r34 had
  `scan_out[12]` 2.28 ps optimistic; doc/integration.rst, "Views").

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

At sign-off r40 gives setup +23.1 ps at SS and hold +6.0/+6.7/+1.8 ps at
SS/TT/FF in both modes, 118,167 cells after synthesis (2.8% above the plan)
and 133,806 in the final netlist, 53.8% starting utilisation on the locked
outline, 68.10 mW at TT for the workload with the memories and IR drops of
1.28% and 1.07%. The slowest register clock pin at TT is 29.4 ps, and the
clock check on the extracted parasitics puts the mean of `aclk` +18.7 ps
from that of `clk` at SS. The table below gives the rest.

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

Commit de2e36f carries the RTL of release 1.5 and the clock check on the
extracted parasitics. Its release run r34 (runs/r34-release.rst) failed on
two items: three register clock pins on one leaf of the RLS engine's clock
reached 61.9 ps at TT, and the views' readback found the early transition
of `scan_out[12]` at the inner point of its table 2.28 ps optimistic at SS.
That leaf buffer in its faster flavour, the only change that kept every
wire, brought the pins to 60.7 ps (run r36-eco). Its ECO stays in
eco/clock-driver-flavour.patch, outside the build and CI: applied to commit
de2e36f, it adds a TT session to the ECO stage that gives the driver of a
register clock pin over 58 ps a faster flavour, and `make` then redoes the
ECO stage and what follows on a copy of r34's build folder. Commit 4701801 re-tunes a
segment of the bench run `saturation` so that the mutant check catches two
mutants that r34 left (runs/r35-function.rst). Commit 3488cd1 adds the two
steps of the tree stage and the views' new table points. Its release run
r37 (runs/r37-release.rst) passed every item of the sign-off and every own
check, and failed only because the pending rows of the two misses were
still listed. Commit 0f6802a removes them and adds a sentence on
`s_axi_rdata` at an AXI reset to doc/interface.rst.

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
against +10.2 in r24 (runs/r27-release.rst). Runs r37 and r40 of the same
design files placed differently with the same wire length, equalled each
other's timing to 0.1 ps up to the repair on the global routes, and routed
to SS setup +20.9 and +23.1 ps (runs/r40-release.rst).

The RTL was frozen at commit ce19169. Changes since, each for a finding:
commit b3371e7 holds tap writes off during a commit at 32 taps and stops
elaboration outside 12 to 32 taps (design review row L1, release 1.4), and
release 1.5 changes the RLS engine's cap (rows K1, M1 and M6), the AXI
outputs' reset and the assertions' guard. The die is 235.008 x 146.880 um
(aspect 1.600), the core 230.688 x 142.560 um, with standard cells on 52.2%
of the core's free area at the floorplan in release 1.4 and 53.8% in
release 1.5, where the locked die-area goal holds the outline.

The table gives the figures of release 1.5 (run r40, commit 0f6802a).

| Target | Specification | Measured | Run and commit |
|---|---|---|---|
| throughput, core cycles per receive sample | at most 16 | 16 | bench `workload`, r40, 0f6802a |
| RLS update, cycles | at most 256 | 238 | same run |
| receive latency, cycles pin to pin | at most 4 | 4 | same run |
| line and branch coverage | 90% | 98.6% and 97.8% | r40, 0f6802a |
| mutants caught | 85% and 70% | 30 of 30, 19 of 20 | r40, 0f6802a |
| standard cells | 115,000 planned (first estimate 52,000) | 118,167 after synthesis (102.8%); 133,806 in the final netlist | r40, 0f6802a; `make check-cells` |
| leakage FIR length | 12 to 32 taps | benches pass at 12, 16 and 32 taps; elaboration stops at 11 and 33; 122,821 and 140,656 cells after synthesis at 16 and 32 taps | r40, 0f6802a; r33-sizes |
| setup and hold after the tree and repair (placement estimates) | margins 40 ps and 25 ps (the flow's aims) | SS setup +36.8 ps; hold +12.7/+2.2/-0.7 ps at SS/TT/FF, below the aim (the hold step ends at +25.0 ps, and the stage's closing placement loses the rest) | r40, 0f6802a |
| setup and hold on the global routes after their repair | setup at least +10 ps, hold met, no overflow | SS setup +15.1 ps; hold +13.2/+16.0/+10.0 ps; no overflow | r40, 0f6802a |
| setup and hold at sign-off, both modes, three corners | not negative | setup +23.1 ps (func, SS); hold +6.0/+6.7/+1.8 ps at SS/TT/FF | r40, 0f6802a |
| port registers from the clock mean | within 5% of the period (50.9 ps) | clk 22.1/19.0/17.7 ps at SS/TT/FF; aclk 1.9/1.8/1.7 ps | r40, 0f6802a |
| clock slew at the registers, TT | at most 60 ps | 29.4 ps, none of 17,029 pins over | r40, 0f6802a |
| data slew at SS | at most 320 ps | none over (worst 304.7 ps) | r40, 0f6802a |
| static IR drop per rail | at most 2% | VDD 1.28% (8.9 mV), VSS 1.07% (7.5 mV) | r40, 0f6802a |
| SLVT share | at most 28% | 18.1% of 133,806 cells in the final netlist | `make check-cells`, r40 |
| idle power against full load | at most 15% | 11.7% (5.54 of 47.45 mW, TT, simulated on the final netlist with its parasitics) | `make check-power`, r40 |
| partial-load power against full load | at most 60% | 40.4% (19.19 mW) | same run |
| `aclk` mean from `clk` mean at the registers, routed | at most 30 ps | +18.7/+18.5/+13.4 ps at SS/TT/FF | `make check-clocks` on `final.spef`, r40 |
| die area (locked goal) | 33,800 to 34,520 um² | 34,518 um² (235.008 x 146.880 um) | `signoff` goals, r40 |
| die aspect, west to east over height | 1.59 to 1.61 | 1.600 | `signoff` goals, r40 |
| starting utilisation | 52% | 53.8% on the locked outline (55.0% placed) | `make check-floorplan`, r40 |
| hand-off timing views against the netlist | within 2.0 ps optimistic and 5.0 ps pessimistic | optimistic by at most 0.11 ps on setup and hold, 0.58 ps on arrivals and 1.62 ps on output transitions (`s_axi_rdata[15]` at the inner point, SS), pessimistic by at most 1.62 ps; `aclk` within 27.3 ps late and 29.1 ps early of `clk` (FF; 52.7 and 86.2 ps at SS) leaves every path between the clocks with slack | `make views-readback`, r40, 0f6802a |
| hand-off views' input capacitance against the netlist's nets | within 0.05 fF | equal to the 0.001 fF that the views give, 185 inputs at both ends of their ranges, both modes and corners | `make views-readback`, r40, 0f6802a |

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
The tracking rule stands in [signoff/pending](signoff/pending) (row
`rls-tracking`). After the tree's repair hold was +2.2 ps at TT and -0.7 ps
at FF in r40, below the flow's aim of 25 ps, which the repair on the
global routes made good; why the stage's closing placement lost more than
in r34 was not traced. Hold at sign-off is +1.8 ps at FF, on a scan link
(`u_leakfir.tree_sum[27]` to `u_frame.frame_cycle[33]`). Coverage, mutants and the netlist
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
starts); 7 of 51,991 equivalence points rest on 20,000 random cycles (r40);
mutant 90 survives (argued in doc/verification.rst). The timing views are judged at five points of their tables, and
between grid points the output transitions are up to 1.62 ps (r40) from the
netlist's at the inner point; the register that the tree stage moves for its
clock transition is clocked 38 ps before every other register of `clk` at
SS, so the skew of `clk` is 151.1 ps there (112.8 ps without it); OpenSTA's handling of clock gates in shift and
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

From a clean checkout with an empty home folder, `bash .ci/run` (which
calls `make ci`) passed for commit 0f6802a (release 1.5) in 24.1 minutes on
15 cores, at low priority beside the first part of run r40, and for 3488cd1
in 23.4 minutes beside r37. On the idle machine a clean checkout of b46362f
(the code and tests of this README's head) passed in 19.2 minutes, within
the aim of 20; beside a layout run it takes up to a quarter longer.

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
did. In run r40 it took 3 h 14 min on 15 cores: the tools, model, bench,
length and mutant checks and synthesis 16 minutes (beside a CI run),
floorplan to placement 7, the tree, the port branches and their repair 29,
the global routes and their repair 12, detailed routing 60 on 12 threads
(40.6 GB at its peak, so nothing heavy should run beside it), extraction,
ECO and GDS 9, and the checks side by side 60: the views two sessions at a
time and their readback 55, the sign-off run 22, the power check 27, the
view without derates 18 and the faults 4.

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
