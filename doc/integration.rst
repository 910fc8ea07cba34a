=================
Integration notes
=================

rebab_foe is a hard macro for the chip's coherent line DSP. It sits between the
equalizer, which feeds it the monitor stream and takes its NCO words, and the
laser controller on the fabric clock. The block is one flat level on ASAP7.
The die is 226.26 by 91.80 um. The core is 224.10 by 89.37 um and stands
1.08 um in from the west, east and south edges and 1.35 um from the north edge.
The margins hold the pins, the end caps and two M8 supply straps. The outline
was sized from the first full synthesis and is frozen with the RTL (design
plan, section Floorplan). What the ports do is specified in the interface
specification.

All pins are on two edges. The south edge faces the equalizer and carries the
monitor stream, the NCO words and the return stream. The west edge faces the
laser controller and the clock and reset sources, and carries the laser port,
both clocks, both resets and scan. The north and east edges have no pins. The
figures below are from run full9, the release 1.1 run, which passed sign-off,
and each table names its run. Release 1.2 changes metal only and is described
at the end.

Views
=====

``make views`` builds the hand-off views from the routed layout into
``build/views``. It reads the routed DEF, GDS and netlist as the layout left
them and never reruns a layout stage.

.. list-table::
   :header-rows: 1
   :widths: 14 22 50 14

   * - View
     - File
     - Made by
     - Run
   * - GDS
     - ``rebab_foe.gds``
     - The layout flow's GDS merge, with the macros, copied
     - full9
   * - LEF
     - ``rebab_foe.lef``
     - ``write_abstract_lef -bloat_occupied_layers``: outline, pins on their
       layers, VDD and VSS on M9, obstructions
     - full9
   * - Netlist
     - ``rebab_foe.v``
     - The layout's final Verilog netlist, scan chains stitched, copied
     - full9
   * - SPEF
     - ``rebab_foe.spef``
     - OpenROAD's ``extract_parasitics`` with the platform's rules, the via
       layers given the platform's resistances
     - full9
   * - Liberty, SS
     - ``rebab_foe_slow.lib``
     - ``write_timing_model`` at SS in mode ``func``, clock insertion delay
       inside the arcs
     - full9
   * - Liberty, FF
     - ``rebab_foe_fast.lib``
     - The same at FF
     - full9
   * - SDC, ``func``
     - ``rebab_foe_func.sdc``, ``rebab_foe_func_fast.sdc``
     - The block's constraints in mode ``func`` at SS and at FF, written back
       with the register that the port budgets count from resolved
       (``write_sdc``)
     - full10
   * - SDC, ``shift``
     - ``rebab_foe_shift.sdc``, ``rebab_foe_shift_fast.sdc``
     - The same in mode ``shift`` (scan shift at 100 MHz)
     - full10
   * - Pin-order file
     - ``flow/rebab_foe.pins``
     - Written by hand. The pin script places the pins from it
     -
   * - Slice script
     - ``flow/slices.tcl``
     - Places the FFT and accumulator registers in bit columns and writes
       their sites to ``rebab_foe.slices.txt`` beside the routed DEF
     - full9

``flow/views.tcl`` holds every step. Each timing model is written in a session
of its own with only its corner's Liberty loaded, because with both corners
loaded the fast model takes the slow clock-to-output. The models are written
from a copy of the constraints without ``set_driving_cell``, since the port
driver would otherwise be counted into every arc, the clock port's too, and
the chip would count it a second time. The platform's extraction rules hold a
single corner, so both models share one SPEF. The SDC files are the modes
that sign-off times, with the same file and ``SIGNOFF_MODE`` set to ``func``
or ``shift``, each written at both corners. The register at the mean clock
arrival, from which the port budgets count, is found at each corner as
sign-off finds it, and at FF it can be another register than at SS (in release
1.2 the SS pick stood 2.3 ps from the FF mean).

The timing models carry nominal delays. Time them with the specification's 5%
OCV on cell delays (``set_timing_derate -cell_delay``), as the block's own
constraints do, and with no derate on timing checks. Their setup and hold
values at the inputs already hold the block's own derates.

Checks of the views
-------------------

