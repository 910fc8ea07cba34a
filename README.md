# rebab-FOE

rebab-FOE is the frequency-offset and carrier-spacing estimator of a coherent line DSP, built as one
flat hard macro on ASAP7 at 1.0625 GHz, as a second part, the 1.25 GHz grade, on the same
outline and pins, as a third, release 3.0, the 1.0625 GHz part in a narrower slot of another
chip, and as a fourth, release 3.1, a drop-in for release 3.0 on six memories instead of seven.
One instance serves the eight carriers of a comb-sourced
superchannel. The equalizer hands it 256-symbol blocks of both polarizations, one carrier at a time,
on a 128-bit AXI4-Stream. The block raises each symbol to the fourth power, applies a Hann window,
takes a 256-point radix-2² FFT of X and then Y, sums |X|² + |Y|² into 32-bit bins, finds each
carrier's peak and refines it by a parabola on log₂ of the bins, unwraps the quarter-symbol-rate
ambiguity and fits a weighted least-squares line through the eight offsets. It returns eight 24-bit
NCO words every round and, for a fit of two or more carriers, sends the comb's origin and spacing
errors to the laser controller.

![Routed layout of release 3.1, release 3.0 on six memories in the 194.40 x 91.80 um slot, run s5 (the same routed DEF as runs s4, full14 and full15), spare clusters outlined in red](runs/sixmacro/layout.png)

The specification is in [doc/plan.rst](doc/plan.rst) and [doc/interface.rst](doc/interface.rst),
the review of the plan in [doc/design_review.rst](doc/design_review.rst), and the notes for chip
integration in [doc/integration.rst](doc/integration.rst).

## Targets and results

The figures come from run full9, the release 1.1 run: `make signoff` in a fresh clone of commit
491727f with an empty build folder, from the RTL of the freeze (commit 2370a67), and from the
bench and model runs named in the last column. The project's own checks ran on the same routed
layout in the same `make signoff`. [runs/](runs/) has a record of each run, and
[runs/full9.rst](runs/full9.rst) this one's. Run full10 rebuilt release 1.1 with these figures
and its routed DEF byte for byte full9's, and release 1.2's change on it differs only where the
Release 1.2 section says. Run full11 rebuilt both again, byte for byte, beside the 1.25 GHz
grade, whose targets and figures are in the section Release 2.0. Run full12, at commit 0348898,
rebuilt all three byte for byte once more and signed them off beside release 1.3, whose targets
and figures are in the section Release 1.3. Run full13, at commit 721c4ad, rebuilt all four byte
for byte and signed them off beside release 3.0, whose targets and figures are in the section
Release 3.0. Run full14, at commit 65e503b, rebuilt all five byte for byte and signed them off
beside release 3.1, whose targets and figures are in the section Release 3.1. Run full15, at
commit f4911e0, is the hand-off run: `make signoff SIGNOFF_FLAGS=--record` in a fresh clone with
an empty build folder rebuilt all six parts with their routed DEFs byte for byte full14's and
signed each off with its own checks, with every recorded figure of `runs/signoff.csv` unchanged,
so every figure of the sections below, whichever run first gave it, is also run full15's; and
one `make views` in the same clone wrote and checked every part's views
([runs/full15.rst](runs/full15.rst)).

Closed: releases 1.1, 1.2, 2.0, 1.3, 3.0 and 3.1 each end SIGNOFF PASS in one `make signoff` at
commit f4911e0 (run full15), releases 1.3, 3.0 and 3.1 with their release bars (runs full12,
full13 and full14, on the same routed DEFs), and every release's views pass their checks in one
`make views` of the same clone (run full15). The metal-only change stage runs on any part
(`make GRADE=PART eco`), release 1.2's change made by it gives the same routed DEF, and its
rehearsal on release 3.1 ends SIGNOFF PASS with a frozen base (section Metal-only changes on
every part). Deck draws over the whole die found no judged marker on releases 3.1 and 1.2 in 25
draws each, which covered 160 of 200 and 170 of 230 windows (runs deck31 and deck12, section Deck
draws over the whole die). Open:
the windows of each part that no draw has reached yet, listed in that section, and the items listed under each release below, each with its figure; none of
them fails sign-off.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 941 ps | slack +62.4 ps, TNS 0 | full9 |
| Hold at SS and FF | met | worst slack +14.0 ps (FF) | full9 |
| Fabric clock, laser port | 4 ns, 2.0 ns budgets | met, in the same slack check | full9 |
| Port skew at the port registers | within 47.1 ps | 16.2 ps | full9 |
| Clock tree | | 238 ps insertion and 25.0 ps skew (SS), 27.1 ps slew (TT) | full9 |
| Sustained round | at most 4,096 cycles | 4,096 | bench test=workload |
| New NCO words after a round's last bin | at most 1,024 cycles | 111 (from the last bin at *S* + 800) | bench test=workload |
| Bank turnaround | at most 4 cycles | 4, held by an RTL assertion in every bench run | bench, all runs |
| Tone-sweep accuracy (R3) | 0.02 bin | worst 0.0186 bin over 368 tones | tests/model |
| Outline | 5:2, long side south, 54% | die 226.26 x 91.80 um (20,770.7 um², goal at most 20,771), core 224.10 x 89.37 um, 59.4% routed | full9 |
| Cells | estimate 52,000 placed; planned ceiling 104,000 | 39,740 synthesized, 50,190 placed, 480 of them spares | full9 |
| SLVT share | at most 25% of cells | 8.03% | full9, scripts/vt_share.py |
| Slice registers within 1 um of their sites, in pin order | all | 2,752 of 2,752 at 0.00 um | full9, scripts/check_floorplan.py |
| Pins | 364 on the south edge in the equalizer's order | side and order checked | full9, scripts/check_floorplan.py |
| Scan | full scan, 8 chains | 7,755 scan flops, 8 chains shift and capture | full9, scripts/scan_shift.py |
| Routing layers | signal M1 to M7, power M8 and M9 | signal M2 to M7, supply straps on M8 and M9, M8 and M9 spacing clean over the whole die | full9, scripts/check_floorplan.py, scripts/grid_deck.py |
| Static IR drop per rail | at most 3% | VDD 2.31%, VSS 2.03% | full9 |
| DRC, LVS | clean | 0 router violations, 0 judged deck markers in 5 draws of 46 windows, LVS clean | full9 |
| Power (workload, TT) | | 67.8 mW | full9 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, and the release bars pass | full9 |

## Metal-only changes on every part

