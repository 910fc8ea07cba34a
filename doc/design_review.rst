=============
Design review
=============

The plan was reviewed before any design work, against the requirements alone,
by working concrete cases through it and recomputing its budgets. Each case
below was fixed in the plan (rows R1 to R13). A second pass over the detailed
rules for resets, packets, the period and the fit then found five more cases
(rows S1 to S5), which changed the plan and the interface specification
as shown. Sign-off's mutant check later showed three gaps in the testbench
(rows V1 to V3). Reading the specification against the laser controller's use of
the requests after release 1.1 found one more case (row E1), which release 1.2
fixes in metal. The 1.25 GHz grade's plan had reviews of its own (rows G1 to
G12).

The last column names the test or run meant to cover each case. Runs are named
as the testbench names them (``test=NAME``), ``tests/model`` holds the
reference model's tests, and sign-off checks are named as the sign-off command
names them. Results are recorded in ``runs/`` and summarized with the targets
as the runs are made. The results are summarized at the end.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - R1
     - high
     - A 64-beat block sent at one beat a cycle runs into 16 of the capture
       buffer's read slots. With ``mon_tready`` high there, 16 beats are lost
       or the FFT misses samples.
     - ``mon_tready`` is low in all read slots, and the stream moves three
       beats in four cycles while a block is processed. It is a register set
       one cycle ahead from the slot counter.
     - ``test=workload`` (scoreboard on all symbols, RTL assertion that no
       transfer falls in a read slot, ``round_cycles`` at most 4,096),
       ``test=stalls +seed=1``
   * - R2
     - high
     - With a 16-round period and a fit only at the end of a period, rounds 1
       to 15 give no NCO words. Round 1's last bin waits 61,740 cycles for new
       words, against a limit of 1,024.
     - Peak, interpolation and fit run after every round on the running sums.
       The period only decides when the sums restart.
     - ``test=workload`` with a four-round period, latency taken after each
       round (``nco_latency_cycles`` is the largest)
   * - R3
     - medium
     - A parabola through unwindowed power bins puts a tone at 0.25 bin at
       0.019 bin. The error reaches about 0.28 bin across a bin and tilts the
       fitted spacing.
     - Hann window on *y*\ :sup:`4` before the FFT and a parabola on
       log\ :sub:`2` of the bins, in the RTL and the model.
     - ``tests/model`` tone sweep against the true offset (sets the limit of
       the interface specification, section Accuracy), ``test=tone_sweep``
   * - R4
     - medium
     - Full-scale QPSK fills a 32-bit bin in round 34 of a 256-round period.
       A clipped peak and neighbour then give δ = +0.5 wherever the tone
       lies.
     - Block power is shifted right (half-up) by an amount derived from the
       period, latched with it. A status bit reports a saturated peak.
     - ``test=fullscale`` (longest period, tones at 0.4 bin, no bin reaches
       2\ :sup:`32` − 1, estimates match the model)
   * - R5
     - medium
     - At a *y*\ :sup:`4` shift of 14, full-scale QPSK near 45° passes
       unclipped and a 45° twiddle turns it past 32,767. An FFT stage then
       wraps.
     - Shift of 15, so that no sample clips, and saturating twiddle
       products. The window's headroom keeps all stages within
       2\ :sup:`14`.
     - ``test=fullscale`` with peaks at *k* mod 4 of 1, 2 and 3 and the RTL
       assertion on FFT overflow, ``tests/model``
   * - R6
     - high
     - ``las_ready`` is low after word 0 of a request, then ``rst_n`` falls.
       The fabric side drops word 1, and each later request pairs an origin
       with the wrong spacing.
     - FIFO entries are whole requests. The two-transfer output stage is
       reset by ``fab_rst_n`` alone and always finishes a request it has
       started.
     - ``test=backpressure`` (``rst_n`` pulses at each ``fab_clk`` phase of a
       held request), ``test=core_reset``
   * - R7
     - high
     - A core reset pulse shorter than a ``fab_clk`` period clears the write
       pointer while the fabric side does not see the reset. With pointers at 3
       and 2 the read side then sends six stale requests.
     - The FIFO is reset by a handshake that completes whatever the pulse
       width, and the specification states minimum reset widths. Refined by
       S1.
     - ``test=short_resets``
   * - R8
     - high
     - A synchronous reset needs a clock edge. Registers behind a closed
       clock gate (NCO lanes, peak and fit state, registers block) keep old
       values, and ``nco_valid`` and ``ret_tvalid`` start unknown.
     - The clock-gate wrapper opens its gate while its domain is in reset.
     - Four-state simulation from all X (no control output unknown after
       reset), ``test=core_reset`` on RTL and netlists (sign-off gatesim)
   * - R9
     - high
     - The equalizer is at beat 20 of a block when ``rst_n`` falls. After
       release, capture takes beat 20 as beat 0 and all later blocks mix
       two carriers.
     - A block is committed only when ``mon_tlast`` comes with its 64th beat,
       and short or long blocks are dropped whole and counted. The first fix
       also discarded everything up to the next ``mon_tlast`` after a reset,
       which S2 removed.
     - ``test=packets``, ``test=core_reset``
   * - R10
     - medium
     - Weights (0, 0, 0, 200, 0, 0, 0, 0) or all zero make the fit's
       determinant zero, and a restoring divider returns all ones for 0/0.
     - Weights are latched at the round's last bin. With one weight the fit
       keeps the last spacing and solves for the origin. With none it keeps
       the words, sends no request and sets a status bit.
     - ``test=weights``, ``tests/model``
   * - R11
     - high
     - Four 256x64 banks abutted two by two in R0: the pins of banks 1 and 3
       face the M1 to M4 obstruction of banks 0 and 2. That leaves 278 pins
       without access and without rows for hold buffers.
     - Two columns facing each other across a channel of about 10 um, banks 0
       and 2 in MY and 1 and 3 in R0. The channel holds the bank-side
       registers, the read multiplexer and the hold buffers.
     - ``scripts/check_floorplan.py`` (free rows in front of each macro pin
       edge), sign-off routing (all bank pins connected)
   * - R12
     - high
     - With only M9 straps at the pitch the static drop allows (about 50 um),
       an 8.36 um two-port macro catches a strap of one net or none, and a
       macro supply is left unconnected.
     - Each macro gets a grid first, with a VDD and a VSS strap within
       its width, joined to its M4 supply stripes and up to M8 and M9. The M9
       pitch is set afterwards.
     - The CI flow's supply check (no unconnected supply), sign-off macros,
       grid and ir with the SRAM powers of the specification
   * - R13
     - medium
     - A hand-built clock trunk with gated branches for the port registers
       gives about 84 ps of skew at the ports, outside the port-skew window
       (at most 47 ps), and the same skew breaks scan shift hold at FF
       between chains.
     - The tree builder builds the whole tree from the west pin, each
       interface's port registers sit behind one gate or none, and gated
       branches are balanced before repair.
     - Sign-off clocks and slack at SS and FF in ``func`` and ``shift``,
       scan shift simulation through all eight chains
   * - S1
     - high
     - Core reset alone with both FIFO pointers at 1 and the FIFO empty. If
       the core side clears its write pointer at once, the read side sees the
       cleared pointer early (write 0 against read 1) and sends a request the
       fit did not make.
     - The side in reset keeps its pointer and data until the other side
       acknowledges, and the other side resumes only once the first side's
       pointer reads zero through its synchronizer. The handshake is the same
       in both directions.
     - ``test=short_resets``, where every synchronizer takes two cycles, and
       the laser bridge's unit bench (``tests/unit/front``, run
       ``laser_jitter``, in CI as ``make laser-bridge``), whose synchronizer
       model lets each bit settle a cycle late, so one pointer can arrive
       before the other.
   * - S2
     - high
     - The discard-after-reset rule of R9 threw away the first complete
       packet after a reset taken while the stream was idle: a configuration
       write, a read whose reply then does not come, or carrier 0's block,
       which loses a round.
     - No discard rule. Configuration packets are single beats, and the
       64-beat rule alone drops the remainder of a block cut by a reset.
     - ``test=packets``, ``test=core_reset``
   * - S3
     - medium
     - A dark carrier gives log\ :sub:`2`\ (0) and 0/0 in the interpolation,
       and its false estimate pulls the fit. With equal weights, an estimate
       0.10 of the symbol rate off on carrier 7 moves carrier 6 by
       0.10 × (1/8 + 2.5 × 3.5/42), about 0.033 of the symbol rate.
     - A zero peak gives the carrier weight 0 for that round, log\ :sub:`2`\ (0)
       is 0 and a zero denominator gives no correction, in the RTL and the
       model.
     - ``test=weights``, ``tests/model``
   * - S4
     - medium
     - A PERIOD write during traffic changed the power shift within a period,
       and an end-of-period test for equality with the new round count missed
       the restart.
     - PERIOD and its shift are latched together at the first bin of carrier
       0 in the first round of a new period, and stay fixed for the period.
     - ``test=config``, ``tests/model``
   * - S5
     - medium
     - Behaviour with a full laser FIFO was undefined, and a fit that waited
       for space would stop the NCO updates.
     - The fit does not wait. A request that finds the FIFO full is dropped
       whole and counted in LASER_DROPS, and the NCO words still update.
     - ``test=backpressure``
   * - V1
     - low
     - No bench run drops more than a few laser requests, so bit 10 and up of
       LASER_DROPS are never checked (sign-off's mutant 109 survived).
     - A run holds ``las_ready`` low for 1,030 rounds and reads LASER_DROPS at
       0x3FF, 0x400 and 0x401. At 4.2 million cycles it runs beside the bench,
       for coverage and mutants only. Saturation at 0xFFFF was run once by
       hand (65,545 rounds, 1,393 s).
     - ``test=laser_drops`` (``[[extra_bench]]``), sign-off's ``mutants``
   * - V2
     - low
     - The peak's ``est_zero`` store with its condition stuck on (mutant 97,
       numbered 98 since release 1.3's running gate added lines to the peak)
       changes no output in any run.
     - No run can show it. ``est_zero`` is read within 111 cycles of a
       round's last pair and rewritten no sooner than 255 cycles after it.
       The peak, fit and registers with and without the mutant give equal
       outputs in every cycle (k-induction), under that quiet time, and the
       round is proved to end within 111 cycles. The 255 quiet cycles are
       argued from the FFT's X and Y passes, not proved.
     - ``make formal`` (``tests/formal``)
   * - V3
     - low
     - The fit's clock-gate enable stuck on and the 64x64 delay memory's
       write clock inverted (mutants 22 and 24) change no port in a
       simulation without delays.
     - Checks bound into the cells caught both, but sign-off refuses a bench
       that reaches inside the design, so they stay listed as survivors.
     - listed in ``signoff/pending``
   * - E1
     - high
     - A fit with *n* = 1 keeps the last fitted spacing *B* and still makes a
       laser request. Its word 1 repeats an earlier fit's spacing error every
       round while one carrier is lit, and a controller that integrates the
       errors drives the comb spacing away from its target.
     - Release 1.2 makes no request for a fit with *n* = 1. NCO words,
       FIT_ORIGIN, STATUS bit 9 and the comb are as before, and LASER_DROPS
       does not count the withheld request. The ID reads 0x464F4502. Made on
       spare cells of release 1.1 (``eco/release_1_2.txt``).
     - ``test=single_fit``, ``test=fit_sizes``, ``test=single_fit_drops`` and
       ``test=identity`` of the release 1.2 bench (``eco/tb.patch``), the
       release tests in ``tests/model``, sign-off of the ``eco`` variant

The 1.25 GHz grade
------------------

The grade's plan (design plan, section The 1.25 GHz grade) changes the
pipeline, so it was reviewed before its RTL was written, against the
requirements, the grade's targets and the plan alone. Rows G1 to G5 come from
the review of the grade's first outline. Rows G6 to G12 come from the review of
the plan as written, and each fix is in the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - G1
     - high
     - At a bench clock of exactly 0.800 ns five core cycles fill one 4 ns
       fabric period, so core edges meet only five fabric phases and
       ``test=short_resets`` waits for phase steps 1, 4 and 6 until its
       watchdog ends it, on the RTL, both netlists and every mutant run.
     - The grade's bench clock is 0.799 ns (799 shares no factor with 4,000)
       and the constraints hold 800 ps. The bench's phase search at a
       commensurate period stays a weakness of the locked bench.
     - ``test=short_resets`` on the grade's RTL and netlists, all eight phase
       steps
   * - G2
     - high
     - At 83 mW the block on the 1.0625 GHz grid drops about 2.8% on VDD, and
       the chip grid, left 0.69% at 67.8 mW, drops about 0.84% at the higher
       current, about 3.7% against 3%.
     - The grade keeps the block's 2.31% per rail (the specification's limit
       for the grade), cut below M9. The integration notes give the grade's
       current.
     - Sign-off ``ir`` of the grade at the scaled SRAM powers, drop maps before
       and after the grid change (``runs/grid_fast.rst``)
   * - G3
     - high
     - Moving or re-pitching the M9 straps for the drop puts the chip's VDD
       strap over a grade VSS strap, a short, or over obstructed M9, an open,
       since the chip joins the block on M9 over its straps.
     - M9 strap positions, widths and nets stay exactly the base's. Only M8,
       the vias and the macro grid change.
     - ``scripts/supply_pins.py``, the grade's LEF supply pins against the
       base's, seen to fail on a moved strap
   * - G4
     - medium
     - Stage parameters set only in synthesis leave the bench, the mutants and
       the rtl check on 1.1's pipeline, and equivalence with the deeper netlist
       fails. A parameter list on ``module foe_fit (`` breaks the first hunk of
       the 1.2 patch.
     - A define in the grade's design description, read by one grade package.
       The patch's context lines stay untouched.
     - The base and 1.2 netlists rebuilt byte for byte, the grade's design,
       bench and ``equiv`` checks
   * - G5
     - medium
     - With 8 added stages a WEIGHT write at *S* + 800 of carrier 7's block is
       used from round *r* + 1 on the 1.0625 GHz part and by round *r* on the
       grade (*T*\ :sub:`LAST` 808), and both parts would read one ID.
     - The grade has its own ID and cases, the interface specification gives
       both grades' *T*\ :sub:`FIRST` and *T*\ :sub:`LAST`, and at most 8
       cycles are added.
     - ``test=identity`` and ``test=config`` on the grade's own cases, the
       workload's latency figure
   * - G6
     - high
     - At 83 mW the base grid drops 2.83% on VDD and 2.49% on VSS. Every rail
       already has a stack under each M9 strap of its net, and an M8 strap among
       the rows must clear the other net's stack pads, so denser M8 and more
       stacks may not lower the drop at all.
     - The grid change is judged by the drop map of a routed layout before and
       after it. If the grid alone can't reach 2.31%, the current is cut where
       the map peaks, and the figure stays open otherwise.
     - Sign-off ``ir`` of the grade, ``runs/grid_fast.rst``
   * - G7
     - medium
     - The peak, fit, accumulator and butterflies kept +28 ps at placement, and
       the tree alone costs full9's worst path 7.9 ps, so routed parasitics can
       take them below 20 ps. The butterflies and the bank turnaround had no
       fallback in the plan.
     - The stage list is confirmed on the grade's first routed layout. Two of
       the 8 cycles are kept for the accumulator's square and shift, and a
       butterfly cut keeps its loop length with a delay line one shorter. The
       stage-1 twiddle is cut as well, since run fast0 showed its products
       below 20 ps too.
     - Sign-off ``slack`` of the grade (at least +20 ps at SS)
   * - G8
     - medium
     - The locked bench reads back every register, and a grade ID that the
       bench can't know makes ``test=config`` fail.
     - The bench takes every expected reply from the reference model through
       the cases, and the grade's cases come from the model's grade release.
     - ``test=config`` and ``test=identity`` on ``tests/cases/fast``
   * - G9
     - low
     - The chip grid that dropped 0.69% at 67.8 mW drops about 0.85% at
       83 mW, and 2.31% + 0.85% exceeds 3%.
     - The integration notes give the grade's current and ask the chip grid to
       keep 0.69% at it.
     - Integration notes, section Power
   * - G10
     - low
     - Half of 0.799 ns is 399.5 ps, and a bench with 1 ps precision that
       rounds both halves to 400 ps runs at exactly 800 ps, which brings G1
       back.
     - None needed. The bench splits the period into whole picoseconds,
       399 ps low and 400 ps high, so it runs at 799 ps.
     - ``test=short_resets`` on the grade (all eight phase steps)
   * - G11
     - low
     - A fourth-power cut that leaves the window lookup or the sidebands at the
       old depth windows symbol 0 with *W*\ [2] = 20 instead of *W*\ [0] = 0,
       or tags bins with the wrong carrier, and the model match fails.
     - The plan lists every control and sideband delay that each cut needs.
     - The fourth-power and FFT unit bench (every symbol, every window index),
       ``test=tone_sweep``, *T*\ :sub:`FIRST` traced on the grade's RTL
   * - G12
     - low
     - If a cut wraps an existing base register in a generate block, its
       instance name changes, and the 1.2 change list, which names base cells
       and nets, no longer finds it.
     - The base's names stay as they are, which the byte-for-byte netlist
       check shows.
     - Base and 1.2 synthesis byte for byte, ``make signoff``'s base and eco
       rebuilds

Release 1.3
-----------

Release 1.3's plan (design plan, section Release 1.3) changes the RTL of the peak unit and the
layout settings, so it was reviewed like an architecture change before the RTL was written,
against the requirements, release 1.3's targets and the plan. Rows P1 to P8 needed a change of
the plan or a check of their own. Rows P9 to P16 are advice, each taken or answered as shown.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - P1
     - high
     - The plan claimed that every register of the peak unit keeps release 1.2's values. The
       log2 pipeline is clocked through every write-back in release 1.2, with the running peak
       at its input, and not in release 1.3, so its registers differ.
     - The claim is equal outputs. The log2 result is read only in steps 2 to 7 of a
       refinement, after the pipeline has been fed from step 0.
     - Formal miter of the two peak units (formal checks, section on the running gate),
       release 1.3's testbench runs against the model
   * - P2
     - high
     - A main gate that lacks a term it needs would still pass a bench that never makes the
       missing case, and a proof assumed from the workload's schedule proves too little.
     - The miter takes free inputs after a reset, and a task with a mutated main gate must
       fail.
     - ``make -C tests/formal`` and its ``fail`` target
   * - P3
     - medium
     - Release 1.3's first layouts missed the power goal by 0.58 to 0.84 mW, and the plan gave
       no expected gain per step, so the next step could not be chosen.
     - The plan gives each step's expected gain from the breakdown, and ``runs/r13.rst`` its
       measured gain.
     - Runs r13b to r13e, sign-off ``power``
   * - P4
     - medium
     - The area goal was judged from a sum over the DEF, not from sign-off's figure.
     - Every release 1.3 power run includes sign-off's ``placement`` check, which gives
       ``cell_area_um2``.
     - Sign-off ``placement`` and ``goals``
   * - P5
     - medium
     - The plan aimed setup repair 20 ps past the target while the layout settings aimed 10,
       and runs that decided the settings had no record.
     - One aim of 10 ps, derived in the layout settings, and a record of every release 1.3 run.
     - ``runs/r13.rst``
   * - P6
     - medium
     - The delay cells that the platform bars (``*xp*``) have never been through sign-off's
       deck, LVS or antenna checks here, and their slow SS delay can eat setup on paths that
       they share.
     - The release 1.3 layout is signed off in full, and setup at SS is read through them.
     - Sign-off ``drc``, ``lvs``, ``antenna`` and ``slack`` of release 1.3
   * - P7
     - medium
     - Any edit of the shared RTL can rename registers or nets in the other releases'
       netlists, and their layouts must stay byte for byte.
     - New registers and gates sit inside generate blocks, existing registers stay outside
       them, and an RTL edit is kept only if the three netlists keep their sha256.
     - Netlists and routed DEFs of 1.1, 1.2 and 2.0 in ``make signoff``
   * - P8
     - medium
     - Gating the laser FIFO's entries moves the launch of the crossing into ``fab_clk``
       behind a clock gate, and an entry written while it is read would go unseen by the
       testbench.
     - The FIFO is left as it is, because the gate's test enable needs a new port, and that
       port alone renumbers the nets of release 1.1's netlist.
     - None needed, the FIFO is unchanged
   * - P9
     - low
     - A gated FIFO entry could add a cycle to the crossing's latency.
     - Not applicable, the FIFO is unchanged.
     - None needed
   * - P10
     - low
     - A new clock gate adds a branch that the tree builder must balance, and a badly balanced
       branch costs hold buffers and port skew.
     - The running-peak gate has 80 registers beside the main gate's 1,045. Skew and the
       clock tree are read on the routed layout.
     - Sign-off ``clocks``, ``make checks`` clock report
   * - P11
     - low
     - The new gate's registers join a scan chain, and its test enable must be ``scan_en``.
     - The gate uses the same wrapper with ``scan_en`` on its test enable, and the chains are
       ordered by gating group.
     - ``make checks`` scan shift on release 1.3's layout
   * - P12
     - low
     - RVT synchronizer flops have a longer resolution time constant, which shortens the
       crossing's MTBF.
     - Synchronizer stages and the fabric reset stay LVT; only the other flops are RVT.
     - Sign-off ``crossings``, the flop swap's log
   * - P13
     - low
     - A hold margin taken from one layout may not hold on the next.
     - The 14 ps margin comes from release 1.2's own shift between global route and sign-off,
       plus 2 ps of spread, and every release 1.3 run's hold at FF is recorded.
     - Sign-off ``slack`` of runs r13c to r13g
   * - P14
     - low
     - The power goal depends on the activity that sign-off simulates.
     - Both figures come from sign-off's power check on the same workload at TT.
     - Sign-off ``power`` of releases 1.2 and 1.3 in one ``make signoff``
   * - P15
     - low
     - Sign-off's mutants and the model must run on release 1.3's RTL, not release 1.2's.
     - Release 1.3's design description defines ``FOE_R13`` for the bench, coverage and
       mutants.
     - ``make function-r13``, sign-off ``mutants`` of release 1.3
   * - P16
     - low
     - The plan gave no list of the checks that release 1.3 passes.
     - The plan lists them.
     - Design plan, section Release 1.3

The compact outline
-------------------

Release 3.0's plan (design plan, section Release 3.0) puts the 1.0625 GHz part into the chip's
194.40 by 91.80 um slot. It was reviewed once against the requirements, the plan and release 1.3's
landed figures and scripts, hunting faults in ordinary operation, at the limits and against the
budgets (rows C1 to C4). Rows C5 to C8 were found while the scripts were carried to the new outline.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - C1
     - high
     - The grade's M8 fingers cost about 20 ps in its twiddle rows, and release 1.3's worst path
       is a twiddle product at +38.5 ps, so the grid alone could take setup below the +20 ps
       target. Repair buys it back only with power, and release 1.3 has 0.43 mW in hand.
     - Setup may worsen. Fingers stay off the twiddle rows where the drop map allows, and the
       first routed layout with the grid is judged on setup, drop and power together.
     - The first routed runs with and without the fingers (c0, c2): sign-off ``slack``, ``ir``
       and ``power``, worst paths beside release 1.3's in ``runs/compact.rst``
   * - C2
     - medium
     - Scaling release 1.3's drop by die area understates it. The strap script gives 5 VDD and
       4 VSS logic straps, the FFT columns are 37% narrower and the span between straps of one
       net grows from about 27 to 30 um, so release 1.3's grid would drop near 4% on VDD.
     - The grade's grid below M9, with a finger in every strap gap over the FFT and
       accumulator fields.
     - Sign-off ``ir`` against the locked 2.31%, and the drop maps with and without the
       fingers in ``runs/compact.rst``
   * - C3
     - medium
     - The floorplan check holds every part but the grade to the 5:2 rule and the 54% start, so
       the compact core (192.24 by 89.37 um) and its start near 63% would fail it.
     - The compact part's outline targets are the slot's die and a start below 66%, and the
       check takes them for this part from ``flow/compact.mk``.
     - ``make floorplan-check-compact`` on its layout, and its self-test failing on a 5:2 die
       given as release 3.0
   * - C4
     - medium
     - With the present scripts all 31.86 um come out of the FFT field, whose column pitch falls
       from 2.70 to 1.67 um and whose cells would fill about 65% of it.
     - The plan states the pitch and the field densities, and the density and stage bands are
       set from the densest field.
     - ``make field-report`` at placement and global route, in ``runs/compact.rst``, and the
       slices within 1 um in the floorplan check
   * - C5
     - medium
     - The spare grid of 8 by 3 points leaves only 14 points clear of the memories in the
       narrower core, so the first compact placement had 19 clusters (380 spares) against 480.
     - The compact part takes a grid of 10 by 3 points (``SPARE_GRID``), which leaves 19 grid
       clusters and, with the five unit clusters, 480 spares.
     - ``make spare-cells-compact`` and the spare list of the routed layout
   * - C6
     - medium
     - The floorplan check reads the outline from ``flow/config.mk`` alone, which gives the 5:2
       core, so it would compare the compact rows with the wrong ``CORE_AREA``.
     - For the compact part it reads ``flow/compact.mk`` over ``flow/config.mk``, as the flow
       does.
     - ``make floorplan-check-compact``
   * - C7
     - low
     - The supply-pin check holds every part's M9 straps to release 1.1's, and release 3.0's are
       its own (42 shapes against 45).
     - Release 3.0 skips that comparison. Its LEF pins are held to the pin-order file and the
       DEF by the views check, and the integration notes give its supply pins.
     - ``make views-compact``
   * - C8
     - low
     - The fingers were chosen by grade name in the strap script, so no run could lay out the
       compact part without them to measure what they buy.
     - A layout setting, ``M8_FINGERS``, turns them on for the grade and release 3.0 and can be
       set to 0 for a run.
     - Run c0 in ``runs/compact.rst``

The first review also recomputed, and found consistent, the macro area and core
size, the south pin count, the bank slot parity and the pairing of bins *k* and
*k* + 128, the four-cycle turnaround, the 300-cycle fit budget, and the port
budgets against the macros' 218 ps clock-to-output and 50 ps setup.

The six-macro derivative
------------------------

Release 3.1's plan (design plan, section Release 3.1) keeps both delays of FFT stage 0 in the
128x64 and drops the 64x64. It was reviewed once against the requirements, the plan, the locked
limits and release 3.0's landed RTL, scripts and figures, hunting faults in ordinary operation, at
limits and mode changes, and against the budgets (rows D1 to D5). The fixes are in the plan and in
the locked limits.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - D1
     - medium
     - The draft gave the rings 64 and 32 words and let one delay's pairing take an extra cycle to
       change its parity. A pair is written two cycles after its first sample enters and read two
       cycles before that sample must leave, so a word waits about *D* − 4 cycles. Rings of 64 and
       32 words then delay by 130 and 66 cycles, and a cycle added on one side makes the wait odd,
       which a word of two samples cannot give.
     - Rings of *D*/2 − 1 words (63 and 31), set from the RTL's register latencies. The 129-cycle
       offset between BF2I and BF2II already puts the delays on opposite parities, so no cycle is
       added. An RTL assertion fires if both delays ask for the ports in one cycle.
     - ``make delay-pair`` (``python3 tests/unit/delay_pair/run.py``), the pair against two plain
       delays of 128 and 64 under random run gaps and resets, whose self-test must fail on a ring
       one word long. Sign-off ``bench`` and ``gatesim`` of release 3.1 (bit-exact runs on its
       RTL, synthesized and final netlists)
   * - D2
     - medium
     - The draft put the pairing at 130 to 200 flops and 0.25 mW. In release 3.0's FFT a flop with
       its share of the clock tree draws about 2.3 µW, so 200 flops and their multiplexers cost
       0.5 to 0.55 mW against 0.545 mW in hand, and the standard cells would reach about
       18.10 mW, over the 18.091 mW goal.
     - The delays share the pairing registers, which each uses in its own cycles: one 32-bit
       gather, the 64-bit write and read registers and one 32-bit hold, 192 flops against 128 in
       release 3.0.
     - Sign-off ``power`` and ``goals`` on the workload against the locked goals, and the
       breakdown by kind and unit beside release 3.0's in ``runs/sixmacro.rst``
   * - D3
     - medium
     - Macro placement stops when a master is missing, since it expects an instance of each of
       the four, the floorplan check asks for the 64x64, and release 3.0 sizes the delay column
       from the fourth power's cell area. A build of release 3.1 from the same scripts fails, and
       a column that moved would move the M9 supply shapes the chip joins.
     - Each part's memory list stands in ``flow/memories.mk`` (``MACRO_NAMES``), read by every
       script that lists the memories. The delay column is fixed at release 3.0's x
       (``DELAY_MACRO_X``, 31.806 um in the core), from release 3.0's routed DEF.
     - Releases 1.1 to 3.0 rebuilt byte for byte in ``make signoff``.
       ``scripts/supply_pins.py --self-test --reference`` with release 3.0's LEF, and release
       3.1's LEF against it (``make views-sixmacro``).
       ``scripts/check_floorplan.py --grade sixmacro``, whose self-test must fail on a layout
       that still holds the 64x64
   * - D4
     - low
     - The first limits took the two-port that holds both delays at 4 mW for the drop, against
       the requirements' 2 mW per two-port. The kit's memory model charges the clock pins per edge whatever the
       word width, so the macro draws no more for holding two delays, and the extra 2 mW would
       have inflated the drop, the block power and the current given to the chip.
     - The locked limits take 2 mW, and the power goal is set on that basis. 65.278 mW less
       5.716, 0.129 and 2 mW, plus about 0.3 mW, gives about 57.7 mW against the goal of
       60.0 mW.
     - Sign-off ``power``, ``goals`` and ``ir`` against the locked limits, and the current in
       the integration notes (section Release 3.1)
   * - D5
     - low
     - The spare grid's point at (30.3, 45.8) um lies in the 64x64's keep-out in release 3.0 and
       is free in release 3.1, which gives a 25th cluster (500 spares), and the routed
       utilization comes to about 65.0%, where the draft said 64.8%.
     - The plan accepts 480 or 500 spares and gives about 65.0%.
     - The spare check on release 3.1's layout (``make spare-cells-sixmacro`` and the spare
       list), and the floorplan check's utilization
   * - D6
     - medium
     - Found on release 3.1's first layout (run s1), not by the review. The M9 straps do not
       depend on the delay column's x alone. pdngen adds a VSS strap at x = 19.746 um over the
       rail pieces between the capture ring and the delay macros, and it runs as far south as
       the delay column does, so without the 64x64 it ended at y = 55.04 um instead of 26.96 um.
       One of the chip's 42 supply pins would have been shorter.
     - The part's post-grid step (``flow/m9_keep.tcl``) draws that strap down to release 3.0's
       end again, in the wire and in the pin.
     - ``make supply-pins-sixmacro`` on the placed designs in CI, the supply pin check in
       ``make signoff-sixmacro`` on the routed DEFs, and the LEF comparison in
       ``make views-sixmacro``
   * - D7
     - medium
     - Found on run s1. The paths from ``mon_tdata`` into the capture ring's input registers
       lost 8.2 ps of hold at FF between global routing (+14.0 ps, the repair margin) and the
       final report (+5.8 ps), against about 4 ps in release 1.2, and signed off at +5.9 ps,
       under the +8 ps target.
     - A repair margin of 18 ps everywhere (run s3) added 321 hold buffers and still signed off
       at +6.3 ps. The layout instead repairs the monitor inputs as if they could change 10 ps
       before the clock (minimum input delay of -10 ps in the constraints' flow mode, release 3.1
       only) and keeps the 14 ps margin elsewhere.
     - Sign-off ``slack`` at FF in both modes against the +8 ps target, and the hold buffers
       and standard-cell power in ``runs/sixmacro.rst``

