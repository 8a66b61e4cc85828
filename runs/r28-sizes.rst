Leakage FIR lengths 12, 16 and 32 after the cap correction (r28-sizes)
======================================================================

Run r28-sizes repeats r27-sizes on the RTL of commit c9ffd6d, whose RLS
engine decides the covariance cap for each row. It synthesised the design
with ``LEAK_TAPS`` at 12, 16 and 32, flat and with the hierarchy kept, ran
the sign-off size check on each flat netlist and timed each at SS. No layout
was built; the 12-tap layout is that of the release run r28.

Command
-------

::

   make sizes SIZES_DIR=build/s14-sizes SIZES_JOBS=1

One synthesis at a time, each with ``YOSYS_MAX_THREADS=4``, at low priority
beside the release run r28 and a clean-checkout CI run. It took 27 min
(16:05 to 16:33), and passed: every size check passed and the summary has
every figure.

Results
-------

The tables are in the specification's "Size" section. Excerpt of
``summary.txt``::

   LEAK_TAPS 12 (build/s14-sizes/taps12)
     size check: PASS, 1.0856e+05 cells (at most 1.56e+05), buffers and ties aside; 104000 planned
     flat netlist: 117,250 standard cells, 108,563 without buffers and ties, 16,916 registers, 15626.6 um2
     against the planned 115,000: +2,250 cells (102.0%)
     setup at SS, clk: worst +335.7 ps, TNS 0.000 ns, 0 of 17068 endpoints failing
   LEAK_TAPS 32 (build/s14-sizes/taps32)
     flat netlist: 139,374 standard cells, 128,123 without buffers and ties, 20,140 registers, 18632.0 um2
     setup at SS, clk: worst +325.8 ps, TNS 0.000 ns, 0 of 20292 endpoints failing

Against release 1.4 the RLS engine grows by 2,862 cells (70,178 to 73,040)
and 555 flops at 12 taps: 964 and 1,065 cells in the two P-units (the
diagonal registers, the limit comparison and the slot classes of pass E)
and 890 in the scalar unit (g, L and the row limit), while the divider and
sequencer lose 61 with one schedule in place of two. The other units are within the
spread of the mapping. The flat 12-tap netlist has 2,829 more cells. The
worst SS path moved from the divider's quotient into the pass E chain of a
P-unit, 5.0 ps shorter at 12 taps (+340.7 to +335.7 ps).