Releases 1.3, 2.0, 3.0 and 3.1 carry spare clusters like release 1.1, and the change stage that
made release 1.2 now runs on any of them. `make GRADE=PART eco` (PART `base`, `fast`, `r13`,
`compact` or `sixmacro`) applies a change list (`ECO_CHANGES`) to that part's routed database,
routes only the touched nets and writes the changed layout as a flow variant of its own, with
DEF, GDS and netlist under `build/PART/layout/eco`, leaving the part's build as it is. Each
part's sign-off configuration has the change variant (`-D variant=eco`): the part's locked
limits and targets, a frozen check on the part's routed layout (base layers, logic, pins and
their order, outline, clock tree) and no added, removed, moved or resized cell. `make
GRADE=PART change-signoff` runs the change, its whole sign-off with its own output folder and
the project's own checks on the changed layout. Release 1.2's variant differs in one point: it
changes the function, so it proves the change against its patched RTL and does not freeze the
logic. The integration notes, section Metal-only changes, say how to write a change.

Where it has run:

- Release 1.1: release 1.2's change. Made by the generalised stage, it gave full14's routed DEF
  (`de6e0cdf...66e2f1`) byte for byte, in a working copy of full14's build and again in run
  full15, whose sign-off of it passed.
- Release 3.1: a rehearsal that keeps the function ([runs/rehearsal31.rst](runs/rehearsal31.rst),
  change list [eco/rehearsal_sixmacro.txt](eco/rehearsal_sixmacro.txt), `make
  rehearsal-sixmacro`). A spare buffer of grid cluster 02 in the FFT field, the densest, goes
  into the D net of an FFT stage-3 register, and an inverter pair of the peak's cluster 21 into
  the D net of a divider register. Its whole sign-off with release 3.1's change variant ended
  SIGNOFF PASS (29 checks): frozen base with 0 changes in each of the six items, 0 cells
  added, removed, moved or resized, 8 nets rerouted (the 7 touched and one neighbour the router
  jogged by 0.18 um), equivalence with release 3.1's netlist, bench and gate simulation, goals
  and drop as release 3.1's (setup +35.2 ps, hold +13.1 ps, 57.888 mW, 1.38% and 1.33%). The
  default draw and seeds 4 and 1 of the deck put every changed cell and all new wire of the
  eight nets under the deck, with no judged marker. The own checks pass on it: floorplan and
  slices, scan shift through all eight chains, the four-state reset check, SLVT share 7.44%,
  the spare check (3 in service, marked), and signal and supply pins equal to release 3.0's.
  The change is not released.
- Releases 2.0, 1.3 and 3.0: not run. The stage and the variant are the same, but each needs a
  change list written against its own spares and routed netlist.

`make rehearsal-sixmacro` also ran in a fresh clone of commit 6f0f708 (SIGNOFF PASS, the same
routed and changed DEFs); its own checks there stopped on the missing release 3.0 reference and
passed once commit dd8d14f compared with release 3.0's placed design, which the target now
builds; the whole target was not run again at dd8d14f. Not run: a change of function on any
part but release 1.1, for which a part would need its own patch, resynthesized reference and a
variant without the frozen logic.

## Deck draws over the whole die

Sign-off's drc check runs the kit's deck on a fifth of the die's windows of 10 um (40 of 200 on
the compact die of releases 3.0 and 3.1, 46 of 230 on the 5:2 die of the others), chosen by its
seed. To bring each released layout's whole die under the deck, `make GRADE=PART deck-draws`
runs the drc check alone on the part's released layout, built first where it is missing, once
for each seed of the part's committed list (`deck/PART.seeds`, where `default` is a whole
sign-off's unseeded draw), each in its own folder under `build/draws/PART`, and
[scripts/deck_windows.py](scripts/deck_windows.py) counts the windows drawn by all of them, maps
them, and lists each undrawn window with its share under the memories and its logic cells.
Release 1.2 is `make deck-draws-eco`, on the base's changed layout. The target fails while a
window is undrawn or a draw has a judged marker.

The draws favour windows with logic. On release 3.1 a window with 300 logic cells or more was
drawn in about one run of three, and one with none in about one run of eighty, so the windows
over the memories and along the die's edges come last. The parts are taken in the order 3.1,
1.2, 3.0, 1.3, 2.0, 1.1.

| Part | Windows drawn | Draws | Judged markers | Undrawn | Record |
|---|---|---|---|---|---|
| Release 3.1 | 160 of 200 | default and seeds 1 to 24, on run full15's routed DEF | 0 | 40, all with fewer than 100 logic cells (64 at most): 29 mostly under the memories, 11 along the north and south edges with fill and decap | [runs/deck31.rst](runs/deck31.rst) |
| Release 1.2 | 170 of 230 | default and seeds 1 to 24, on run full15's changed routed DEF | 0 | 60: 37 half or more under the memories, 23 along the edges or beside the memories, all but one (104 logic cells, beside the FFT delay memories) with fewer than 100 logic cells | [runs/deck12.rst](runs/deck12.rst) |
| Release 3.0 | 141 of 200, not finished | default and seeds 1 to 9, on run full15's routed DEF | 0 | 59, among them 2 windows with 300 logic cells or more and 4 with 100 to 299; the draws stopped for time | [runs/deck30.rst](runs/deck30.rst) |
| Release 1.3 | 128 of 230 (run draws13) | not started | | | |
| Release 2.0 | 134 of 230 (run grade_draws) | not started | | | |
| Release 1.1 | 124 of 230 (run full9) | not started | | | |

No draw has found a judged marker. The markers in the rules that stock blocks break too were not
read, and stay counted as sign-off counts them. On release 3.1 every window with 100 logic cells
or more has been drawn, and on release 1.2 all but one. Drawing the windows without logic (27 on
release 3.1, 37 on release 1.2) would take some 300 and 400 more draws, about 20 and 30 hours of
this machine, so each part's draws stopped at 25 and its undrawn windows stay listed in its
record, with no check standing in for them.

## Release 3.1: release 3.0 on six memories

Release 3.1 is a drop-in for release 3.0 with one memory instance fewer, for the chip that takes
release 3.0 and counts every memory in its test and repair budget. Both delays of FFT stage 0
share the 128x64 two-port, two 32-bit samples to a word, each delay on the ports in the run
cycles of its own parity, and the 64x64 is gone. Its function is release 3.0's bit for bit with
its own ID, 0x464F4531, and its slot, signal pins, clocks and 42 M9 supply shapes are release
3.0's. It is built from the same RTL and scripts with the define `FOE_SIXMACRO` in
[design_sixmacro.json](design_sixmacro.json), in `build/sixmacro` (`make GRADE=sixmacro ...`),
with [flow/sixmacro.mk](flow/sixmacro.mk) over release 3.0's settings, and is signed off as
`rebab_foe_sixmacro` with [signoff/rebab_foe_sixmacro.toml](signoff/rebab_foe_sixmacro.toml),
which includes the locked limits (release 3.0's, with six memories' stated power and block power
at most 60.0 mW). The plan is the design plan's section Release 3.1, its review rows are D1 to
D7, and the integration notes say what differs for the chip (memory list, ID, current).

What changed from release 3.0 ([runs/sixmacro.rst](runs/sixmacro.rst)):

