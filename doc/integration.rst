=================
Integration notes
=================

rebab_foe is a hard macro for the chip's coherent line DSP. It sits between the
equalizer, which feeds it the monitor stream and takes its NCO words, and the
laser controller on the fabric clock. The block is one flat level on ASAP7.
The die is 226.26 by 91.80 um, a 224.10 by 89.64 um core with 1.08 um around
it for pins and end caps. The outline was sized from the first full synthesis
and is frozen with the RTL (design plan, section Floorplan). What
the ports do is specified in the interface specification.

Views
=====

``make views`` builds the hand-off views from the routed layout into
``build/views``. It reads the routed DEF and never reruns a layout stage.
Extraction, the abstract and the constraints come from one session with the
slow Liberty loaded. Each timing model is then written in a session of its own
with only its corner's Liberty, because with both corners loaded the fast model
takes the slow clock-to-output.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - View
     - File
     - Contents and how it is made
   * - GDS
     - ``rebab_foe.gds``
     - Full layout with the macros merged, copied from the layout
   * - LEF
     - ``rebab_foe.lef``
     - Abstract with the outline, pins on their layers, VDD and VSS, and
       obstructions (``write_abstract_lef -bloat_occupied_layers``)
   * - Liberty, SS
     - ``rebab_foe_slow.lib``
     - Timing model at the slow corner (``write_timing_model``), with the
       clock tree's insertion delay inside the arcs
   * - Liberty, FF
     - ``rebab_foe_fast.lib``
     - The same at the fast corner
   * - Netlist
     - ``rebab_foe.v``
     - Final Verilog netlist with the scan chains stitched, copied from the
       layout
   * - SPEF
     - ``rebab_foe.spef``
     - Parasitics of the routed DEF, extracted with the platform's rules
   * - SDC
     - ``rebab_foe.sdc``
     - The ``func`` mode constraints as the layout reads them, written back
       with the port budgets resolved to their reference pins
   * - Pin-order file
     - ``flow/rebab_foe.pins``
     - The pin order and sides below
   * - Slice script
     - ``flow/slices.tcl``
     - Places the FFT and accumulator registers in their bit columns

The timing models are written from a copy of the constraints without the
``set_driving_cell`` line. With it, the port driver's delay would be counted
into every arc, the clock port's too, and the top would see that delay twice.
The chip supplies its own drivers. The platform's extraction rules hold a
single corner, so both models share one SPEF. The models leave out the
bounds on the clock-domain crossings (``set_max_delay -from clk -to
fab_clk`` and back), which are internal to the block.

After the build, a check reads the views back in OpenSTA and stops the target
if any of these fails:

- the LEF has 364 pins on the south edge, 55 on the west edge, VDD and VSS,
  and the same signal pins as the routed DEF,
- each Liberty file reads back and its cell ``rebab_foe`` has the 419 signal
  ports of the DEF,
- every clock-to-output arc is faster in the FF model than in the SS model.

On the layout of run full7 the check passed (``make views``). Clock-to-output
spanned 234 to 493 ps in the SS model and 134 to 258 ps in the FF model, over
1,076 table entries (smallest load and slew of each arc).

The SRAM macros are the kit's fakeram and fakeregfile abstracts, which have a
typical timing view only. Timing through them carries an extra 10% derate, and
figures that rest on them are estimates. Run full7 gave SIGNOFF PASS at the block's level, and the open items stand in
``signoff/pending``.

Pins
====

The block has 419 signal pins on two edges, none on the north or east edges.
South pins are on M5 and west pins on M4, each 0.024 by 0.2 um at the die
edge. Pins are spread evenly along their edge between fixed points. Positions
below are in um from the south-west corner of the core.

South edge, west to east, 364 pins about 0.67 um apart:

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - Pins, in order
     - Count
     - Position (um)
   * - ``mon_tdata[0]`` to ``mon_tdata[127]``
     - 128
     - 0.7 to 85.2
   * - ``mon_tuser[0]`` to ``mon_tuser[4]``, ``mon_tvalid``, ``mon_tlast``,
       ``mon_tready``
     - 8
     - 85.9 to 90.5
   * - ``nco_word[0]`` to ``nco_word[191]``, ``nco_valid``
     - 193
     - 91.2 to 219.0
   * - ``ret_tdata[0]`` to ``ret_tdata[31]``, ``ret_tvalid``, ``ret_tlast``,
       ``ret_tready``
     - 35
     - 219.7 to 242.3

