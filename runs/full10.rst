Run full10: release 1.2, the first metal-only change of function
================================================================

Release 1.1 (run full9) sends a laser request for every fit with one or more weighted carriers.
A fit with one carrier keeps the last fitted spacing, so its word 1 repeats an earlier fit's
spacing error every round for as long as one carrier is lit (design review, row E1). Release 1.2
withholds that request and reads 0x464F4502 in the ID register. Nothing else of the function
changes (interface specification, sections Results and Laser port).

The frozen RTL, testbench and layout scripts stay as they are and still build release 1.1. The
RTL change is ``eco/rtl.patch`` and the testbench change ``eco/tb.patch``, which make applies to
copies under ``build/eco``. The testbench change was written from the specification and not
from the RTL patch. The change in metal is ``eco/release_1_2.txt``.

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit d3612b8 with an empty
build folder. It rebuilt release 1.1 and signed it off (SIGNOFF PASS, 28 checks, figures equal to
full9's and the routed DEF byte for byte full9's), ran the own checks on it, made the change on
its routed database, signed off the ``eco`` variant and ran the own checks on the changed
layout.

The change
----------

=====================  ==================================================================
Function               Edit in the base's netlist
=====================  ==================================================================
No request for n = 1   ``spare_10_and2_0`` takes the D net of ``u_fit.las_req_valid``
                       (``state == Publish`` and not in reset) and QN of
                       ``u_fit.single_fit``, and drives the register's D
ID bit 0 to 0          ``spare_21_and2_0`` gates D of ``u_registers.ret_tdata[0]`` with
                       ``spare_21_nand2_0`` (address 0 and a read taken)
ID bit 1 to 1          ``spare_21_or2_0`` sets D of ``u_registers.ret_tdata[1]`` with
                       ``spare_21_nor2_0`` (the same term, from the two complements)
=====================  ==================================================================

The reply register takes ``read_value`` when a read is taken and holds its value otherwise, both
in its D logic, and the ID constant is folded into that logic. The change therefore works on the
register's D and not on ``read_value``. The netlist already had the address decode
(``net1546``, the NOR of the eight address flops) and the read enable (``u_registers._0916_``)
and their complements, so the term needs no more than two gates. The grid cluster 10 lies 6.9 um
from ``las_req_valid`` and the fit's own cluster 19 28 um, and the registers' cluster 21 lies
12 to 14 um from the decode, the enable and ``ret_tdata[0]``. The list gives the base slack of
each pin it changes.

The stage printed:

.. code-block:: text

   ECO: cells taken into service: 5
   ECO:   spare_10_and2_0 AND2x2_ASAP7_75t_L 125010 43200
   ECO:   spare_21_nor2_0 NOR2x1_ASAP7_75t_L 117396 32400
   ECO:   spare_21_nand2_0 NAND2x1_ASAP7_75t_L 116586 31860
   ECO:   spare_21_and2_0 AND2x2_ASAP7_75t_L 115290 32940
   ECO:   spare_21_or2_0 OR2x2_ASAP7_75t_L 115938 32940
   ECO: nets routed again: 15
   ...
   ECO: run time 6.5 s

The 15 nets are the five new ones, the two clusters' tie nets and the eight nets of the base whose
pins the list changed. The detailed router left no violation. The ``eco`` variant compares the
changed netlist with the patched RTL synthesized again (``build/eco/synth``, 39,745 cells against
39,740 for 1.1).

Sign-off of the change
----------------------