``make views`` ends with two checks, and the target fails if either fails.
``flow/views_check.tcl`` compares the views with the routed DEF and the
pin-order file, and ``scripts/compare_views.py`` compares them with sign-off's
reports of the same layout (``build/signoff/rebab_foe/timing``). A missing view
or report, or a line that either check does not understand, fails the target.

.. list-table::
   :header-rows: 1
   :widths: 30 44 26

   * - Compared
     - Rule
     - full9
   * - LEF pins and DEF pins
     - Same 419 signal pins, each with the DEF's layer and rectangle, VDD and
       VSS present
     - equal
   * - LEF pins and the pin-order file
     - Each pin on its edge, the pins of each edge in the file's order, a
       pin with a position within 0.1 um of it
     - 364 south and 55 west in order, ``clk`` at 44.70 um, 50% of the core
   * - Liberty ports
     - Both models read back with the DEF's 419 ports, every clock-to-output
       arc faster at FF than at SS
     - 1,076 arcs, 240 to 474 ps at SS, 138 to 261 ps at FF
   * - Each mode's SDC and the constraints sign-off read in that mode, at SS
       and FF
     - Every constraint equal, times to 1 fs, and the register that the
       budgets count from within 2 ps of sign-off's mean clock arrival
     - 1,272 of 1,272 equal, register 0.03 ps (SS) and 0.05 ps (FF) off in
       release 1.2's views. With one SDC a mode, written at SS, the FF
       register was 2.3 ps off there and the check failed
   * - The routed layout timed with the views' SPEF and the ``func``
       constraints, and sign-off's slack at each port
     - Within 0.5 ps at every port check that sign-off's endpoint table shows
     - 825 of 828 checks shown by sign-off at SS and 826 at FF, 0.001 ps
       at most
   * - Each timing model, timed alone with the same constraints, and the
       layout at each port
     - At most 5 ps more slack and 20 ps less, setup and hold, SS and FF
     - 826 of 828 within 2 ps at SS and at FF, ``las_ready`` and
       ``ret_tready`` below

``make views`` rebuilt the views from full9's layout in the clean clone of
commit 491727f that built it, and passed every row.

The model has no register of its own for the budgets to count from, so its
slacks count from the clock edge at the pin. The layout's slacks are brought to
the same edge by the early or late clock arrival of the register that its
budgets count from, which the check confirms is sign-off's. A difference in
slack is then a difference in arrival at an output or in required time at an
input. Sign-off's endpoint table gives each endpoint's worst path only, so an
input whose worst path ends where another start is worse is not shown there. In
full9 these are ``mon_tlast`` setup and ``las_ready`` hold at both corners, and
``ret_tready`` setup at SS. The layout alone times them. The ports without a
port delay in ``func``, the clocks, ``rst_n``, ``fab_rst_n`` and ``scan_en``,
are not compared.

Two ports differ by more than 2 ps. The model of ``las_ready`` lumps the
port's long net inside the block into one pin capacitance. In full9 it gives
setup 12.5 ps less slack than the layout at SS (7.3 ps less at FF), against
more than a nanosecond of setup slack in the layout, which only costs the chip
margin. ``ret_tready`` setup is 2.2 ps pessimistic at SS.

The hold of ``las_ready`` is optimistic. The model gives it 1.9 ps more hold
slack than the layout at SS and 2.1 ps more at FF. In full7 the same port was
2.5 ps optimistic and in full8 1.1 ps, and the check's limit of 5 ps on
optimism was chosen after full7's figure had been seen. The limit therefore
rests on this one port and was not derived from a margin. A chip that needs the
last picoseconds of hold at ``las_ready`` should take 2.1 ps off the model's
slack there, or time the port with the netlist and the SPEF.

The check was seen to fail on a copy of the full7 views with two south pins
swapped in the LEF and one clock-to-output arc of the SS model made 5%
faster. It reported both pins against the DEF and the pin order, and
``nco_word[100]`` with 15.6 ps more setup slack than the layout. Timed without
the 5% derate, the models gave the outputs up to 27 ps more slack than the
layout, which is why the chip must apply it.

What the timing models leave out
--------------------------------