``mon_tdata`` follows the equalizer's order (symbol, then polarization, then I
before Q, LSB first). Bit *b* of component *q* of polarization *p* of symbol
*s* is pin 32\ *s* + 16\ *p* + 8\ *q* + *b*. NCO lane *c* occupies
``nco_word[24c]`` to ``nco_word[24c+23]``, and the lanes run 0 to 7 from west to
east. The equalizer should be placed along the south edge in the same order, so
that no bus crosses itself.

West edge, south to north, 55 pins:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Pins, in order
     - Position
   * - ``scan_en``, then ``scan_in[c]`` and ``scan_out[c]`` for chains 0 to 6
     - spread from the south end up to ``rst_n``
   * - ``rst_n``
     - just south of ``clk``
   * - ``clk``
     - 48.6 um, the middle of the edge
   * - ``fab_clk``, ``fab_rst_n``, ``scan_in[7]``, ``scan_out[7]``,
       ``las_ready``, ``las_valid``, ``las_data[0]`` to ``las_data[31]``
     - spread from ``clk`` up to the north end

The block uses all routing layers from M1 to M9 over its area. Chip wiring
must go around it.

Clocks and budgets
==================

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Clock
     - Period
     - Notes
   * - ``clk``
     - 941 ps (func), 10 ns (shift)
     - Setup uncertainty 28 ps, hold 8 ps. Clocks all ports except the
       laser port.
   * - ``fab_clk``
     - 4 ns (func), 10 ns (shift)
     - Asynchronous to ``clk``. Setup uncertainty 120 ps, hold 8 ps. Clocks
       the laser port only.

The block was timed with these delays outside it, counted from the mean clock
arrival at its port registers. The chip's paths to and from the pins must fit
in them at SS, and meet hold at FF with the minimum delays of 0.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Ports
     - Input delay
     - Output delay
   * - ``mon_*``, ``ret_tready``
     - 376 ps
     -
   * - ``nco_*``, ``ret_*`` outputs, ``mon_tready``
     -
     - 423 ps
   * - ``las_*``
     - 2.0 ns
     - 2.0 ns
   * - Scan ports, shift mode
     - 40% of 10 ns
     - 45% of 10 ns

All ports were timed with a ``BUFx2_ASAP7_75t_L`` driver and a 10 fF load.
Since the budgets count from the block's clock arrival, the chip must
balance its ``clk`` tree to the equalizer's registers against the block's
insertion delay, which the Liberty views give. Sign-off holds the port
registers of each interface within its port-skew window (at most 47 ps) of that
mean.

``rst_n`` and ``fab_rst_n`` are asynchronous and synchronized inside. The
minimum widths are two cycles of the domain clock. Assert both resets at
power-up: the laser FIFO's reset handshake starts from both sides, and until
each side has been reset once its state is undefined.

Power
=====

The supply pins are ``VDD`` and ``VSS``, on the M9 straps that run the full
height of the block, at most 15 um apart with the nets alternating, on the
narrow straps over each macro column, and on the short pieces in the channel
between the banks. The chip grid must connect to all of them. Horizontal M8
straps inside the block join the M9 straps of each net.

The block's static drop limit is 3% per rail, at the typical corner (21 mV at
0.7 V), measured from its M9 pins. The drop of the chip grid up to those
pins adds to it, and the chip's limit is shared out between the two levels.
For example, a chip limit of 5% leaves the chip grid at most 2% at the block's pins. For the
drop analysis the SRAMs are taken at the specification's powers (5 mW for the
256x128, 3 mW per 256x64 and 2 mW per two-port, 21 mW in all). The power
check of sign-off on the workload run gives 67.3 mW in all (run full7).

What the block needs around it
==============================

* An equalizer that sends carriers 0 to 7 in order, one 64-beat block each,
  and keeps to AXI4-Stream. The block applies backpressure about one cycle in
  four while it processes a block.
* A configuration agent that writes WEIGHT_LO and WEIGHT_HI after every core
  reset. All weights reset to 0, and the block makes no fit until they are
  written.
* NCO lanes that take ``nco_word`` in the cycle ``nco_valid`` is high. The
  words hold between updates and are 0 after a core reset.
* A laser controller on ``fab_clk``, reset by ``fab_rst_n``, which tells word 0
  from word 1 by counting transfers from its reset.
* A sink for the return stream. While it holds ``ret_tready`` low, further
  reads are dropped and counted.
* Scan: eight chains, chain 7 on ``fab_clk``. ``scan_en`` must be held at 0 in
  operation, since it also opens all clock gates.