The review also recomputed the following and found it consistent:

* Both rings fit in the 128 words without sharing one.
* With the pairing state on the run gate and the macro enabled only in run cycles, each delay
  stays exact across any stop.
* Reset clears the counters and the parity, and words not written since reach only the first
  block's discarded half, as in release 3.0.
* The stage-0 latency, *T*\ :sub:`FIRST`, *T*\ :sub:`LAST` and the drain run are unchanged.
* The macro's 218 ps clock-to-output ends at a flop, and its 50 ps setup sits behind one
  multiplexer.
* The 64x64's clock pins draw 2 pins × 2 edges × 1.345 pJ × 1.0625 GHz = 5.716 mW.
* The other limits equal release 3.0's, and the delay column's M9 shapes depend on its x alone
  (row D6 found one strap that does not).
* The 128x64's 210 pins already sit on one edge.

Results
=======

Every covering test and run named above passes at the RTL freeze (commit 2370a67). The eleven
testbench runs pass in Verilator within sign-off's bench, coverage and mutant checks, and on the
synthesized and final netlists from random and all-ones starts (gate simulation of run full8).
The model's tests in ``tests/model`` and the laser bridge's unit bench pass in CI. For the layout
rows, the whole sign-off of run ``full8``, the closing run of release 1.0, gives the figures:

