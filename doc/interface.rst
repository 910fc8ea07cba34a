=================================
rebab_foe interface specification
=================================

rebab_foe takes 256-symbol blocks of the eight carriers of a superchannel from
the equalizer's monitor stream. Once per round of eight blocks it returns eight
NCO frequency words and, when it fits two or more carriers, sends a
laser-tuning request. Configuration arrives as packets on the same stream, and
register reads are answered on a 32-bit return stream. All ports are on ``clk``
except the laser port, which is on ``fab_clk`` (4 ns, asynchronous to ``clk``).

The values on ``nco_word``, ``las_data`` and the result registers are
computed bit for bit as the design plan (section Arithmetic) defines them, and
the reference model in ``model/`` computes the same numbers.

Releases
========

This specification describes release 1.2 and the 1.25 GHz grade. Release 1.2
is a metal-only change of release 1.1 and differs from it in one point only:
a fit with *n* = 1 makes no laser request (Results and Laser port). Where 1.1
behaves otherwise, the section says so.

The 1.25 GHz grade (release 2.0) is a second part built from release 1.2's RTL
with six more pipeline stages, and it has release 1.2's function. It differs
from release 1.2 only in its ID, its ``clk`` period (Ports) and the schedule
constants *T*\ :sub:`FIRST` and *T*\ :sub:`LAST` (Block schedule). The ports,
the register map, the packet rules and all other rules of this specification
are the same in all releases, except where a section gives the grade's own
figure. Release 1.3 is a new layout of the 1.0625 GHz part with release 1.2's
function, and differs from release 1.2 only in its ID. Release 3.0 is the
1.0625 GHz part with release 1.3's function in the compact outline (194.40 by
91.80 um), a new part with its own pin positions and supply pins, and differs
from release 1.2 only in its ID. Release 3.1 is release 3.0 with both delays of
FFT stage 0 in one memory (six memories instead of seven), and it too differs
from release 1.2 only in its ID. Software tells the parts and releases apart by
the ID register:

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - Release
     - Part
     - ID
   * - 1.1
     - 1.0625 GHz
     - 0x464F4501
   * - 1.2
     - 1.0625 GHz
     - 0x464F4502
   * - 1.3
     - 1.0625 GHz
     - 0x464F4503
   * - 2.0
     - 1.25 GHz grade
     - 0x464F4520
   * - 3.0
     - 1.0625 GHz, compact outline
     - 0x464F4530
   * - 3.1
     - 1.0625 GHz, compact outline, six memories
     - 0x464F4531

Conventions
===========

Cycle *t* of a clock ends at its rising edge *t*. A transfer on a valid/ready
port takes place in cycle *t* when valid and ready are both high at edge *t*.
Frequencies are 24-bit two's-complement numbers in units of 2\ :sup:`-24` of
the symbol rate. One FFT bin of the fourth-power spectrum is 1/256 of the
symbol rate, and since the fourth power multiplies the offset by four, a bin
corresponds to an offset of 2\ :sup:`14` units (1/1024 of the symbol rate).
Offsets and errors given in bins below use that unit.

Ports
=====

Every functional output is driven straight from a register. ``scan_out`` is
tied low in the RTL and becomes the chain outputs after stitching.

.. list-table::
   :header-rows: 1
   :widths: 16 5 6 9 64

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 941 ps, or 800 ps on the 1.25 GHz grade
   * - ``fab_clk``
     - in
     - 1
     -
     - Fabric clock, 4 ns, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``fab_rst_n``
     - in
     - 1
     - async
     - Fabric reset, active low
   * - ``mon_tdata``
     - in
     - 128
     - clk
     - Monitor stream data, four symbols of both polarizations per beat
   * - ``mon_tuser``
     - in
     - 5
     - clk
     - [2:0] carrier, [4:3] packet type
   * - ``mon_tvalid``
     - in
     - 1
     - clk
     -
   * - ``mon_tlast``
     - in
     - 1
     - clk
     - Last beat of a packet
   * - ``mon_tready``
     - out
     - 1
     - clk
     - See the section Flow control on the monitor stream
   * - ``nco_word``
     - out
     - 192
     - clk
     - Lane *c* in bits 24\ *c*\ +23 to 24\ *c*
   * - ``nco_valid``
     - out
     - 1
     - clk
     - High for one cycle, the first cycle in which a new set of words is on ``nco_word``
   * - ``ret_tdata``
     - out
     - 32
     - clk
     - Register value of a read reply
   * - ``ret_tvalid``
     - out
     - 1
     - clk
     -
   * - ``ret_tlast``
     - out
     - 1
     - clk
     - Equal to ``ret_tvalid`` (a reply is one beat)
   * - ``ret_tready``
     - in
     - 1
     - clk
     -
   * - ``las_data``
     - out
     - 32
     - fab_clk
     - Laser request word
   * - ``las_valid``
     - out
     - 1
     - fab_clk
     -
   * - ``las_ready``
     - in
     - 1
     - fab_clk
     -
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, also the test enable of all clock gates. Held at 0 in operation.
   * - ``scan_in``
     - in
     - 8
     -
     - Chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - Chain outputs

