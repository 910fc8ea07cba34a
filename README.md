# rebab-FOE

rebab-FOE is the frequency-offset and carrier-spacing estimator of a coherent line DSP, built as one
flat hard macro on ASAP7 at 1.0625 GHz. One instance serves the eight carriers of a comb-sourced
superchannel. The equalizer hands it 256-symbol blocks of both polarizations, one carrier at a time,
on a 128-bit AXI4-Stream. The block raises each symbol to the fourth power, applies a Hann window,
takes a 256-point radix-2² FFT of X and then Y, sums |X|² + |Y|² into 32-bit bins, finds each
carrier's peak and refines it by a parabola on log₂ of the bins, unwraps the quarter-symbol-rate
ambiguity and fits a weighted least-squares line through the eight offsets. It returns eight 24-bit
NCO words every round and sends the comb's origin and spacing errors to the laser controller.

![Routed layout, run full8](runs/full8/layout.png)

The specification is in [doc/plan.rst](doc/plan.rst) and [doc/interface.rst](doc/interface.rst),
the review of the plan in [doc/design_review.rst](doc/design_review.rst), and the notes for chip
integration in [doc/integration.rst](doc/integration.rst).

## Targets and results

The figures come from run full8, the closing run: `make signoff` in a fresh clone of commit
9a9d672 with an empty build folder, from the RTL of the freeze (commit 2370a67), and from the
bench and model runs named in the last column. The project's own checks ran on the same routed
layout in the same `make signoff`. [runs/](runs/) has a record of each run, and
[runs/full8.rst](runs/full8.rst) this one's.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 941 ps | slack +23.2 ps, TNS 0 | full8 |
| Hold at SS and FF | met | worst slack +8.4 ps (FF) | full8 |
| Fabric clock, laser port | 4 ns, 2.0 ns budgets | met, in the same slack check | full8 |
| Port skew at the port registers | within 47.1 ps | 7.1 ps | full8 |
| Clock tree | | 244 ps insertion and 23.0 ps skew (SS), 28.0 ps slew (TT) | full8 |
| Sustained round | at most 4,096 cycles | 4,096 | bench test=workload |
| New NCO words after a round's last bin | at most 1,024 cycles | 111 (from the last bin at *S* + 800) | bench test=workload |
| Bank turnaround | at most 4 cycles | 4, held by an RTL assertion in every bench run | bench, all runs |
| Tone-sweep accuracy (R3) | 0.02 bin | worst 0.0186 bin over 368 tones | tests/model |
| Outline | 5:2, long side south, 54% | die 226.26 x 91.80 um (20,770.7 um², goal at most 20,771), core 224.10 x 89.37 um, 57.5% routed | full8 |
| Cells | estimate 52,000 placed; planned ceiling 104,000 | 39,740 synthesized, 45,399 placed | full8 |
| SLVT share | at most 25% of cells | 7.31% | full8, scripts/vt_share.py |
| Slice registers within 1 um of their sites, in pin order | all | 2,752 of 2,752 at 0.00 um | full8, scripts/check_floorplan.py |
| Pins | 364 on the south edge in the equalizer's order | side and order checked | full8, scripts/check_floorplan.py |
| Scan | full scan, 8 chains | 7,755 scan flops, 8 chains shift and capture | full8, scripts/scan_shift.py |
| Routing layers | signal M1 to M7, power M8 and M9 | signal M2 to M7, supply straps on M8 and M9, M8 and M9 spacing clean over the whole die | full8, scripts/check_floorplan.py, scripts/grid_deck.py |
| Static IR drop per rail | at most 3% | VDD 2.02%, VSS 2.32% | full8 |
| DRC, LVS | clean | 0 router violations, 0 judged deck markers in 5 draws of 46 windows, LVS clean | full8 |
| Power (workload, TT) | | 67.1 mW | full8 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, and the release bars pass | full8 |

## Release 1.0

Release 1.0 is the layout of run full8. Signed off: every sign-off check of the block, ending
SIGNOFF PASS in `make signoff` from a clean clone and an empty build folder, and the release
bars of `signoff run signoff/rebab_foe.toml --release`, which also pass
([runs/full8.rst](runs/full8.rst)). The project's own checks pass on the same layout: floorplan
and slices, scan shift through all eight chains, the four-state reset check, the SLVT share,
the clock report, and the whole-die check of the grid's M8 and M9 spacing.