======  ==========================================================================
Row     Result
======  ==========================================================================
R1      round_cycles 4,096 in ``test=workload``, no handshake in a read slot
R2      nco_latency_cycles 111 against 1,024, measured after every round
R3      worst tone-sweep error 0.0186 bin against the limit of 0.02 bin
R11     every bank pin routed, 0 router violations, free rows checked by the
        floorplan check
R12     grid and drop checks pass on both nets, drop 2.02% VDD and 2.32% VSS,
        no M8 or M9 spacing marker over the whole die (``make grid-deck``)
R13     port skew 7.1 ps of 47.1 ps, hold met at FF in both modes (+8.4 ps),
        scan shift simulated through all eight chains
E1      ``single_fit``, ``fit_sizes``, ``single_fit_drops`` and ``identity`` pass on
        release 1.2's RTL and its changed layout's netlist, and each fails on release
        1.1's RTL. The ``eco`` variant's whole sign-off passes in run full10
Size    39,740 synthesized and 45,399 placed cells with the FFT at 256 points,
        against the estimate of about 52,000 placed. The specification's
        limit of 104,000 cells is a ceiling on the planned size, twice that
        estimate.
======  ==========================================================================

For the grade's rows, run full11, the grade's release run, gives:

======  ==========================================================================
Row     Result
======  ==========================================================================
G1      ``test=short_resets`` passes on the grade's RTL and, in gate simulation,
        on its synthesized and final netlists at 0.799 ns