The monitor stream and the return stream follow AXI4-Stream. The only
departures are under reset, where ``ret_tvalid`` can stay high up to edge 3
after ``rst_n`` falls and can fall without a transfer (see Resets).

Monitor stream formats
======================

Symbol *s* (0 to 3) of a beat, polarization *p* (X is 0, Y is 1), component
*q* (I is 0, Q is 1) and bit *b* sit at ``mon_tdata[32s + 16p + 8q + b]``.
Samples are 8-bit two's complement.

``mon_tuser`` is read on the first beat of a packet only. Its packet types are:

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - ``mon_tuser[4:3]``
     - Packet
     - Shape and content
   * - 0
     - Symbol block
     - Exactly 64 beats, ``mon_tlast`` on the 64th. ``mon_tuser[2:0]`` is the
       carrier. Symbol *n* of the block (0 to 255) is symbol *n* mod 4 of
       beat *n*/4.
   * - 1
     - Configuration write
     - One beat with ``mon_tlast``. ``mon_tdata[7:0]`` is the register
       address and ``mon_tdata[63:32]`` the data.
   * - 2
     - Configuration read
     - One beat with ``mon_tlast``. ``mon_tdata[7:0]`` is the register
       address. The reply is one beat on the return stream.
   * - 3
     - Reserved
     - Always dropped.

Bits of ``mon_tdata`` that a configuration packet does not name are ignored,
and so is the carrier field of a configuration packet.

Packet rules
============

A packet runs from the first beat after the previous ``mon_tlast`` (or after
reset) up to and including the next beat with ``mon_tlast``. The block keeps
an expected carrier, which is 0 after a core reset and advances by one
(modulo 8) with each committed block. A symbol block is committed when it has
exactly 64 beats and its carrier is the expected one. A packet that breaks a
rule is accepted beat by beat and discarded whole, and it is counted once:

.. list-table::
   :header-rows: 1
   :widths: 50 22 28

   * - Packet
     - Outcome
     - Counted in
   * - Symbol block of 64 beats, expected carrier
     - Committed
     -
   * - Symbol block of 64 beats, another carrier
     - Dropped
     - OUT_OF_TURN
   * - Symbol block with ``mon_tlast`` before or after beat 64 (short or long),
       whatever its carrier
     - Dropped
     - BAD_PACKETS
   * - Configuration packet of more than one beat
     - Dropped, no write and no reply
     - BAD_PACKETS
   * - Type 3
     - Dropped
     - BAD_PACKETS

OUT_OF_TURN and BAD_PACKETS count a dropped packet at the edge after the one
that transfers its last beat, in time for a read in the very next packet.
A dropped packet leaves the expected carrier unchanged. As an example, take a
round in which carrier 3's block arrives with 63 beats. BAD_PACKETS counts it,
and the expected carrier stays 3. The equalizer goes on with carriers 4 to 7
and then 0 to 2, and those seven blocks are dropped as out of turn. The next
carrier 3 block is committed and the round goes on from there.

There is no rule that discards traffic after a reset. The first packet after
either reset is judged by the rules above. A packet that a core reset cuts
short arrives afterwards as a packet without its first beats. It is short, or
out of turn, and is dropped.

Flow control on the monitor stream
==================================

The block is processed in a run of 512 cycles that begins in cycle *S*\ :sub:`b`
(the schedule is given below). The cycles *S*\ :sub:`b` + 4\ *j* of a run are
read slots of the capture buffer. ``mon_tready`` is a register and is low in a
cycle when any of these holds:

* the core is in reset, or the cycle is one of the first two after the
  synchronized core reset ends (see Resets),
* the processor is running and the cycle is a read slot. This includes the
  512-cycle drain run described below, in which no block is read,
* four committed blocks hold ring slots, counting a block committed in the
  cycle before. The slot of a block is freed after its last read, in phase
  508 of its run,

and high in every other cycle.

``mon_tready`` does not depend on the packet type. Configuration packets wait
behind a full ring like symbol blocks. No transfer ever falls in a read slot.
While a block is processed the stream moves at most three beats in four
cycles, and a 64-beat block takes at least 86 cycles to arrive. The sustained
rate is one block per 512 cycles and one round per 4,096 cycles.

Block schedule
==============

Blocks are numbered *b* = 0, 1, 2 and so on in the order they are committed
after the end of the last core reset. Block *b* carries carrier *b* mod 8 and
belongs to round *r* = *b* div 8. Let *C*\ :sub:`b` be the cycle of the
transfer of block *b*'s 64th beat, and *E*\ :sub:`b` = *C*\ :sub:`b` + 2. The
run of block *b* starts in cycle

* *S*\ :sub:`0` = *E*\ :sub:`0`,
* *S*\ :sub:`b` = *S*\ :sub:`b-1` + 512 if *E*\ :sub:`b` ≤ *S*\ :sub:`b-1` + 512,
* *S*\ :sub:`b` = *S*\ :sub:`b-1` + 1024 if *S*\ :sub:`b-1` + 512 < *E*\ :sub:`b` ≤ *S*\ :sub:`b-1` + 1024,
* *S*\ :sub:`b` = *E*\ :sub:`b` otherwise.

The middle case is the drain run. When no block is waiting at the end of a run,
the processor runs one more 512-cycle period without reading, which empties the
pipeline behind it, and a block committed during that period starts at its end.
Otherwise the processor stops and the next block starts two cycles after its
commit. The pipeline from the capture buffer to the accumulator advances only
while the processor runs. Since the processor runs without a break from
*S*\ :sub:`b` to at least *S*\ :sub:`b` + 1023, offsets below 1,024 from a
run's start count plain ``clk`` cycles.

Two events of a block's run are fixed offsets from its start:

* The period latch of round *r* happens in cycle *P*\ :sub:`r` = *S*\ :sub:`8r` + *T*\ :sub:`FIRST`,
  when the first bin of carrier 0's X pass reaches the accumulator.
* The last bin of round *r* is the event in cycle *L*\ :sub:`r` = *S*\ :sub:`8r+7` + *T*\ :sub:`LAST`,
  when carrier 7's last Y-pass bin has been written and the fit latches its
  configuration.

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 60

   * - Constant
     - 1.0625 GHz (cycles)
     - 1.25 GHz grade (cycles)
     - Source
   * - *T*\ :sub:`FIRST`
     - 282
     - 288
     - 1.0625 GHz: traced on the accumulator's ``round_start`` in a
       simulation of ``test=workload`` on the RTL of the freeze (first round:
       *S*\ :sub:`0` = 91, round start in cycle 373). Grade: traced the same
       way on the grade's RTL (*S*\ :sub:`0` = 93, round start in cycle 381).
   * - *T*\ :sub:`LAST`
     - 800
     - 806
     - 1.0625 GHz: traced on ``pair_done[3]`` in the same simulation
       (*S*\ :sub:`7` = 3,675, last bin in cycle 4,475). Grade: traced the
       same way (*S*\ :sub:`7` = 3,677, last bin in cycle 4,483).

The grade adds six cycles between the capture buffer's read and the
accumulator: three in the fourth-power unit and one in each of the FFT's three
twiddle multipliers. Its constants are therefore the 1.0625 GHz values plus
six, as the trace shows. Both values of
*T*\ :sub:`LAST` are below 1,024, so the drain run always covers them.

The testbench takes *T*\ :sub:`LAST` = 800 for its latency figure on both
parts, so on the 1.25 GHz grade the figure overstates the latency by six
cycles. No RTL assertion holds either constant yet, so a change of pipeline
depth shows only as a change of the measured latency.

