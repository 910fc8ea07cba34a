Full 15: the hand-off run of all six parts at one commit
========================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit f4911e0 beside the
project, with an empty build folder, on eight layout threads. It rebuilt release 1.1 and signed
it off with its own checks, made release 1.2's change on it with the change stage of every part
(``make GRADE=base change-signoff``, called by ``make signoff-eco``) and signed that off, then
built and signed off release 2.0 (the 1.25 GHz grade), release 1.3, release 3.0 and release 3.1,
each with its own checks. It started at 04:03 UTC and ended after 3 h 5 min, with a CI run, the
rehearsal on release 3.1 and its deck draws sharing the machine for most of it.

.. code-block:: text

   SIGNOFF PASS rebab_foe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rebab_foe-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rebab_foe_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rebab_foe_r13: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rebab_foe_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rebab_foe_sixmacro: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============  ====================================================================  ===========
Part           Routed DEF, sha256                                                    Equal to
=============  ====================================================================  ===========
Release 1.1    ``24d0e2159c72eaa02c7c0bf408cf974bbed3063432366a637d01fbb2cf6df0fc``  full14
Release 1.2    ``de6e0cdf5dfb5cafe3185cfb8c62c439148a78ee5ca1f03876afb3d51d66e2f1``  full14
Release 2.0    ``a41bda75f580a5727c56e68d55dee02dc0011e813c3ede06c9940072235bbb97``  full14
Release 1.3    ``29aeb37ab8924f4b42befa9b0c46afaf7eac31defcb082c46e85d4b892416b85``  full14
Release 3.0    ``5e878c9ad0f671d046a00e903f290e92df1d5c61f5cc74886447d4ba79f5fad0``  full14
Release 3.1    ``808983d2c4f1417fce885017bba5203f65543e44784e54653aaf8a7776dbfd73``  full14, s4
=============  ====================================================================  ===========

The record check is not applicable because the run wrote the figures. ``runs/signoff.csv`` in the
clone came out unchanged for all six configurations: every recorded figure (slack, hold, power,
areas, cells, wire length, round and latency) is full14's. Release 1.2's change, made by the
generalised stage, took the same five spares into service and routed the same 15 nets as in
runs full10 to full14.

The project's own checks passed on each layout in the same run:

=============  ==========  ==============  ========  =============  ======  ==========================
Part           Floorplan   Scan shift      SLVT      Reset X check  Spares  Pins
=============  ==========  ==============  ========  =============  ======  ==========================
Release 1.1    7 of 7      7,755 flops     8.03%     3 of 3         0 prob  --
Release 1.2    7 of 7      7,755 flops     8.03%     3 of 3         0 prob  --
Release 2.0    7 of 7      9,115 flops     7.91%     3 of 3         0 prob  45 M9 shapes = 1.1's
Release 1.3    7 of 7      7,755 flops     7.93%     3 of 3         0 prob  45 M9 shapes = 1.1's
Release 3.0    7 of 7      7,755 flops     7.25%     3 of 3         0 prob  --
Release 3.1    7 of 7      7,816 flops     7.44%     3 of 3         0 prob  42 M9 shapes and 419
                                                                            signal pins = 3.0's
=============  ==========  ==============  ========  =============  ======  ==========================

The reset X check runs on the RTL, the synthesized netlist and the layout's netlist of each part
(3 of 3 passing). The grid deck check found no M8 or M9 spacing marker on releases 1.1, 2.0,
1.3, 3.0 and 3.1.

Views
-----

After the sign-off, one ``make -j4 views`` in the same clone (commit f4911e0, with nothing
else running) wrote and checked the views of all six parts in
18 min 53 s: release 1.1 (``build/views``), release 1.2 (``build/views/eco``), release 2.0
(``build/views/fast``), release 1.3 (``build/views/r13``), release 3.0 (``build/views/compact``)
and release 3.1 (``build/views/sixmacro``). The four jobs ran the steps of one part side by side;
the parts ran one after another. For each part the views check passed (LEF pins against the DEF
and the pin-order file, both timing models' ports and arcs) and the views matched sign-off's
reports of the same layout (``views against sign-off: pass``, six of six). The LEF supply pins of
releases 2.0 and 1.3 equal release 1.1's (45 M9 shapes each), and release 3.1's LEF has release
3.0's 42 supply shapes and 419 signal pins, with both comparisons' self-tests failing on a moved
strap, a missing pin and an unreadable line, and on a moved and a missing signal pin. The
command ended with status 0. Release 1.1's models give clock-to-output over 1,076 arcs of
240.27 to 473.78 ps slow and 137.56 to 260.85 ps fast.

After the run
-------------

The commits after f4911e0 change no input of the six parts' builds:

- e65e77e and the records: ``tools/README.rst``, ``runs/``, ``doc/integration.rst`` and the
  README.
- b1efce5: ``scripts/eco_candidates.tcl`` (new) and ``scripts/eco_windows.py``, which the
  rehearsal's record uses and no build step runs.
- 2586de7 and dd8d14f: the rehearsal target builds release 3.1's layout and release 3.0's
  placed design where they are missing, and the rehearsal's own checks hold its pins to release
  3.0's placed design. Neither is read by ``make signoff`` or ``make views``, and ``make
  eco-checks`` for release 1.1 is unchanged.
- 6f0f708: the rehearsal's rows in ``runs/signoff.csv``, read only by its own record check.
