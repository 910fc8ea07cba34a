=====================
rebab_foe design plan
=====================

rebab_foe estimates the frequency offset of each of the eight carriers of a
comb-sourced superchannel, and from those the comb's origin and spacing. The
chip has one instance, fed by the equalizer's monitor stream with 256-symbol
blocks of one carrier at a time. For each round of eight blocks it writes
eight 24-bit NCO frequency words and sends a laser-tuning request to the laser
controller. It is one flat hard macro on ASAP7, top module ``rebab_foe``,
signed off as one level at 1.0625 GHz (941 ps). With the FFT at its full
length of 256 points, run full8 has 39,740 cells from synthesis, 45,399 placed
cells and seven SRAM macros. What the ports and registers show is specified in
the interface specification.

Method
======

We use the blind estimator of "Accurate Digital Frequency Offset Estimator for
Coherent PolMux QAM Transmission Systems" (section "Frequency estimator
description"). Raising each symbol to the fourth power strips the QPSK or QAM
modulation and leaves a tone at four times the frequency offset plus
zero-mean noise. The periodograms of the X and Y polarizations are added, the
coarse estimate is the largest FFT bin, and a fine step then refines the peak
between bins. The paper's fine step is an iterative search. We replace it by
a parabola through the logarithm of the peak bin and its two neighbours, which
takes a fixed number of cycles and needs no loop. Summing both polarizations is
what keeps outliers rare at low OSNR in the paper's section "Numerical
results", and we also sum over a configurable number of rounds (the period).

A parabola through plain power bins is a poor fit to the peak of a rectangular
window. On unwindowed bins it leaves up to about 0.28 bin of error across a
bin. A Hann window on *y*\ :sup:`4` makes the peak close to Gaussian, and the
logarithm of a Gaussian is a parabola. The same three-point fit then comes
within 0.02 bin, the limit that the interface specification (section Accuracy)
sets from the reference model's tone sweep.

The fourth power folds each offset into [−1/8, 1/8) of the symbol rate. We
undo the fold by adding a multiple of 1/4 that brings the estimate closest to
the comb of the last fit (or the configured start comb before the first fit).
Since the carriers come from one comb, their offsets lie on a line
*f* = *A* + *B*\ ·\ *c*. A weighted least-squares fit of that line averages the
carriers' errors, gives each lane an NCO word on the line, and gives the
laser controller the origin and spacing errors it needs.

Units and pipeline
==================

.. list-table::
   :header-rows: 1
   :widths: 13 47 22 9 9

   * - Unit
     - Job
     - Memories
     - Cells, plan
     - Cells, full8
   * - Capture
     - Monitor-stream slave. Sorts packets, writes symbol blocks into a ring
       of four block slots, passes configuration beats on and sequences the
       block reads.
     - 256x128 single-port
     - 1,500
     - 795
   * - Registers
     - Configuration, status and counters. Read replies on the return stream.
     -
     - 2,000
     - 2,260
   * - Fourth power
     - Reads a block twice (X, then Y), one symbol per cycle. Computes
       *y*\ :sup:`4`, rounds it to 16 bits and applies the Hann window.
     -
     - 5,500
     - 3,764
   * - FFT
     - 256-point radix-2\ :sup:`2` single-path delay feedback, four stages,
       twiddle multipliers after the first three.
     - 128x64 and 64x64 two-port for the delays of 128 and 64
     - 22,000
     - 16,880
   * - Accumulator
     - \|X\|\ :sup:`2` + \|Y\|\ :sup:`2` of each bin, shifted by the period's
       power shift and added into 32-bit saturating bins.
     - four 256x64 single-port
     - 4,000
     - 2,830
   * - Peak
     - Largest bin of each carrier, its neighbours, log\ :sub:`2` of the
       three, parabolic interpolation and the unwrap.
     -
     - 5,000
     - 5,462
   * - Fit
     - Weighted least-squares line, eight NCO words and the laser request.
     -
     - 5,000
     - 6,515
   * - Laser bridge
     - FIFO of four requests into ``fab_clk`` and the laser port.
     -
     - 1,000
     - 1,214

The plan column was our estimate before any synthesis, about 46,000 cells,
which scan, repair and the clock tree were expected to take to the
requirements' estimate of 52,000 placed cells. The full8 column counts the
standard cells of each unit in the synthesized netlist of run full8, memories
left out.
With the reset synchronizers (6 cells) and the top level (14) the netlist has
39,740 cells, and scan, timing repair and the clock tree take it to 45,399
placed cells in full8. The FFT came out smaller than planned (16,880 against
22,000) because its short delays keep only the bits that reach a result and the
twiddle table holds only the coefficients a stage can address.

The specification's size limit of 104,000 cells is a ceiling on the planned
size, not a target. It is set at twice the estimate because synthesis settings
alone move a cell count by half. The measured figures above are the block as
built, with every unit at full function and nothing added to reach a size.

The FFT length moves the size most. We build 256 points, the largest length,
and the RTL carries no length parameter. 128 points would halve the block time
(256 cycles a block, 2,048 a round) and shrink the FFT and the banks, but it
changes the bin width and all schedule constants. It would therefore be an
architecture change, with a review of its own and a new revision of the
interface specification.

A block flows through the units as follows. Capture writes the 64 beats into a
free ring slot and commits the block on its 64th beat. The sequencer then reads
the slot twice, one 128-bit word every fourth cycle, and serializes the X
symbols of the first pass and the Y symbols of the second, one per cycle. The
fourth-power unit and the FFT run at that rate, X pass and then Y pass, with no
gap between blocks. The FFT's output is in bit-reversed order, in which bins *k* and
*k* + 128 leave in consecutive cycles, and the accumulator keeps that pair in
one 64-bit word. The peak unit watches the Y-pass write-backs to find
each carrier's largest bin, reads the neighbours back from the bank once the
carrier's pair is done, and hands the eight estimates to the fit.

Schedules
=========

Capture and the ring
--------------------

The ring buffer is a single-port 256x128 macro. Processing a block needs 64
words read twice, 128 reads in 512 cycles, which is one cycle in four. Those
cycles are the read slots, and ``mon_tready`` is low in each of them. The
writer gets the other three, and a block of 64 beats arrives in 64 × 4/3 ≈ 86
cycles, well inside the 512 cycles it takes to process one. The stream is
therefore limited by processing, and the ring of four slots stays full in
steady state: one block in process and up to three waiting. Because ``mon_tready``
is a register, the sequencer computes it one cycle ahead from the next cycle's
phase and ring count.

When no block is waiting at the end of a run, the processor runs one more
512-cycle period without reading. That drain run pushes the last block
through the FFT and the accumulator, whose pipeline advances only while the
processor runs (their clock gate is enabled by ``run``). The exact start rule
is in the interface specification, section Block schedule, together with the
two offsets from a run's start that the testbench needs.

Those offsets follow from the pipeline depths in the RTL. The first ring read
of a run is issued in phase 1 and its first symbol reaches the fourth power in
phase 3. The fourth power takes 6 cycles and the FFT 272 from its first input
to its first output, so the first bin of a block reaches the accumulator about
280 cycles into the run (*T*\ :sub:`FIRST`). The last Y-pass bin follows 511
cycles later and passes the accumulator's square, shift, read, add and write
stages before the pair is reported done, which puts *T*\ :sub:`LAST` near 800.
Both must stay below 1,024, the length of a run plus its drain run. The values
that count are those measured on the RTL and entered in the interface
specification.

Accumulator banks
-----------------

Carrier *c* uses bank *c*/2, words 128(*c* mod 2) to 128(*c* mod 2) + 127. The
word for output positions 2\ *i* and 2\ *i* + 1 is word *i*, with the bin of
the even position (*k* = bitrev8(2\ *i*)) in the low 32 bits and *k* + 128 in
the high 32 bits. A bank therefore sees one word every two cycles. Its
read-modify-write takes four cycles: read issued in cycle *t*, data registered
in *t* + 1, added and saturated in *t* + 2 and written in *t* + 3. Reads fall in
even cycles of a pass and writes in odd ones. A bank thus sees no read and
write in the same cycle, and the single-port macro sustains one bin per cycle.
Consecutive words of a pass are distinct, and the X and Y passes of a block
touch the same word 256 cycles apart, which rules out a read-after-write
hazard. A fifth cycle in the turnaround would put a write on a read slot, and
the turnaround therefore has no slack. RTL assertions hold the four-cycle turnaround and
the slot pattern.

The peak unit reads a carrier's neighbours through a separate read port of the
accumulator, and only while the accumulator does not use that bank. Bank
*c*/2 is free from the end of carrier 2(*c*/2) + 1's Y pass until the same pair
comes round again, more than 2,500 cycles later. The peak read path runs on
the ungated clock and works after the processor has stopped.

Peak and fit budget
-------------------

The new NCO words must appear within 1,024 cycles of the round's last bin, and
we plan for 300. Carriers 0 to 5 are interpolated while the round is still
running, as soon as their pair is done. What remains after the last bin is
carriers 6 and 7 and the fit. The estimate below assumes the two sequential
dividers (one quotient bit a cycle) are used in parallel, for the two carriers
and then for *A* and *B*.

=======================================================  ==============
Step after the last bin                                  Cycles, plan
=======================================================  ==============
Four neighbour reads from bank 3 (two-cycle latency)     6
log\ :sub:`2` of three bins per carrier                  4
Interpolation divide, 15 quotient bits                   17
Unwrap of carriers 6 and 7                               4
Weighted sums over eight carriers                        10
Determinant and numerators (pipelined multipliers)       8
Divides for *A* and *B*, 28 quotient bits                30
Eight lane words and the laser request                   10
Result registers and ``nco_valid``                       2
Total                                                    about 91
=======================================================  ==============

That leaves a margin of three over the plan and ten over the limit. The bench
measures the real figure (``nco_latency_cycles`` of ``test=workload``).

Arithmetic
==========

Rounding is half-up, rnd(*x*, *s*) = ⌊(*x* + 2\ :sup:`s−1`)/2\ :sup:`s`⌋ with
rnd(*x*, 0) = *x*, and division truncates toward zero. The reference model
(``model/kernels.py``) implements the steps below, and the RTL must
match it bit for bit. sat16 clamps to [−32768, 32767] and wrap24 keeps 24 bits
as two's complement.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Quantity
     - Format
   * - Input sample
     - 8-bit signed I and Q
   * - *y*\ :sup:`2`
     - 17-bit signed I and Q, exact
   * - *y*\ :sup:`4` to FFT
     - 16-bit signed I and Q after rounding and window
   * - FFT data, twiddles
     - 16-bit signed I and Q, twiddles with 15 fractional bits
   * - Block power
     - 32-bit unsigned, shifted by the period's power shift
   * - Bin
     - 32-bit unsigned, saturating
   * - log\ :sub:`2` of a bin
     - 16-bit unsigned, 10 fractional bits
   * - Frequency
     - 24-bit signed, units of 2\ :sup:`−24` of the symbol rate
   * - Weight
     - 8-bit unsigned per carrier
   * - NCO word
     - 24 bits, the negated fitted offset of the lane
   * - Laser request
     - two 32-bit signed words