* Mode ``shift``. The models are written in ``func``, where ``scan_en`` is held
  at 0 and has no arc. Time scan shift with the netlist, the SPEF and
  ``rebab_foe_shift.sdc``. OpenSTA passes no rising edge through a clock gate
  whose test enable is held at 1, so such a run in OpenSTA leaves the gated
  registers untimed. Sign-off's shift timing covers them.
* The bounds inside the block on the clock-domain crossings
  (``set_max_delay -from clk -to fab_clk`` and back) and from ``rst_n`` and
  ``fab_rst_n`` to their synchronizers. The models give each reset a setup arc
  to its own clock only.
* Memory corners. The SRAM macros are the kit's fakeram and fakeregfile
  abstracts, which have a typical timing view only. Paths through them carry an
  extra 10% derate in both models, and every figure that rests on them is an
  estimate.
* Parasitic corners. One extraction corner serves both models.

Pins
====

``flow/rebab_foe.pins`` is the pin-order file. It lists every pin by edge, in
order from west to east on the south edge and from south to north on the west
edge. Pins are spread evenly between fixed points, and only ``clk`` has a fixed
position, at 50% of the core's height. South pins are on M5, 0.024 by 0.2 um at
the die edge, 0.576 or 0.624 um apart on the track grid. West pins are on M6,
raised above the capture memory's M1 to M4 obstruction beside them, except the
three northmost on M4. Because the west pins are spread over the core's
height, they moved when the core gave up its top row. Positions are in um from
the south-west corner of the core (runs full8 and full9).

South edge, west to east, 364 pins:

.. list-table::
   :header-rows: 1
   :widths: 50 12 38

   * - Pins, in order
     - Count
     - Position (um)
   * - ``mon_tdata[0]`` to ``mon_tdata[127]``
     - 128
     - 0.61 to 78.61
   * - ``mon_tuser[0]`` to ``mon_tuser[4]``, ``mon_tvalid``, ``mon_tlast``,
       ``mon_tready``
     - 8
     - 79.19 to 83.51
   * - ``nco_word[0]`` to ``nco_word[191]``, ``nco_valid``
     - 193
     - 84.13 to 202.02
   * - ``ret_tdata[0]`` to ``ret_tdata[31]``, ``ret_tvalid``, ``ret_tlast``,
       ``ret_tready``
     - 35
     - 202.60 to 223.48

``mon_tdata`` follows the equalizer's order (symbol, then polarization, then I
before Q, LSB first). Bit *b* of component *q* of polarization *p* of symbol
*s* is pin 32\ *s* + 16\ *p* + 8\ *q* + *b*. NCO lane *c* occupies
``nco_word[24c]`` to ``nco_word[24c+23]``, and the lanes run 0 to 7 from west to
east. The equalizer should be placed along the south edge in the same order, so
that no bus crosses itself.

West edge, south to north, 55 pins:

.. list-table::
   :header-rows: 1
   :widths: 50 12 38

   * - Pins, in order
     - Count
     - Position (um)
   * - ``scan_en``, then ``scan_in[c]`` and ``scan_out[c]`` for chains 0 to 6
     - 15
     - 2.65 to 39.45
   * - ``rst_n``, ``clk``, ``fab_clk``, ``fab_rst_n``
     - 4
     - 42.01, 44.70, 45.85, 47.00
   * - ``scan_in[7]``, ``scan_out[7]``, ``las_ready``, ``las_valid``
     - 4
     - 48.15 to 51.54
   * - ``las_data[0]`` to ``las_data[31]``
     - 32
     - 52.70 to 88.21 (bits 29 to 31 on M4)

``flow/slices.tcl`` is the slice script. It places the FFT's delay-line,
butterfly and twiddle registers in 32 columns (I0 to I15, then Q0 to Q15) and
the accumulator's registers in columns b0 to b31, LSB to MSB from west to east,
in the order of the pins they serve. Its sites, 2,752 registers in full9, are
written beside the routed DEF as ``rebab_foe.slices.txt``, and the floorplan
check found every register on its site.

Layers
======