The hand-off views (GDS, LEF, routed netlist, Liberty at SS and FF, SPEF, and the SDC of modes
`func` and `shift`) are built by `make views` from the routed layout into `build/views/`, and
checked there against the DEF, the pin order file and sign-off's timing. The integration notes
in [doc/integration.rst](doc/integration.rst) list each view with its generator, the pin order
file `flow/rebab_foe.pins` and the slice script `flow/slices.tcl`. The figures of this page
come from run full8 at commit 9a9d672, and the views from `make views` on its layout at commit
fb1bc31 (the commits between them change the views check and the tool notes only).

Closed with it: the specification and its review, the bit-exact reference model, the whole RTL
at full size and its freeze, the self-checking testbench (eleven runs, and the laser-drop run
beside them), the constraints of both modes, synthesis, the floorplan, the grid with M8 and M9
straps, bit-sliced placement, scan swap and stitching, the clock tree, routing and GDS, and the
hand-off views.

Open, each with its figure:

- Three drawn mutants survive the bench, and the mutant bars are met (93.3% of all, 95.0% of
  control). The fit's clock-gate enable stuck open and the 64-deep delay memory's write clock
  inverted change no port in a simulation without delays, and the checks bound into the cells
  that caught them were refused by sign-off's design check. The peak unit's zero-carrier store
  stuck on is proved to change no output by `make formal` (tests/formal), under the schedule's
  255 quiet cycles after a round's last pair, which are argued and not proved. Listed in
  [signoff/pending](signoff/pending).
- The laser drop counter's run past 1,024 drops (test=laser_drops, 4.2 million cycles) takes
  22.8 s in Verilator and would take about 25 minutes a start at gate level, so it runs for
  coverage and mutants only and not in the gate-level simulation, and it does not count at a
  release.
- The deck checks a draw of 46 of the die's 230 windows. Five draws on the closing layout
  covered about 130 of the 230, with no judged marker ([runs/full8.rst](runs/full8.rst)). The memories have typical timing views
  only, so paths through them are estimates.
- The `las_ready` timing model lumps the port's long net into one pin capacitance. In full8's
  views it is 9.1 ps pessimistic on setup at SS and 1.1 ps optimistic on hold, and every other
  port check agrees with the layout within 2 ps.

## Size by unit

Cells by unit from the synthesis of run synth1, the first full synthesis, made before the RTL
freeze (the frozen RTL synthesizes to 39,740 cells in full8), and the trial placement that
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

The FFT length stays at 256 points, the largest the specification allows. With it the block
comes to 45,399 placed cells (full8). The requirements' 52,000 placed cells was an estimate, and
the locked limit of 104,000 is a ceiling on the planned size, twice that estimate
([runs/synth1.rst](runs/synth1.rst)).
Placed at SS before the clock tree (run place2), the trial netlist had WNS -8.03 ps and
TNS -13.21 ps at 54.4% utilization at the floorplan and 55.8% after detailed placement.

![Placed trial layout, run place2](runs/place2/layout.png)

## RTL freeze and outline

The RTL is frozen at commit 2370a67 ([runs/rtl_freeze.rst](runs/rtl_freeze.rst)), and later RTL
changes need a reason from a report, a review or a failing test. The outline that 54% starting
utilization gave is:

| Outline | Width x height (um) | Area (um2) |
|---|---|---|
| Die | 226.26 x 91.80 | 20,770.7 |
| Core | 224.10 x 89.64 | 20,088.3 |

The built core has since given up its top row for the VDD strap on M8 (224.10 x 89.37 um,
20,027.8 um², [runs/pdn_m8.rst](runs/pdn_m8.rst)), inside the same die.

## Building and testing

The project needs OpenROAD-flow-scripts with the asap7 platform (`$FLOW_HOME`), the sign-off
command `signoff`, Verilator, KLayout, Yosys with its slang frontend, SymbiYosys with Yices and
ABC, Python 3 with pytest, and the four tools named in
[tools/README.rst](tools/README.rst), which also says which tool runs each step.

The test command, which CI runs on a clean checkout through `.ci/run`, is

    make ci

It runs the sign-off checks that need only the sources (lock, design, bench, coverage, mutants),
the model's tests, the laser bridge's unit bench with synchronizers that may settle a cycle late
(and its mutants), the proof about mutant 97 (`make formal`), synthesis, the flow through
detailed placement, the placed-design checks, equivalence of the placed netlist with the RTL,
the early sign-off on the placed DEF, the floorplan check with its self-test, the whole-die
check of the grid's M8 and M9 spacing, and the project's own checks (scan shift through all
eight chains, the four-state reset check, the SLVT share, and their self-tests). It ends with a line
"N passed, N failed". `make signoff` takes the design through every stage to GDS and runs the
whole sign-off, and `make views` writes the hand-off views.

One flat level is signed off, so no script for flat timing across levels is needed: sign-off's
own timing is already flat.
