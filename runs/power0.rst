Run power0: where release 1.2's power goes
==========================================

Release 1.2's layout was rebuilt byte for byte in run full11 (routed DEF sha256 de6e0cdf...66e2f1)
and signed off there. We read that sign-off run's power check, which simulates the workload on the
routed netlist at TT, with ``scripts/power_breakdown.py`` as committed with this record, run on
full11's build folder:

.. code-block:: console

   $ python3 scripts/power_breakdown.py build/signoff/rebab_foe-eco \
         --chains build/layout/rebab_foe.scan_chains.txt --out runs/power0/breakdown.rst

``runs/power0/breakdown.rst`` is the script's whole report: the power check's groups, power, area
and cells by kind and by unit, the hold buffers by the path they fix and the registers' clock pins.
It reproduces sign-off's figures exactly (20.101 mW of standard cells, 7,080.33 um2 in 50,190
cells). The script fails on any total that does not reproduce, on a cell or name it can't
classify and on a missing file, and its ``--self-test`` shows 13 damaged inputs failing.

The standard cells draw 20.101 mW of the block's 67.845 mW. The memories' 47.744 mW is their
Liberty power plus the 21 mW that the limits state for them, and no layout change moves it.

=========================  =======  ==========  =============  ==============  ==========
Kind                       Cells    Area (um2)  Internal (mW)  Switching (mW)  Total (mW)
=========================  =======  ==========  =============  ==============  ==========
Registers                  7,755    2,829.3     8.535          1.117           9.673
Datapath logic             31,603   3,351.2     2.257          3.282           5.567
Clock buffers              332      65.0        0.983          1.925           2.909
Other repair cells         2,744    222.0       0.140          0.811           0.976
Hold buffers               7,069    548.7       0.691          0.273           0.965
Clock gates                8        2.2         0.007          0.002           0.010
Spares and tie cells       679      61.9        0.000          0.000           0.001
=========================  =======  ==========  =============  ==============  ==========

Leakage is 0.076 mW in all, so flavour swaps pay only through internal and switching power.
By unit the FFT draws 13.485 mW, the fourth power 2.406, the accumulator 1.782 and the peak unit
1.048 mW. The registers' clock pins take about 7.6 mW (37.6%), and with the tree the clock takes
9.2 mW (45.8%). The FFT, fourth power and accumulator gates are open in 91% of the cycles. The
peak unit's gate is open in 48% of them for the running peak's 80 registers, while its other
registers change only during a pair's refinement. The laser FIFO's 256 entry registers sit on the
ungated tree and draw 0.33 mW.

Hold buffers by the path they fix:

=======================================  =======  ==========  ==========
Path                                     Buffers  Area (um2)  Power (mW)
=======================================  =======  ==========  ==========
Scan hop inside one clock gate's group   3,501    256.0       0.598
Scan hop inside the ungated tree         369      27.3        0.015
Scan hop, ungated to gated               81       6.2         0.003
Scan hop, gated to ungated               110      8.9         0.014
Scan hop, gated to another group         1,263    99.9        0.095
Memory input                             1,267    108.7       0.196
Functional paths                         462      40.4        0.046
Scan_in port to a chain's first flop     16       1.4         0.000
=======================================  =======  ==========  ==========

Of the 5,976 scan hops inside one gated group, 3,569 carry a buffer although both flops hang off
the same clock gate. Those hops miss the repair's 18 ps aim by a few ps, so the margin and not
the skew puts most of the buffers there. The buffers on the QN nets toggle with the data in
functional mode, which is why the FFT's hops alone cost 0.58 mW.

Not covered: the power is at TT only, from a simulation without cell delays (no glitch power),
and the clock-pin share is fitted per register from the clock and output toggle rates.