The block owns every layer over its outline. Signals are routed on M2 to M7
(M1 inside the cells). The supply grid uses M1 and M2 rails on the rows,
vertical straps on M9, and two horizontal straps on M8 in the margins outside
the rows. A VSS strap runs below the bottom rail, 0.18 to 0.33 um above the
die's south edge, and a VDD strap above the top rail, 0.45 to 0.60 um below
the north edge. Each is 0.15 um wide and joins the M9 straps of its net
through plugs to the end rail's via stacks. There is no M8 among the rows.

The LEF obstructs M1 to M9 over the whole outline. The chip must route its
signals around the block and draw nothing over it, except VDD and VSS on M9
exactly over the block's M9 straps of the same net, which is how its grid
joins them. The deck asks for 1 um between a long M8 edge and any M8 shape
facing it, so chip M8 that runs along the block must keep 0.82 um clear of
the south edge and 0.55 um clear of the north edge.

Power
=====

The supply pins are ``VDD`` and ``VSS``, the block's M9 straps (22 VDD and 23
VSS pin shapes in full9). They run the height of the core at most 15 um apart,
1.6 um wide over the logic and 0.9 um wide over the macro columns, and the
nets alternate. The one exception is a shorter VSS strap beside the capture
memory, from 26.96 to 86.98 um above the die's south edge. A VDD and VSS pair
4 um apart covers the channel between the two bank columns. The chip must feed
every one of them. The M8 straps in the margins join the M9 straps of each net
along the bottom and top of the block, but they carry no pins.

The specification allows a static drop of 3% per rail (21 mV at 0.7 V, the
typical corner) from the chip's supply to the cells, so the block and the chip
grid share it. Sign-off's ir check measures the block's own drop with ideal
supplies at its M9 pins, at the workload's power (67.8 mW) and the
specification's SRAM powers (5 mW for the 256x128, 3 mW per 256x64, 2 mW per
two-port). What is left is the chip grid's share up to the block's pins:

======  =====================  ================================
Rail    Block's drop (full9)   Left to the chip grid at M9 pins
======  =====================  ================================
VDD     2.31%, 16.2 mV         0.69%, 4.8 mV
VSS     2.03%, 14.2 mV         0.97%, 6.8 mV
======  =====================  ================================

Clocks and budgets
==================

.. list-table::
   :header-rows: 1
   :widths: 12 22 20 46

   * - Clock
     - Period
     - Uncertainty
     - Mean clock arrival at the port registers, sign-off (full9)
   * - ``clk``
     - 941 ps (``func``), 10 ns (``shift``)
     - 28 ps setup, 8 ps hold
     - 238.3 ps at SS, 140.3 ps at FF, 175.9 ps at TT
   * - ``fab_clk``
     - 4 ns (``func``), 10 ns (``shift``)
     - 120 ps setup, 8 ps hold
     - 121.7 ps at SS, 75.0 ps at FF, 92.2 ps at TT

``fab_clk`` is asynchronous to ``clk`` and clocks the laser port, the fabric
side of the laser bridge and scan chain 7. ``clk`` clocks every other port.

Our own clock report of the same layout uses its own extraction and nominal
delays. It reads about 9 ps later than sign-off at SS and 1.5 ps later at FF.
At SS it puts the ``clk`` port registers at 241.6 to 249.1 ps, all 7,671
``clk`` registers at 238.0 to 262.4 ps (mean 243.9 ps) and the SRAM clock pins
at 277.6 ps on average. At FF the ``clk`` registers are at 133.2 to 149.2 ps
(mean 138.7 ps).

The block was timed with these delays outside it, counted from sign-off's
mean clock arrival at its port registers in the table above. The chip's paths
to and from the pins must fit in them at SS, and meet hold at FF with minimum
delays of 0.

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
   * - Scan ports, ``func``
     - 376 ps
     - 423 ps
   * - Scan ports, ``shift``
     - 40% of 10 ns
     - 45% of 10 ns

All ports were timed with a ``BUFx2_ASAP7_75t_L`` driver and a 10 fF load.
Since the budgets count from the block's clock arrival, the chip must balance
its ``clk`` tree to the equalizer's registers against the block's insertion
delay. Sign-off holds the port registers of each interface within its
port-skew window of that mean (47 ps for ``clk``), and full9 has them within
16.2 ps.

Resets
======