Fourth power and window
-----------------------

For a sample *y* = *I* + j\ *Q*, *a* = *I*\ :sup:`2` − *Q*\ :sup:`2` and
*b* = 2\ *IQ*, and *y*\ :sup:`4` = (*a*\ :sup:`2` − *b*\ :sup:`2`, 2\ *ab*)
exactly. Each component becomes *v* = sat16(rnd(·, 15)). The window is
*u* = rnd(*v*\ ·\ *W*\ [*n*], 15) per component, with the 16-bit unsigned
table *W*\ [*n*] = ⌊32768(0.5 − 0.5 cos(2π\ *n*/256)) + 0.5⌋ for symbol *n* of
the block.

Why a shift of 15: \|*y*\|\ :sup:`2` ≤ 2 × 128\ :sup:`2` = 2\ :sup:`15`, and
only the corner sample (−128, −128) reaches it. Hence \|*y*\ :sup:`4`\| ≤
2\ :sup:`30`, and each component of *v* lies within ±2\ :sup:`15`. Rounding to
+32768 would need a component of at least 2\ :sup:`30` − 2\ :sup:`14`, which
only the corner could give, and its *y*\ :sup:`4` is −2\ :sup:`30` + 0j. So
the corner lands on −32768 exactly, and sat16 does not act for any input (the
RTL leaves it out). A shift of 14 would clip full-scale QPSK.

FFT
---

The FFT is decimation in frequency, natural order in and bit-reversed order
out. Stage *s* = 0 to 3 works on groups of *L* = 256/4\ :sup:`s` positions:

1. BF2I: for *m* < *L*/2, with *p* = *x*\ [*m*] and *q* = *x*\ [*m* + *L*/2],
   *x*\ [*m*] = rnd(*p* + *q*, 1) and *x*\ [*m* + *L*/2] = rnd(*p* − *q*, 1)
   per component, from a 17-bit sum.
2. BF2II: the same on each half with span *L*/4, except that in the second
   half *q* is first multiplied by −j, (re, im) → (im, −re).
3. Twiddle, stages 0 to 2: position *m* = *g*\ ·\ *L*/4 + *r* of a group (quarter *g*) is
   multiplied by *TW*\ [*e*\ ·\ 256/*L* mod 256] with *e* = *r*\ ·\ (0, 2, 1, 3)[*g*],
   and passes unchanged where *e* = 0. *TW*\ [*k*] is
   (clamp(⌊32768 cos(2π\ *k*/256) + 0.5⌋), clamp(⌊−32768 sin(2π\ *k*/256) + 0.5⌋)).
   Each product component is sat16(rnd(·, 15)).

Output position *p* holds bin bitrev8(*p*). The delays of 128 and 64 (the
BF2I and BF2II of stage 0) are the two-port macros, and the delays of 32 down
to 1 are flops.

Headroom: *W*\ [*m*] + *W*\ [*m* + 128] = 32768 for all *m*, because the two
halves of a Hann window add to one. So the first BF2I averages two samples
whose magnitudes add to at most 2\ :sup:`15`, and its outputs stay within
2\ :sup:`14` in magnitude. Later butterflies average and twiddles only rotate.
No stage goes beyond about 2\ :sup:`14` + 4, and no twiddle product
saturates. The model still reports a wrap or a saturation if one occurs, and
the ``test=fullscale`` run asserts that none does. The saturating twiddle
products are kept as a guard.

Power and bins
--------------

Each output gives *pw* = re\ :sup:`2` + im\ :sup:`2` ≤ 2\ :sup:`28` (about,
from the headroom above), and the accumulator adds rnd(*pw*, *sh*) with the
power shift *sh* of the interface specification, section Period and power
shift. A round adds two passes, at most 2\ :sup:`29 − sh` per bin. The shift
rule gives *R* ≤ 2\ :sup:`sh + 2` for all periods, and a full period adds
at most 2\ :sup:`31`. A bin therefore cannot saturate, with a factor of two to
spare, and the saturated-peak status bit is a guard. Without the shift, a
tone at the corner amplitude would fill a bin in eight rounds.

The cost of the shift is resolution at long periods. With *sh* = 6, a pass
adds nothing to a bin whose power is below 32, which is about 69 dB under a
full-scale tone. A carrier weaker than that reads as dark (see the fit
below).

Peak and interpolation
----------------------

For each carrier, *V*\ :sub:`0` is the largest bin of the round and *k*\ :sub:`0`
its index (the lowest index on a tie). *V*\ :sub:`−` and *V*\ :sub:`+` are bins
*k*\ :sub:`0` − 1 and *k*\ :sub:`0` + 1, modulo 256.

log\ :sub:`2` approximation: *L*\ (0) = 0. Otherwise, with *e* the index of the
leading one (0 to 31) and *f* the 7 bits below it (zero-padded on the right
when *e* < 7), *L* = 1024\ *e* + *T*\ [*f*] and
*T*\ [*f*] = ⌊1024 log\ :sub:`2`\ (1 + (*f* + 0.5)/128) + 0.5⌋.