- `rtl/foe_fft_delay_pair.sv` holds both stage-0 delays, with rings of 63 and 31 words set from
  its register latencies and one gather, write, read and hold register shared by the two
  delays (64 flops more). An assertion in every bench run holds that no memory port is asked for
  by both delays in one cycle. `make delay-pair` compares it with two plain delays of 128 and 64
  run cycles under random run gaps and resets, and fails on a ring one word long.
- [flow/memories.mk](flow/memories.mk) gives each part's memory list, which macro placement, the
  clock-pin count, the floorplan, spare, scan, reset and Vt checks, the field report, the views
  and the layout picture read.
- The 128x64 stays at release 3.0's column (31.806 um into the core), and
  [flow/m9_keep.tcl](flow/m9_keep.tcl) draws one VSS strap, which pdngen ran down past the
  64x64 in release 3.0, down to the same end again (run s1 found it shorter).
- The monitor inputs lost about 8 ps more hold than other paths between global routing and
  sign-off (runs s1 and s3), so the layout repairs them as if they could change 10 ps early
  (run s4).

The figures come from run full14 ([runs/full14.rst](runs/full14.rst)): `make signoff
SIGNOFF_FLAGS=--record` in a fresh clone of commit 65e503b with an empty build folder, which
rebuilt and signed off releases 1.1, 1.2, 2.0, 1.3 and 3.0 with routed DEFs byte for byte
full13's, then built and signed off release 3.1 with its own checks, all six SIGNOFF PASS, in
2 h 15 min on a machine shared with CI, deck draws and views. Release 3.1's routed DEF is run
s4's and s5's byte for byte; s5 rebuilt it at commit 0dd9c66, whose constraints name only 3.1's
memories in the memory derate (the same derate on the same cells; CI's placed-design check had
refused the unmatched 64x64 pattern).

In the same build folder at commit f631455, which adds release 3.1's recorded figures,
`signoff run signoff/rebab_foe_sixmacro.toml --release` ended SIGNOFF PASS with 29 checks (lock,
goals and record among them). `make views` in the full14 clone wrote and checked the views of
releases 1.1, 1.2, 2.0, 1.3 and 3.0; release 3.1's views failed that check there on the 64x64
derate that 0dd9c66 removes, and at f631455 they were written again and pass it, with LEF signal
and supply pins equal to release 3.0's. Four more deck draws
([runs/draws14.rst](runs/draws14.rst)) found no judged marker.

| Target | Specification | Release 3.1, full14 | Release 3.0, full13 |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 941 ps, at least +20 ps | +35.2 ps, TNS 0 | +26.0 ps |
| Hold | at least +8 ps at FF, met at SS | +13.1 ps (FF), +41.9 ps (SS) | +13.6 ps (FF), +39.6 ps (SS) |
| Outline | release 3.0's slot, die at most 17,846 um², start below 66% | die 194.40 x 91.80 um (17,845.9 um²), 62.6% at the start, 65.0% routed | the same die, 63.7%, 66.0% |
| Pins | release 3.0's signal pins, positions, layers and edges | 419 signal pins equal in the routed DEF and the LEF, `scripts/signal_pins.py`; order and sides by the floorplan check | 419 pins |
| M9 supply pins | release 3.0's 42 shapes | equal, `scripts/supply_pins.py` | 42 shapes |
| Macros | six, at release 3.0's places | capture buffer, four banks and the 128x64 at 3.0's places, checked | seven |
| Static IR drop per rail | at most 2.31% | VDD 1.38%, VSS 1.33% | 1.09%, 1.16% |
| Block power (workload, TT) | at most 60.0 mW | 57.887 mW | 65.278 mW |
| Standard-cell power | at most 18.091 mW | 17.995 mW | 17.546 mW |
| Cell area | at most 6,726.3 um² | 6,598.8 um² | 6,535.9 um² |
| Slices | within 1 um, in pin order | 2,816 registers at 0.00 um | 2,752 |
| Spares | at least 480 in clusters | 500 in 25 clusters | 480 in 24 |
| Hold buffers | | 901 (60.5 um², 0.119 mW) | 928 (60.1 um², 0.106 mW) |
| Function | release 3.0's bit for bit, ID 0x464F4531 | bench, gate simulation and identity run pass on its own cases | |
| Port skew, clock tree (SS) | within 47.1 ps | 13.3 ps; 256.5 ps mean insertion, 19.5 ps skew | 16.0 ps; 247.4 ps, 22.8 ps |
| SLVT share | at most 25% | 7.44% | 7.25% |
| Scan, gating, reset | 8 chains, shift and capture | 7,816 flops, chains shift, four-state reset check passes | 7,755 flops |
| Grid deck check, router | clean | no M8 or M9 spacing marker; 0 router violations | the same |
| Deck draws | five | no judged marker in 25 draws, 160 of 200 windows (run deck31) | 118 of 200 |
| Round, NCO latency, bank turnaround | 4,096, 1,024, 4 cycles | 4,096, 111, 4 | the same |
| Mutants caught, all / control | at least 85% / 70% | 96.7% / 95.0% | 93.3% / 95.0% |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, release bars pass | SIGNOFF PASS, release bars pass |

Open for release 3.1:

- The drop rose from release 3.0's 1.09% and 1.16% to 1.38% and 1.33%, against the plan's
  expectation of no rise. Run drop31 ([runs/drop31.rst](runs/drop31.rst)) read run full15's
  reports and found the cause in the rebuilt clock tree. The FFT's gated clock now has 94 smaller
  leaves (91 BUFx8) in place of 66 BUFx12, with the same current. Three of them now stand in the
  middle of one 16.75 um rail span between stacks, at both worst points, and most of the drop builds
  up along that rail. The grid, the total current, the density, the pairing logic and the
  64x64's old place were ruled out. Why the tree builder chose smaller clusters was not traced.
  A fix (moving the FFT leaves off the middle of spans after the tree is built, for release 3.1
  only) is described there as a next job and was not made.
- The pairing took 0.45 mW of standard cells, against the plan's 0.25 to 0.3 mW, which leaves
  0.096 mW under the 18.091 mW goal.