``rst_n`` resets the core domain on ``clk`` and ``fab_rst_n`` the fabric
domain on ``fab_clk``. Each is asynchronous, active low, and passes a
two-stage synchronizer and one more register in its own domain, so each
domain's clock must run while its reset is asserted. The interface
specification (section Resets) gives the cycle-by-cycle behaviour. In short,
counting from the first clock edge that samples the pin:

* Assertion: ``mon_tready``, ``ret_tvalid`` and ``las_valid`` are low from edge
  3, and every other register of the domain takes its reset value at edge 4.
* Release: the domain leaves reset after edge 3. The monitor stream can take a
  beat from cycle 6.
* Each pin must stay low for at least three cycles of its domain's clock.

Assert both resets at power-up, with both clocks running. The laser FIFO's
reset handshake starts from either side, and until each side has been reset
once its state is undefined. After a core reset alone the FIFO is out of use
until the handshake completes, about eight ``fab_clk`` cycles after the reset
ends. A fabric reset alone cuts a laser request after word 0, so the laser
controller must be reset by the same ``fab_rst_n``. The resets may be released
in either order. After every core reset, the configuration agent must write
the weights before the block makes a fit.

Scan
====

Every flop is a scan flop. There are eight chains, stitched by location after
placement in bands from south to north, with ``scan_in[c]`` and
``scan_out[c]`` on the west edge beside their band:

=======  ===========  =============  ================================
Chain    Clock        Flops, full9   Ports
=======  ===========  =============  ================================
0        ``clk``      1,095          ``scan_in[0]``, ``scan_out[0]``
1 to 6   ``clk``      1,096 each     ``scan_in[c]``, ``scan_out[c]``
7        ``fab_clk``  84             ``scan_in[7]``, ``scan_out[7]``
=======  ===========  =============  ================================

Shift runs at 100 MHz on both clocks with ``scan_en`` high, which also opens
every clock gate, so a full load takes 1,096 cycles. The kit's scan flops have
an inverted output only, and the data inverts at every flop of a chain.
``scan_en`` must be held at 0 in operation.

Spare cells
===========

From release 1.1 the base layers hold 24 clusters of 20 spare cells (480 in
all), so that a logic fix found after masks needs new metal masks only. Each
cluster has two scan flip-flops (SDFHx1), one XOR2, one AOI21, one OAI21, two
each of NAND2, NOR2, AND2 and OR2, three buffers, three inverters and a tie-low
cell, all LVT. The clusters stand on a grid of about 28 by 30 um over the
standard-cell area, with one more beside each of the fit, the peak, the
registers, the laser bridge and the capture sequencer, and none inside a macro
keep-out or a band of slice registers (design plan, section Spare cells).

Every spare is named ``spare_NN_FUNCTION_N``, where ``NN`` is the cluster. Its
inputs are on the cluster's tie net ``spare_NN_low`` and its outputs are open,
so the spares take leakage only. ``make signoff`` checks them on the routed
DEF (``scripts/spare_cells.py``) and writes ``build/layout/rebab_foe.spares.csv``,
one line per spare with its cell, cluster, position and orientation. The list
of the release run is kept as ``runs/full9/spares.csv``.

The spare flip-flops are not on a scan chain and have their clock pin on the
tie net, so the chains, the clock tree and the scan ports are the same as
without them.

Metal-only changes
==================

A change list names the spares taken into service, the nets to create and the
pins to take off a net and put on another (``eco/release_1_2.txt``, the change
of release 1.2, shows the format). ``make GRADE=PART eco`` applies a change
list to the routed database of that part, routes only the touched nets again
and writes the result as a flow variant of its own, with its DEF, GDS and
netlist in ``eco/`` beside the part's layout (``build/layout/eco`` for
release 1.1, ``build/PART/layout/eco`` for the others). The part's own build
is left as it is. PART is ``base`` (release 1.1), ``fast`` (2.0), ``r13``
(1.3), ``compact`` (3.0) or ``sixmacro`` (3.1), and ``ECO_CHANGES=FILE`` names
the change list: release 1.1 takes release 1.2's list and release 3.1 the
rehearsal's by default, and the other parts have none until a change is made.