G2, G6  drop 1.07% VDD and 1.43% VSS at 84.2 mW, against 2.05% and 2.46% on
        release 1.2's grid (run fast1); the drop maps are in ``runs/grid_fast.rst``
G3      ``scripts/supply_pins.py``: 45 M9 supply shapes and the die equal to
        release 1.1's; its self-test fails on a strap moved by 0.5 um
G4      release 1.1's and 1.2's netlists and routed DEFs rebuilt byte for byte;
        the grade's design, bench and equivalence checks pass
G5, G8  ``test=identity`` and ``test=config`` pass on ``tests/cases/fast``;
        *T*\ :sub:`FIRST` 288 and *T*\ :sub:`LAST` 806 traced on the grade's RTL
G7      setup +36.6 ps at SS; no cut after the accumulator or in the
        butterflies was needed, and the two spare cycles stay unused
G10     the bench splits 799 ps into 399 and 400 ps halves (read in its source)
G11     the fourth-power and FFT unit bench passes on the grade, every symbol and
        window index included, and ``test=tone_sweep`` matches the model
G12     covered by G4
======  ==========================================================================

For release 3.0's rows, runs c0 to c2 and full13 give:

======  ==========================================================================
Row     Result
======  ==========================================================================
C1      setup +26.0 ps at SS with the fingers (c2, full13) and +25.8 ps without
        them (c0); the worst path is the fourth power's window product, not a
        twiddle product, and the standard cells draw 17.546 mW against 18.091
