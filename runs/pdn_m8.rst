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