New NCO words for round *r* must appear (``nco_valid`` high) no later than
cycle *L*\ :sub:`r` + 1,024. The design plans for 300. The testbench reports
two figures from the ``test=workload`` run:

* ``round_cycles``: the largest *C*\ :sub:`8r+8` − *C*\ :sub:`8r` over all
  rounds *r* ≥ 1 of the run, with a source that always has a beat ready. It
  must not exceed 4,096.
* ``nco_latency_cycles``: the largest difference between the cycle of a
  round's ``nco_valid`` and *L*\ :sub:`r`, over all rounds of the run.

Registers
=========

Registers are 32 bits wide and addressed by ``mon_tdata[7:0]`` of a
configuration packet. Unlisted addresses read 0. Writes to read-only or
unlisted addresses are ignored, and bits outside a field read 0. Counters
saturate at all ones and are cleared only by a core reset.

.. list-table::
   :header-rows: 1
   :widths: 10 16 7 12 55

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ID
     - RO
     - See Releases
     - Constant, the value of the release (see Releases)
   * - 0x01
     - PERIOD
     - RW
     - 0
     - [7:0] rounds per period minus one (*R* = PERIOD + 1, 1 to 256)
   * - 0x02
     - WEIGHT_LO
     - RW
     - 0
     - Weights of carriers 0 to 3, carrier *c* in [8\ *c*\ +7:8\ *c*]
   * - 0x03
     - WEIGHT_HI
     - RW
     - 0
     - Weights of carriers 4 to 7, carrier *c* in [8(*c*-4)+7:8(*c*-4)]
   * - 0x04
     - START_ORIGIN
     - RW
     - 0
     - [23:0] comb origin used by the unwrap until the first fit
   * - 0x05
     - START_SPACING
     - RW
     - 0
     - [23:0] comb spacing used until the first fit
   * - 0x06
     - TARGET_ORIGIN
     - RW
     - 0
     - Origin the laser controller aims at, 32-bit signed
   * - 0x07
     - TARGET_SPACING
     - RW
     - 0
     - Spacing the laser controller aims at, 32-bit signed
   * - 0x08
     - STATUS
     - RO
     - 0
     - [7:0] saturated peak of carrier *c* in the last round, [8] no fit in the
       last round, [9] single-carrier fit in the last round, [23:16] zero peak
       of carrier *c* in the last round
   * - 0x09
     - BLOCK_DROPS
     - RO
     - 0
     - [15:0] OUT_OF_TURN, [31:16] BAD_PACKETS
   * - 0x0A
     - OTHER_DROPS
     - RO
     - 0
     - [15:0] LASER_DROPS, [31:16] READ_DROPS
   * - 0x0B
     - ROUNDS
     - RO
     - 0
     - Rounds whose estimate has completed since reset, wrapping at 2\ :sup:`32`
   * - 0x0C
     - FIT_ORIGIN
     - RO
     - 0
     - Origin *A* of the last fit, sign-extended
   * - 0x0D
     - FIT_SPACING
     - RO
     - 0
     - Spacing *B* of the last fit, sign-extended
   * - 0x10 + *c*
     - ESTIMATE *c*
     - RO
     - 0
     - Estimate *f*\ :sub:`c` of carrier *c* in the last round, sign-extended

A configuration write transferred in cycle *t* changes its register at edge
*t* + 1. Users that sample the register in cycle *t* + 2 or later see the new
value. The users of the
registers sample them as follows:

* WEIGHT_LO, WEIGHT_HI, TARGET_ORIGIN and TARGET_SPACING are sampled by the
  fit in cycle *L*\ :sub:`r` and used for round *r*.
* PERIOD is sampled in cycle *P*\ :sub:`r` of a round that starts a period
  (see Period and power shift).
* START_ORIGIN and START_SPACING are read by the unwrap of each carrier while
  no fit has happened since the last core reset.
* A read returns the register's value in cycle *t* + 1.

Readback
========

A configuration read transferred in cycle *t* is executed in cycle *t* + 1. Its
reply is placed in the single reply register at edge *t* + 1, and
``ret_tvalid`` is high from cycle *t* + 2 until the reply is transferred. The
reply is dropped, and READ_DROPS counts it, when the reply register still holds
a reply in cycle *t* + 1 that is not transferred in that cycle (``ret_tvalid``
high and ``ret_tready`` low). READ_DROPS counts the drop at edge *t* + 2, so a
read executed in cycle *t* + 2 returns the count without it, and later reads
include it. A reply transferred in cycle *t* + 1 makes room for the next one.
Back-to-back reads with ``ret_tready`` held high therefore lose nothing.
Replies leave in the order of their reads.

