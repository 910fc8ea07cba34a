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