- The mutant draw leaves survivors 22 and 98, as in every release (24 was in the 64x64's
  write clock, which release 3.1 doesn't have), in `signoff/pending`.
- The deck draws (run deck31) covered 160 of the 200 windows; the 40 undrawn windows are listed
  in section Deck draws over the whole die.
- Run full14 ran at commit 65e503b, before the memory derate named only release 3.1's memories;
  run full15 rebuilt all six parts at commit f4911e0, after that fix, with the same routed DEFs
  and figures, and its `make views` checked release 3.1's views beside the others'.

## Release 3.0: the 1.0625 GHz part in the compact outline

Release 3.0 is the 1.0625 GHz part laid out anew for a chip whose floorplan leaves the block a
slot 194.40 um wide at the same 91.80 um height, 14.1% less die than the 5:2 outline. It has
release 1.3's function (release 1.2's with the peak unit's running gate) and its own ID,
0x464F4530, and keeps release 1.3's power and area goals. It is a new part with its own outline,
pin positions and supply pins, not a drop-in for 1.x. It is built from the same RTL and scripts
with the define `FOE_COMPACT` in [design_compact.json](design_compact.json), in `build/compact`
(`make GRADE=compact ...`), with the outline's own settings in
[flow/compact.mk](flow/compact.mk), and is signed off as `rebab_foe_compact` with
[signoff/rebab_foe_compact.toml](signoff/rebab_foe_compact.toml), which includes the locked limits
of the compact outline (2.31% of static drop per rail, die at most 17,846 um², the two goals of
release 1.3). The plan is the design plan's section Release 3.0, its review rows are C1 to C8,
and the integration notes give the chip the outline, pins, supply pins, current and drop.

What changed from release 1.3 ([runs/compact.rst](runs/compact.rst)):

- The die is 3,600 sites by 340 rows with the base's margins. The macro, pin, slice and strap
  scripts place everything from the outline: the 364 south pins spread 0.527 um apart, the FFT
  columns stand 1.674 um apart (2.70 um in 1.3), and the global placer shares the cut between the
  FFT field (62.7% dense) and the accumulator, peak and fit field (58.8%, from 42.8%).
- The spare grid takes 10 by 3 points, since 8 by 3 left 380 spares (run c1).
- The grid below M9 is the grade's (six V5 cuts a stack, restored halo stacks, nine M8 fingers).
  Without it the same layout dropped 4.18% on VDD (run c0); with it 1.09%. The fingers cost
  0.2 ps of setup, so they stay in every gap, over the twiddle rows too.
- The floorplan check holds release 3.0 to the slot and a start below 66% (63.7%), and its
  self-test fails on a 5:2 die given as release 3.0. `make field-report` gives each field's
  density and global-route demand.

The figures come from run full13 ([runs/full13.rst](runs/full13.rst)): `make signoff
SIGNOFF_FLAGS=--record` in a fresh clone of commit 721c4ad with an empty build folder, which
rebuilt and signed off releases 1.1, 1.2, 2.0 and 1.3 with routed DEFs byte for byte full12's,
then built and signed off release 3.0 with its own checks, all five SIGNOFF PASS, in 2 h 3 min on
a machine shared with the deck draws. In the same build folder at commit eeb9973, which adds
release 3.0's recorded figures, `signoff run signoff/rebab_foe_compact.toml --release` ended
SIGNOFF PASS with 29 checks (lock, goals and record among them), and `make views` wrote release
3.0's views in `build/views/compact`, whose views check (LEF pins against the DEF and the
pin-order file, models against sign-off) passes. Four more deck draws each on releases 1.3 and 3.0
([runs/draws13.rst](runs/draws13.rst)) found no judged marker.

| Target | Specification | Release 3.0, full13 | Release 1.3, full13 |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 941 ps, at least +20 ps | +26.0 ps, TNS 0 | +38.5 ps |
| Hold | at least +8 ps at FF, met at SS | +13.6 ps (FF), +39.6 ps (SS) | +10.5 ps (FF), +40.0 ps (SS) |
| Outline | the slot, die at most 17,846 um², start below 66% | die 194.40 x 91.80 um (17,845.9 um²), core 192.24 x 89.37 um, 63.7% at the start, 66.0% routed | 226.26 x 91.80 um, 56.8% routed |
| Static IR drop per rail | at most 2.31% | VDD 1.09%, VSS 1.16% | 2.12%, 1.98% (limit 3%) |
| Standard-cell power (workload, TT) | at most 18.091 mW | 17.546 mW | 17.665 mW |
| Cell area | at most 6,726.3 um² | 6,535.9 um² | 6,578.9 um² |
| Block power (workload, TT) | | 65.3 mW | 65.4 mW |
| Pins | pin-order file, south and west edges, signal M1 to M7 | side and order checked, south pins 0.527 um apart | 0.614 um apart |
| M9 supply pins | own | 42 shapes (21 VDD, 21 VSS) | 45 |
| Macros | 1.1's columns and orientation | checked | equal to 1.1's |
| Slices | within 1 um, in pin order | 2,752 registers at 0.00 um | the same |
| SLVT share | at most 25% | 7.25% | 7.93% |
| Scan, gating, reset | 8 chains, shift and capture | 7,755 flops, chains shift, four-state reset check passes | the same |
| Spares | 480 in clusters | 480 in 24 clusters, spare check passes | the same |
| Hold buffers | | 928 (60.1 um², 0.106 mW) | 1,282 (82.9 um², 0.129 mW) |
| Port skew, clock tree (SS) | within 47.1 ps | 16.0 ps; 247.4 ps mean insertion, 22.8 ps skew | 9.7 ps; 239.5 ps, 16.4 ps |
| Grid deck check, router | clean | no M8 or M9 spacing marker; 0 router violations | the same |
| Deck draws | five | no judged marker in 5 draws, 118 of 200 windows | 5 draws, 128 of 230 windows |
| Round, NCO latency, bank turnaround | 4,096, 1,024, 4 cycles | 4,096, 111, 4 | 4,096, 111, 4 |
| Mutants caught, all / control | at least 85% / 70% | 93.3% / 95.0% | 93.3% / 95.0% |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, release bars pass | SIGNOFF PASS |