Each part's sign-off configuration has the change variant
(``signoff run signoff/CONFIG.toml -D variant=eco``): the part's own limits
and targets, a frozen check on the part's routed layout (base layers, pins,
their order, the outline and the clock tree), and no added, removed, moved or
resized cell. ``make GRADE=PART change-signoff`` runs the change, its whole
sign-off with its own output folder and the project's own checks on the
changed layout: floorplan and slices, scan shift through the eight chains,
the four-state reset check, SLVT share, clock tree, the spare list with the
spares in service marked, the picture, and for release 3.1 its signal and
supply pins against release 3.0's.

Release 1.2 changes the function of release 1.1. Its RTL and testbench
changes are patches in ``eco/``, which make applies to copies under
``build/eco``, so that the frozen sources still build the base; its variant
reads the patched RTL and testbench and proves the changed netlist against the
patched RTL synthesized again, and leaves the logic out of the frozen check.
The change variant of the other parts is for a change that keeps the
function, such as a buffer or an inverter pair in a net: it also freezes the
logic, and proves the changed netlist against the netlist the part was built
from. A change of function on one of them needs its own patch, its
resynthesized reference and a variant without the frozen logic, as release
1.2 has; none is written yet.

Sign-off's deck checks a draw of windows, so draws with other seeds
(``--only drc --seed N``) are run until windows cover every changed cell and
every rerouted net, and the record of the change says which did.

Where the stage has run:

* Release 1.1: release 1.2's change, signed off and released (``make
  signoff`` runs it after release 1.1's sign-off).
* Release 3.1: a rehearsal that keeps the function, with a buffer of a
  cluster in the FFT field and an inverter pair of the peak's cluster taken
  into service (``eco/rehearsal_sixmacro.txt``, ``make rehearsal-sixmacro``,
  record ``runs/rehearsal31.rst``). It is not released.
* Releases 2.0, 1.3 and 3.0: not run. The stage and the change variant are
  the same, but each needs its own change list written against its own spare
  list and routed netlist, since its cells and spares stand at places of
  their own.

A spare flip-flop taken into service gets its clock from the nearest leaf net
of the register tree, which adds a sink to the tree, so that change must list
it as an exception to the frozen clock tree. Its SE and SI stay on the tie net
unless it is put into a chain, and then the scan chain file must list it.
A reset comes through a spare AND2 in front of D, since the scan flops have no
asynchronous reset.

Releases 1.1 and 1.2
====================

Release 1.2 is release 1.1 with new metal above the cells. The cells, pins,
their order, the outline and the clock tree are the same, as sign-off's frozen
check of the change shows, and so are the scan chains. Software tells the two apart by the ID register:
0x464F4501 is 1.1 and 0x464F4502 is 1.2.

The laser controller sees one difference. In 1.1 every fit with one or more
weighted carriers sends a request, and a fit with one carrier repeats the
spacing error of the last wider fit in word 1. In 1.2 only fits with two or
more carriers send a request. Rounds with one carrier lit still update the NCO
words, FIT_ORIGIN and STATUS bit 9, but the laser port stays silent, and
LASER_DROPS does not count the withheld request. Requests stay whole two-word
transfers, so a controller that counts words from its reset needs no change.
Where 1.1 stays in service, software that reads STATUS can hold the laser's
spacing loop while bit 9 is set.

Five spares are in service in 1.2 (``build/layout/eco/rebab_foe.spares.csv``
marks them): an AND2 of cluster 10 on the laser request, and a NOR2, NAND2,
AND2 and OR2 of cluster 21 on the two low bits of the reply register. The
other 475 stay tied and fixed for a later change.

The 1.25 GHz grade
==================