C2      drop 4.18% VDD and 3.15% VSS without the fingers (c0), 1.09% and 1.16%
        with them (full13), against 2.31%; drop maps in ``runs/compact.rst``
C3      floorplan check 7 of 7 on the compact layout (die 194.40 x 91.80 um,
        start 63.7%); its self-test fails on a 5:2 die given as release 3.0
C4      FFT field 62.7% and accumulator, peak and fit field 58.8% at placement,
        36 of the router's 46 flagged gcells in the FFT field, all with free
        tracks; 2,752 slice registers at 0.00 um
C5      480 spares in 24 clusters, spare check 0 problems (full13)
C6      covered by C3
C7      views check on release 3.0's views (run full13)
C8      run c0 built with ``M8_FINGERS=0``
======  ==========================================================================

The fix planned for C1, fingers kept off the twiddle rows, was not needed: without the fingers the
twiddle rows drop most, and with them setup loses nothing measurable, so every gap keeps its
finger.

For release 3.1's rows, runs s1 to s4 and full14 give:

======  ==========================================================================
Row     Result
======  ==========================================================================
D1      ``make delay-pair``: seven runs pass (about 19,000 compared samples a delay
        and run, one run of 60,000 run cycles), and the runs with a 64-word first
        ring, a 32-word second ring and both delays on one parity fail; the bench,
        coverage, mutant and gate-simulation checks pass on release 3.1's RTL and
        netlists (full14)
