# rebab-FOE

rebab-FOE is the frequency-offset and carrier-spacing estimator of a coherent line DSP, built as one
flat hard macro on ASAP7 at 1.0625 GHz. One instance serves the eight carriers of a comb-sourced
superchannel. The equalizer hands it 256-symbol blocks of both polarizations, one carrier at a time,
on a 128-bit AXI4-Stream. The block raises each symbol to the fourth power, applies a Hann window,
takes a 256-point radix-2² FFT of X and then Y, sums |X|² + |Y|² into 32-bit bins, finds each
carrier's peak and refines it by a parabola on log₂ of the bins, unwraps the quarter-symbol-rate
ambiguity and fits a weighted least-squares line through the eight offsets. It returns eight 24-bit
NCO words every round and sends the comb's origin and spacing errors to the laser controller.

![Routed layout, run full7](runs/full7/layout.png)

The specification is in [doc/plan.rst](doc/plan.rst) and [doc/interface.rst](doc/interface.rst),
the review of the plan in [doc/design_review.rst](doc/design_review.rst), and the notes for chip
integration in [doc/integration.rst](doc/integration.rst).

## Targets and results

The figures come from run full7, the whole sign-off of the layout that `make signoff` built at
commit a67d3de from the RTL of the freeze (commit 2370a67), and from the bench and model runs
named in the last column. The project's own checks ran on the same routed layout in the same
`make signoff`. [runs/](runs/) has a record of each run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 941 ps | slack +40.6 ps, TNS 0 | full7 |
| Hold at SS and FF | met | worst slack +9.1 ps (FF) | full7 |
| Fabric clock, laser port | 4 ns, 2.0 ns budgets | met, in the same slack check | full7 |
| Port skew at the port registers | within 47.1 ps | 5.8 ps | full7 |
| Clock tree | | 232 ps insertion and 34.5 ps skew (SS), 26.8 ps slew (TT) | full7 |
| Sustained round | at most 4,096 cycles | 4,096 | bench test=workload |
| New NCO words after a round's last bin | at most 1,024 cycles | 111 (from the last bin at *S* + 800) | bench test=workload |
| Bank turnaround | at most 4 cycles | 4, held by an RTL assertion in every bench run | bench, all runs |
| Tone-sweep accuracy (R3) | 0.02 bin | worst 0.0186 bin over 368 tones | tests/model |
| Outline | 5:2, long side south, 54% | core 224.10 x 89.64 um, 54.4% at the floorplan, 57.3% routed | place2, full7 |
| Cells | about 52,000 placed | 39,740 synthesized, 45,549 placed | full7 |
| SLVT share | at most 25% of cells | 9.02% | full7, scripts/vt_share.py |
| Slice registers within 1 um of their sites, in pin order | all | 2,752 of 2,752 at 0.00 um | full7, scripts/check_floorplan.py |
| Pins | 364 on the south edge in the equalizer's order | side and order checked | full7, scripts/check_floorplan.py |
| Scan | full scan, 8 chains | 7,755 scan flops, 8 chains shift and capture | full7, scripts/scan_shift.py |
| Routing layers | signal M1 to M7, power M8 and M9 | signal M2 to M7, supply straps on M8 and M9 | full7, scripts/check_floorplan.py |
| Static IR drop per rail | at most 3% | VDD 1.97%, VSS 2.08% | full7 |
| DRC, LVS | clean | 0 router violations, 0 judged deck markers (46 of 230 windows), LVS clean | full7 |
| Power (workload, TT) | | 67.3 mW | full7 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed | full7 |

### Size by unit

Cells by unit from the synthesis of run synth1, the first full synthesis, made before the RTL
freeze (the frozen RTL synthesizes to 39,740 cells in full7), and the trial placement that
judged the timing target of the trial netlist (WNS no worse than -47 ps):

| Unit | Cells | Area (um2) |
|---|---|---|
| FFT (`u_fft`, with the two delay memories) | 16,882 | 2,928.6 |
| Fit (`u_fit`) | 6,515 | 902.0 |
| Peak (`u_peak`) | 5,462 | 762.0 |
| Fourth power (`u_fourth_power`) | 3,764 | 507.5 |
| Accumulator (`u_accumulator`, with four banks) | 2,834 | 3,164.3 |
| Registers (`u_registers`) | 2,260 | 321.6 |
| Laser bridge (`u_laser_bridge`) | 1,214 | 180.6 |
| Capture (`u_capture`, with the ring) | 796 | 1,495.5 |
| Reset synchronizers | 6 | 1.8 |
| Total | 39,747 | 10,264.5 |

