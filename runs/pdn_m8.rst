M8 straps in the power grid
===========================

The plan asks for power on M8 and M9. The grid has M1 and M2 rails under the rows and vertical
M9 straps, and the rails reach M9 through via stacks that pass M3 to M8. The M8 straps that the
plan wants are horizontal, parallel to the rails, so they can't take the rails' current directly
and have to be joined to M9 only, and every M8 strap of one net crosses the via stacks that the
other net drops from its M9 straps.

We tried M8 straps (1.6 um wide, 10.8 um pitch for the pair) once more on the floorplan of run
``route1``, in a scratch session that read the tapped floorplan and ran the grid script with each
variant added, then ``pdngen`` and ``check_power_grid`` on both nets.

=======================================================  ==========================================
Variant                                                  Result
=======================================================  ==========================================
M8 straps in the core grid, joined to M2 and to M9       PDN-0179 Unable to repair all channels
M8 straps in the core grid, joined to M9 only            PDN-0179, with every band of rails between
                                                         two M8 straps reported as a channel
M8 straps in a second core grid defined after the first  PDN-0252 The grid shorts to 467 other
                                                         shapes (the other net's via stacks), and
                                                         check_power_grid fails on VDD
M8 straps in a second core grid defined first            PDN-0179
A second pass over the finished grid (define_pdn_grid    PDN-0232 grid "upper" does not contain any
-existing), M8 straps joined to its M9 only              shapes, then PDN-0233; with -skip_trim the
                                                         M8 pieces between the other net's stacks
                                                         are removed as floating (PDN-0200)
=======================================================  ==========================================

The channel repair of pdngen treats the M2 rails as unconnected wherever the next strap layer of
the grid is M8, whose straps run alongside the rails and never cross them. A grid that
leaves M8 out of the core grid cannot join M8 to the M9 straps of the first grid. We keep the
grid with M9 straps only, and the M8 requirement stays open with this record.

Second attempt: straps between the rails
----------------------------------------

A later pass read pdngen's channel reports against the grid's geometry. Each stack from M2 to M9
has a pad on M8 (0.624 x 0.04 um) on the rail's centre line, and pdngen drops a rail's stack
wherever an M8 strap covers that pad, whichever net the strap belongs to. A 1.6 um strap covers
three rails over the whole stretch, so those rails lose every stack and become channels
(PDN-0178) that no M8 strap can repair (PDN-0179). Even 0.4 um straps centred on a rail of their
own net gave PDN-0179 with 87 channels, each the rail under a strap. A strap therefore has to fit
between two pads, which leaves 0.15 um. The pass also found that the ``-offset`` of
``add_pdn_stripe`` is a strap's centre line, so the M9 straps, whose positions the grid script
computes as left edges, stand half their width west of the intended place (over bank 0 they leave
0.46 um to the macro's west edge and 1.36 um to its east edge). That was mended later (run full7).

Three layouts went through the whole flow on four threads from the same netlist, and sign-off
ran ``--only drc,ir,slack`` on each: the grid without M8 (b0, which reproduced route9 exactly),
0.15 um M8 straps in pdngen's grid (a2), and 0.5 um M8 straps drawn by a script after pdngen,
with the other net's stacks under each strap cut to M7 and joined by M7 bars (e2).

========================================  ==============  ==============  ==============
Figure                                    b0 (no M8)      a2              e2
========================================  ==============  ==============  ==============
Setup slack, func SS                      +28.4 ps        +28.3 ps        +24.5 ps
Hold slack, FF                            +8.5 ps         +9.2 ps         +8.8 ps
IR drop VDD / VSS (sign-off)              1.55% / 2.07%   1.92% / 1.82%   1.71% / 1.82%
Router violations, judged deck rules      0, 0            0, 0            0, 0
M8.S.7 / M8.S.8 markers (not judged)      0 / 0           254 / 254       0 / 0
M9 pin shapes per net                     22              100             22
========================================  ==============  ==============  ==============

Variant e2 puts 517 supply bars of 3.29 um on M7, a signal layer, and the floorplan check fails
it on the layer rule ("VDD stripe wire of 3.29 um on M7"). Variant a2 keeps supply wiring to M1,
M2, M8 and M9 and passes the floorplan check, so the grid script now builds a2: an M8 strap of
0.15 um every 2.7 um, nets alternating, each in the gap between a rail of its own net and the
rail above, joined to its own M9 straps with a cut pitch of 0.114 um.

Its costs stand open. The 0.04 um gaps to the other net's pads are below the deck's spacing for
long M8 edges, 254 markers each of M8.S.7 and M8.S.8 in the sampled windows. Sign-off does not
judge those rules, because stock blocks break them too. With M8 in the grid, pdngen repairs the
channel between the banks rail by rail, so each supply net has 100 pin shapes instead of 22.
Sign-off takes every M9 pin as an ideal supply, so the straps can't lower its drop figure. What
they add is a path between the M9 straps of one net for a parent grid that feeds only some of
them. Sign-off of the whole block with a2 is run full6.

Third attempt: straps in the edge margins
-----------------------------------------

The markers of full7 come from the deck's rule for long edges, which it applies to every M8 shape
whatever its net: an M8 edge of 1 um or more needs 1 um to any M8 shape facing it, and an edge of
0.5 to 1 um needs 0.5 um. Every rail has a stack with an M8 pad (0.624 by 0.04 um) under each M9
strap of its own net, so the pads of one column stand 0.54 um apart, 0.5 um of space, exactly
what the rule allows between two pads. A strap among the rows faces pads of both nets within
0.5 um at every M9 strap, and pieces that stop short of the other net's pads can't reach a
second M9 strap of their own net, because the nets' M9 straps alternate. Passing a column would
cost the stacks of the two rails beside the strap there, and those rails would then be fed from
M9 straps 60 um apart instead of 30.

So the straps now run outside the rows, where no pad faces them:

- The grid tool builds the rails and the M9 straps only, and ``flow/m8_straps.tcl`` draws the M8
  after it, as special wiring of each net.
- A VSS strap (0.15 um) runs below the bottom rail, which is VSS, 1 um from the pads of the
  first VDD rail. Under each VSS strap of M9 a plug 0.1 um wider than the column joins it to the
  end rail's pad. The plug's far edge stands 0.5 um from the next pad of the column, as the pads
  do among themselves.
- The core gives up its top row (331 rows, 224.10 by 89.37 um), so that it ends on a VDD rail,
  and a VDD strap runs in the 1.35 um above it in the same way. The die keeps its 226.26 by
  91.80 um outline.
- Each strap covers the pieces of its end rail between macro columns and joins every M9 strap
  of its net over them (18 for VSS, 5 and 6 over the two pieces of the top rail).

Without M8 in the grid, the grid tool put a strap pair of its own into the channel between the
two bank columns, where the pin strips meet and the grid script had no stretch, 0.54 um apart:
an M9.S.8 marker over the channel's whole height, which the sampled windows of earlier runs had
missed. The grid script now puts a pair 4 um apart into such a channel itself.

The layout m8f went from the synthesized netlist through the whole flow with these changes, and
sign-off ran ``--only drc`` and ``--only ir,grid,slack,electrical,placement`` on it, each with
its own folder. The grid check (``make grid-deck``, the platform deck on the M7 to M9 shapes of
the whole die at the grid step) fails on full7's grid and passes on this one.

========================================  ==============  ==============
Figure                                    full7           m8f
========================================  ==============  ==============
M8.S.7 / M8.S.8, sampled windows          292 / 292       0 / 0
M8.S.7 / M8.S.8, whole die (grid check)   920 / 922       0 / 0
M9 spacing markers, whole die             0               0
Judged deck markers, sampled windows      0               0
IR drop VDD / VSS (sign-off)              1.97% / 2.08%   2.02% / 2.32%
Setup / hold slack (ps)                   +40.6 / +9.1    +23.2 / +8.4
M9 pin shapes, VDD / VSS                  100 / 100       22 / 23
Core (um), placed cells                   89.64, 45,549   89.37, 45,399
========================================  ==============  ==============

Sign-off takes every M9 pin as an ideal supply, so M8 straps can't lower its drop figure. The
worst VSS point moved up by 0.24 points at the same place, the rows at the south-west corner of
bank 0, where the straps between the rails of full7 had joined the bank column's M9 straps to the
last strap of the stretch. The drop stays within the specification's 3%. What the edge straps
give the chip is a path along the bottom and top of the block between M9 straps of one net.

The three attempts, for the record. The first put M8 straps into the grid tool's own grid and
ended in PDN-0179 without a layout. The second put 0.15 um straps between the rails (full6 and
full7, 292 markers each of M8.S.7 and M8.S.8 in the sampled windows), with a variant of 0.5 um
straps over the other net's stacks cut to M7 and joined by M7 bars (e2, no markers, but supply
wiring on M7). The third, above, has no markers and keeps supply wiring on M1, M2, M8 and M9.