D2      standard cells 17.995 mW against 18.091 mW; the pairing took 0.45 mW, not
        0.25 to 0.3 mW (``runs/sixmacro.rst``)
D3      releases 1.1 to 3.0 rebuilt byte for byte in full14; 42 M9 supply shapes
        equal to release 3.0's in the placed and routed DEFs; the floorplan check
        7 of 7 on release 3.1, and its self-test catches a layout with the 64x64
        and a 128x64 moved west
D4      block power 57.887 mW against 60.0 mW, drop 1.38% VDD and 1.33% VSS
        against 2.31%
D5      500 spares in 25 clusters; 65.0% routed, 62.6% at the start
D6      fixed in s2; supply pins equal from s2 on
D7      hold at FF +5.9 ps (s1), +6.3 ps (s3) and +13.1 ps (s4, full14)
======  ==========================================================================

The plan expected the drop at or below release 3.0's; it rose to 1.38% and 1.33%, at FFT clock
leaf buffers as in release 3.0, and the cause was not isolated.

Two limits remain. The top-level testbench cannot make one synchronizer resolve a cycle later
than its partner, so S1 rests on the laser bridge's unit bench, whose synchronizer model lets
each bit settle a cycle late, and on the argument in the interface specification. The M8 straps
of R12 run in the margins below and above the rows, since among the rows they would face the
via stack pads of both nets, and the macro grids join M4 to M9 directly (see ``runs/pdn_m8.rst``).