*N* = *L*\ (*V*\ :sub:`+`) − *L*\ (*V*\ :sub:`−`) and
*D* = 2(2\ *L*\ (*V*\ :sub:`0`) − *L*\ (*V*\ :sub:`−`) − *L*\ (*V*\ :sub:`+`)).
The correction is δ = trunc(*N*\ ·\ 2\ :sup:`14`/*D*), or 0 when *D* = 0 (which
includes a dark carrier, where all three bins are 0). Since *L* is monotonic
and *V*\ :sub:`0` is the largest, *D* ≥ 2\|*N*\|, which bounds \|δ\| by
2\ :sup:`13` (half a bin). Note the sign: δ moves the peak toward the larger neighbour.

With *k*\ :sub:`s` = *k*\ :sub:`0` for *k*\ :sub:`0` < 128 and *k*\ :sub:`0` − 256
otherwise, *f*\ :sub:`raw` = *k*\ :sub:`s`\ ·\ 2\ :sup:`14` + δ. One bin of the
fourth-power spectrum is 1/256 of the symbol rate, a quarter of that in offset,
which is 2\ :sup:`14` units. For example, a peak at bin 250 with δ = 4,096
gives *f*\ :sub:`raw` = −6 × 16,384 + 4,096 = −94,208, an offset of −5.75/1024
of the symbol rate.

Unwrap
------

The reference for carrier *c* is wrap24(*A* + *B*\ ·\ *c*), from the last fit,
or from START_ORIGIN and START_SPACING while no fit has happened since reset.
For *m* = −2, −1, 0, 1, *d*\ :sub:`m` = wrap24(*f*\ :sub:`raw` + *m*\ ·\ 2\ :sup:`22`
− reference). The unwrap takes the *m* with the smallest \|*d*\ :sub:`m`\|
(the lowest *m* on a tie) and gives *f*\ :sub:`c` = wrap24(*f*\ :sub:`raw` +
*m*\ ·\ 2\ :sup:`22`). 2\ :sup:`22` units are a quarter of the symbol rate.

Fit
---

The fit latches the weights and targets at the round's last bin. A carrier's
effective weight *w*\ :sub:`c` is its configured weight, or 0 when its peak
*V*\ :sub:`0` is 0. A dark carrier otherwise gives log\ :sub:`2`\ (0) and 0/0 in
the interpolation and pulls the line with an estimate that means nothing. With
equal weights, an error *ε* on carrier 7 moves the fitted value of carrier 6 by
*ε*\ (1/8 + 2.5 × 3.5/42). For a false estimate 0.10 of the symbol rate off,
that is about 0.033 of the symbol rate.

With *n* carriers of nonzero weight and *n* ≥ 2:

* *S* = Σ\ *w*, *S*\ :sub:`x` = Σ\ *w*\ *c*, *S*\ :sub:`xx` = Σ\ *w*\ *c*\ :sup:`2`,
  *S*\ :sub:`y` = Σ\ *w*\ *f*, *S*\ :sub:`xy` = Σ\ *w*\ *c*\ *f*,
* det = *S*\ ·\ *S*\ :sub:`xx` − *S*\ :sub:`x`\ :sup:`2`, which is positive,
* *B* = trunc((*S*\ ·\ *S*\ :sub:`xy` − *S*\ :sub:`x`\ ·\ *S*\ :sub:`y`)/det),
  *A* = trunc((*S*\ :sub:`xx`\ ·\ *S*\ :sub:`y` − *S*\ :sub:`x`\ ·\ *S*\ :sub:`xy`)/det).

With *n* = 1 (carrier *j*), *B* is the last fitted spacing (START_SPACING
before any fit) and *A* = *f*\ :sub:`j` − *B*\ ·\ *j*. With *n* = 0 nothing is
fitted. *A* and *B* are wrapped to 24 bits and become the comb for the next
unwrap. Lane *c* gets wrap24(−(*A* + *B*\ ·\ *c*)), and the laser words are
sext32(*A*) − TARGET_ORIGIN and sext32(*B*) − TARGET_SPACING, wrapped to 32
bits.

Widths follow from *w* ≤ 255, *c* ≤ 7 and \|*f*\| ≤ 2\ :sup:`23`: *S* ≤ 2,040,
*S*\ :sub:`xx` ≤ 35,700, det < 2\ :sup:`27`, \|*S*\ :sub:`y`\| < 2\ :sup:`34`,
\|*S*\ :sub:`xy`\| < 2\ :sup:`36`, and both numerators fit in 52-bit signed.
Before wrapping, \|*B*\| ≤ 2\ :sup:`24` and \|*A*\| < 2\ :sup:`27`. A divider
of 28 quotient bits is enough. In the interpolation \|*N*\| < 2\ :sup:`15` and
the quotient needs 15 bits with its sign.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 10 10 22 22 36

   * - Clock
     - Port
     - Period
     - Uncertainty
     - Used by
   * - ``clk``
     - ``clk``
     - 0.941 ns
     - 28 ps setup, 8 ps hold
     - everything but the fabric side of the laser bridge
   * - ``fab_clk``
     - ``fab_clk``
     - 4.0 ns, asynchronous to ``clk``
     - 120 ps setup, 8 ps hold
     - the read side of the laser FIFO and the output stage

Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV
on cells and nets. The block has two modes. In ``func`` both clocks run at
their functional periods and ``scan_en`` is 0. In ``shift`` both run at 10 ns
(100 MHz) and ``scan_en`` is 1.

Each reset pin passes a two-stage reset synchronizer (``foe_reset_sync``) in
its domain and one more register, whose output is a plain synchronous reset for
all registers of the domain. The ports' ready and valid registers take the
synchronizer's output and so fall a cycle earlier, which keeps every port from
taking a transfer in the first cycle of the reset. There are no asynchronous resets, because the
kit's scan flops have none. A synchronous reset needs a clock edge. The
clock-gate wrapper (``foe_clock_gate``) therefore enables its gate while its domain is in
reset, and registers behind a closed gate are reset like the others. The laser
FIFO is reset by a req/ack handshake between the two sides. Its rules, the
minimum reset widths and what a reset of each domain does at the ports are in
the interface specification, section Resets.

Timing exceptions
-----------------

The design has no multicycle path and no false path inside one clock. The only
exceptions are these, each with its reason in the constraints:

* ``rst_n`` and ``fab_rst_n`` are asynchronous inputs into the first stage of
  their synchronizers. They are bounded by ``set_max_delay -ignore_clock_latency``
  of 0.941 ns and have no hold check.
* The Gray pointers and the req/ack levels of the laser FIFO cross between the
  clocks through two-flop synchronizers. Each crossing is bounded by
  ``set_max_delay -ignore_clock_latency`` of 0.941 ns, with its hold check
  removed. The bits of a pointer then arrive within one core cycle of each
  other.
* The FIFO entries are core-domain flops read by the fabric side. They are
  written at least two ``fab_clk`` cycles before the synchronized write
  pointer shows them, and get the same 0.941 ns bound.
* ``scan_en`` is set by case analysis to 0 in ``func`` and to 1 in
  ``shift``.

Port budgets
------------

Budgets count from the mean clock arrival at the registers, and each port is
registered next to its pin:

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - Interface
     - Outside
     - Left inside (period − outside − uncertainty)
   * - Monitor stream and ``ret_tready`` in
     - 376 ps
     - 537 ps for the pin buffer, wire and setup
   * - NCO words and return stream out
     - 423 ps
     - 490 ps for clock-to-output, wire and buffer
   * - Laser port, each way
     - 2.0 ns
     - 1.88 ns
   * - Scan in, shift mode
     - 40% (4.0 ns)
     - 5.97 ns
   * - Scan out, shift mode
     - 45% (4.5 ns)
     - 5.47 ns

A port register a few micrometres from its pin leaves most of those budgets
unused. The real constraint is the skew of the port registers against the
mean arrival. Sign-off holds those registers within a window of at most 47 ps
(5% of the period), which is why each interface's port registers sit behind one
clock gate or none. No port path touches a macro. Inside, a path from a macro
output starts 218 ps late (the SRAM's clock-to-output) and a path into a macro
ends 50 ps early (its setup).

Scan and clock gating
=====================

Every register is a scan flop with a synchronous reset. The flops are swapped
to scan flops after the floorplan, and the chains are stitched by location
after the first global placement. The RTL therefore ties ``scan_out`` low. There
are eight chains. Chains 0 to 6 hold the core domain and are balanced to within
one flop, and chain 7 holds the fabric domain. No chain crosses a clock, and no
chain ends on the first stage of a synchronizer. The scan shift
simulation shifts a pattern through all eight chains.

Clock gates use the wrapper ``foe_clock_gate`` around the kit's
``ICGx2_ASAP7_75t_L``, with enable = en or reset and the test enable on
``scan_en``. SRAM clocks are ungated and use the macros' enables.

===================================  ===============================================
Gated group                          Enable
===================================  ===============================================
Capture input registers              a beat is accepted
Fourth power, FFT, accumulator path  ``run``
Peak and fit state                   busy, or an update
Registers block                      a configuration access, a status update, a waiting reply
NCO lane registers                   a new set of words
Peak's running maximum (release 1.3) a write-back
===================================  ===============================================

The reset synchronizers and the laser bridge's control are not gated. In release
1.3 the peak's running maximum leaves the peak and fit group for a gate of its own.

Floorplan
=========

Outline
-------

The core is a 5:2 rectangle with the long side south, at 54% starting
utilization (cells and macros over the core area). The macros add up to
4,728 um\ :sup:`2`:

================================  =====  ===============  ===============
Macro                             Count  Size (um)        Area (um\ :sup:`2`)
================================  =====  ===============  ===============
fakeram_256x128 (capture ring)    1      16.72 × 84.0     1,404.5
fakeram_256x64 (banks)            4      16.72 × 42.0     2,809.0
fakeregfile_128x64 (delay 128)    1      8.36 × 33.6      280.9
fakeregfile_64x64 (delay 64)      1      8.36 × 28.0      234.1
Total                             7                       4,728.4
================================  =====  ===============  ===============

With about 8,000 um\ :sup:`2` of cells (52,000 placed cells at about
0.15 um\ :sup:`2` each) the core needs (8,000 + 4,728)/0.54 ≈ 23,570 um\ :sup:`2`.
A 5:2 core of height *h* has area 2.5\ *h*\ :sup:`2`, which gives *h* ≈ 97.1 um. On
the 0.27 um rows and 0.054 um sites, a 5:2 core of 2\ *k* rows is 1.35\ *k* by
0.54\ *k* um, and *k* = 180 gives 243.0 by 97.2 um (360 rows, 23,620
um\ :sup:`2`, 53.9% utilization). The die adds 1.08 um (four rows) on each
side for the pins and end caps, 245.16 by 99.36 um.

These were the estimates. The first full synthesis gave 5,561 um\ :sup:`2` of
cells, 6,126 um\ :sup:`2` after the scan swap, so the core needs
(6,126 + 4,728)/0.54 ≈ 20,100 um\ :sup:`2`. With *k* = 166 the core is 224.10 by
89.64 um (332 rows, 20,088 um\ :sup:`2`, 54.4% at the floorplan of run ``place2``)
and the die 226.26 by 91.80 um. This outline is frozen with the RTL
(``runs/rtl_freeze.rst``). The core later gave up its top row for the VDD strap on
M8 (see Power grid), so the built core is 224.10 by 89.37 um (331 rows,
20,028 um\ :sup:`2`) inside the same die. Routed, run full8 has 6,703 um\ :sup:`2` in its 45,399
placed cells, and sign-off reads 57.5% utilization.

Regions
-------

Data flows west to east, and the regions follow it. The x ranges below were
the starting points for the estimated 243 um core, each unit's share of 8,000
um\ :sup:`2` taken from the plan column of the unit table. The built core is
224.10 um wide and the placer spreads the logic within the same order.

::

  north
  +--------+---------+--------------+----------------------+-------------+----------------------+
  | laser  | capture | fourth  +--+ | FFT slices           | accumulator | bank 0 |chan| bank 1 |
  | bridge | 256x128 | power   |de| | I0..I15, Q0..Q15     | slices      | MY     | nel| R0     |
  | reset  | MY,     |         |la| | stage 0 north        | b0..b31     |--------|    |--------|
  | syncs, | pins    |         |y | | stage 3 south        | peak, fit,  | bank 2 |    | bank 3 |
  | scan   | east    |         +--+ | twiddle rows between | registers   | MY     |    | R0     |
  +--------+---------+--------------+----------------------+-------------+----------------------+
  | monitor input registers         | NCO lane registers 0..7                          | return |
  +---------------------------------+--------------------------------------------------+--------+
  south: mon_tdata[0..127], mon control | nco_word[0..191], nco_valid | ret_*

.. list-table::
   :header-rows: 1
   :widths: 36 20 22 22

   * - Region
     - x (um)
     - Cells (um\ :sup:`2`)
     - Density
   * - Laser bridge, synchronizers, scan
     - 0 to 18.0
     - about 200
     - low
   * - Capture macro
     - 18.0 to 34.7
     -
     -
   * - Fourth power and delay macros
     - 34.7 to 64
     - about 1,200
     - about 55%
   * - FFT slices
     - 64 to 146
     - about 3,800
     - about 55%
   * - Accumulator, peak, fit, registers
     - 146 to 199.6
     - about 2,500
     - about 55%
   * - Banks and channel
     - 199.6 to 243.0
     - about 270
     - channel only
   * - South strip, full width
     - 0 to 243.0
     - about 300
     - low

The capture buffer is 84 um tall. In a 97.2 um core it would stand flush with
the north edge, 18 um from the west edge, and leave a 13.2 um strip below it
for the monitor input registers. The built core is 89.37 um tall, which would
leave 5.4 um, too thin for those registers. The macro script therefore decides
by the core height, and here places the capture buffer in the south-west
corner, flush with the west edge, in MY so that its pins face east. The input
registers sit east of it, and the west-edge pins beside it are raised to M6,
above the macro's M1 to M4 obstruction.

The two delay macros stand in MY at the east side of the fourth-power region,
flush with the north edge and stacked (128x64 above 64x64), their pins facing
the first FFT stage.

The FFT's delay-line, butterfly and twiddle registers are placed by our slice
script in 32 columns, I0 to I15 and then Q0 to Q15, LSB to MSB from west to
east, in the same order as the pins. That gives columns of about 2.56 um
(82 um/32). A column holds about 63 delay flops of bit *b* (the delays of 32
down to 1) plus the pipeline registers of the butterflies and twiddles, about
80 scan flops or 29 um\ :sup:`2` out of 215 um\ :sup:`2`, and the adders and
multiplier cells fill the rest. Stages stack from north (stage 0, beside the
delay macros) to south (stage 3), and the columns end 12 um above the south
edge of the core. The accumulator's 32-bit registers follow the same rule in
columns b0 to b31 (about 1.7 um each), with the peak, fit and register logic
placed around them. The script fixes the slice registers before repair and the
clock tree, and each must be within 1 um of its site after detailed
placement and repair.

Bank columns
------------

The four 256x64 banks stand in two columns against the east edge, banks 0 and
1 flush with the north edge and 2 and 3 below them. Banks 0 and 2 are in MY
and banks 1 and 3 in R0, and their pins face each other across a channel. A
bank has 139 signal pins on M4 along one long edge, under an M1 to M4
obstruction over the whole macro. Two abutted banks would bury the pins of
one of them. The channel width is set by pin access. Each half of the channel
faces 2 × 139 = 278 pins, and 10 um gives 277 M3 tracks and 208 M5 tracks
across it, about one vertical escape track per pin with M5 left for the routes
along the channel. The channel also holds the bank-side registers (write data,
address and read data, about 140 flops a bank), the read multiplexer and the
hold buffers that the macros' 50 ps hold requirement calls for, about
270 um\ :sup:`2` in 840 um\ :sup:`2`. The accumulator slices west of the banks
reach the channel over banks 0 and 2 on M5 to M7.

All macros keep a 1.08 um halo, and the 4.32 um of rows in front of each pin
edge are limited to half density so that pin access and hold buffers find room.

Pins
----

The three wide interfaces (364 pins) are on the south edge, on M5, in the
equalizer's order. The laser port, clocks, resets and scan (55 pins) are on the
west edge, on M4, with ``clk`` at the middle. The order and the pin-order file
are described in the integration notes, section Pins. 364 pins over 224 um are
0.62 um apart, about 14 M5 tracks per pin, which leaves room at the edge itself. The
congestion risk is the fan-in behind it, which is why the FFT columns stop
12 um short of the edge and the strip holds only port registers and their
buffers.

Power grid
----------

Signals route on M2 to M7 and power uses M1, M2, M8 and M9. The grid has M1
and M2 rails on the rows, vertical M9 straps, via stacks from M9 down to the
rails, and horizontal M8 straps in the margins below and above the rows, joined
to the M9 straps of their net. M9 carries the block's supply pins.

Static drop is limited to 3% per rail. Sign-off takes it at the typical corner
(0.7 V), which gives each rail 21 mV. The rails dominate, because a rail
segment is fed only at the via stacks under the M9 straps of its net. A rail of
pitch 0.54 um carries the current of a 0.54 um band of cells. With a current
density *J* and a rail resistance *r* per micrometre (M1 and M2 in parallel,
about 28 Ω/um from the platform's layer resistances), the drop at the middle of
a segment of length *P* is *J*\ ·\ 0.54\ ·\ *r*\ ·\ *P*\ :sup:`2`/8.

We took 50 mW of logic power as a working figure until the first power check,
which gives *J* ≈ 3.0 µA/um\ :sup:`2` over the core. A pitch of 40 um per net
then gives about 9 mV (1.3%) on the rails and leaves 12 mV for the via stacks
and straps, which is why the stacks use cut arrays rather than single cuts. The
SRAM powers of the specification (5 mW for the 256x128, 3 mW per 256x64, 2 mW
per two-port, 21 mW in all) enter through the macro grids.

The built grid differs from this plan in two ways, found in the routed runs
(``runs/route3.rst`` to ``runs/route9.rst``, ``runs/pdn_m8.rst``). Each rail's
via stack has a pad on M8 under every M9 strap of its net, and the pads of a
column stand 0.54 um apart. The deck wants 1 um between a long M8 edge and any
shape facing it, so an M8 strap among the rows would face pads of both nets.
The M8 straps therefore run outside the rows, a VSS strap below the bottom rail
and a VDD strap above the top rail, each 1 um from the next rail's pads and
plugged to the end rail's pads. The core has an odd number of rows, so that it
ends on a VDD rail. And rails fed
from one end beside the macro columns dropped up to 7.4%, so the M9 straps are
spread over each stretch of rails between two macro columns, at most 15 um
apart, each macro column is covered by 0.9 um straps of alternating nets 2 um
apart, and each via stack keeps six columns of cuts, the widest pad that the
deck allows on M7. Sign-off of run ``full5``, before the M8 straps, read 1.55%
drop on VDD and 2.07% on VSS at 67.2 mW.

A two-port macro is only 8.36 um wide, and a 40 um strap pitch could miss it
or give it one net only. Each macro therefore gets a separate grid first, with
VDD and VSS M9 straps within its width, joined down to its M4 supply
stripes.

The 1.25 GHz grade draws about 81 mW on the same outline and may drop 2.31%
(16.2 mV) on each rail. Its M9 straps are the chip's supply pins and stay
exactly those of the 1.0625 GHz part, so the grade also keeps that part's
delay column at 31.914 um, which would otherwise follow the fourth power's
cell area and move the straps over and beside it. On this grid the grade
dropped 2.56% on VDD and 3.00% on VSS (run ``fgrid0``, 80.6 mW). On the
worst VDD rail, in the FFT rows half way between two VDD straps 26.95 um
apart, the drop was 4.1 mV at the stack and 17.9 mV in the middle, so three
quarters of it lay along the rail. Most of the rest was the stack's single
V5 cut (11.8 Ω of its 23 Ω). The worst VSS rails, beside bank 0, had lost
their stacks under the last strap of the stretch, whose edge reaches 0.08 um
into the macro halo, and were fed from one end over 20 um.

The grade's grid is therefore built up below M9. Every stack takes six V5
cuts, which brings it to about 13 Ω, and the stacks lost at the halos are
put back. That halves the stack's share, and the rail's share of 13.8 mV has
to be halved too, to leave the grade a margin of about 7 mV. The rail drop
grows with the square of the span between stacks, so the span has to come
down to 26.95/√2 ≈ 19 um or less. The only layer left for that is M8, where
the deck wants 1 um between a long edge and anything facing it. In a 13.48 um
gap between neighbouring straps that leaves room for one upright M8 finger
of 0.82 um, 1 um short of the other net's pads and 11.65 um from its own
strap, with a stack on every rail of its net. Each strap reaches
west with such a finger, so the longest span becomes 13.48 + 1.82 = 15.3 um
and the rail drop about (15.3/26.95)\ :sup:`2` ≈ 0.32 of what it was. A second
finger for the other net in the same gap would shorten none of that net's
spans, which run to its own strap beyond the gap. The finger is joined to an
M8 spine under its strap by 1.8 um bars at a 5.4 um pitch. A finger carries
up to 4.3 mA, which leaves 0.27 mA for each of its 16 bars and under 1 mV over
11.65 um of M8 at 0.40 Ω per square. Facing west, the first finger beside the
delay macros also feeds the VSS rails that run past the first VDD strap into
their pin strip. The grade then dropped 0.97% on VDD and 1.42% on VSS (run
``fgrid2``, 80.7 mW), both at the delay macros' clock buffer at the end
of the one-sided rails in that pin strip, and the 64x64 delay macro 6.4 mV
instead of 10.5 mV (run record Power grid of the 1.25 GHz grade).

Clock tree
----------

``clk`` enters at the middle of the west edge, and the tree builder builds the
whole tree from that pin. Gated branches are balanced before timing repair,
and each interface's port registers sit behind one gate or none, to keep them
in the port-skew window. The SRAM clock pins hang on the register tree, and the
macros are clocked with their registers. ``fab_clk`` drives only the
laser bridge's fabric side in the west column and gets a small separate
tree.

Spare cells
-----------

From release 1.1 the base layers carry spare gates, so that a logic fix found
after masks costs metal only. The spares come in clusters of 20 cells, all LVT,
from the cells the design already uses:

=====================  =====================  =====
Function               Cell                   Count
=====================  =====================  =====
Scan flip-flop         SDFHx1_ASAP7_75t_L     2
XOR                    XOR2x2_ASAP7_75t_L     1
AOI and OAI            AOI21x1, OAI21x1       1 + 1
NAND2 and NOR2         NAND2x1, NOR2x1        2 + 2
AND2 and OR2           AND2x2, OR2x2          2 + 2
Buffer                 BUFx2_ASAP7_75t_L      3
Inverter               INVx1_ASAP7_75t_L      3
Tie low                TIELOx1_ASAP7_75t_L    1
=====================  =====================  =====

A cluster takes about 8.2 um\ :sup:`2`, three rows of at most 2.9 um. The
spare script (``flow/spares.tcl``) puts the clusters on a grid of 8 columns by
3 rows over the core, 28.0 by 29.5 um apart, and moves each grid point to the
nearest spot within 12 um whose footprint, with 1 um on either side for the
detailed placer, stays clear of the macros, their halos and pin strips (5.4 um
in all) and the bands of fixed slice registers. Five grid points find no such
spot and are dropped: three inside the bank columns, and two in the 4.4 um
gap between the capture buffer's pin strip and the delay macros, which is
narrower than a cluster. The grid gives 19 clusters, and five more sit at the
centres of the units where a late fix is most likely: the fit, the peak, the
registers, the laser bridge and the capture sequencer. That gives 24 clusters
and 480 cells, about 1% of the placed cells. The clusters are placed after
global placement and scan stitching, left to the detailed placer once, and
fixed where it put them.

Each spare input is tied to its cluster's tie-low cell on the net
``spare_NN_low``, and each output is left open. All instances share the name
pattern ``spare_NN_FUNCTION_N`` (for example ``spare_07_buf_1``). The gates and
tie cells carry a dont-touch mark, so repair never resizes, buffers or removes
them. The flip-flops are left without it, because the tree builder refuses a
dont-touch flop, but they are fixed in place and clocked by the tie net, so the
tree and repair never see them. Scan stitching runs before the spares exist,
and filler cells only fill around them. ``scripts/spare_cells.py`` checks the
routed DEF (mix, ties, open outputs, fixed status, keep-outs) and writes the
list for integration.

A metal-only change takes a spare into service by clearing its dont-touch
mark, taking its inputs off the tie net and wiring it in. A spare flip-flop
gets its clock from the nearest leaf net of the register tree (a new clock
sink, which the change's sign-off must allow), keeps SE on the tie net and
SI on the tie net or on the cut of a chain hop, and gets a reset through a
spare AND2 in front of D, since no scan flop has an asynchronous reset. A flop
added to a chain must also be added to the scan chain file that the scan shift
check reads.

Sign-off plan
=============

One configuration, ``signoff/rebab_foe.toml``, includes the locked limits
``signoff/rebab_foe.limits.toml``. It has two variants: ``base``, the routed
layout, and ``eco``, a metal-only change on it, which adds a frozen table
against the base and goals of its own (see Spare cells). The modes are ``func`` and ``shift``, the
clocks ``clk`` and ``fab_clk``, and there is one level, ``rebab_foe``. The
testbench is written from the interface specification by someone other than the
RTL's author, checks all outputs against the reference model, and has these
runs:

==========================  ==============================================================
Run                         Checks
==========================  ==============================================================
``test=workload``           Eight carriers, a four-round period, a source that always has
                            a beat ready. All NCO sets, laser requests and replies
                            against the model. Prints ``round_cycles`` and
                            ``nco_latency_cycles``, and gives the activity for power.
``test=core_reset``         Core resets in mid-packet at several beats and in mid-round,
                            an access in the first cycle after release, ``nco_word`` and
                            ``nco_valid`` right after release.
``test=fab_reset``          Fabric resets in mid-traffic and between word 0 and word 1.
                            NCO words go on, the controller sees whole requests only.
``test=short_resets``       ``rst_n`` pulses of one to four cycles at stepped ``fab_clk``
                            phases, with a request pending and ``las_ready`` low. Nothing
                            stale is sent.
``test=backpressure``       ``las_ready`` held low (five requests kept, the rest dropped
                            and counted), ``ret_tready`` low (read drops), ``las_ready``
                            low after word 0 with ``rst_n`` pulses at stepped phases.
``test=config``             Weight and target writes around the last bin, PERIOD changes
                            in traffic, readback of all registers.
``test=packets``            Short and long blocks, carriers out of turn, two-beat
                            configuration packets, type 3, the first packet after reset.
``test=fullscale``          Full-scale QPSK on all carriers, the longest period, peaks at
                            *k* mod 4 of 1, 2 and 3. No FFT overflow, no saturated bin.
``test=tone_sweep``         Offsets from 0 to 0.45 bin, against the model bit for bit.
``test=weights``            All weights zero, one weight on carrier 0 or 7, a dark carrier,
                            a weight write during a fit.
``test=stalls +seed=1``     Random gaps on the monitor stream and random ready on the
                            return stream and laser port.
==========================  ==============================================================

The reference model is tested in ``tests/model``, including the tone
sweep against the true offset that sets the accuracy limit.

CI runs on every landing:

* ``signoff run --only lock,design,bench``, with mutants from the first landing
  whose testbench passes, and coverage from RTL freeze on,
* the flow through global placement, which fails on an unconstrained endpoint,
  a constraint that matches nothing, an illegal macro or an unconnected supply,
* equivalence of the last netlist of that flow with the RTL,
* ``signoff run --early`` on the placed design,
* ``scripts/check_floorplan.py``, which holds the placed design and the flow's
  settings to the floorplan and scan targets: utilization, keep-outs, pin sides
  and order, macro orientation, chains and routing layers.

``make signoff`` rebuilds the block from a clean checkout to GDS and runs the
whole sign-off and our scripts. It runs outside CI. Our scripts cover
what the sign-off command does not measure:

* the scan shift simulation through all eight chains,
* a short four-state simulation in which no control output is unknown after
  reset,
* the SLVT share (at most 25% of cells), slice placement (each scripted
  register within 1 um of its site, slice order following pin order), clock
  skew and insertion delay,
* the spare cells (each cluster's mix, tied inputs, open outputs, fixed places
  clear of the keep-outs), and the M8 and M9 spacing of the supply grid over
  the whole die.

Flat timing across a hierarchy needs no separate script, because the block is
one flat level and sign-off's timing check already times it flat. Each of our
scripts is shown to fail once on a bad input before it is trusted. Until the
block is signed off, each miss stands in ``signoff/pending`` with its figure.

The 1.25 GHz grade
==================

The grade is the same block closed at 800 ps (1.25 GHz) at SS, 0.63 V and
100 C, with 5% OCV, 28 ps of setup and 8 ps of hold uncertainty, hold met at
SS and FF, and the same fabric clock, modes and scan shift. It has release
1.2's function and register map with its own ID value (0x464F4520). It drops
into the 1.0625 GHz part's place on the chip, so the outline, the signal pins
and their order, the macros and their placement and the M9 supply straps are
the base's. It is signed off as ``rebab_foe_fast`` with
``signoff/rebab_foe_fast.toml``, which includes the locked limits
``signoff/rebab_foe_fast.limits.toml``. The port budgets keep their share of
the period (320 ps in, 360 ps out), the laser port keeps 2.0 ns each way, and
crossings are bounded at 800 ps.

Build
-----

The grade comes from the same RTL files as the base. Release 1.2's patch is
applied to a copy (``make eco-rtl``), and the define ``FOE_FAST``, given in the
grade's own design description ``design_fast.json``, selects the grade in one
package, ``foe_grade_pkg``. The package turns the define into the pipeline
choices and the ID, and its base values elaborate to release 1.1's logic, so
the base and the 1.2 change rebuild exactly as before. A parameter set only in
synthesis would not reach the testbench, which can't override parameters, and
the patch's context lines stay untouched (design review row G4).
``make GRADE=fast ...`` builds the grade in ``build/fast``, and the constraint
file reads ``GRADE`` to take the grade's period, budgets and crossing bound.

The testbench is release 1.2's, unchanged, on the grade's own cases in
``tests/cases/fast``. The replies it expects, the ID among them, come from the
reference model through those cases. Its clock runs at 0.799 ns while the
constraints hold 800 ps, split into halves of 399 and 400 ps. At exactly 800 ps five core cycles fill one fabric period, so the
bench's search for a core reset at a given fabric phase would never find
phases 1, 4 and 6, and ``test=short_resets`` would end at its watchdog (row
G1). 799 shares no factor with 4,000, so every phase is reached.

Stage budget
------------

The worst path of run full9 at 941 ps spends 82.1 ps leaving the flop and
735.0 ps in derated logic, loses 7.9 ps to skew after reconvergence credit,
and leaves 25.6 ps for the capture flop's setup, 28 ps of uncertainty and
62.4 ps of slack. With the same clock-to-output, skew and setup, and 20 ps
kept in hand, a stage at 800 ps may hold

  800 − 82.1 − 7.9 − 25.6 − 28 − 20 ≈ 636 ps

of derated logic, 141 ps less than at 941 ps. An endpoint of full9 with less
than 161 ps of slack (the 141 ps cut plus the 20 ps kept) therefore needs a
shorter stage, or the repair's help, at 800 ps. Sign-off of the base at 941 ps
(run fast0, ``runs/fast0.rst``) finds 791 such endpoints:

====================================  =========
Unit                                  Endpoints
====================================  =========
Twiddle multipliers, stages 0 to 2    290
Peak                                  156
Fourth power                          123
Fit                                   99
FFT butterflies                       87
Accumulator                           28
Registers, capture                    8
====================================  =========

The same RTL placed under the grade's constraints, with the repair aiming
45 ps past setup, shows which of them the repair can't close (run fast0). At
placement it had a worst slack of −58.9 ps and 3 failing endpoints, all in the
fourth power's sum of the *y*\ :sup:`4` partial products. Below 20 ps there
were the fourth power (15 endpoints), the twiddle products (10) and eight
endpoints of the registers, peak, fit and capture between +2.7 and +20 ps. The
butterflies and the accumulator kept more than 20 ps.

Stages added
------------

We cut the two units that the repair can't close, each at its cause. Each
added register moves a product's carry-propagate addition into a stage of its
own, and the arithmetic is the same to the bit.

=====================  =====  ==============================================
Unit                   Added  Cut
=====================  =====  ==============================================
Fourth power           3      The three 8x8 products of *y*\ :sup:`2` are
                              registered before their sums. The partial
                              products of *y*\ :sup:`4` and of the window are
                              each taken in narrower pieces and summed in a
                              stage of their own before the rounding.
Twiddle multipliers    1      The partial products of a 16-bit sample and a
(stages 0, 1, 2)       each   coefficient half are taken in narrower pieces
                              and summed in a stage of their
                              own before the rounded sum. The coefficient
                              lookup and the saturation check move by the
                              same cycle, and so do the later stages' offsets.
=====================  =====  ==============================================

Each cut delays the control that travels with its data. In the fourth power
the valid, index, pass and carrier sidebands get three more stages and the
window lookup moves with its product, so that symbol 0 still meets *W*\ [0].
Behind each twiddle multiplier the next stage's offset, the FFT's output
latency and the saturation check's qualification grow by one. The carrier and
pass of a block reach the accumulator with its first bin, 6 cycles later than
on the base.

That adds 6 cycles between the capture buffer's read and the accumulator, of
the 8 that the schedule allows (see below). The other two are kept for the
accumulator's square and shift, ahead of the bank turnaround, should the
routed layout need them. The stream rate, the 512-cycle
block period, the 4,096-cycle round and the four-cycle bank turnaround do not
change. The registers, peak, fit and capture stay as they are, since the
repair kept their stages positive at placement. If the grade's routed layout
shows them short of the 20 ps, their stages after the accumulator are cut
next. Those stages add to the NCO latency only, which has more than 800
cycles in hand. The butterflies are cut only on the same evidence. A register
inside a butterfly's feedback loop then comes with a delay line one shorter,
so that the loop keeps its length, and the bank turnaround is never cut.

Schedule
--------

Every cycle added between the capture read and the accumulator adds one to
*T*\ :sub:`FIRST` and *T*\ :sub:`LAST`. With 6 added they are 288 and 806 on
the grade, against 282 and 800 on the base. The interface specification gives
both grades' values. The testbench counts the NCO latency from 1.2's
*T*\ :sub:`LAST` of 800 and so overstates the grade's by 6 cycles, against a
plan of 300 and a limit of 1,024. The cases place configuration writes 20 and
200 cycles after a round's last bin, which keep their outcome while fewer than
about 20 cycles are added. The grade adds at most 8 (design review row G5).

Power and grid
--------------

At 1.0625 GHz the workload drew 67.8 mW and the block dropped 2.31% on VDD and
2.03% on VSS (run full9). Scaled by the clock, with the grade's SRAM powers
(5.9 mW for the 256x128, 3.6 mW per 256x64 and 2.4 mW per two-port) and about
5% more flops, the grade draws about 83 mW and would drop about 2.8% on the
same grid. As built it has 17.5% more flops (9,115 against 7,755) and
drew 84.2 mW in sign-off's power check (run full11). The chip grid's own drop grows with that current too, so the block
keeps its 1.0625 GHz share of the 3%, 2.31% per rail, and the integration
notes leave the chip grid 0.69% (row G2).

The M9 straps are the supply pins that the chip joins, so their positions,
widths and nets stay exactly the base's (row G3). A check compares the grade's
LEF supply pins with the base's and fails on any difference. The drop is cut
below M9: denser M8 straps, more via stacks down to the rails and a stronger
macro grid, with the M8 pitch set from the grade's drop map. Every rail
already has a stack under each M9 strap of its net, and an M8 strap among the
rows must keep the deck's spacing to the other net's stack pads, so the grid
change is judged by the drop map of a routed layout before and after it
(``runs/grid_fast.rst``). Should the grid alone not reach 2.31%, the current is
cut next where the map peaks, by lower cell density under the worst rail
segments. The integration notes give the grade's current, at which the chip
grid must still keep its drop within 0.69%, about 18% less resistance than at
67.8 mW.

Margins and size
----------------

The repair aims 45 ps past setup, as in the base. The hold margin is set from
the shift of the worst hold slack at FF between global and detailed routing,
measured on the grade's first routed layout, instead of taking the base's
18 ps. That layout (run fast1) lost 2.3 ps of hold at FF between global
and detailed routing, the base 4 to 6 ps, so the grade aims 14 ps past hold,
the 8 ps target plus the larger shift. The added pipeline flops, the repair's upsizing and the extra hold buffers raise the utilization from the base's
59.4%, and the grade should stay below about 66% routed. Spare clusters,
slices, scan chains, clock gates and the synchronous reset are as in the base,
from the same scripts.

Release 1.3
===========

Release 1.3 is a new layout of the 1.0625 GHz part that gives back the power
and area that releases 1.1 and 1.2 spend beyond their timing. It has release
1.2's function and register map with its own ID value (0x464F4503), and the
same clock, ports, outline, signal pins and their order, macros and their
places, M9 supply straps and spare clusters, so it drops into release 1.2's
place on the chip. It is held to the 1.0625 GHz part's limits
(``signoff/rebab_foe.limits.toml``) and is signed off as ``rebab_foe_r13`` with
``signoff/rebab_foe_r13.toml``, which adds two goals: the standard cells must
draw at least 10% less than release 1.2's on the workload at TT (at most
18.091 mW against 20.101 mW), and the cell area must be at least 5% below
release 1.2's 7,080.33 um\ :sup:`2` (at most 6,726.3 um\ :sup:`2`). The
margins are +20 ps of setup at SS and +8 ps of hold at FF, hold also met at SS.

Build
-----

Release 1.3 is built like the grade. ``make GRADE=r13`` synthesizes release
1.2's patched copy of the RTL with the define ``FOE_R13``, given in
``design_r13.json``, into ``build/r13``. The define sets ``Release13`` in
``foe_grade_pkg``, which selects the ID and the power changes below, and the
same RTL and scripts build releases 1.1, 1.2 and 2.0 unchanged. The
constraints take the base's values under ``GRADE=r13``, and the layout settings
that differ are set in ``flow/config.mk`` and ``flow/route.mk`` under that
grade alone.

Where the power goes
--------------------

``scripts/power_breakdown.py`` reads a sign-off run's power check
(``power/instances.tsv``), its routed DEF and its activity, and sorts the power
and cell area by kind of cell, by unit and, for the hold buffers, by the path
that each buffer fixes. Release 1.2 in run full11 gives the table below
(run power0 has the whole report).

=========================  =======  ===============  ==========
Kind                       Cells    Area (um2)       Power (mW)
=========================  =======  ===============  ==========
Registers                  7,755    2,829.3          9.673
Datapath logic             31,603   3,351.2          5.567
Clock buffers and gates    340      67.2             2.919
Hold buffers               7,069    548.7            0.965
Other repair cells         2,744    222.0            0.976
Spares and ties            679      61.9             0.001
Total                      50,190   7,080.3          20.101
=========================  =======  ===============  ==========

Clocking dominates. The registers' clock pins draw about 7.6 mW and the tree
2.9 mW, so about 45% of the standard-cell power is clock. The FFT alone draws
13.5 mW, two thirds of the total, and its clock gate (``run``) is open in 91%
of the workload's cycles, as are those of the fourth power and the
accumulator. Gating them harder buys little. The peak unit's 1,125 registers
are clocked in 48% of the cycles, because its one gate also opens for every
Y-pass write-back, yet only the 80 registers of the running peak use those
cycles. The laser FIFO's 256 entry registers sit on the ungated tree and draw
0.33 mW, although the workload writes a request to them only once a round.

The hold buffers are 548.7 um\ :sup:`2`, 7.7% of the cell area. 5,340 of them
sit on scan hops, 3,501 of those inside one clock gate's group, and 1,267 on
memory inputs. Only 81 sit on hops from an ungated to a gated leaf. The repair
aimed 18 ps past hold, and the scan hops inside one group miss that aim by a
few ps each, so most of them come from the margin and not from skew.

Recovery steps
--------------

Each step is judged at placement or global route, where its effect shows, and
then on a routed layout with sign-off's power check.

1. Hold margin. Release 1.2's layout read 18.0 ps of hold at global route,
   15.7 ps in the flow's final report and 14.1 ps at sign-off (run full11), so
   this part loses 3.9 ps from the repair's aim to sign-off. The target of
   +8 ps plus that shift and 2 ps for the spread between layouts makes a
   margin of 14 ps. Expected gain: most of the scan-hop buffers.
2. Hold cell. The kit's delay cells give more hold delay per area and far
   less switching energy than BUFx2 (at FF with a 1 fF load: HB1xp67 RVT
   17.6 ps on 0.058 um\ :sup:`2`, HB4xp67 44.6 ps on 0.102 um\ :sup:`2`,
   BUFx2 15.5 ps on 0.073 um\ :sup:`2`, and about half BUFx2's internal energy
   a transition). The platform bars them (``*xp*``), and release 1.3 frees
   them for the repair. Expected gain: hold buffers from 549 to about
   120 um\ :sup:`2` and from 0.97 to about 0.15 mW.
3. Scan order. Chains ordered by clock-gating group within each band, so that
   no hop runs from an ungated to a gated leaf. With few buffers left on such
   hops this is worth little power, and it is taken only if it does not cost
   buffers elsewhere.
4. Register flavour. RVT scan flops draw 4% less at the clock pin than LVT's.
   Swapping every flop of release 1.2's routed layout to RVT in a what-if
   power run lowered the registers from 9.67 to 9.27 mW. Their slower
   clock-to-output costs some setup, which release 1.2's +62 ps can pay.
5. Setup margin. Release 1.2 aimed 45 ps past setup and signed off at
   +62.4 ps. Release 1.3's first layout (run r13b, aim 20 ps) signed off 15 ps
   better than its global route, so an aim of 10 ps leaves 5 ps over the
   +20 ps target for a layout that gains less. The repair then upsizes fewer
   cells and swaps fewer to faster flavours. Power recovery by the router's
   own option after global route, and its setting that spends slack beyond
   the aim on area and power, were both tried and left (run r13a and r13f).
6. Clock tree. Swapping the tree's BUFx12 and BUFx8 to RVT in the what-if run
   saved only 0.07 mW, because most of the tree's power is the switching of
   the clock nets and the registers' clock pins, and it would lengthen the
   insertion delay that the port budgets count. The tree is left as it is.
7. RTL. The peak unit gets a second clock gate under ``Release13``, so that
   the other releases keep their RTL and their netlists byte for byte. The 80
   registers of the running peak move to a gate enabled by the write-back
   valid, and the main gate loses that term. Every other register of the unit
   changes only while the refinement runs, a pair is done, the fit borrows a
   divider, or an estimate or a read is out, and the main gate's remaining
   terms cover all of those. The one exception is the log2 pipeline, which
   release 1.2 clocks through every write-back with the running peak at its
   input. Its result is read only in steps 2 to 7 of a refinement, two cycles
   after the refinement starts feeding it, so its state before that is never
   seen. The claim is therefore equal outputs, not equal registers. A formal
   miter of the two peak units proves it from free inputs after a reset, and it
   is seen to fail on a main gate that lacks a term that it needs. The new gate
   joins the scan test enable like the others. Expected gain: about 0.5 mW of
   the 0.69 mW that the unit's registers draw on write-back cycles, and some of
   its 0.31 mW of clock tree.

Expected and measured gains
---------------------------

The table gives each step's gain as expected from release 1.2's breakdown and as
measured by sign-off's power check on the run that took it. Runs r13b to r13e
are recorded in ``runs/r13.rst``. The setup aim moved between r13b and r13c,
and the steps of r13b were taken together.

=====================================  ===============  ================  ======
Step                                   Expected (mW)    Measured (mW)     Run
=====================================  ===============  ================  ======
Hold margin, delay cells, RVT flops    about 1.3        1.17              r13b
Setup aim of 10 ps                     some of 0.98     0.25              r13c
Scan order, LVT synchronizers          small            0.25              r13d
Peak unit's running gate               about 0.5        0.76              r13e
=====================================  ===============  ================  ======

Verification
------------

Release 1.3 passes the following, besides its sign-off:

* release 1.3's testbench runs, coverage and mutants on its own cases
  (``make function-r13``), and the model's tests for its ID;
* the formal miter of the peak unit with and without the running gate, and
  its failing task;
* synthesis and placement with their equivalence checks, and the early
  sign-off on the placed design, in CI;
* on the routed layout, the floorplan and slice check, scan shift through all
  eight chains, the four-state reset check of the RTL and both netlists, the
  SLVT share, the clock report, the spare check, the grid deck check and the
  supply pins against release 1.1's;
* the views and their check, with the LEF's supply pins against release 1.1's;
* releases 1.1, 1.2 and 2.0 rebuilt byte for byte in the same ``make signoff``.

What is left out. The laser FIFO's entries (0.33 mW) could each take a gate
opened by its write, but the gate's test enable needs a new port on the
bridge, and that port alone renumbers the nets of the base's netlist, which
must stay byte for byte. Finer gating of the FFT, the fourth power and the
accumulator saves little on this workload. Holding datapath registers still
while unused applies to none of the busy units. Power recovery by the
router's own option after global route stops on its power report when two
corners are loaded, and the release does without it.

Release 3.0
===========

Release 3.0 is the 1.0625 GHz part laid out anew for a second chip, whose
floorplan leaves the block a slot 194.40 um wide at the same 91.80 um height.
It has release 1.3's function (release 1.2's with the peak unit's running
gate) and its own ID, 0x464F4530. It keeps the 1.0625 GHz part's clocks,
modes, port budgets, corners, scan, layers, slices and pin order, and release
1.3's power and area goals. It is a new part with its own outline, pin
positions and supply pins, not a drop-in for release 1.x. It is signed off as
``rebab_foe_compact`` with ``signoff/rebab_foe_compact.toml`` on the locked
limits of the compact outline, which keep 2.31% of the static drop per rail in
the block and cap the die at 17,846 um\ :sup:`2`.

Build
-----

``make GRADE=compact`` synthesizes release 1.2's patched RTL with the define
``FOE_COMPACT`` (``design_compact.json``) into ``build/compact``. The define
sets ``Compact`` in ``foe_grade_pkg``, which turns on ``Release13`` and gives
the ID, so release 1.3's netlist stays byte for byte. The layout runs the same
scripts as release 1.3 with release 1.3's settings (RVT scan flops, chains by
gating group, the kit's delay cells for hold, a setup aim of 10 ps and a hold
margin of 14 ps), and ``flow/compact.mk`` gives what the outline changes: the
die, the spare grid and the grid below M9.

Outline
-------

The height stays because the capture buffer is 84 um tall and the banks stand
two high, so only the width can go. The die is 3,600 sites by 340 rows,
17,845.9 um\ :sup:`2`, 14.1% less than the 5:2 outline. With the base's
margins (1.08 um, and 1.35 um at the north edge for the M8 VDD strap) the core
is 192.24 by 89.37 um, 3,560 sites by 331 rows, and still ends on a VDD rail.
The synthesized cells, the scan swap and the macros fill 63.7% of it at the
start (floorplan check), against 54% in the 5:2 outline, and the routed layout
66.0% (sign-off's placement check, runs c2 and full13), against 56.8% in release 1.3. The
floorplan check holds release 3.0 to the slot's die, the base's margins and a
start below 66%, in place of the 5:2 rule and the 54% start.

Fields
------

The macro columns keep their order and orientation, and the scripts place
them from the outline: the capture buffer in the south-west corner, the delay
pair east of the fourth-power strip (31.81 um, from that unit's cell area), and
the banks in two facing columns at the east edge with their 10 um channel.
Between the delay pair's pin strip and the west bank column the slices take
what is left.

=======================  ===============  ==========  ==============  ==============
Field                    From, to (um)    Pitch (um)  Release 1.3     Release 3.0
=======================  ===============  ==========  ==============  ==============
Capture, fourth power    0, 30.7          --          25.0%           40.1%
FFT                      30.7, 99.7       1.674       55.1%           62.7%
Accumulator, peak, fit   99.7, 147.7      1.404       42.8%           58.8%
Southern strip (12 um)   0, 192.2         --          29.3%           48.5%
=======================  ===============  ==========  ==============  ==============

The table gives each field's cell density at placement (``make field-report``,
cells over the rows left free of the macros and their halos; the strip runs
under the other fields, which start above it). The FFT columns stand 1.674 um
apart against 2.70 um in release 1.3, one register wide with room for a tap,
and the accumulator's 32 columns keep their 1.404 um pitch against the bank
halo, so the 31.86 um all come out of the FFT's fixed registers. The logic
between them is placed freely, though, and the cut is shared there: the global
placer spreads the FFT's logic east into the accumulator, peak and fit field,
which rises from 42.8% to 58.8% while the FFT field rises only from 55.1% to
62.7%. The placement density of 0.62 matches the densest field, and the stage
bands follow each stage's cell area as before. At global route the FFT field
holds 36 of the 46 gcells that the router flags, all with free tracks, and the
tightest area reaches 87% of what detailed routing can fill. The southern
strip, where the 364 south pins enter 0.527 um apart, rises to 48.5% but holds
only 4 flagged gcells. Detailed routing closes with no violation (runs c0 to
c2 in ``runs/compact.rst``).

Power grid
----------

The M9 straps come from the same script on the new macro columns: 42 shapes,
21 of each net, with 5 VDD and 4 VSS straps over the logic. Release 1.3's grid
below M9 would drop far too much here, because the FFT columns are 37%
narrower, so the current per rail length rises about 1.6 times, and the span
between straps of one net grows from about 27 to 30 um. Run c0, the compact
layout on release 1.3's grid, dropped 4.18% on VDD and 3.15% on VSS, against
the block's 2.31% share.

Release 3.0 therefore takes the grade's grid below M9 (``M8_FINGERS``): six V5
cuts in every stack (5,214 single cuts replaced), the stacks that pdngen leaves
out beside the macro halos restored (274), and an M8 finger in every strap gap
clear of the macros, nine in all, each with a stack on every rail of its net
that it crosses. That cuts the worst rail's drop to about a third, 1.21% on VDD
and 1.16% on VSS in run c1.

The grade's fingers cost about 20 ps in its twiddle rows, and release 1.3's
worst path is a twiddle product, so the plan was to keep fingers off the
twiddle rows where the drop map allowed. Runs c0 and c2 differ only in the
grid, and their setup at SS is +25.8 and +26.0 ps, so the fingers cost no
setup in this layout, while the drop map without them peaks at 29.3 mV in the
FFT rows, where they are needed most. The fingers stay in every gap.

Timing and power
----------------

Timing starts from release 1.3's settings, and the hold margin of 14 ps holds:
run c2 signed off +13.6 ps at FF against the +8 ps target. Setup is +26.0 ps at
SS against +20 ps, and its worst path is no longer a twiddle product but the
fourth power's window product (``weight`` to ``window_real_low``), whose strip
beside the capture buffer is denser than in release 1.3 (40% against 25% at
placement). The standard cells draw 17.55 mW on the workload at TT (runs c2
and full13) against the goal of 18.091 mW, and the cell area is
6,536 um\ :sup:`2` against 6,726.3 um\ :sup:`2`.

Verification
------------

Release 3.0 passes, besides its sign-off and release bars: its testbench runs,
coverage and mutants on its own cases (``make function-compact``) and the
model's tests for its ID; synthesis and placement with their equivalence
checks, the early sign-off and the floorplan check in CI; on the routed
layout, the floorplan and slice check, scan shift through all eight chains,
the four-state reset check, the SLVT share, the clock report, the spare check
and the grid deck check; five deck draws; and its views with their check.
Releases 1.1, 1.2, 2.0 and 1.3 rebuild byte for byte in the same
``make signoff`` (run full13).

Release 3.1
===========

Release 3.1 is release 3.0 on six memories instead of seven. The chip that
takes release 3.0 tests and repairs every memory instance it holds, and each
delay of FFT stage 0 fills only half of its two-port macro, since a delay word
is one 32-bit sample in a 64-bit word with the upper half masked off. Release
3.1 keeps both stage-0 delays in the 128x64 and drops the 64x64, which takes
one instance off the chip's memory test and repair. It has release 3.0's
function bit for bit and its own ID, 0x464F4531. Its outline, signal pins and
their positions, clocks, modes, port budgets, corners, scan, layers, slices,
SLVT share and M9 supply shapes are release 3.0's, so it takes release 3.0's
place in the chip unchanged. It is signed off as ``rebab_foe_sixmacro`` with
``signoff/rebab_foe_sixmacro.toml``. The specification's locked limits for it
are release 3.0's, with the one two-port at the requirements' 2 mW of stated
power, and they add a goal of at most 60.0 mW for the block, 8% under release
3.0's 65.278 mW (run full13).

Build
-----

``make GRADE=sixmacro`` synthesizes release 1.2's patched RTL with the define
``FOE_SIXMACRO`` (``design_sixmacro.json``) into ``build/sixmacro``. The define
sets ``SixMacro`` in ``foe_grade_pkg``, which turns on ``Compact`` and with it
release 1.3's function, and gives the ID. In stage 0 of the FFT,
``foe_fft_stage`` then instantiates ``foe_fft_delay_pair`` in the generate
block ``g_pair``, and both butterflies are built with ``SHARED_DELAY``, which
sends their delay input out and takes the delayed sample back in place of
their own ``foe_fft_delay_ram``. Every other stage and every other release
keeps its delays. The layout runs release 3.0's scripts and settings
(``flow/compact.mk``), and ``flow/sixmacro.mk`` adds the delay column.
``flow/memories.mk`` gives each part's memory masters (``MACRO_NAMES``). The
flow's LEF and Liberty lists, macro placement, the clock-pin count before the
tree, the floorplan, spare, scan, reset and Vt checks, the field report, the
views and the layout picture read it, and each of them stops when it is not
set.

Delay pair
----------

Two samples go into one word, so a delay writes one word and reads one word
every second run cycle. One macro can then serve both delays if each uses the
ports only in the run cycles of its own parity. BF2I's delay of 128 (the first
delay) takes the cycles of parity 0 and BF2II's delay of 64 (the second) those
of parity 1, with the parity counted in run cycles from reset. Each delay has
a ring of words of its own:

=========================  =====  =====  ===============
Delay                      Depth  Words  Macro words
=========================  =====  =====  ===============
First (BF2I)               128    63     0 to 62
Second (BF2II)             64     31     64 to 94
Unused                                   63, 95 to 127
=========================  =====  =====  ===============

The rings are one word shorter than *D*/2 because four of a delay's *D* run
cycles are spent in registers. Take a sample that enters the first delay in
run cycle *n* of parity 0. The gather register takes it at the end of *n*, the
write register takes it with its partner from *n* + 1 at the end of *n* + 1,
and the word is written at the end of *n* + 2. To leave in cycle *n* + *D*, the
sample must stand in the read register in that cycle, so the memory output is
registered at the end of *n* + *D* − 1 and the word is read at the end of
*n* + *D* − 2. The word thus waits *D* − 4 cycles in the memory, in which its
delay writes (*D* − 4)/2 more words. The read address runs one word ahead of
the write address, as in release 3.0's delay, so the read finds the word when
the write address has come round to the word before it, and a ring of
(*D* − 4)/2 + 1 = *D*/2 − 1 words gives exactly *D*. A port never reads the
word it writes in the same cycle. Rings of *D*/2 words, 64 and 32, would
delay by 130 and 66 cycles (design review, row D1).

Port schedule
-------------

The table follows four run cycles of the RTL. *a*\ (*n*) is the sample that
enters the first delay in run cycle *n*, and *b*\ (*n*) the second delay's.
Registers are shown as they stand during the cycle, pairs as (low half, high
half), and words by their macro address, as the counters stand 200 run cycles
after reset.

.. list-table::
   :header-rows: 1
   :widths: 7 7 26 10 13 13 8 8 8

   * - Cycle
     - Parity
     - Ports
     - Gather
     - Write
     - Read
     - Hold
     - First out
     - Second out
   * - 200
     - 0
     - First delay writes word 37 and reads word 38
     - *b*\ (199)
     - *a*\ (198), *a*\ (199)
     - *a*\ (72), *a*\ (73)
     - *b*\ (136)
     - *a*\ (72)
     - *b*\ (136)
   * - 201
     - 1
     - Second delay writes word 71 and reads word 72
     - *a*\ (200)
     - *b*\ (199), *b*\ (200)
     - *b*\ (137), *b*\ (138)
     - *a*\ (73)
     - *a*\ (73)
     - *b*\ (137)
   * - 202
     - 0
     - First delay writes word 38 and reads word 39
     - *b*\ (201)
     - *a*\ (200), *a*\ (201)
     - *a*\ (74), *a*\ (75)
     - *b*\ (138)
     - *a*\ (74)
     - *b*\ (138)
   * - 203
     - 1
     - Second delay writes word 72 and reads word 73
     - *a*\ (202)
     - *b*\ (201), *b*\ (202)
     - *b*\ (139), *b*\ (140)
     - *a*\ (75)
     - *a*\ (75)
     - *b*\ (139)

Word 38, read in cycle 200, reaches the read register in cycle 202 and holds
*a*\ (74) and *a*\ (75). The first delay gives *a*\ (74) from the read register
in 202 and *a*\ (75) from the hold register in 203, while the read register
already holds the second delay's word. Word 38 is written again in cycle 202
with *a*\ (200) and *a*\ (201), which leave in cycles 328 and 329. In every
cycle the first output is *a*\ (*n* − 128) and the second *b*\ (*n* − 64).

BF2II's input trails BF2I's by 129 run cycles, an odd number. If each delay
pairs its own even and odd positions, the two therefore fall on opposite
parities without a cycle added on either side, and a cycle added on one side
only would make a word's wait odd. The RTL counts the parity from reset
rather than from the sample index. That is enough, because a delay stays
exact whichever two consecutive samples it pairs. An RTL assertion fires when
both delays ask for the ports in one cycle. With the two parities set apart
as they are it cannot fire, so the delays' timing rests on the unit testbench
(Verification, below).

Pairing registers
-----------------

Each delay pairs samples in its own cycles only, so the two share one set of
pairing registers:

==========  ====  ==============================================================
Register    Bits  Holds
==========  ====  ==============================================================
Gather      32    the first sample of a pair, of the delay whose cycle it is
Write       64    the pair, gathered sample in the low half, written a cycle later
Read        64    the word read two cycles before, one delay's and then the other's
Hold        32    the second sample of the word in the read register a cycle before
==========  ====  ==============================================================

That is 192 flops against 128 in release 3.0, where each delay has a 32-bit
write register and a 32-bit read register, so 64 more. Pairing registers of
each delay's own would add 130 to 200 flops instead, which with their
multiplexers cost 0.5 to 0.55 mW, about all of the 0.545 mW in hand under the
standard-cell goal (design review, row D2). The address counters and the parity take 23 flops
against 26 for release 3.0's two delays. The pair keeps registers on both
sides of the memory, so the macro's 218 ps clock-to-output ends at the read
register and its 50 ps setup sits behind one 2:1 multiplexer (the address).
The butterflies see one more 2:1 multiplexer between the read or hold
register and their feedback input. Release 3.0's worst paths are the fourth
power's window products, and we expect no change in setup.

All these registers are on the FFT's run gate and in the scan chains. They
are 16-bit buses named ``*_re`` and ``*_im`` under ``u_fft``, so the slice script
takes them into stage 0's band of the FFT columns, bit by bit, like the other
delay-line registers.

Stops and resets
----------------

The pairing registers, the parity and the address counters advance only in run
cycles, and the macro's ports are enabled only in run cycles, so its read data
holds across a stop. A stop of any length leaves the pair where it was, and
each delay stays exactly 128 and 64 run cycles. A reset clears the parity and
the four counters (each ring's write address to 0 and its read address to 1).
The data registers have no reset, as in release 3.0's delays. In its first
*D* run cycles after a reset a delay gives words that were not written since,
which is where release 3.0's delays give theirs, and they reach only the first
block's discarded half. The stage-0 latency, *T*\ :sub:`FIRST`,
*T*\ :sub:`LAST` and the drain run are release 3.0's.

Floorplan and grid
------------------

The 128x64 stands where release 3.0 puts it, flush with the north edge in MY
with its pins facing east. Release 3.0 derives the delay column from the
fourth power's cell area, and the M9 supply shapes follow the column, so
release 3.1 fixes it by x, as the grade fixes its own column.
``DELAY_MACRO_X`` in ``flow/sixmacro.mk`` is 31.806 um in the core (32.886 um
on the die), taken from release 3.0's routed DEF (run full13).

The 64x64's place and halo, about 8.4 by 28 um under the 128x64, become rows
beside the fourth power. Release 3.0's cells, taps, end caps and macros take
11,337 um\ :sup:`2` of the 17,180 um\ :sup:`2` core (66.0% routed). Taking out
the 64x64's 234.1 um\ :sup:`2` and adding about 40 um\ :sup:`2` of pairing
logic gives 64.9%, so we plan for about 65.0% routed and about 62.5% at the
start of placement (estimates).

The spare grid's point at (30.3, 45.8) um, second column and middle row of
the compact outline's 10 by 3 points, lies in the 64x64's keep-out in release
3.0 and finds no free spot. In release 3.1 the freed rows can take a 25th
cluster there, which gives 500 spares. If the 128x64's keep-out and pin strip
still leave no room, the part keeps 480, and either count is accepted.

Release 3.0 spreads the 128 data pins in use (32 write and 32 read data pins
of each delay) over two pin edges, 61.6 um of edge in all. In release 3.1 all
128 reach the 128x64's one edge of 33.6 um, where its 210 pins already stand.
The pin strip east of the macro and the wires from it to the first FFT stage
are therefore denser than before, and this is the new risk. It is judged at
placement and global route, with the field report and the router's congestion
in the FFT field, before detailed routing.

The M9 straps come from the macro columns, and the delay column keeps its x
and width, so the strap script gives release 3.0's straps. One shape is not
the script's own, though. pdngen adds a VSS strap at x = 19.746 um over the
rail pieces between the capture ring and the delay macros, and in release 3.0
it runs from y = 26.96 um, past the 64x64, to 86.98 um. Without the 64x64 it
stops at the 128x64, at y = 55.04 um (run s1). The part's post-grid step
(``flow/m9_keep.tcl``, ``M9_STRAP_EXTEND`` in ``flow/sixmacro.mk``) therefore
draws that strap down to y = 26.96 um again, in the wire and in the pin, and
the supply pin check then holds release 3.1's 42 shapes to release 3.0's. The
lower part has no via stacks, since the rails under it are fed from the
straps east of the old 64x64 place. The grid below M9 is release
3.0's (``M8_FINGERS``). The 128x64 draws in release 3.1 what it drew in
release 3.0, both in the memory model, which charges its clock pins per edge
whatever the word width, and at the stated 2 mW. The 64x64's current leaves
the column, and the pairing logic adds about 0.3 mW in stage 0's rows, far
from release 3.0's worst spots (FFT clock buffers at (77.1, 59.1) and
(90.0, 44.3) um). We therefore expect the drop at or below release 3.0's 1.09%
on VDD and 1.16% on VSS (run full13), against the block's 2.31% share.

Hold on the monitor inputs
--------------------------

Release 3.1 starts from release 3.0's margins (setup 10 ps, hold 14 ps), and its first layout
(run s1) met setup with room but signed off +5.9 ps of hold at FF, under the +8 ps target, on
the paths from ``mon_tdata`` into the capture ring's input registers. The repair had left them at
+14.0 ps at global routing, so they lost 8.1 ps on the way to sign-off, about twice what other
paths lose. The input delay counts from the register at the mean clock arrival, and the capture
ring's gated branch of the tree arrives about 20 ps after that register, so a few ps of change in
either shows directly on these paths. A repair margin of 18 ps everywhere (run s3) took 321 more
hold buffers and still signed off at +6.3 ps, since the flow's final report read those paths
3.3 ps better than sign-off did. The layout therefore repairs the monitor inputs as if they could
change 10 ps before the clock (a minimum input delay of -10 ps in the constraints' flow mode, for
this part only) and keeps the 14 ps margin elsewhere. Sign-off's modes keep the minimum input
delay at 0.

Power and area
--------------

In release 3.0's FFT a flop with its share of the clock tree draws about
2.3 µW (7.693 mW of registers and clock tree over 3,367 flops in the power
breakdown of run full13). The 64 added flops then take about 0.15 mW, and
their multiplexers, wires and repair bring the estimate to 0.25 to 0.3 mW.
At about 0.37 um\ :sup:`2` a flop they take about 23 um\ :sup:`2` and the
multiplexers the rest of about 40 um\ :sup:`2`. The block's estimate starts
from release 3.0's power on the workload at TT:

==========================================================  ==========
Item                                                        mW
==========================================================  ==========
Release 3.0's block (run full13)                            65.278
64x64 clock pins, 2 pins × 2 edges × 1.345 pJ × 1.0625 GHz  −5.716
64x64 leakage                                               −0.129
64x64 stated SRAM power                                     −2.000
Pairing logic (estimate)                                    about +0.3
Release 3.1 (estimate)                                      about 57.7
==========================================================  ==========

The goal is 60.0 mW. The standard cells rise from 17.546 mW to about 17.8 to
17.85 mW against the goal of 18.091 mW, which had 0.545 mW in hand, and the cell area
from 6,535.9 um\ :sup:`2` to about 6,576 um\ :sup:`2` against
6,726.3 um\ :sup:`2`, which had 190 um\ :sup:`2` in hand. All release 3.1
figures in this section are estimates until its sign-off run.

Verification
------------

Release 3.1 must pass the tests and runs below, besides its sign-off and
release bars. No result of them is given here.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Test or run
     - What it covers
   * - ``make delay-pair`` (``python3 tests/unit/delay_pair/run.py``)
     - The pair against two plain delays of 128 and 64 under random run gaps
       and resets, with a self-test that must fail on a ring one word long
   * - ``make function-sixmacro``
     - The testbench's runs, coverage and mutants on release 3.1's RTL and its
       own cases (``tests/cases/sixmacro``), the ID in ``test=identity``
   * - ``tests/model``
     - The model's tests with release 3.1's ID
   * - CI lanes 1, 7 and 9
     - The delay pair's unit testbench, the function checks on release 3.1's
       cases, synthesis, placement, the equivalence check of the placed
       netlist, the early sign-off, the floorplan check, and the signal and
       supply pins of the placed design against release 3.0's
   * - ``make signoff-sixmacro``
     - The whole sign-off, with the bit-exact bench on the RTL (``bench``) and
       on the synthesized and final netlists (``gatesim``), ``power``, ``ir``
       and ``goals``, then the floorplan check (``--grade sixmacro``), scan
       shift, the four-state reset check, the SLVT share, the clock report,
       the spare check, the grid deck check and the signal and supply pins
       against release 3.0's routed DEF
   * - ``make field-report-sixmacro``
     - Field densities and congestion at placement and global route, the
       delay macro's pin strip among them
   * - ``scripts/power_breakdown.py``
     - Power and area by kind of cell and by unit, beside release 3.0's, in
       the run record
   * - ``make views-sixmacro``
     - The views and their check, and the LEF signal and supply pins against
       release 3.0's LEF
   * - ``make signoff``
     - Releases 1.1, 1.2, 2.0, 1.3 and 3.0 rebuilt byte for byte before
       release 3.1 is built