The result registers STATUS, ROUNDS, FIT_ORIGIN, FIT_SPACING and ESTIMATE 0 to
7 change together once per round, at the edge that raises the round's
``nco_valid`` or, in a round without a fit, at edge *L*\ :sub:`r` + 43.

Period and power shift
======================

The accumulator sums the power spectra of *R* rounds, the period. A round
starts a new period when it is the first round after a core reset, or when the
previous round was the last (round *R* − 1) of its period. In cycle
*P*\ :sub:`r` of such a round, PERIOD and the power shift *sh* derived from it
are latched together, and both stay fixed until the next period starts. In the
first round of a period, the X pass of each carrier writes its bins without
reading them, which clears the previous period. All later passes add into the
bins with saturation at 2\ :sup:`32` − 1.

The power of each FFT output is shifted right (rounding half-up) by

    *sh* = max(0, bitlen(*R* − 1) − 2), where bitlen(0) = 0,

which gives:

=====================  ===
Period *R* (rounds)    *sh*
=====================  ===
1 to 4                 0
5 to 8                 1
9 to 16                2
17 to 32               3
33 to 64               4
65 to 128              5
129 to 256             6
=====================  ===

With this shift no bin can saturate over a full period. The design plan
(section Arithmetic) gives the bound.

Results
=======

In each round the block finds the peak of each carrier, refines and unwraps
it to the estimate *f*\ :sub:`c`, and fits a comb
*f* = *A* + *B*\ ·\ *c* through the estimates, weighted by the configured
weights. A carrier whose peak bin is zero (a dark carrier) takes weight 0 for
that round whatever its configured weight, and its STATUS zero bit is set. Let
*n* be the number of carriers with a nonzero weight in the round.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - *n*
     - Outcome
   * - 2 to 8
     - Weighted least-squares fit of *A* and *B*. New NCO words with one
       ``nco_valid`` pulse, one laser request, FIT_ORIGIN and FIT_SPACING
       updated.
   * - 1
     - *B* keeps the last fitted spacing (START_SPACING before any fit), and
       *A* is solved from the one carrier. New NCO words with one
       ``nco_valid`` pulse, FIT_ORIGIN and FIT_SPACING updated, the comb used
       by the next unwrap updated, and STATUS bit 9 set, as for *n* ≥ 2, but
       no laser request: LASER_DROPS does not count the withheld request.
       Release 1.1 makes a laser request here as for *n* ≥ 2.
   * - 0
     - No new words, no ``nco_valid``, no laser request. FIT_ORIGIN,
       FIT_SPACING and the comb used by the next unwrap keep their values.
       STATUS bit 8 is set.

``nco_word`` lane *c* is −(*A* + *B*\ ·\ *c*) modulo 2\ :sup:`24`, the
negated fitted offset of carrier *c*. All eight lanes change in the same
cycle, and ``nco_valid`` is high in that cycle. ESTIMATE, STATUS and
ROUNDS update in each round, with or without a fit. Note that all weights are
0 after a core reset. The block makes no fit until WEIGHT_LO or WEIGHT_HI is
written.

Accuracy
--------

The estimate is checked against the true offset by a tone sweep of the
reference model: noise-free QPSK with ±90 on each of I and Q (a magnitude of
about 127) and random symbols and phases on both polarizations, a period of
one round and eight offsets per round, taken from −127, −37, 0 and 127 bins
plus or minus a fraction of 0 to 0.45 bin in steps of 0.01. Over the
sweep, the error of each estimate against the true offset must stay within the
limit below. The testbench's ``test=tone_sweep`` run then checks the RTL
against the model bit for bit.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Limit
     - Source
   * - 0.02 bin (328 units)
     - The model's tone sweep (``tests/model``, test ``test_r3_tone_sweep``)
       reached 0.0186 bin at −37.31 bins, and the limit is that figure
       rounded up.

Laser port
==========

Each fit with *n* ≥ 2 makes one laser request of two 32-bit signed words:

* word 0, the origin error *A* − TARGET_ORIGIN,
* word 1, the spacing error *B* − TARGET_SPACING,

each computed with *A* and *B* sign-extended to 32 bits and wrapped to 32
bits. Word 0 is sent first. Each word is on ``las_data`` with ``las_valid``
high until ``las_ready`` takes it, and ``las_data`` does not change while
``las_valid`` waits. Word 1 can follow word 0 in the next cycle. The port has
no framing signal. The laser controller tells the words apart by counting
transfers from its reset, which must be ``fab_rst_n`` (a fabric reset is the
only event that can cut a request after word 0).

A fit with *n* = 1 makes no request. Its *B* is the spacing of an earlier fit,
so its word 1 would repeat that fit's spacing error round after round for as
long as one carrier is lit, and a controller that integrates the errors it
receives would apply the same correction again each time. Rounds with *n* = 1
or *n* = 0 therefore leave the laser port silent, and the controller's word
count stays even across them. Release 1.1 (ID 0x464F4501) sends a request for
each fit with *n* ≥ 1, with the repeated spacing error in word 1 when *n* = 1.

Requests cross to ``fab_clk`` through a FIFO of four whole requests, followed
by an output stage that holds the request being sent. A fit makes its request
at the edge that raises its ``nco_valid``, and the request enters the FIFO at
that edge. The fit does not wait for the laser port. A request that finds the
FIFO full, or the FIFO's core side in reset or in its reset handshake, is
dropped whole at that edge and counted in LASER_DROPS at the next, and the NCO
words of that round are updated as usual. With ``las_ready`` held low from
reset, the first five requests are kept (one in the output stage, four in the
FIFO), and later ones are dropped until ``las_ready`` rises.

Resets
======

``rst_n`` and ``fab_rst_n`` are asynchronous, active low, and each passes a
two-stage synchronizer in its domain, followed by one more register whose
output is the domain's reset. That reset acts as a synchronous reset on all
registers of the domain, including those behind clock gates, because a gate
opens while its domain is in reset. The ready and valid registers of the ports
(``mon_tready``, ``ret_tvalid``, ``las_valid``) take the synchronizer's output
directly, so they fall one cycle before the logic behind them enters reset.

Minimum widths: ``rst_n`` must be low for at least three ``clk`` cycles and
``fab_rst_n`` for at least three ``fab_clk`` cycles, so that edge 3 still
samples the pin low and a neighbour reset by the same pin takes no transfer
after it rises. A shorter pulse either has no effect or acts as a complete
reset of its domain, not as part of one.

Counting edges from the first edge of the domain clock at which the pin is
sampled (edge 1):

* Assertion: ``mon_tready``, ``ret_tvalid`` and ``las_valid`` are low from
  edge 3. The other registers of the domain take their reset values at edge 4
  and hold them while the reset lasts. Outputs other than these three can still
  change at edges 1 to 3. A beat taken in the cycle before edge 3 is handled as
  in normal operation and then cleared by the reset.
* Release: the domain's reset ends after edge 3. ``mon_tready`` is low in
  every cycle up to cycle 5 and can be high from cycle 6. The first beat can be
  accepted in cycle 6. ``ret_tvalid`` cannot be high before cycle 8, since it
  needs a read. Outputs keep their reset values until the logic behind them
  changes them.

No port accepts a transfer while the logic behind it is in reset.

Core reset alone
----------------

* Every core register takes its reset value: the configuration registers (so
  weights and PERIOD must be written again), counters, status and results.
* The ring empties, blocks not yet processed are lost, the expected carrier
  returns to 0, and the next round starts a new period. The comb used by the
  unwrap returns to START_ORIGIN and START_SPACING, which are 0 until written.
* ``nco_word`` returns to 0 and ``nco_valid`` to 0.
* A reply waiting on the return stream is withdrawn: ``ret_tvalid`` falls
  without a transfer.
* Laser requests still in the FIFO are lost and not counted. A request the
  output stage has taken is completed: ``las_valid`` stays high until the
  controller accepts each of its words.
* The FIFO stays out of use until the reset handshake completes, within about
  eight ``fab_clk`` cycles after the core reset ends. A fit cannot make a
  request that early after a core reset, because it needs a whole round.

Fabric reset alone
------------------