Release 1.3's slack is its sign-off in run full13; its port skew, clock tree and hold buffers are
those of its layout (byte for byte run full12's) from run full12. Release 3.0's clock tree and
SLVT share are from the project's own checks in run full13.

Open for release 3.0:

- Setup is 6.0 ps over its +20 ps target, on the fourth power's window product, whose strip
  beside the capture buffer is denser than in release 1.3. Hold at FF is 5.6 ps over +8 ps.
- The five deck draws covered 118 of the 200 windows; 82 were drawn by none.
- The mutant draw leaves the same three survivors as every release (22, 24 and 98), in
  `signoff/pending`.
- The power is sign-off's simulation of the workload at TT without cell delays, so glitch power
  is not counted.
- The drop is the block's own grid with every M9 pin held at the supply; the chip's grid must
  bring each rail to those pins within the other 0.69% at about 93 mA.

## Release 1.3: power and area recovery of the 1.0625 GHz part

Release 1.3 is a new layout (new masks) of the 1.0625 GHz part with release 1.2's function and
register map and its own ID, 0x464F4503. It has release 1.1's clocks, modes and port budgets,
outline, signal pins and their order, macros and their places, M9 supply straps and spare
clusters, so it drops into release 1.2's place on the chip. It gives back the power and area
that releases 1.1 and 1.2 spend beyond their timing. It is built like the grade, from release
1.2's patched RTL with the define `FOE_R13` in its design description
[design_r13.json](design_r13.json), read by the same package, in `build/r13`
(`make GRADE=r13 ...`), and is signed off as `rebab_foe_r13` with
[signoff/rebab_foe_r13.toml](signoff/rebab_foe_r13.toml). That configuration includes the
1.0625 GHz part's locked limits unchanged and adds two goals: standard-cell power
(`power_mw - macro_power_mw`) at most 18.091 mW, 10% below release 1.2's 20.101 mW, and cell area
at most 6,726.3 um², 5% below release 1.2's 7,080.33 um². Releases 1.1, 1.2 and 2.0 build
exactly as before. The plan is the design plan's section Release 1.3, its review rows are P1 to
P16, and the integration notes say what the chip sees differently.

Where the power went in release 1.2 ([runs/power0.rst](runs/power0.rst)): the registers drew
9.67 mW, most of it at their clock pins, the datapath 5.57, the clock tree 2.91, hold buffers
0.97 and other repair cells 0.98. 5,340 of the 7,069 hold buffers sat on scan hops, most of them
put there by the 18 ps hold aim, and the peak unit's registers were clocked through every
write-back although only its running maximum uses those cycles. What changed, each step judged
by sign-off's power check on a routed layout ([runs/r13.rst](runs/r13.rst)):

- Hold repair aims 14 ps, release 1.2's own shift from global route to sign-off (3.9 ps) plus
  2 ps of spread on the +8 ps target, and may use the kit's delay cells, which the platform bars.
  Scan flops are RVT, the synchronizers stay LVT. Setup repair aims 10 ps, since sign-off read
  setup 15 ps better than global route. With these, 18.927 mW (r13b) and then 18.675 mW (r13c).
- Scan chains ordered by clock-gating group in each band: 1,209 hold buffers in all, 18.428 mW
  (r13d).
- The peak unit's running maximum on a clock gate of its own, opened by a write-back, so its main
  gate stays shut through write-backs (RTL, `PeakRunningGate` in `rtl/foe_grade_pkg.sv`). The
  unit fell from 1.048 to 0.153 mW, and the block to 17.665 mW (r13e). Its outputs equal release
  1.2's in every cycle, proved by a formal miter of the two peak units (`tests/formal`).
- Left: the flow's power recovery after global route (it stops on several corners, r13a), the
  repair's slack spending (more buffers and 0.43 mW more, r13f), RVT clock buffers (0.07 mW in a
  what-if run), and gates on the laser FIFO's entries, whose test enable would need a new port
  that renumbers release 1.1's netlist.

The figures come from run full12 ([runs/full12.rst](runs/full12.rst)): `make signoff
SIGNOFF_FLAGS=--record` in a fresh clone of commit 0348898 with an empty build folder, which
rebuilt and signed off releases 1.1, 1.2 and 2.0 with routed DEFs byte for byte full11's, and then
built and signed off release 1.3. In the same build folder at commit a1745d1, which adds release
1.3's recorded figures, `signoff run signoff/rebab_foe_r13.toml --release` ended SIGNOFF PASS
with 29 checks (lock, goals and record among them), and `make views` wrote release 1.3's views
in `build/views/r13`, whose views check and LEF supply-pin check against release 1.1 pass.

| Target | Specification | Release 1.3, full12 | Release 1.2, full12 |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 941 ps, at least +20 ps | +38.5 ps, TNS 0 | +62.4 ps |
| Hold | at least +8 ps at FF, met at SS | +10.5 ps (FF), +40.0 ps (SS) | +14.1 ps (FF) |
| Standard-cell power (workload, TT) | at most 18.091 mW (10% below 1.2) | 17.665 mW (-12.1%) | 20.101 mW |
| Cell area | at most 6,726.3 um² (5% below 1.2) | 6,578.9 um² (-7.1%) | 7,080.3 um² |
| Block power (workload, TT) | | 65.4 mW | 67.8 mW |
| Static IR drop per rail | at most 3% | VDD 2.12%, VSS 1.98% | 2.31%, 2.03% |
| Port skew at the port registers | within 47.1 ps | 9.7 ps | 16.2 ps |
| Clock tree (our clock report, SS) | | 239.5 ps mean insertion, 16.4 ps skew | 238 ps, 25.0 ps |
| Hold buffers | | 1,282 (82.9 um², 0.129 mW) | 7,069 (548.7 um², 0.965 mW) |
| Placed cells, utilization | | 44,047, 56.8% | 50,190, 59.4% |
| Outline, pins, macros, M9 straps | release 1.1's | equal, 45 M9 supply shapes checked | equal |
| SLVT share | at most 25% | 7.93% | 8.03% |
| Slices, scan, spares | as in 1.1 | 2,752 slice registers at 0.00 um, 8 chains of 7,755 flops, 480 spares in 24 clusters | the same |
| Round, NCO latency, bank turnaround | 4,096, 1,024, 4 cycles | 4,096, 111, 4 | 4,096, 111, 4 |
| Mutants caught, all / control | at least 85% / 70% | 93.3% / 95.0% | 93.3% / 95.0% |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, release bars pass | SIGNOFF PASS |

Release 1.2's slack, power and area are its sign-off in the same run full12 (standard cells
20.101 mW of 67.845 mW). Its drop, port skew, clock tree, hold buffers and cell counts are those
of its routed layout, byte for byte full9's, from runs full9 and power0. In release 1.3 the hold
figures are release 1.3's own, with 1,282 hold buffers from the tree and global-route repair
counted in run r13e.

Open for release 1.3:

- The margins are thinner than release 1.2's by design: hold at FF is 2.5 ps above its +8 ps
  target, on a scan hop inside the FFT's gated group, and setup 18.5 ps above +20 ps.
- The mutant draw leaves release 1.1's three survivors (22, 24 and the est_zero store, now
  numbered 98), as in the other releases.
- The running-gate proof holds `scan_en` at 0 and starts from all-zero registers and a reset, as
  the other formal checks do.
- The power is sign-off's simulation of the workload at TT without cell delays, so glitch power
  is not counted, in either release.
- Four more deck draws on its layout (run draws13, [runs/draws13.rst](runs/draws13.rst)) found
  no judged marker; the five draws covered 128 of the 230 windows, and 102 were drawn by none.

## Release 2.0: the 1.25 GHz grade

Release 2.0 is a second part, the same block closed at 1.25 GHz (800 ps at SS), with release
1.2's function and register map and its own ID, 0x464F4520. It has release 1.1's outline,
signal pins and their order, macros and their places and M9 supply straps, so it drops into the
1.0625 GHz part's place on the chip. It is built from the same RTL files: release 1.2's patch
applied to a copy, and the define `FOE_FAST` in the grade's design description
[design_fast.json](design_fast.json), which one package (`rtl/foe_grade_pkg.sv`) turns into the
pipeline choices. `make GRADE=fast ...` builds it in `build/fast`, and it is signed off as
`rebab_foe_fast` with [signoff/rebab_foe_fast.toml](signoff/rebab_foe_fast.toml). Releases 1.1
and 1.2 still build exactly as before. The plan is the design plan's section The 1.25 GHz
grade, its review rows G1 to G12 are in the design review, and the integration notes say how
the grade differs for the chip.