The grade (release 2.0) drops into the 1.0625 GHz part's place. Its outline,
signal pins and their order, macro places and M9 supply straps are release
1.1's, and a check holds its LEF supply pins to the base's. What the chip must
do differently follows. The figures are from run full11, the grade's release
run.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - 1.0625 GHz part
     - 1.25 GHz grade
   * - ``clk`` period (``func``)
     - 941 ps
     - 800 ps
   * - Inputs ``mon_*``, ``ret_tready``
     - 376 ps
     - 320 ps
   * - Outputs ``nco_*``, ``ret_*``, ``mon_tready``
     - 423 ps
     - 360 ps
   * - Laser port, scan in ``shift``
     - as above
     - unchanged
   * - Mean clock arrival at the ``clk`` port registers
     - 238.3 ps (SS), sign-off (full9)
     - 259.4 ps (SS), 150.1 ps (FF), our clock report
   * - ID register
     - 0x464F4501 (1.1), 0x464F4502 (1.2)
     - 0x464F4520
   * - *T*\ :sub:`FIRST`, *T*\ :sub:`LAST`
     - 282, 800 cycles
     - 288, 806 cycles
   * - Power (workload, TT)
     - 67.8 mW
     - 84.2 mW
   * - Block's drop VDD / VSS
     - 2.31% / 2.03% (full9)
     - 1.07% / 1.43%

The grade has release 1.2's function, so the laser controller and software see
what release 1.2 gives them, and software tells the grade apart by its ID.
The six added pipeline cycles move the last bin of a round by six cycles, and
the NCO words follow the round's last bin by the same count as on the base.

The block keeps 2.31% of the 3% static drop on each rail at the grade's
current, and the chip grid must keep its own drop to the block's M9 pins
within 0.69% at 84.2 mW. That current is 24% above the 1.0625 GHz part's, so
a chip grid sized for 67.8 mW needs about a fifth less resistance to the block
(design review row G9). The grade's block grid has more via stacks and M8
fingers below M9, which the chip does not see.

``make views`` writes the grade's views into ``build/views/fast`` beside the
base's, with the same files and checks, and holds its LEF supply pins to the
base's LEF. The spare list of the grade is
``build/fast/layout/rebab_foe.spares.csv``. Its spares are at places of their
own, since the grade's placement differs, and a metal-only change of the
grade needs its own change list.

Release 1.3
===========

Release 1.3 is a new layout (new masks) of the 1.0625 GHz part with release
1.2's function and register map, and it drops into release 1.2's place. Its
outline, signal pins and their order, macro places, M9 supply straps and spare
clusters are release 1.1's, and a check holds its LEF supply pins to release
1.1's. The clocks, modes and port budgets are the 1.0625 GHz part's. What the
chip sees differently follows, from run full12, release 1.3's release run.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Release 1.2
     - Release 1.3
   * - ID register
     - 0x464F4502
     - 0x464F4503
   * - Power (workload, TT)
     - 67.8 mW, 20.1 mW of it in the cells
     - 65.4 mW, 17.7 mW of it in the cells
   * - Block's drop VDD / VSS
     - 2.31% / 2.03% (full9)
     - 2.12% / 1.98%
   * - Mean clock arrival at the ``clk`` port registers
     - 238.3 ps (SS), sign-off (full9)
     - 233.7 ps (SS), 138.5 ps (FF), sign-off

The current is 3.6% below release 1.2's, so a chip grid sized for release 1.2
serves release 1.3 unchanged. The port budgets count from the mean arrival of
the clock at the port registers, as in the earlier releases. Software tells
release 1.3 apart by its ID alone. Its spares are at release 1.1's cluster
places, but the cells around them differ, so a metal-only change of release 1.3
needs its own change list, and its spare list is
``build/r13/layout/rebab_foe.spares.csv``. ``make views`` writes its views
into ``build/views/r13``.

Release 3.0
===========

Release 3.0 is the 1.0625 GHz part for the chip whose floorplan leaves the
block a slot of 194.40 by 91.80 um. It has release 1.3's function and register
map with its own ID, and the 1.0625 GHz part's clocks, modes and port budgets,
but its outline, pin positions and supply pins are its own, so it is no
drop-in for release 1.x. The figures are from run c2, release 3.0's layout.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Release 1.3
     - Release 3.0
   * - Die
     - 226.26 x 91.80 um
     - 194.40 x 91.80 um (17,845.9 um\ :sup:`2`)
   * - South pins (364, pin-order file)
     - 1.69 um to 224.56 um, 0.614 um apart
     - 1.60 um to 192.78 um, 0.527 um apart
   * - West pins (55)
     - unchanged
     - unchanged, 3.73 um to 89.29 um
   * - M9 supply pins
     - 45 shapes (22 VDD, 23 VSS)
     - 42 shapes (21 VDD, 21 VSS), below
   * - Power (workload, TT)
     - 65.4 mW, 17.7 mW of it in the cells
     - 65.3 mW, 17.5 mW of it in the cells
   * - Block's drop VDD / VSS
     - 2.12% / 1.98%
     - 1.09% / 1.16%
   * - Mean clock arrival at the ``clk`` port registers
     - 233.7 ps (SS), 138.5 ps (FF)
     - 246.5 ps (SS), 141.8 ps (FF), our clock report
   * - ID register
     - 0x464F4503
     - 0x464F4530