The FFT length stays at 256 points: the placed design comes to about 45,000 cells with it, and
128 points would take the block far below the planned 52,000 ([runs/synth1.rst](runs/synth1.rst)).
Placed at SS before the clock tree (run place2), the trial netlist had WNS -8.03 ps and
TNS -13.21 ps at 54.4% utilization at the floorplan and 55.8% after detailed placement.

![Placed trial layout, run place2](runs/place2/layout.png)

### RTL freeze and outline

The RTL is frozen at commit 2370a67 ([runs/rtl_freeze.rst](runs/rtl_freeze.rst)), and later RTL
changes need a reason from a report, a review or a failing test. The outline that 54% starting
utilization gave is:

| Outline | Width x height (um) | Area (um2) |
|---|---|---|
| Die | 226.26 x 91.80 | 20,770.7 |
| Core | 224.10 x 89.64 | 20,088.3 |

## What is closed and what is open

Closed: the specification and its review, the bit-exact reference model, the whole RTL at full
size and its freeze ([runs/rtl_freeze.rst](runs/rtl_freeze.rst)), the self-checking testbench
(eleven runs, all passing in Verilator and in the team's simulator, with coverage and mutants
in CI), the constraints of both modes, synthesis, the floorplan, the grid with M8 and M9 straps,
bit-sliced placement, scan swap and stitching, the clock tree, routing and GDS, the hand-off
views, and a whole sign-off run that ended SIGNOFF PASS ([runs/full7.rst](runs/full7.rst)), with
the project's own checks passing on the same routed layout.

The block is signed off. Open, each listed in [signoff/pending](signoff/pending) under a key of
the project's own:

- The M8 straps stand 0.04 um from the other net's stack pads, below the deck's spacing for
  long M8 edges (292 markers each of M8.S.7 and M8.S.8 in the sampled windows of full7). Sign-off does
  not judge these rules, because stock blocks break them too. A variant with 0.5 um straps and
  no such markers needed supply bars on M7 and failed the layer rule
  ([runs/pdn_m8.rst](runs/pdn_m8.rst)).
- Four mutants survive the bench in full7, and the mutant bars are met. The fit's clock-gate
  enable stuck open and the 64-deep delay memory's write clock inverted change no port in a
  simulation without delays. Checks bound into the cells caught both, but sign-off refuses a
  bench that reaches inside the design, so they were taken back
  ([runs/full5.rst](runs/full5.rst)). The peak unit's zero-carrier store stuck on changes no
  output in any run, and bit 10 of the laser drop counter stuck low needs 1,024 drops, about
  4.2 million cycles.
- The locked size limit gives 104,000 planned cells, twice the requirements' 52,000 placed
  cells. It is kept as locked and listed.
- The deck checks a sample of 46 of the die's 230 windows. The memories have typical timing
  views only, so paths through them are estimates.

## Building and testing

The project needs OpenROAD-flow-scripts with the asap7 platform (`$FLOW_HOME`), the sign-off
command `signoff`, Verilator, Python 3 with pytest, and the four tools named in
[tools/README.rst](tools/README.rst), which also says which tool runs each step.

The test command, which CI runs on a clean checkout through `.ci/run`, is

    make ci

It runs the sign-off checks that need only the sources (lock, design, bench, coverage, mutants),
the model's tests, the laser bridge's unit bench with synchronizers that may settle a cycle late
(and its mutants), synthesis, the flow through detailed placement, the placed-design checks,
equivalence of the placed netlist with the RTL, the early sign-off on the placed DEF, the
floorplan check with its self-test, and the project's own checks (scan shift through all eight
chains, the four-state reset check, the SLVT share, and their self-tests). It ends with a line
"N passed, N failed". `make signoff` takes the design through every stage to GDS and runs the
whole sign-off, and `make views` writes the hand-off views.

One flat level is signed off, so no script for flat timing across levels is needed: sign-off's
own timing is already flat.