* The output stage clears and ``las_valid`` falls, even between word 0 and
  word 1 of a request. The controller must be reset with it.
* Requests in the FIFO are lost and not counted.
* From about three ``fab_clk`` cycles after ``fab_rst_n`` falls until about
  four ``fab_clk`` cycles and four ``clk`` cycles after it rises (about 20
  ``clk`` cycles, or 24 on the 1.25 GHz grade), the FIFO's core side is in its
  reset handshake. Requests
  made in that time are dropped and counted in LASER_DROPS. Requests made 40
  ``clk`` cycles or more after ``fab_rst_n`` rises are kept if the FIFO has
  room.
* The core goes on estimating, and NCO words keep updating each round.

Both resets, in any order or overlap, give the union of the two lists.

FIFO reset handshake
--------------------

The FIFO pointers cross the clocks as Gray codes, and a reset of either side
must not let the other side see a pointer that was cleared on one side only.
Take a core reset with both pointers at 1 and the FIFO empty. If the write
pointer were cleared at once, the read side would see write 0 and read 1. It
would then count on from 1 round to 0 and send seven requests that the fit did
not make. The handshake avoids this, and it is the same in both directions:

1. The reset side raises a request level to the other side and stops
   transferring, but keeps its pointer and data.
2. The other side sees the request through its synchronizer, clears its
   pointer at once, stops transferring and raises an acknowledge.
3. When the acknowledge returns, the reset side clears its pointer and drops
   its request once its reset has ended.
4. The other side keeps its acknowledge until it reads the reset side's pointer
   as zero through the pointer synchronizer. Both sides then resume.

Clearing a pointer only turns bits off, and a synchronized copy therefore reads
zero only when all its bits have arrived. ``test=short_resets`` and the
bridge's plain unit bench give all synchronizers the same two-cycle delay. The
bridge's late-settling unit bench lets crossings settle up to two cycles apart.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - WEIGHT or TARGET write against a running fit
     - A write transferred in cycle *L*\ :sub:`r` − 2 or earlier is used by
       round *r*. A later write is used from round *r* + 1. The fit in
       progress uses only its latched copy.
   * - PERIOD write during traffic
     - Takes effect when the next period starts: a write transferred in cycle
       *P*\ :sub:`r` − 2 or earlier is latched in *P*\ :sub:`r` if round *r*
       starts a period, a later one waits for the next start. The shift changes
       only with it. A period therefore keeps one shift throughout, and its
       round count ends at its latched *R*.
   * - START write before the first fit
     - Each carrier's unwrap reads START_ORIGIN and START_SPACING when that
       carrier is processed. A write during the first round with a fit can
       therefore reach some carriers and not others. The order is free. Write them before
       the first block after reset.
   * - Write followed by a read of the same register
     - The read returns the written value, since packets are executed in
       stream order.
   * - Read against the round's result update
     - A read executed in or before the cycle that ends at the update edge
       (see Readback) returns the old value, and a later one returns the new
       value. No register returns a mix of two rounds.
   * - Read while ``ret_tready`` is low
     - The first reply waits. Reads executed while it waits are dropped and
       counted in READ_DROPS (see Readback).
   * - Packet against a full ring
     - Packets of all types wait behind ``mon_tready``.
   * - Beat against a read slot
     - Cannot happen, because ``mon_tready`` is low in all read slots.
   * - Carrier out of turn
     - Dropped whole, counted in OUT_OF_TURN, expected carrier unchanged.
   * - Short or long symbol block
     - Dropped whole through its ``mon_tlast``, counted in BAD_PACKETS,
       expected carrier unchanged. This also covers a block cut by a core
       reset.
   * - Request against a full laser FIFO
     - Dropped whole and counted in LASER_DROPS. The fit does not wait, and
       the NCO words of that round update.
   * - ``las_ready`` low after word 0, then ``rst_n``
     - Word 1 is still sent, and the controller sees whole requests only.
   * - ``fab_rst_n`` between word 0 and word 1
     - The request is cut, and the controller is reset by the same pin.
   * - Counter at all ones
     - Stays at all ones until a core reset.
   * - Two bins equal to the peak
     - The lowest bin index is the peak.
   * - Two unwrap candidates equally near the reference
     - The lower multiple of a quarter of the symbol rate is taken.