The supply pins are full-height M9 straps, from y = 1.04 or 1.07 um to
y = 90.46 or 90.49 um. Over the macro columns they are 0.9 um wide and
alternate every 2 um (VDD at 1.99 to 15.99 um over the capture buffer, 33.62
to 39.62 um over the delay pair, 150.81 to 164.81 um and 177.51 to 191.51 um
over the banks, with a pair at 168.71 and 173.61 um in the bank channel and a
VSS strap at 19.75 um beside the capture buffer, from y = 26.96 to 86.98 um).
Over the logic they are 1.6 um wide, VDD at x = 23.12, 46.57, 67.09, 96.94,
126.78 and 147.30 um and VSS at x = 30.29, 52.17, 82.01, 111.86 and 141.70 um
(west edges). ``python3 scripts/supply_pins.py --list`` prints them from the
LEF or DEF.

The block keeps 2.31% of the 3% static drop on each rail, and the chip grid
must bring each rail to the block's M9 pins within the other 0.69% at
65.3 mW, about 93 mA. The current is release 1.3's, but it enters through
fewer and narrower pins, so the chip's bumps or straps should reach every
logic strap. The block's drop is its own grid's, with every M9 pin held at
the supply (sign-off's ideal feed over the 21 pins of each net).

Software tells release 3.0 apart by its ID. Its spare list is
``build/compact/layout/rebab_foe.spares.csv`` (480 spares in 24 clusters at
places of its own), and ``make views`` writes its views into
``build/views/compact``.

Release 3.1
===========

Release 3.1 drops into release 3.0's place. It is release 3.0 with both
delays of FFT stage 0 in the 128x64, so the block holds six memories instead
of seven. Its slot (194.40 by 91.80 um), signal pins and their positions, the
pin-order file, the 42 M9 supply shapes listed under Release 3.0, the clocks,
modes and port budgets are release 3.0's, and its LEF supply pins are checked
against release 3.0's LEF when its views are written. It has release 3.0's
function and register map. What differs for the chip follows.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Item
     - Release 3.0
     - Release 3.1
   * - Memories
     - seven: the 256x128, four 256x64, the 128x64 and the 64x64
     - six: the 256x128, four 256x64 and the 128x64
   * - FFT delay memory instances
     - ``u_fft.u_stage0.u_bf1.g_ram.u_delay.g_128.u_memory.u_macro``
       (128x64), ``u_fft.u_stage0.u_bf2.g_ram.u_delay.g_64.u_memory.u_macro``
       (64x64)
     - ``u_fft.u_stage0.g_pair.u_delays.u_memory.u_macro`` (128x64)
   * - ID register
     - 0x464F4530
     - 0x464F4531

The chip's memory test and repair count one instance fewer for this block,
six instead of seven. The capture buffer and the four banks keep their
instance names. The 128x64 holds the first delay in words 0 to 62 and the
second in words 64 to 94, and it uses all 64 bits of a word, where release
3.0 masked off the upper half.

The block keeps 2.31% of the 3% static drop on each rail, and the chip grid
must bring each rail to the block's M9 pins within the other 0.69% at release
3.1's current. Sign-off's power check reads 57.9 mW on the workload at TT
(run full14), about 83 mA at 0.7 V against release 3.0's 93 mA, since the
64x64 and its two clock pins are gone. The block's own worst drop is 1.38% on
VDD and 1.33% on VSS.

Software tells release 3.1 apart by its ID. Its spare list is
``build/sixmacro/layout/rebab_foe.spares.csv``, with its spares at places of
its own (the plan allows 480 or 500), and ``make views`` writes its views into
``build/views/sixmacro``.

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