``signoff run signoff/rebab_foe.toml -D variant=eco --record`` in the same ``make signoff``:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 59 s
   PASS  grid         7 of 7 items passed, 72 s
   PASS  size         2 of 2 items passed, 88 s
   PASS  structure    6 of 6 items passed, 113 s
   PASS  bench        16 of 16 items passed, 163 s
   PASS  design       14 of 14 items passed, 200 s
   PASS  macros       19 of 19 items passed, 232 s
   PASS  crossings    6 of 6 items passed, 243 s
   PASS  parasitics   3 of 3 items passed, 272 s
   PASS  electrical   13 of 13 items passed, 272 s
   PASS  slack        36 of 36 items passed, 300 s
   PASS  corners      11 of 11 items passed, 315 s
   PASS  frozen       5 of 5 items passed, 333 s
   PASS  equiv        6 of 6 items passed, 353 s
   PASS  coverage     8 of 8 items passed, 365 s
   PASS  lvs          7 of 7 items passed, 588 s
   PASS  routing      6 of 6 items passed, 949 s
   PASS  exceptions   3 of 3 items passed, 1007 s
   PASS  constrained  19 of 19 items passed, 1008 s
   PASS  clocks       16 of 16 items passed, 1008 s
   PASS  sdc          23 of 23 items passed, 1010 s
   PASS  rtl          7 of 7 items passed, 1100 s
   PASS  gatesim      24 of 24 items passed, 1242 s
   PASS  mutants      2 of 2 items passed, 1244 s
   PASS  drc          3 of 3 items passed, 1262 s
   PASS  power        4 of 4 items passed, 1335 s
   PASS  ir           2 of 2 items passed, 1444 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rebab_foe-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check keeps base layers, pins, pin order, outline and clock tree, and found no change
in any. Logic is not kept, since the function changes; equivalence proves the changed netlist
against the patched RTL synthesized again, and the rtl check against the patched RTL. All four
goals of a metal-only change are 0 (cells added, removed, moved, resized), and 15 nets were
rerouted, the 15 the stage named.