What changed for the grade, and why:

- Stages: 3 in the fourth power (the *y*² products registered, the *y*⁴ and window products in
  nibble pieces summed in a stage of their own) and 1 in each twiddle multiplier, 6 cycles in
  all between the capture read and the accumulator, of the 8 allowed. Placed under the grade's
  constraints, release 1.2's RTL missed by 58.9 ps, every failing endpoint in those two units
  ([runs/fast0.rst](runs/fast0.rst)). *T*<sub>FIRST</sub> and *T*<sub>LAST</sub> are 288 and
  806 on the grade, traced on its RTL. The stream rate, the round and the bank turnaround are
  unchanged.
- Grid below M9: six V5 cuts in every via stack, the stacks that the grid tool leaves out at
  the macro halos restored, and an M8 finger in each strap gap with a stack on every rail of its
  net. On release 1.2's grid the grade dropped 2.46% on VSS ([runs/fast1.rst](runs/fast1.rst)),
  against the grade's limit of 2.31% ([runs/grid_fast.rst](runs/grid_fast.rst)).
- The delay macros' column is fixed at the base's place, since the grade's larger fourth power
  would have moved them, and the M9 straps with them. `scripts/supply_pins.py` holds the grade's
  M9 supply shapes to the base's and fails on a moved strap.
- Hold margin 14 ps, from the 2.3 ps that the grade's first routed layout lost between global
  and detailed routing and the base's larger 6 ps. It halves the hold buffers.

The figures come from run full11 ([runs/full11.rst](runs/full11.rst)): `make signoff
SIGNOFF_FLAGS=--record` in a fresh clone of commit 6f964bf with an empty build folder, which
also rebuilt and signed off releases 1.1 and 1.2 with routed DEFs byte for byte the earlier
rebuilds'.

| Target | Specification (grade) | Grade, full11 | 1.1, full9 |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 800 ps, at least +20 ps | slack +36.6 ps, TNS 0 | 941 ps, +62.4 ps |
| Hold at SS and FF | at least +8 ps at FF | +12.2 ps (FF), +30.6 ps (SS) | +14.0 ps |
| Fabric clock, laser port | 4 ns, 2.0 ns budgets | met | met |
| Port budgets | 320 ps in, 360 ps out | met, in the same slack check | 376 ps, 423 ps |
| Port skew at the port registers | within 40.0 ps | 9.3 ps | 16.2 ps of 47.1 ps |
| Clock tree | | 254 ps insertion, 27.8 ps skew (SS), 26.3 ps slew (TT) | 238 ps, 25.0 ps, 27.1 ps |
| Sustained round | at most 4,096 cycles | 4,096 | 4,096 |
| New NCO words after a round's last bin | at most 1,024 cycles | 117 as the bench counts it from 800, 111 from the grade's 806 | 111 |
| Outline, pins, macros, M9 straps | the 1.0625 GHz part's | equal: die 226.26 x 91.80 um, 45 M9 supply shapes checked | |
| Cells | | 45,484 synthesized, 52,973 placed, 62.9% routed | 39,740, 50,190, 59.4% |
| SLVT share | at most 25% | 7.91% | 8.03% |
| Slices, scan, spares | as in 1.1 | 2,752 slice registers at 0.00 um, 8 chains of 9,115 flops, 480 spares | 2,752 at 0.00 um, 8 chains of 7,755 flops, 480 spares |
| Static IR drop per rail | at most 2.31% | VDD 1.07%, VSS 1.43% | 2.31%, 2.03% (limit 3%) |
| DRC, LVS | clean | 0 router violations, 0 judged deck markers in one draw of 46 windows, LVS clean | clean |
| Hold buffers (tree and global route) | | 3,984 | 7,069 |
| Power (workload, TT) | | 84.2 mW | 67.8 mW |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |

Sign-off of the grade passed every check in run full11, the bench, gate simulation, coverage
and mutants on the grade's RTL and netlists, equivalence, the rtl check, crossings, timing at
both corners in both modes, power, drop, routing, LVS and the deck among them, and the project's
own checks passed on its layout (full11's record lists them).

The release bars pass too: `signoff run signoff/rebab_foe_fast.toml --release` in the same build
folder, after the commit of the grade's recorded figures (fda57b1), with its own `--out`, ended
SIGNOFF PASS with 29 checks, lock and record among them. `make views-fast`, which `make views`
runs after the base's, built the grade's views from full11's layout into `build/views/fast`
(GDS, LEF, netlist, Liberty at SS and FF, SPEF and each mode's SDC), the views check passed, and
the LEF's 45 M9 supply shapes equal release 1.1's.

Open for the grade:

- The grade's worst setup path is a twiddle product piece, which got two pieces only, and the
  grid's fingers cost about 20 ps of setup in the twiddle rows (runs fast1 to fast3). The margin
  is 36.6 ps against 20.
- The deck's unjudged markers doubled (54,696 in 16 rules against 27,782 in 15), mostly the via
  rules on the grid's added V5 cuts. Only sign-off's one draw of windows ran on the grade.
- The grade's mutant draw leaves release 1.1's three survivors (22, 24, 97), and its control
  draw is caught at 90.0%, against 95.0% on the base (bars met).
- The bench's NCO latency figure overstates the grade's by 6 cycles, and the bench's phase
  search would not finish at a core period of exactly 800 ps; its clock runs at 0.799 ns (design
  review rows G1 and G5).
- Equivalence rests in part on simulation, as on the base: 1,325 of 28,335 compare points in the
  accumulator's products were compared over 20,000 random cycles, not proved (sign-off's note).

## Release 1.2

Release 1.2 is release 1.1 with one fix of function made in metal, on 1.1's spare cells, as it
would be made after masks. It is the layout of run full10 ([runs/full10.rst](runs/full10.rst)).

The fault: a fit with one weighted carrier keeps the last fitted spacing and, in 1.1, still
makes a laser request. Its word 1 repeats an earlier fit's spacing error every round while one
carrier is lit, and a laser controller that integrates the errors it receives drives the comb
spacing away from its target (design review, row E1).

The change: a fit with one carrier makes no laser request. New NCO words, FIT_ORIGIN, STATUS
bit 9 and the comb are updated as before, and LASER_DROPS does not count the withheld request.
The ID register reads 0x464F4502. The interface specification describes 1.2 and says where 1.1
differs, and the reference model computes either release. The frozen RTL and testbench still
build 1.1. The RTL change is [eco/rtl.patch](eco/rtl.patch), the testbench change
[eco/tb.patch](eco/tb.patch) with its data in `eco/cases`, and the change in metal
[eco/release_1_2.txt](eco/release_1_2.txt): five spares taken into service (an AND2 on the
laser request, and a NOR2, NAND2, AND2 and OR2 on bits 0 and 1 of the reply register), no cell
added, removed, moved or resized, 15 nets routed again in 6.5 s.

| Figure | 1.1 (full9, commit 491727f) | 1.2 (full10, commit d3612b8) |
|---|---|---|
| Setup slack, func SS | +62.4 ps | +62.4 ps |
| Hold slack, FF | +14.0 ps | +14.1 ps |
| Port skew, clk SS | 16.2 ps | 16.2 ps |
| IR drop VDD / VSS | 2.31% / 2.03% | 2.31% / 2.03% |
| Placed cells, utilization | 50,190, 59.4% | 50,190, 59.4% |
| Spares in service | 0 of 480 | 5 of 480 |
| Wire length | 267,442 um | 267,585 um |
| Power (workload, TT) | 67.8 mW | 67.8 mW |
| Round, NCO latency | 4,096 and 111 cycles | 4,096 and 111 cycles |
| Mutants caught, all / control | 93.3% / 95.0% | 93.3% / 95.0% |
| Sign-off | SIGNOFF PASS, release bars pass | SIGNOFF PASS, release bars pass |

Signed off: `make signoff SIGNOFF_FLAGS=--record` in a fresh clone of commit d3612b8 with an
empty build folder rebuilt 1.1 and signed it off (SIGNOFF PASS, its routed DEF byte for byte
full9's), then made the change and signed off the `eco` variant: SIGNOFF PASS with every check,
the bench and gate simulation of the changed netlist, coverage, mutants on the patched RTL,
equivalence with the patched RTL synthesized again, the rtl check, crossings, timing at both
corners, power and drop, routing, LVS and the deck among them. The frozen check keeps the base
layers, pins, pin order, outline and clock tree. The release bars pass too: `signoff run
signoff/rebab_foe.toml -D variant=eco --release` in a clean checkout of commit 7916618 beside
the project, with its own `--out`, ended SIGNOFF PASS with 30 checks, lock and record among
them, and `--release` on the base beside it with 29. The own checks pass on the changed layout:
floorplan and slices, scan shift through all eight chains, the four-state reset check on the
patched RTL, its netlist and the changed layout's netlist, the SLVT share, the clock report, and
the spare check with the five spares of the change list in service and the other 475 tied and
fixed. `make views-eco` built 1.2's views from the changed layout and the views check passes.
Ten deck draws on the changed layout (the whole sign-off's and seeds 1 to 9) passed with no
judged marker, and together put all five spares and the three changed registers under the deck,
and all wire of the touched nets but 7.6 um of one ([runs/full10.rst](runs/full10.rst), section
Deck draws).

CI now runs in four lanes side by side and checks release 1.2's patched sources too. On a clean
clone of commit 10d3925, as root with an empty HOME, `.ci/run` took 9 min 28 s with 17 passed and
0 failed (the longest lane is release 1.2's function checks, 8 min 45 s). The serial CI of 1.1
took 26 to 29 minutes.

Open for 1.2, beside what stays open from 1.1 (below):

- 7.6 um of the wire of one touched net (QN of `single_fit`, 29.1 um long) lay in none of the
  ten draws' windows.
- No mutant of sign-off's draw fell on the changed lines of the RTL; the change is shown by the
  four new tests, each of which fails on release 1.1's RTL. The four share one bench start in
  sign-off, whose bench takes twelve.
- Hold at `las_req_valid` fell to 36 ps at FF through the new path (the block's worst is 14.1 ps).
- 1.2's views were built in the working build, whose changed DEF is byte for byte full10's, not in
  the clean clone.

## Release 1.1

Release 1.1 is the layout of run full9. It keeps the function, the ports and their order, the
outline, the slices and every target of release 1.0, and adds spare cells to the base layers
so that a logic fix found after masks costs metal only.

What changed from 1.0, and why:

- Spare cells: 24 clusters of 20 LVT cells (two scan flip-flops, XOR2, AOI21, OAI21, two each
  of NAND2, NOR2, AND2 and OR2, three buffers, three inverters and a tie-low cell), 480 in all,
  on a grid of about 28 by 30 um with one more cluster beside each of the fit, peak, registers,
  laser bridge and capture sequencer. They are placed by the flow after global placement and
  scan stitching, fixed after legalisation and kept off the macro keep-outs and the slice bands
  (design plan, section Spare cells). Equivalence and the RTL check pass on the final netlist
  with no sign-off entry for the spares. `scripts/spare_cells.py` checks them and writes the
  list, [runs/full9/spares.csv](runs/full9/spares.csv).
- A metal-only change path: `make eco` applies a change list to the routed base, routes only the
  touched nets and writes its own variant, and `signoff run signoff/rebab_foe.toml -D
  variant=eco` signs it off against the base with a frozen table (base layers, logic, pins, pin
  order, outline, clock tree) and no added, removed, moved or resized cell. Rehearsed once on
  the release layout with a spare buffer put into a register input of the fit
  ([runs/eco1.rst](runs/eco1.rst)). The rehearsal is not released.
- Margins: the repair now aims 45 ps past setup and 18 ps past hold. Setup went from +23.2 to
  +62.4 ps and hold from +8.4 to +14.0 ps, for about 4,400 more hold buffers and 0.7 mW
  ([runs/full9.rst](runs/full9.rst), section Margins).

| Figure | 1.0 (full8, commit 9a9d672) | 1.1 (full9, commit 491727f) |
|---|---|---|
| Setup slack, func SS | +23.2 ps | +62.4 ps |
| Hold slack, FF | +8.4 ps | +14.0 ps |
| Port skew, clk SS | 7.1 ps | 16.2 ps |
| IR drop VDD / VSS | 2.02% / 2.32% | 2.31% / 2.03% |
| Placed cells, utilization | 45,399, 57.5% | 50,190, 59.4% |
| Spare cells | none | 480 in 24 clusters |
| SLVT share | 7.31% | 8.03% |
| Power (workload, TT) | 67.1 mW | 67.8 mW |
| Die | 20,770.7 um² | 20,770.7 um² |

Signed off: every sign-off check of the block, ending SIGNOFF PASS in `make signoff` from a
clean clone and an empty build folder, and the release bars of `signoff run
signoff/rebab_foe.toml --release`, which also pass (29 checks, lock and record among them,
[runs/full9.rst](runs/full9.rst)). The project's own checks pass on the same layout: floorplan
and slices, scan shift through all eight chains, the four-state reset check, the SLVT share,
the clock report, the spare check and the whole-die check of the grid's M8 and M9 spacing. The
hand-off views are rebuilt by `make views` from this layout and checked: pins against the DEF
and the pin order, each mode's SDC against sign-off's constraints, and the models' port timing
against the layout and sign-off. The integration notes list each view, the spares and the
metal-only procedure. The figures of this section come from run full9 at commit 491727f.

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
- The deck checks a draw of 46 of the die's 230 windows. Five draws on the release layout
  covered 124 of the 230, with no judged marker ([runs/full9.rst](runs/full9.rst)). The
  memories have typical timing views only, so paths through them are estimates.
- The `las_ready` timing model lumps the port's long net into one pin capacitance. In full9's
  views it is 12.5 ps pessimistic on setup at SS and 2.1 ps optimistic on hold at FF, and every
  other port check agrees with the layout within 2 ps but `ret_tready` setup at SS (2.2 ps
  pessimistic).
- The metal-only rehearsal (run eco1) put in one buffer and ran only some checks on it. Release
  1.2's change has since run the whole sign-off. A spare flip-flop taken into service (a new
  clock sink, which the frozen clock tree would have to allow) has not been tried.

## Release 1.0

Release 1.0 is the layout of run full8 at commit 9a9d672 ([runs/full8.rst](runs/full8.rst)):
SIGNOFF PASS in `make signoff` from a clean clone and the release bars, with setup +23.2 ps,
hold +8.4 ps, 45,399 placed cells and no spare cells. Its views were built by `make views` at
commit fb1bc31.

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
comes to 45,399 placed cells (full8), and to 50,190 with the spares and the wider repair margins (full9). The requirements' 52,000 placed cells was an estimate, and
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

It runs in thirteen lanes side by side, each step with its own log in `build/ci` and its time
in a closing table, with the whole run's work in core-minutes. Lanes 1 to 6 run the sign-off
checks that need only the sources (lock, design, bench, coverage, mutants) on each part: release
1.1 (`make function`), release 1.2's patched RTL and testbench (`make function-eco`), the grade's
(`make function-fast`), release 1.3's (`make function-r13`), release 3.0's (`make
function-compact`) and release 3.1's (`make function-sixmacro`). Lane 7 runs the formal checks
(`make formal`): the proof about the est_zero mutant and the proof that release 1.3's peak unit
gives release 1.2's outputs. Lane 8 runs the model's tests, release 3.1's delay pair unit bench
(`make delay-pair`) and the laser bridge's unit bench with synchronizers that may settle a cycle
late (and its mutants). Lanes 9 to 13 take each of the five layouts through synthesis, the flow
through detailed placement, the placed-design checks, equivalence of the placed netlist with
the RTL, the early sign-off on the placed DEF and the floorplan check with its self-test: release
1.1 in lane 9 (`synth` to `floorplan-check`, then the spare check with its self-test, the
whole-die check of the grid's M8 and M9 spacing, and the project's own checks: scan shift through
all eight chains, the four-state reset check, the SLVT share, and their self-tests), the grade in
lane 10 (`synth-fast` to `floorplan-check-fast`), release 1.3 in lane 11, release 3.0 in lane 12
with the slot's targets and release 3.1 in lane 13 (`-r13`, `-compact`, `-sixmacro`). Two steps
wait for another lane's placement: lane 10 ends by holding the M9 supply straps of the grade and
of release 1.3 to the base's (`make supply-pins`), and lane 13 by holding release 3.1's M9 supply
straps and signal pins to release 3.0's (`make supply-pins-sixmacro`). It ends with a line "N
passed, N failed". On a clean clone of commit e31ee1f, as
root with an empty HOME and nothing else running, `.ci/run` took 19 min 24 s (`make ci` 19 min
19 s) with 48 passed and 0 failed; on a clean clone of dd8d14f, whose build inputs and lanes are
the same, it took 20 min 5 s. The run is bound by the cores: its steps did 271 core-minutes of
work at e31ee1f (283 at dd8d14f), 18.1 minutes of all 15 cores, and the seven longest lanes
ended between 18 min 11 s and 19 min 19 s. The six source-check lanes (sign-off's bench,
coverage and mutant runs, about 29 core-minutes each) are two thirds of the work and the five
early sign-offs about a fifth. Nothing was thinned to fit, so the run sits just under the
20-minute aim and can go a little over it from run to run. The nine lanes before took 24 min 5 s
at commit 4a71a75, with releases 1.3, 3.0 and 3.1 one after another in one lane.

| Lane | Steps | Time of its steps (e31ee1f) | Average cores |
|---|---|---|---|
| 1 to 6 | source checks of releases 1.1, 1.2, 2.0, 1.3, 3.0, 3.1 | 18:33, 18:11, 19:19, 18:15, 18:40, 18:18 | 1.5 to 1.6 |
| 7 | formal proofs | 18:40 | 0.9 |
| 8 | model, delay pair, laser bridge | 7:07 | 0.6 to 1.1 |
| 9 | release 1.1 to its floorplan check, spares, grid deck, own checks | 17:15 (early sign-off 7:20) | 0.3 to 1.3 |
| 10 | release 2.0 to its floorplan check, supply pins | 14:40 (early 7:21) | 0.5 to 1.3 |
| 11 | release 1.3 to its floorplan check | 13:01 (early 7:36) | 0.3 to 1.3 |
| 12 | release 3.0 to its floorplan check | 13:06 (early 7:24) | 0.3 to 1.3 |
| 13 | release 3.1 to its floorplan check, pins against 3.0's | 14:16 (early 7:25) | 0.3 to 1.3 |

`make signoff` takes release 1.1 through every stage to GDS and runs the whole sign-off and the
own checks on it, then makes release 1.2's change on that routed database (`make eco`, change
list `eco/release_1_2.txt`) and runs the whole sign-off of the `eco` variant
(`signoff run signoff/rebab_foe.toml -D variant=eco`, into `build/signoff/rebab_foe-eco`) and
the own checks on the changed layout (`make eco-checks`), which `make signoff-eco` and `make
GRADE=base change-signoff` also run alone, then builds and signs off the 1.25 GHz grade with its own checks
(`make signoff-fast`), then release 1.3 with its own checks and its supply pins against the
base's (`make signoff-r13`), then release 3.0 with its own checks (`make signoff-compact`), and
last release 3.1 with its own checks and its signal and supply pins against release 3.0's
(`make signoff-sixmacro`). The RTL and testbench changes of release 1.2 are patches in `eco/`, which
`make eco-rtl eco-tb` applies to copies under `build/eco`, and the grade is built from those
copies with `FOE_FAST`, release 1.3 with `FOE_R13`, release 3.0 with `FOE_COMPACT` and release
3.1 with `FOE_SIXMACRO`. `make views` writes the hand-off views of release 1.1, of release 1.2
(`build/views/eco`), of the grade (`build/views/fast`), of release 1.3 (`build/views/r13`), of
release 3.0 (`build/views/compact`) and of release 3.1 (`build/views/sixmacro`).
`make rehearsal-sixmacro` builds release 3.1's routed layout where it is missing and makes and
signs off the rehearsal's change on it, with the own checks (`build/sixmacro/layout/eco`,
`build/signoff/rebab_foe_sixmacro-eco`).
`make GRADE=compact field-report` gives the cell density and global-route
demand of each field of a layout, and the rows in front of each delay macro's pin edge.

One flat level is signed off, so no script for flat timing across levels is needed: sign-off's
own timing is already flat.