The release bars ran afterwards in a clean checkout of commit 7916618 beside the project (its
build folder the clean run's), ``signoff run signoff/rebab_foe.toml --release`` and ``... -D
variant=eco --release`` side by side, each with its own ``--out``:

.. code-block:: text

   SIGNOFF PASS rebab_foe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rebab_foe-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

At the release bars the extra bench does not count, so 97 and 109 show as survivors of the
control draw beside 22 and 24, on 1.2 as on 1.1, and the bars are met.

Slack at the changed registers, in ps, from sign-off's timing of full9 and of the change:

=====================================  ============  ============
Pin                                    full9         full10
=====================================  ============  ============
``las_req_valid/D`` setup, SS          +547.9        +514.4
``las_req_valid/D`` setup, FF          +736.9        +717.8
``las_req_valid/D`` hold, SS           +196.8        +84.9
``las_req_valid/D`` hold, FF           +91.1         +36.0
``ret_tdata[0]/D`` setup, SS           +224.5        +148.6
``ret_tdata[0]/D`` setup, FF           +363.1        +330.9
``ret_tdata[0]/D`` hold, SS            +105.1        +124.4
``ret_tdata[0]/D`` hold, FF            +46.0         +64.4
``ret_tdata[1]/D`` setup, SS           +211.3        +145.0
``ret_tdata[1]/D`` setup, FF           +353.5        +320.4
``ret_tdata[1]/D`` hold, SS            +69.2         +89.5
``ret_tdata[1]/D`` hold, FF            +29.0         +48.7
Worst setup, func SS                   +62.4         +62.4
Worst hold, FF                         +14.0         +14.1
=====================================  ============  ============

Hold at ``las_req_valid`` now comes through the new path from ``single_fit`` and shrank to 36 ps
at FF. ``ret_tdata[0]``'s worst setup path now starts at an address flop
(``u_capture.in_data[4]``) through the new gates. The worst paths of the block are those of full9:
the fourth-power carry chain for setup at SS (+62.4 ps), ``mon_tdata[1]`` into its capture
register for hold at FF (+14.1 ps against +14.0, 0.1 ps more clock arrival), and the laser FIFO
crossing for shift (+673.4 ps), each with the same cells and delays within 0.1 ps
(``scripts/worst_paths.py`` on both runs).

====================================  ===============  ===============
Figure                                1.1 (full9)      1.2 (full10)
====================================  ===============  ===============
Placed cells, utilization             50,190, 59.4%    50,190, 59.4%
Spares in service                     0                5 of 480
Wire length                           267,441.8 um     267,585.3 um
Vias                                  446,021          446,086
Port skew, clk SS                     16.2 ps          16.2 ps
IR drop VDD                           2.31%            2.31%
Power (workload, TT)                  67.845 mW        67.845 mW
Mutants caught, all / control         93.3% / 95.0%    93.3% / 95.0%
====================================  ===============  ===============

The bench of 1.2 runs every test of 1.1 on data written by the model's release 1.2 and four new
runs: ``single_fit`` (one lit carrier, no request, NCO words and STATUS bit 9 as specified,
LASER_DROPS unchanged), ``fit_sizes`` (n = 8, 1, 0, 8 with the controller's word count checked
after each round), ``single_fit_drops`` (n = 1 with ``las_ready`` held low and the FIFO full,
the withheld request not counted) and ``identity`` (the ID read). Sign-off runs the four in one
start, since a bench may have twelve. Each new test failed on the 1.1 RTL (the request was
sent, LASER_DROPS counted it, or the ID read 0x464F4501), and the eleven old tests still pass on
1.1 with their own data. The workload on the patched RTL gives 4,096 cycles a round and NCO
words 111 cycles after the last bin, and matches the model bit for bit. No mutant of sign-off's
draw fell on the changed lines. The survivors are 22, 24 and 97 as in 1.1.

Own checks on the changed layout
--------------------------------

``make eco-checks`` in the same ``make signoff``, on the changed layout:

.. code-block:: text

   7 passed, 0 failed                                  (scripts/check_floorplan.py)
   scan_shift: 48 idle spare flops left out
   scan_shift: PASS, 7755 flops on 8 chains
   reset_xcheck: PASS on build/eco/rtl
   reset_xcheck: PASS on build/eco/synth/rebab_foe.v
   reset_xcheck: PASS on build/checks/eco/netlist/rebab_foe.v
   vt_share: PASS: SLVT 8.03% of cells, limit 25%
   spare_cells: build/layout/eco/rebab_foe.def: 480 spare cells in 24 clusters, 5 in service by the change list
   spare_cells: PASS: 0 problems

The floorplan check found the slices, chains, pins, layers and keep-outs as in 1.1 (2,752 slice
registers at 0.00 um, chains of 1,095 to 1,096 flops and the fabric chain of 84). The four-state
reset check ran on the patched RTL, its synthesized netlist and the changed layout's netlist, and
every control output is known from cycle 3 of the reset in the RTL and cycle 4 in the netlists.
The clock report gives the same tree as 1.1 (clk registers 238.0 to 262.4 ps at SS, 24.4 ps of
skew). The spare check found the five spares of the change list in service, each pin on a net of
the logic and none on its tie net, and the other 475 tied, open and fixed. The spare list with
the column ``in_service`` is kept as ``full10/spares.csv``, and ``full10/layout.png`` rings the
five spares.

``make views-eco`` built release 1.2's views in the working build (eco2), whose changed DEF is
byte for byte full10's, against eco2's sign-off reports. The views check passed:
pins against the DEF and the pin order, each mode's constraints against sign-off's at SS and FF,
the layout's port timing against sign-off's (826 checks, 0.001 ps) and the models against the
layout. Its first run failed, since each mode had one SDC, written at SS, and the register the
FF budgets count from stood 2.3 ps from sign-off's mean arrival at FF (limit 2 ps). Each mode's
SDC is now written at both corners. The release 1.1 views were rebuilt the same way in the
working build (its DEF is full9's) against full9's reports, and pass.
The las_ready model stays 12.5 ps pessimistic on setup at SS and 2.1 ps optimistic on hold at FF,
as in 1.1.

Deck draws on the change
------------------------

Sign-off's deck runs on 46 of the die's 230 windows, chosen by the seed. Besides the draw of the
whole sign-off, draws with ``--seed 1`` to ``--seed 9`` ran on the changed layout, each ``--only
drc`` with its own ``--out``, two to five side by side. ``scripts/eco_windows.py`` reports which
windows hold the changed cells and how much of each touched net's wire lies inside them.

Every draw passed with no judged marker. The default draw, in the whole sign-off, ran in the
clean clone. The nine seeded draws ran on the working build eco2, whose changed DEF is byte for
byte full10's. The windows of a seed are the same on the base and on the change. The cells
counted are the five spares and the three changed registers. A window stands for the extent of
its V1 and V2 cuts, since its clip keeps whole wires that cross its edge.

==========  =====  ==============================================================================
Draw        Cells  Changed cells inside a window
==========  =====  ==============================================================================
default     2      spare_10_and2_0, u_fit.las_req_valid
seed 1      4      spare_21_and2_0, spare_21_nand2_0, spare_21_nor2_0, spare_21_or2_0
seed 2      1      u_fit.las_req_valid
seed 3      6      spare_10_and2_0, spare_21_and2_0, spare_21_nand2_0, spare_21_nor2_0, spare_21_or2_0, u_fit.las_req_valid
seed 4      1      u_fit.las_req_valid
seed 5      6      spare_10_and2_0, spare_21_and2_0, spare_21_nand2_0, spare_21_nor2_0, spare_21_or2_0, u_fit.las_req_valid
seed 6      7      spare_10_and2_0, spare_21_and2_0, spare_21_nand2_0, spare_21_nor2_0, spare_21_or2_0, u_fit.las_req_valid, u_registers.ret_tdata[1]
seed 7      4      spare_21_and2_0, spare_21_nand2_0, spare_21_nor2_0, spare_21_or2_0
seed 8      1      u_registers.ret_tdata[1]
seed 9      6      spare_21_and2_0, spare_21_nand2_0, spare_21_nor2_0, spare_21_or2_0, u_fit.las_req_valid, u_registers.ret_tdata[0]
all ten     8      spare_10_and2_0, spare_21_and2_0, spare_21_nand2_0, spare_21_nor2_0, spare_21_or2_0, u_fit.las_req_valid, u_registers.ret_tdata[0], u_registers.ret_tdata[1]
==========  =====  ==============================================================================

Seed 6 was the first draw with seven of the eight cells, and seed 9 took ``ret_tdata[0]``, so the
ten draws together put every changed cell under the deck. Of the wire of the touched nets, all
ten draws together (``scripts/eco_windows.py``):

.. code-block:: text

   eco_id_load                         1.93 of    1.93 um of wire inside
   eco_id_load_n                       2.54 of    2.54 um of wire inside
   eco_las_req_valid_d                 9.69 of    9.69 um of wire inside
   eco_ret_tdata_0_d                  12.49 of   12.49 um of wire inside
   eco_ret_tdata_1_d                  24.91 of   24.91 um of wire inside
   net1546                            14.36 of   14.36 um of wire inside
   u_fit._01097_                      21.54 of   29.14 um of wire inside
   u_fit._05623_                      49.17 of   49.17 um of wire inside
   u_registers._0886_                 56.00 of   56.00 um of wire inside
   u_registers._0915_                  5.09 of    5.09 um of wire inside
   u_registers._0916_                 24.27 of   24.27 um of wire inside
   u_registers._0917_                 12.24 of   12.24 um of wire inside
   u_registers._0945_                 24.82 of   24.82 um of wire inside

All wire of the new nets and of the touched nets of the base lies inside some window but for
7.6 um of ``u_fit._01097_`` (QN of ``single_fit``, 29.1 um), which no draw covered. The tie nets
lost their wires to the spares in service and are not counted. ``scripts/eco_deck.py`` and
``make eco-deck``, our own run of the platform's deck on a clip around a change, were removed,
since they copied a check that sign-off makes. These draws stand in their place.

Not run or not shown
--------------------

* 7.6 um of the wire of ``u_fit._01097_`` lay in no window of the ten draws, so the deck did not
  see it. The router reported no violation there, and sign-off's GDS check matched the database
  wire for wire.
* No drawn mutant fell on the changed lines of the RTL. The change is shown by the four new tests
  failing on release 1.1's RTL, not by a mutant of the patch.
* The four new tests share one bench start in sign-off, which allows twelve starts, and each
  also runs alone (``+test=NAME``). The controller's word count is checked only in tests without
  a reset during traffic, since the case generator knows the count only there.
* Hold at ``las_req_valid`` fell from 91 to 36 ps at FF through the new path from ``single_fit``.
  It is above the block's worst (14.1 ps) and was not repaired.
* Release 1.2's views and the rebuilt views of 1.1 were built in the working build, not in the
  clean clone. Both DEFs are byte for byte the clean run's.
* The clean clone was at commit d3612b8. Later commits add each mode's SDC at FF to the views,
  run CI in lanes and change documents and records. None is an input of the layout or of the
  sign-off configuration.
* No spare flip-flop was taken into service, since the change needed none.
